# Setup repair at placement

# Wires are estimated from the global placement, and the detailed placement step legalizes the
# cells that this repair resizes or adds.
estimate_parasitics -placement
repair_timing_helper -setup
