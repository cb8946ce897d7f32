# Electrical repair after the hold repair at global routing

# The flow repairs slew, capacitance and fanout at global routing before its setup and hold repair,
# whose delay cells then drive their nets unchecked: in the sign-off of 5f9b562 two such cells drove
# SRAM address pins 0.02 ns over the pins' 0.595 ns transition limit. The repair runs again here,
# with the same margins. Its fanout buffers are plain sg13g2_buf_1 on nets that the setup repair had
# rebuffered, SRAM read data among them (a trial left setup at -0.71 ns), so the setup and hold repair
# runs once more behind it. The cells added or resized are legalized and routed incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wns -max
report_wns -min
