# Setup at the slow corner on a placed database, with placement parasitics

read_db $::env(PLACED_ODB)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_sdc $::env(PLACED_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 3

# Worst path of each unit
foreach unit {u_ingress u_ring u_corr u_select u_rls u_rls.u_divider u_traj u_egress} {
  set pins [get_pins -quiet "${unit}*/D"]
  if {[llength $pins] == 0} {
    puts "$unit: no register inputs found"
    continue
  }
  set path [lindex [find_timing_paths -path_delay max -to $pins] 0]
  puts [format "%-18s %8.3f  %s -> %s" $unit [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -to [get_pins u_rls.result*/D] -digits 3 -fields {fanout}
