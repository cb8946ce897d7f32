# Clock nets over the fanout limit

# The tree builder leaves the APB clock's first buffer driving 32 flops, above the cell library's
# fanout of 8. Such a net is split here: its loads, in order across the die, go in groups of up to
# eight behind a buffer each, placed at the group's centre.
set block [ord::get_db_block]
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
      lappend loads [list [expr {$x + $y}] $x $y [$iterm getName]]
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
    set location [list [ord::dbu_to_microns [expr {round($sum_x / [llength $group])}]] \
      [ord::dbu_to_microns [expr {round($sum_y / [llength $group])}]]]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] \
      -load_pins [get_pins [lmap load $group {lindex $load 3}]] -location $location \
      -buffer_name clkbuf_split -net_name clknet_split
    incr groups
  }
  puts "[$net getName]: [llength $loads] loads split into $groups groups"
}
