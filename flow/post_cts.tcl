# Timing repair after the clock tree

# The constraints are read again with the tree built, so that the port budgets count from the
# mean clock arrival at the registers instead of the ideal clock edge.
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)

# Setup and hold repair, both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
global_connect

# Slack after repair
estimate_parasitics -placement
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -scenes fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_wns -max
report_tns -max
report_wns -min
report_tns -min
