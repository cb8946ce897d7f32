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

# Stitching
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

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
  $scan_out connect $net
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
