# SRAM placement and keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]

# SRAMs by wrapper instance
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
    regexp {^(u_[a-z0-9]+)} [$inst getName] -> wrapper
    dict set macros $wrapper $inst
  }
}
foreach wrapper {u_ring0 u_ring1 u_ring2 u_ring3 u_cir u_hist} {
  if {![dict exists $macros $wrapper]} {
    utl::error FLW 100 "No SRAM found under $wrapper."
  }
}

# Stack geometry
# The wrapper band lies between the pin edges of a face-to-face pair. The back-to-back gap
# keeps the two SRAM grids apart and holds no cells.
set band [expr {round(160.0 * $dbu)}]
set gap [expr {4 * $row_height}]
set halo [expr {round(10.0 * $dbu)}]
set reach [expr {round(50.0 * $dbu)}]

set ring0 [dict get $macros u_ring0]
set macro_width [[$ring0 getMaster] getWidth]
set ring_height [[$ring0 getMaster] getHeight]
set west_x $core_left
set east_x [expr {$core_left + ($core_right - $macro_width - $core_left) / $site_width * $site_width}]

# Rows below a y position, so the macros sit on row boundaries.
set top_y [expr {$core_bottom + ($core_top - $ring_height - $core_bottom) / $row_height * $row_height}]
set middle_y [expr {$core_bottom + ($top_y - $band - $ring_height - $core_bottom) / $row_height * $row_height}]
set cir_height [[[dict get $macros u_cir] getMaster] getHeight]
set hist_height [[[dict get $macros u_hist] getMaster] getHeight]
set cir_y [expr {$core_bottom + ($middle_y - $gap - $cir_height - $core_bottom) / $row_height * $row_height}]
set hist_y [expr {$core_bottom + ($middle_y - $gap - $hist_height - $core_bottom) / $row_height * $row_height}]

# Placement
# Pins face the wrapper band for the ring pairs and the compute band for u_cir and u_hist.
set placement [list \
  u_ring0 $west_x $top_y R0 \
  u_ring1 $east_x $top_y R0 \
  u_ring2 $west_x $middle_y MX \
  u_ring3 $east_x $middle_y MX \
  u_cir $west_x $cir_y R0 \
  u_hist $east_x $hist_y R0]
foreach {wrapper x y orient} $placement {
  set inst [dict get $macros $wrapper]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::report [format "%-8s %-32s %9.2f %9.2f %s" $wrapper [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}

# Halos
foreach wrapper [dict keys $macros] {
  set box [[dict get $macros $wrapper] getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Back-to-back gaps
foreach {upper lower} {u_ring2 u_cir u_ring3 u_hist} {
  set upper_box [[dict get $macros $upper] getBBox]
  set lower_box [[dict get $macros $lower] getBBox]
  odb::dbBlockage_create $block [$upper_box xMin] [$lower_box yMax] [$upper_box xMax] [$upper_box yMin]
}

# Wrapper band channels
# Soft blockages keep the middle of each band free for the bank buses to the ring controller.
# The 40 um beside each pin edge stays open to the wrapper registers, and buffers may still go
# into the middle later.
foreach {upper lower} {u_ring0 u_ring2 u_ring1 u_ring3} {
  set upper_box [[dict get $macros $upper] getBBox]
  set lower_box [[dict get $macros $lower] getBBox]
  set channel [odb::dbBlockage_create $block [$upper_box xMin] [expr {[$lower_box yMax] + $reach}] \
    [$upper_box xMax] [expr {[$upper_box yMin] - $reach}]]
  $channel setSoft
}

