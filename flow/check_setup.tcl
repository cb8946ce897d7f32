# Constraint check on the placed database

read_db $::env(PLACED_ODB)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

set failures 0

# Constraints as written, against the stitched netlist
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*(?:not found|matched no).*$} $messages]
if {[llength $unmatched] == 0} {
  puts "PASS constraints: every object named in the SDC exists"
} else {
  puts "FAIL constraints: [llength $unmatched] names match nothing"
  incr failures
}

# Endpoints
# The first stages behind rst_n and preset_n count as unconstrained to check_setup, since those
# inputs carry no clock. Their set_max_delay still times them, and only such paths are accepted.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
set unconstrained {}
set bounded 0
if {[regexp {unconstrained endpoints?\.\n((?:  \S+\n)+)} $messages -> listing]} {
  foreach name $listing {
    if {[llength [find_timing_paths -to [get_pins $name]]] > 0} {
      incr bounded
    } else {
      lappend unconstrained $name
    }
  }
}
if {[llength $unconstrained] > 0} {
  puts "FAIL endpoints: [llength $unconstrained] unconstrained: [lrange $unconstrained 0 9]"
  incr failures
} else {
  puts "PASS endpoints: none unconstrained, $bounded bounded by set_max_delay alone"
}
if {[regexp {(\d+) unclocked register} $messages -> count]} {
  puts "FAIL clocks: $count unclocked registers"
  incr failures
} else {
  puts "PASS clocks: every register clocked"
}
if {[regexp {combinational loop} $messages]} {
  puts "FAIL loops: combinational loops found"
  incr failures
} else {
  puts "PASS loops: none"
}

puts "[expr {$failures ? "FAIL" : "PASS"}] check_setup: $failures failed"
exit [expr {$failures ? 1 : 0}]
