# Die and core outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area
# Buffers from ABC are left out, since the floorplan step removes them. Each tie cell is counted
# once per load, since the floorplan step gives every tied pin its own.
set cell_area 0.0
set tie_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_tie* [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        set tie_area [expr {$tie_area + $area * $loads}]
      }
    }
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline fixed at RTL freeze
# The specification derives it from the freeze netlist: core at 54% with scan, 1.5:1, on the site
# and row grid, with margins of 21 sites and 3 rows for the pins. It is not derived again, so a
# change to synthesis cannot move the frozen outline.
set die_width 2310.72
set die_height 1549.80
set margin_x 10.08
set margin_y 11.34
set core_width 2290.56
set core_height 1527.12

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Utilization of this netlist for the run table
set scan_factor 1.12
utl::report [format "Cell area %.0f um2 without buffers, tie cells %.0f um2, macro area %.0f um2" \
  $cell_area $tie_area $macro_area]
utl::report [format "Core %.2f x %.2f um, %.1f%% with scan" $core_width $core_height \
  [expr {100.0 * ($cell_area * $scan_factor + $tie_area + $macro_area) / ($core_width * $core_height)}]]
utl::report "Die area $::env(DIE_AREA), core area $::env(CORE_AREA)"
