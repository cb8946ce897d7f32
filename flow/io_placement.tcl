# Pin sides

# Symbol input and the tracker clock and reset meet the ingress on the west edge, the tap output
# leaves the egress on the east edge, and APB, memory test and scan share the south edge.
# West and east pins stay below the SRAM stacks, which sit flush with those edges.
set block [ord::get_db_block]
set stack_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set stack_bottom [expr {min($stack_bottom, [[$inst getBBox] yMin])}]
  }
}
set side_top [format "%.2f" [expr {double($stack_bottom) / [$block getDbUnitsPerMicron] - 20.0}]]

foreach {side patterns} [list \
  left:0-$side_top {clk rst_n s_axis_*} \
  right:0-$side_top {m_axis_*} \
  bottom:* {pclk preset_n apb_* bist_* test_mode scan_en scan_in* scan_out*}] {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  set_io_pin_constraint -region $side -pin_names $names
}
