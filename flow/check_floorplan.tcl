# Floorplan and scan targets on the floorplan and placed databases

set failures 0
proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Flow settings
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach {name expected} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5 SCAN_CHAINS 8} {
  set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "missing"}]
  result "setting $name" [expr {$value eq $expected}] "$value, target $expected"
}

# Utilization and supply grid at floorplan
# The grid is checked before placement, since cells are not on their rows until legalized.
if {![file exists $::env(FLOORPLAN_ODB)]} {
  result "floorplan database" 0 "no $::env(FLOORPLAN_ODB)"
  exit 1
}
read_db $::env(FLOORPLAN_ODB)
set floorplan [ord::get_db_block]
set dbu [$floorplan getDbUnitsPerMicron]
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan getCoreArea]
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
result "utilization" [expr {abs($utilization - 54.0) <= 2.0}] \
  [format "%.1f%% at floorplan, target 54%% within 2 points" $utilization]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
result "outline" [expr {abs($width / $height - 1.5) <= 0.02}] \
  [format "core %.1f x %.1f um, aspect %.3f, target 1.5" $width $height [expr {$width / $height}]]

foreach net {VDD VSS} {
  utl::teeStringBegin
  set code [catch {check_power_grid -net $net} error]
  set messages [utl::teeStringEnd]
  result "grid $net" [expr {!$code && [string match "*All shapes on net $net are connected*" $messages]}] \
    "check_power_grid, SRAM pins included"
}

set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(PLACED_ODB)
set block [[$placed_db getChip] getBlock]
set tech [$placed_db getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# SRAMs
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
    regexp {^(u_[a-z0-9]+)} [$inst getName] -> wrapper
    dict set macros $wrapper $inst
  }
}
result "macro count" [expr {[dict size $macros] == 6}] "[dict size $macros] SRAMs, target 6"

# Each SRAM: orientation, legality, north corners
# Corner positions allow one row of rounding against the core edge.
set tolerance [expr {round(3.78 * $dbu)}]
set expected_orient {u_ring0 R0 u_ring1 R0 u_ring2 MX u_ring3 MX u_cir R0 u_hist R0}
set grid [$tech getManufacturingGrid]
foreach wrapper {u_ring0 u_ring1 u_ring2 u_ring3 u_cir u_hist} {
  if {![dict exists $macros $wrapper]} {
    result "macro $wrapper" 0 "missing"
    continue
  }
  set inst [dict get $macros $wrapper]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  result "macro $wrapper orientation" [expr {$orient eq [dict get $expected_orient $wrapper]}] \
    "$orient, target [dict get $expected_orient $wrapper]"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  result "macro $wrapper legal" [expr {$inside && $on_grid && $fixed}] \
    [format "at %.2f %.2f, inside core %d, on grid %d, %s" [expr {double([$box xMin]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] $inside $on_grid [$inst getPlacementStatus]]
  dict set boxes $wrapper $box
}

if {[dict size $macros] == 6} {
  set overlaps 0
  set names [dict keys $boxes]
  foreach first $names {
    foreach second $names {
      set a [dict get $boxes $first]
      set b [dict get $boxes $second]
      if {[string compare $first $second] < 0 && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        incr overlaps
      }
    }
  }
  result "macro overlap" [expr {$overlaps == 0}] "$overlaps overlapping pairs"

  set ring0 [dict get $boxes u_ring0]
  set ring1 [dict get $boxes u_ring1]
  set ring2 [dict get $boxes u_ring2]
  set ring3 [dict get $boxes u_ring3]
  set cir [dict get $boxes u_cir]
  set hist [dict get $boxes u_hist]
  result "macro u_ring0 corner" [expr {[$ring0 xMin] - [$core xMin] <= $tolerance && [$core yMax] - [$ring0 yMax] <= $tolerance}] \
    "north-west corner of the core"
  result "macro u_ring1 corner" [expr {[$core xMax] - [$ring1 xMax] <= $tolerance && [$core yMax] - [$ring1 yMax] <= $tolerance}] \
    "north-east corner of the core"
  foreach {upper lower} {u_ring0 u_ring2 u_ring1 u_ring3 u_ring2 u_cir u_ring3 u_hist} {
    set upper_box [dict get $boxes $upper]
    set lower_box [dict get $boxes $lower]
    result "macro $lower stack" [expr {[$lower_box xMin] == [$upper_box xMin] && [$lower_box yMax] < [$upper_box yMin]}] \
      [format "under $upper, %.1f um apart" [expr {double([$upper_box yMin] - [$lower_box yMax]) / $dbu}]]
  }
  set band_west [expr {double([$ring0 yMin] - [$ring2 yMax]) / $dbu}]
  set band_east [expr {double([$ring1 yMin] - [$ring3 yMax]) / $dbu}]
  result "wrapper bands" [expr {abs($band_west - 160) <= 10 && abs($band_east - 160) <= 10}] \
    [format "%.1f and %.1f um, target about 160" $band_west $band_east]
  set north [expr {([$core yMin] + [$core yMax]) / 2}]
  result "macros north" [expr {[$hist yMax] > $north && [$cir yMax] > $north}] \
    "u_cir and u_hist reach into the north half"

  # Keep-outs
  set hard {}
  set soft {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      lappend soft [$blockage getBBox]
    } else {
      lappend hard [$blockage getBBox]
    }
  }
  foreach wrapper [dict keys $boxes] {
    set box [dict get $boxes $wrapper]
    set halo 0
    foreach area $hard {
      if {[$area xMin] < [$box xMin] && [$area yMin] < [$box yMin] && [$area xMax] > [$box xMax] && [$area yMax] > [$box yMax]} {
        set halo 1
      }
    }
    result "halo $wrapper" $halo "hard blockage around the SRAM"
  }
  foreach {upper lower} {u_ring2 u_cir u_ring3 u_hist} {
    set upper_box [dict get $boxes $upper]
    set lower_box [dict get $boxes $lower]
    set covered 0
    foreach area $hard {
      if {[$area xMin] <= [$upper_box xMin] && [$area xMax] >= [$upper_box xMax] &&
          [$area yMin] <= [$lower_box yMax] && [$area yMax] >= [$upper_box yMin]} {
        set covered 1
      }
    }
    result "gap $upper $lower" $covered "hard blockage between the backs"
  }
  foreach {upper lower} {u_ring0 u_ring2 u_ring1 u_ring3} {
    set upper_box [dict get $boxes $upper]
    set lower_box [dict get $boxes $lower]
    set covered 0
    foreach area $soft {
      if {[$area yMin] >= [$lower_box yMax] && [$area yMax] <= [$upper_box yMin] &&
          [$area xMin] < [$upper_box xMax] && [$area xMax] > [$upper_box xMin]} {
        set covered 1
      }
    }
    result "channel $upper $lower" $covered "soft blockage in the wrapper band"
  }
}

# Pin sides
set sides {
  west {clk rst_n s_axis_*}
  east {m_axis_*}
  south {pclk preset_n apb_* bist_* test_mode scan_en scan_in* scan_out*}
}
# West and east pins must also stay below the SRAM stacks.
set stack_bottom [$core yMax]
dict for {wrapper inst} $macros {
  set stack_bottom [expr {min($stack_bottom, [[$inst getBBox] yMin])}]
}
set misplaced {}
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  dict for {candidate patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $candidate
      }
    }
  }
  set pin_box [$bterm getBBox]
  set on_side [switch $side {
    west {expr {[$pin_box xMin] == [$die xMin] && [$pin_box yMax] < $stack_bottom}}
    east {expr {[$pin_box xMax] == [$die xMax] && [$pin_box yMax] < $stack_bottom}}
    south {expr {[$pin_box yMin] == [$die yMin]}}
    default {expr 0}
  }]
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED LOCKED FIRM COVER} || !$on_side} {
    lappend misplaced $name
  } else {
    incr placed
  }
}
result "pin sides" [expr {[llength $misplaced] == 0}] \
  "$placed on their edge, [llength $misplaced] not: [lrange $misplaced 0 9]"

# Routing layers
set max_layer [$tech findLayer Metal5]
set high_signal {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > [$max_layer getRoutingLevel]} {
        lappend high_signal [$bterm getName]
      }
    }
  }
}
# A routed wire is read with the decoder, since dbWire has no shape list in Tcl. The layer that
# the decoder holds after each step covers both wire segments and the far side of each via.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [$max_layer getRoutingLevel]} {
      lappend high_signal [$net getName]
      break
    }
  }
}
result "signal layers" [expr {[llength $high_signal] == 0}] \
  "[llength $high_signal] signal pins or wires above Metal5 [lrange $high_signal 0 4]"

set supply_pin_layers {}
set top_metal2 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
result "supply pins" [expr {[dict keys $supply_pin_layers] eq "TopMetal1"}] \
  "on [dict keys $supply_pin_layers], target TopMetal1"
result "TopMetal2 free" [expr {$top_metal2 == 0}] "$top_metal2 supply shapes on TopMetal2"

# Supply connections
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result "supply connections" [expr {[llength $unconnected] == 0}] \
  "[llength $unconnected] supply pins without a net [lrange $unconnected 0 4]"

# Scan chains
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
# Repair and port buffers may sit between stages, so the trace follows buffers and delay cells.
proc scan_successor {net end depth} {
  if {$end in [$net getBTerms]} {
    return [list end $end]
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [list flop [$iterm getInst]]
    }
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] ||
        [string match sg13g2_dlygate* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {$depth > 0} {
    foreach buffer $buffers {
      foreach output [$buffer getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [scan_successor [$output getNet] $end [expr {$depth - 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return {}
}

# Clock ports behind a clock pin, through the tree's buffers, the clock gates and the clock mux
proc clock_ports {net depth} {
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set inputs A }
      sg13g2_slgcp_* - sg13g2_lgcp_* { set inputs CLK }
      sg13g2_mux2_* { set inputs {A0 A1} }
      default { set inputs {} }
    }
    if {$inputs eq "" || $depth == 0} {
      lappend ports "cell [$inst getName]"
      continue
    }
    foreach pin $inputs {
      set input [[$inst findITerm $pin] getNet]
      if {$input eq "NULL"} {
        lappend ports "open [$inst getName]/$pin"
      } else {
        lappend ports {*}[clock_ports $input [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $ports]
}

# Greedy nearest-neighbour path through the points from the first one, in database units
proc nearest_neighbour_length {points} {
  lassign [lindex $points 0] x y
  set remaining [lrange $points 1 end]
  set total 0
  while {[llength $remaining] > 0} {
    set best -1
    set best_distance 0
    set index 0
    foreach point $remaining {
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $remaining $best] x y
    set remaining [lreplace $remaining $best $best]
    incr total $best_distance
  }
  return $total
}

# Each chain is traced from scan_in to scan_out. Its last flop must be clocked by clk alone, since
# scan_out is timed on clk in every mode and a flop behind the clock mux runs on pclk in the
# functional mode.
# A chain is taken to follow placement when its flop-to-flop wire is at most twice a greedy
# nearest-neighbour path through the same flops from the same first flop. The stitcher's zigzag
# lands at 1.3 to 1.7 times that path after placement, a chain in netlist order above 4.
set order_limit 2.0
set lengths {}
set chain 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  set members {}
  set reaches_out 0
  while {$net ne "NULL" && [llength $members] <= $scan_flops} {
    lassign [scan_successor $net $scan_out 32] kind object
    if {$kind eq "end"} {
      set reaches_out 1
      break
    }
    if {$kind ne "flop"} {
      break
    }
    lappend members $object
    set net [[$object findITerm Q] getNet]
  }
  set length [llength $members]
  result "chain $chain" [expr {$length > 0 && $reaches_out}] "$length flops, reaches scan_out $reaches_out"
  lappend lengths $length
  if {$length == 0} {
    incr chain
    continue
  }

  set last [lindex $members end]
  set first_stage [string match *.meta* [$last getName]]
  set clock_net [[$last findITerm CLK] getNet]
  set sources [expr {$clock_net eq "NULL" ? "open" : [clock_ports $clock_net 64]}]
  result "chain $chain end" [expr {!$first_stage && $sources eq "clk"}] \
    "[$last getName], clocked from [join $sources {, }], first synchronizer stage $first_stage"

  set points {}
  set wire 0
  foreach flop $members {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[llength $points] > 0} {
      lassign [lindex $points end] previous_x previous_y
      incr wire [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    lappend points [list $x $y]
  }
  set estimate [nearest_neighbour_length $points]
  set ratio [expr {$estimate > 0 ? double($wire) / $estimate : 0.0}]
  result "chain $chain order" [expr {$ratio <= $order_limit}] \
    [format "%.1f mm flop to flop, nearest-neighbour path %.1f mm, ratio %.2f, limit %.1f" \
      [expr {$wire / 1000.0 / $dbu}] [expr {$estimate / 1000.0 / $dbu}] $ratio $order_limit]
  incr chain
}
set stitched [tcl::mathop::+ 0 {*}$lengths]
result "chain count" [expr {[llength $lengths] == [dict get $settings SCAN_CHAINS]}] \
  "[llength $lengths] chains, target [dict get $settings SCAN_CHAINS]"
result "chain coverage" [expr {$scan_flops > 0 && $stitched == $scan_flops}] "$stitched of $scan_flops scan flops stitched"
if {[llength $lengths] > 0 && [tcl::mathfunc::min {*}$lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  result "chain balance" [expr {$longest <= 1.1 * $shortest}] "lengths $shortest to $longest, within 10%"
} else {
  result "chain balance" 0 "chains missing or empty"
}

puts "[expr {$failures ? "FAIL" : "PASS"}] check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
