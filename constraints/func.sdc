# Functional mode

# test_mode low puts pclk on the APB registers through the clock mux.
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps every scan flop on its functional input and every clock gate on its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] hamal_cht.sdc]
