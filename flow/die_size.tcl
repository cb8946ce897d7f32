# Die size from the synthesized netlist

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

# Scan flops add about 12% to the cell area, so the core is sized for the scan netlist.
set scan_factor 1.12
set utilization 0.54
set aspect 1.5
set core_area [expr {($cell_area * $scan_factor + $tie_area + $macro_area) / $utilization}]

# Core on the site grid
set site_width 0.48
set row_height 3.78
set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]

# Margins hold the pins and keep the core on the site and row grid.
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

utl::report [format "Cell area %.0f um2 without buffers, tie cells %.0f um2, macro area %.0f um2" \
  $cell_area $tie_area $macro_area]
utl::report [format "Core %.2f x %.2f um, %.1f%% with scan" $core_width $core_height \
  [expr {100.0 * ($cell_area * $scan_factor + $tie_area + $macro_area) / ($core_width * $core_height)}]]
utl::report "Die area $::env(DIE_AREA), core area $::env(CORE_AREA)"
