# Scan chains in placement order

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}

# Synchronizer pairs
# The first stage of a sync_2ff (its flop meta) is stitched straight into its own second stage,
# so the metastable net reaches no other flop and no chain ends on a first stage.
set second_stage {}
set claimed {}
foreach flop $flops {
  if {![string match *.meta* [$flop getName]]} {
    continue
  }
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
      dict set second_stage [$flop getName] [$iterm getInst]
      dict set claimed [[$iterm getInst] getName] 1
    }
  }
}

# Stitch units at their placed positions
set units {}
foreach flop $flops {
  set name [$flop getName]
  if {[dict exists $claimed $name]} {
    continue
  }
  set members [list $flop]
  if {[dict exists $second_stage $name]} {
    lappend members [dict get $second_stage $name]
  }
  set box [$flop getBBox]
  lappend units [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $members]
}

# Columns of equal flop count, one chain each, west to east
set units [lsort -integer -index 0 $units]
set total [llength $flops]
set columns {}
set column {}
set count 0
foreach unit $units {
  lappend column $unit
  incr count [llength [lindex $unit 2]]
  if {$count >= round(double($total) * ([llength $columns] + 1) / $chain_count)} {
    lappend columns $column
    set column {}
  }
}
if {[llength $column] > 0} {
  lappend columns $column
}

# Each chain climbs the west half of its column and comes back down the east half, zigzagging
# across bins of two rows, so it starts and ends near the south edge where its pins go.
set bin_height [expr {round(7.56 * $dbu)}]
set core_bottom [[$block getCoreArea] yMin]
set chains {}
foreach column $columns {
  set middle [lindex [lindex $column [expr {[llength $column] / 2}]] 0]
  set order {}
  foreach {half direction} {west -increasing east -decreasing} {
    set keyed {}
    foreach unit $column {
      lassign $unit x y members
      if {($half eq "west") != ($x < $middle)} {
        continue
      }
      set bin [expr {($y - $core_bottom) / $bin_height}]
      lappend keyed [list $bin [expr {$bin % 2 ? -$x : $x}] $members]
    }
    set keyed [lsort -integer -index 1 $keyed]
    foreach entry [lsort -integer $direction -index 0 $keyed] {
      lappend order {*}[lindex $entry 2]
    }
  }
  lappend chains $order
}

# Chain ends
# scan_out is timed on clk, so a chain whose last flop is a pclk register would put a pclk path on
# a clk output in the functional mode. Such a chain takes its last clk flop that is not one of a
# synchronizer pair to the end instead.
set pclk_flops {}
foreach cell [all_registers -clock pclk] {
  dict set pclk_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set pair_members $claimed
dict for {first second} $second_stage {
  dict set pair_members $first 1
}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  if {![dict exists $pclk_flops [[lindex $order end] getName]]} {
    continue
  }
  for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
    set name [[lindex $order $k] getName]
    if {![dict exists $pclk_flops $name] && ![dict exists $pair_members $name]} {
      break
    }
  }
  if {$k < 0} {
    error "scan chain $chain has no clk flop to end on"
  }
  set last [lindex $order $k]
  lset chains $chain [concat [lreplace $order $k $k] [list $last]]
  utl::report "Scan chain $chain ends on [$last getName] instead of a pclk register"
}

# Port buffers
# The chains reach their ports only here, after the flow's port buffering, so each scan port gets
# its own buffer at the port's position.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set core [$block getCoreArea]
proc place_at_port {inst port core} {
  set box [$port getBBox]
  set row_height [[$inst getMaster] getHeight]
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - $row_height, [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Stitching
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm X] connect $net
  place_at_port $buffer $scan_in $core

  foreach flop [lindex $chains $chain] {
    [$flop findITerm SCD] connect $net
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
      $q connect $net
    }
    puts $report "$chain [$flop getName]"
  }

  # The RTL ties scan_out low. Its tie cell goes once the port moves to the chain's last flop.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set out_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$buffer findITerm X] connect $out_net
  $scan_out connect $out_net
  place_at_port $buffer $scan_out $core
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  utl::report "Scan chain $chain: [llength [lindex $chains $chain]] flops"
}
close $report
