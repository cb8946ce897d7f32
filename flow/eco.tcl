# Repair round on the routed block

# The flow's last timing repair works on global-route parasitics. On the routed block the
# extraction shows a few SRAM inputs short of hold at the fast corner and a few long nets over the
# slew and capacitance limits, so one more round runs here on extracted parasitics: repair, then
# detailed placement and an incremental route of the nets whose cells were added, moved or resized.
# It runs as the fill step's hook (make eco-trial), after the fill cells are placed, and writes
# the stage's database again.
set block [ord::get_db_block]

# Extracted parasitics for both corners
set spef $::env(RESULTS_DIR)/5_3_eco.spef
set routed $::env(RESULTS_DIR)/5_2_route.odb
exec env EXTRACT_ODB=$routed EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -exit -no_init \
  $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_wns -max
report_wns -min

# Cells before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
# Same hold margin as the flow's earlier repairs (HOLD_SLACK_MARGIN, not passed to this stage)
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement

# Nets to route again
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $changed_nets] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 5} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# Slack after the round, on a new extraction of the written database
exec env EXTRACT_ODB=$::env(RESULTS_DIR)/5_3_fillcell.odb EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -exit -no_init \
  $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_wns -max
report_tns -max
report_wns -min
report_tns -min
