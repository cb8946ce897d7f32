# Timing repair after the clock tree

source $::env(FLOW_DIR)/clock_fanout.tcl

# SRAM clock buffers
# pre_cts.tcl took the SRAM clock pins off the clock. Each SRAM now gets its own buffer, placed at
# the register-tree net that it hangs on, so that the long wire to the macro loads only that
# buffer. The net is chosen to bring the SRAM clock about 0.45 ns ahead of the latest register,
# which the SRAM read paths gain. The estimate counts 0.1 ns for the buffer and 0.2 ns per mm of
# wire, and holds only up to 0.8 mm.
set block [ord::get_db_block]
set sram_lead 0.45
set latest 0.0
foreach pin [all_registers -clock clk -clock_pins] {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
set target [expr {$latest - $sram_lead}]

# Register-tree nets with a free load, from the tree builder's names
set taps {}
foreach buffer [get_cells clkbuf_*_clk_regs] {
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set net [get_nets -of_objects $output]
  if {[llength [get_pins -of_objects $net]] < 9} {
    dict set taps [get_full_name $net] \
      [list [lrange [[$block findITerm [get_full_name $output]] getAvgXY] 1 2] [get_property $output arrival_max_rise]]
  }
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  set name [get_full_name $sram]
  set clock_pin [$block findITerm $name/A_CLK]
  lassign [$clock_pin getAvgXY] found x y
  set best ""
  dict for {net tap} $taps {
    lassign $tap location arrival
    lassign $location tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set estimate [expr {$arrival + 0.1 + 0.2 * [ord::dbu_to_microns $distance] / 1000}]
    if {$distance <= [ord::microns_to_dbu 800] && $estimate >= $target
        && ($best eq "" || $estimate < [lindex $best 1])} {
      set best [list $net $estimate]
    }
  }
  if {$best eq ""} {
    error "no register-tree net within 0.8 mm of $name/A_CLK"
  }
  set tap_net [lindex $best 0]
  lassign [lindex [dict get $taps $tap_net] 0] tap_x tap_y
  dict unset taps $tap_net

  set label [lindex [split $name .] 0]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$label]
  set net [odb::dbNet_create $block clknet_sram_$label]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $tap_net]
  [$buffer findITerm X] connect $net
  $clock_pin connect $net
  $buffer setLocation $tap_x $tap_y
  $buffer setPlacementStatus PLACED
  puts [format "%s clock from %s, %.3f ns estimated" $name $tap_net [lindex $best 1]]
}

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
