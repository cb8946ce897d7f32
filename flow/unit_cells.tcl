# Cells, flops and area per unit of a synthesized netlist

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
if {![file exists $::env(UNIT_NETLIST)]} {
  utl::error FLW 1 "no netlist at $::env(UNIT_NETLIST)"
}
read_verilog $::env(UNIT_NETLIST)
link_design -hier $::env(DESIGN_NAME)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Flop masters
# all_registers also returns the SRAMs, which are counted as macros instead. The clock gates are
# latches, so they count as cells but not as flops.
set flop_masters {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set flop_masters [get_property $cell ref_name] 1
}

# Row of each module instance
# A unit gets its own row wherever it sits (nr_divider inside rls_engine). Any other module
# instance joins the row of its parent, except at the top, where each wrapper module has a row.
set units {axis_ingress ring_ctrl corr_array tap_select rls_engine nr_divider traj_gen axis_egress
  apb_regs cfg_sync bist_mux}
set top [$block getTopModule]
set pending [list [list $top $::env(DESIGN_NAME)]]
set rows {}
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] module row
  set pending [lrange $pending 1 end]
  lappend rows [list $module $row]
  foreach child [$module getChildren] {
    set master [$child getMaster]
    # slang names each module by its instance path after a dollar sign
    set name [lindex [split [$master getName] "\$"] 0]
    if {$name in $units || $module eq $top} {
      lappend pending [list $master $name]
    } else {
      lappend pending [list $master $row]
    }
  }
}

# Counts per row
# Buffers are counted apart, since the floorplan step removes every one (REMOVE_ABC_BUFFERS), and
# so are ties, which the floorplan step replaces by one tie cell per tied pin.
set order [concat $units {sram_512x64 sram_256x64 clock_mux sync_2ff} $::env(DESIGN_NAME)]
set fields {modules cells flops area buffers ties macros macro_area}
set attributed 0
foreach entry $rows {
  lassign $entry module row
  if {$row ni $order} {
    lappend order $row
  }
  if {![info exists count($row,modules)]} {
    foreach field $fields {
      set count($row,$field) 0
    }
  }
  incr count($row,modules)
  foreach inst [$module getInsts] {
    incr attributed
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell [sta::find_liberty_cell $name]
    if {$cell eq "" || $cell eq "NULL"} {
      utl::error FLW 2 "[$inst getName] is a $name, which no Liberty file holds"
    }
    if {[$master isBlock]} {
      incr count($row,macros)
      set count($row,macro_area) [expr {$count($row,macro_area) + $area}]
    } elseif {[$cell is_buffer]} {
      incr count($row,buffers)
    } elseif {[string match sg13g2_tie* $name]} {
      incr count($row,ties)
    } else {
      incr count($row,cells)
      set count($row,area) [expr {$count($row,area) + $area}]
      if {[dict exists $flop_masters $name]} {
        incr count($row,flops)
      }
    }
  }
}

# Every leaf instance must fall in exactly one row.
set leaves [llength [$block getInsts]]
if {$attributed != $leaves} {
  utl::error FLW 3 "$attributed instances in the rows, $leaves in the netlist"
}

# Table
puts "Netlist $::env(UNIT_NETLIST)"
set format "%-14s %9s %9s %7s %12s %9s %6s %6s"
puts [format $format unit modules cells flops area_um2 buffers ties macros]
foreach field $fields {
  set count(total,$field) 0
}
foreach row $order {
  if {![info exists count($row,modules)]} {
    continue
  }
  puts [format $format $row $count($row,modules) $count($row,cells) $count($row,flops) \
    [format %.0f $count($row,area)] $count($row,buffers) $count($row,ties) $count($row,macros)]
  foreach field $fields {
    set count(total,$field) [expr {$count(total,$field) + $count($row,$field)}]
  }
}
puts [format $format total "" $count(total,cells) $count(total,flops) \
  [format %.0f $count(total,area)] $count(total,buffers) $count(total,ties) $count(total,macros)]
puts [format "Macro area %.0f um2, %d leaf instances in all" $count(total,macro_area) $leaves]
