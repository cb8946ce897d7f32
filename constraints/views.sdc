# Timing views for integration

# The models are written from the clocks and the functional case analysis alone. Port drivers and
# loads stay out, since the timing model would count the driving cell into every arc.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

create_clock -name clk -period 8.33 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
# clk and pclk are unrelated.
set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks pclk]
