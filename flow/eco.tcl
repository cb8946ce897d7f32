# Repair round on the routed block

# The flow's last timing repair works on global-route parasitics. signoff4 found five setup paths
# at func slow up to 0.28 ns short, each through weak fanout buffers with 1 ns edges. This round
# runs on the routed block with extracted parasitics. It slows any SRAM clock that arrives ahead of
# every register, resizes cells on the failing setup paths, repairs hold, and routes the nets that
# changed again. In signoff5 it took func slow setup from -0.57 ns to +0.228 ns at sign-off. It runs
# as the fill step's hook, so the flow's finish step writes the final database, netlist and GDS from
# its result.
set block [ord::get_db_block]
set routed $::env(RESULTS_DIR)/5_2_route.odb

# Extraction in a session of its own
# The kit's pattern rules are nominal, so the slow and fast corners scale the capacitance by 1.12
# and 0.88, as sign-off does.
proc extract_corners {odb} {
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set spef $::env(RESULTS_DIR)/eco_$corner.spef
    exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef EXTRACT_CAP_FACTOR=$factor \
      $::env(OPENROAD_EXE) -exit -no_init $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
    read_spef -corner $corner $spef
  }
}
extract_corners $routed
report_wns -max
report_tns -max
report_wns -min

# SRAM clock arrival and lead over the latest register, late at slow
proc sram_leads {} {
  set latest 0.0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  set leads {}
  foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    set arrival [get_property [get_pins [get_full_name $sram]/A_CLK] arrival_max_rise]
    dict set leads [lindex [split [get_full_name $sram] .] 0] [list $arrival [expr {$latest - $arrival}]]
  }
  return $leads
}
set leads_before [sram_leads]

# Cells before the round
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# SRAM clocks into the register window
# post_cts.tcl brings each SRAM clock ahead of the registers for the read paths, on an estimate of
# its wires. In signoff5 that put u_cir's clock 0.104 ns ahead of the earliest register at slow, and
# the skew over every clock pin to 0.702 ns against 0.6, with 0.597 ns over the registers alone.
# The read paths kept over 1.3 ns of slack, so the lead is given up where it costs skew. The
# tap-side buffer, which drives the long wire, is made smaller until the SRAM clock's late arrival
# at slow is 0.1 ns past the earliest register's. The clock check takes the mean of the early and
# late arrival instead, and the timer's early arrival here is the fast corner's. In a trial on a
# copy of signoff5 a late arrival 0.04 ns past the earliest register left u_cir 0.02 ns ahead in
# the check's figure, hence the 0.1 ns. The buffer at the pin keeps the edge sharp, and hold at the
# SRAM inputs is repaired below.
set earliest 1e9
foreach pin [all_registers -clock clk -clock_pins] {
  if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
  }
}
set smaller {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_1}
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  set label [lindex [split [get_full_name $sram] .] 0]
  set buffer [$block findInst clkbuf_sram_$label]
  set clock_pin [get_pins [get_full_name $sram]/A_CLK]
  set arrival [get_property $clock_pin arrival_max_rise]
  while {$arrival < $earliest + 0.1 && [dict exists $smaller [[$buffer getMaster] getName]]} {
    set master [dict get $smaller [[$buffer getMaster] getName]]
    replace_cell [get_cells clkbuf_sram_$label] $master
    set arrival [get_property $clock_pin arrival_max_rise]
  }
  utl::report [format "%s clock %.3f ns behind %s, earliest register %.3f ns" \
    $label $arrival [[$buffer getMaster] getName] $earliest]
}

# SRAM clocks held
# From here the round leaves the clock paths as routed. Up to release 1.1 it moved each tap-side SRAM
# clock buffer to the middle of its wires, which hands half of the long wire to the register-tree
# net above the buffer, and the timer here still holds the old wires. In signoff5 that took
# clknet_3_7_0_clk_regs from 0.06 to 0.24 pF, and u_ring3's clock and the east band registers below
# it came about 0.1 ns later. The SRAM clock buffers and nets are kept from the repairs, and the
# clock cells stay put while the new cells are legalized, so that their nets keep their routes.
set sram_clock_cells [get_cells clkbuf_sram_*]
set_dont_touch $sram_clock_cells
set_dont_touch [get_nets -of_objects $sram_clock_cells]
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"} {
      dict set clock_cells [$inst getName] $inst
    }
  }
}

# Setup by resizing only, then hold
repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap" -skip_buffering -verbose
repair_timing -hold -hold_margin 0.05 -verbose
dict for {name inst} $clock_cells {
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name inst} $clock_cells {
  $inst setPlacementStatus PLACED
}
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
utl::report "ECO: [dict size $changed_nets] nets to route again"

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

# Slack and SRAM clock leads after the round, on a new extraction of the written database
extract_corners $::env(RESULTS_DIR)/5_3_fillcell.odb
report_wns -max
report_tns -max
report_wns -min
report_tns -min
dict for {label after} [sram_leads] {
  lassign [dict get $leads_before $label] arrival lead
  utl::report [format "%s clock %.3f ns, %.3f ns ahead of the latest register (%.3f and %.3f before the round)" \
    $label {*}$after $arrival $lead]
}
