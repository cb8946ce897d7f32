# Scan capture at 25 MHz

# test_mode high puts clk on the APB registers through the clock mux, so the capture clock reaches
# every flop and the paths between the two halves of the configuration crossing are timed on clk.
set_case_analysis 1 [get_ports test_mode]
# scan_en low keeps every scan flop on its functional input and every clock gate on its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] test.sdc]
