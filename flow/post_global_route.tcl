# Electrical repair after the hold repair at global routing

# The flow repairs slew, capacitance and fanout before its setup and hold repair, so the delay cells
# of the hold repair drive their nets unchecked. A delay cell has a weak output: in the sign-off of
# 5f9b562 two of them drove SRAM address pins 0.02 ns over the pins' 0.595 ns transition limit. An
# SRAM input driven by a delay cell with an estimated slew over half that limit gets a buffer at the
# pin, which only adds delay to a hold-padded path. Pins with a sharper edge keep their delay cell,
# since the buffer's delay counts against setup on the SRAM's write data. The electrical repair then
# runs once more with the same margins.
set block [ord::get_db_block]
set pin_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set core [$block getCoreArea]
set slow_edge 0.3
set count 0
estimate_parasitics -global_routing
global_route -start_incremental
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_dlygate* [[$driver getMaster] getName]]} {
      continue
    }
    set pin [get_pins [$sram getName]/[[$iterm getMTerm] getName]]
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $slow_edge} {
      continue
    }
    set name [$sram getName]_[[$iterm getMTerm] getName]
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block $pin_buffer pinbuf_$name]
    set pin_net [odb::dbNet_create $block pinnet_$name]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    lassign [$iterm getAvgXY] found x y
    set x [expr {max([$core xMin], min([$core xMax] - [$pin_buffer getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$pin_buffer getHeight], $y - [$pin_buffer getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
}
utl::report "$count SRAM inputs driven by delay cells buffered at the pin"
global_connect
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wns -max
report_wns -min
report_tns -min
