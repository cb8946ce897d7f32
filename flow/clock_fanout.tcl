# Clock nets over the fanout limit

# The tree builder leaves the APB clock's first buffer driving 32 flops, above the cell library's
# fanout of 8. Such a net is split here: its loads, in order across the die, go in groups of up to
# eight behind a buffer each, placed at the group's centre.

# The buffers are made in the database directly, as for the SRAM clock buffers, since the
# resizer's insert_buffer stops on the parasitics state that those leave behind.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > 9} {
    lappend split_nets $net
  }
}
foreach net $split_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [expr {$x + $y}] $x $y $iterm]
    }
  }
  set loads [lsort -real -index 0 $loads]
  set groups 0
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set name [$net getName]_split$groups
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_$name]
    set group_net [odb::dbNet_create $block $name]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    foreach load $group {
      set iterm [lindex $load 3]
      $iterm disconnect
      $iterm connect $group_net
    }
    $buffer setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
    $buffer setPlacementStatus PLACED
    incr groups
  }
  puts "[$net getName]: [llength $loads] loads split into $groups groups"
}
