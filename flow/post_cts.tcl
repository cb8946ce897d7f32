# Timing repair after the clock tree

source $::env(FLOW_DIR)/clock_fanout.tcl

# SRAM clock buffers
# pre_cts.tcl took the SRAM clock pins off the clock. Each SRAM now hangs on a register-tree net
# through two buffers: one at the net, so that the long wire to the macro loads only that buffer,
# and one at the clock pin, so that the pin sees a sharp edge. The SRAM's hold time grows with the
# slew at its clock pin (u_ring3 needed 1.03 ns at slow behind 0.23 ns of slew), and a long wire's
# slew is what the estimate misses most. The net is chosen to bring the SRAM clock about 0.45 ns
# ahead of the latest register, which the SRAM read paths gain. The estimate counts 0.1 ns for each
# buffer and 0.4 ns per mm of wire, and holds only up to 0.8 mm. The wire figure is the one measured
# at sign-off in signoff4, where u_ring3's 0.8 mm and two buffers took 0.51 ns at slow and an
# estimate of 0.2 ns per mm made that SRAM the latest clock sink.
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
    set estimate [expr {$arrival + 0.2 + 0.4 * [ord::dbu_to_microns $distance] / 1000}]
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
  $buffer setLocation $tap_x $tap_y
  $buffer setPlacementStatus PLACED

  set pin_buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_pin_$label]
  set pin_net [odb::dbNet_create $block clknet_sram_pin_$label]
  $pin_net setSigType CLOCK
  [$pin_buffer findITerm A] connect $net
  [$pin_buffer findITerm X] connect $pin_net
  $clock_pin connect $pin_net
  set core [$block getCoreArea]
  set pin_x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], $x))}]
  set macro_box [[$block findInst $name] getBBox]
  if {$y - [$macro_box yMin] < [$macro_box yMax] - $y} {
    set pin_y [expr {max([$core yMin], [$macro_box yMin] - 2 * [$buffer_master getHeight])}]
  } else {
    set pin_y [expr {min([$core yMax] - [$buffer_master getHeight], [$macro_box yMax] + [$buffer_master getHeight])}]
  }
  $pin_buffer setLocation $pin_x $pin_y
  $pin_buffer setPlacementStatus PLACED
  puts [format "%s clock from %s, %.3f ns estimated" $name $tap_net [lindex $best 1]]
}

# Stray clock sinks
# The tree builder hangs a few registers straight on trunk nets, up to 0.5 mm from the trunk
# buffer, where they see the trunk's slow edge and arrive a leaf buffer early (signoff3: 182 ps of
# clock slew at one such flop, and most of the 0.70 ns skew). Each gets a leaf buffer of its own
# beside it, so its edge and arrival match the other registers'.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set strays {}
foreach net [$block getNets] {
  set net_name [$net getName]
  if {[$net getSigType] ne "CLOCK" || [string match *leaf* $net_name] || [string match *_split* $net_name]
      || [string match clknet_sram* $net_name]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
        && ![string match *lgcp* [$master getName]]} {
      lappend strays $iterm
    }
  }
}
set index 0
foreach iterm $strays {
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_stray_$index]
  set leaf_net [odb::dbNet_create $block clknet_stray_leaf_$index]
  $leaf_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $leaf_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf_net
  set location [[$iterm getInst] getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  puts "[[$iterm getInst] getName] on [$net getName] given a leaf buffer"
  incr index
}
utl::report "$index registers on trunk nets given a leaf buffer"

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
