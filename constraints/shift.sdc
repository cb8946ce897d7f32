# Scan shift at 25 MHz

# test_mode high puts clk on the APB registers through the clock mux, so every chain shifts on clk.
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] test.sdc]
