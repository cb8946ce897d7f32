# Flow constraints: the functional set with test_mode and scan_en left free

source $::env(CONSTRAINTS_DIR)/hamal_cht.sdc

# APB ports
# With test_mode free, clk also reaches the APB registers through the clock mux. The APB ports are
# only ever timed on pclk, so their paths to the clk view of those registers are cut.
set_false_path -from [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}] -to [get_clocks clk]
# The same holds for the read side, from the clk view of the APB registers to the APB outputs.
set_false_path -from [get_clocks clk] -to [get_ports {apb_prdata* apb_pready apb_pslverr}]
