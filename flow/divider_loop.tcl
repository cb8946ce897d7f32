# Divider loop at the slow corner on the sign-off extraction

set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $libraries/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $libraries/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(DIVIDER_ODB)
read_spef $::env(DIVIDER_SPEF)

set ::clock_tree_built 1
read_sdc $::env(DIVIDER_SDC)

# Remainder recursion
# Each remainder register must be reached from the loop, captured by the next clk edge and held
# to no max delay, since the loop has to meet the clock without an exception.
set registers [get_cells {u_rls.u_divider.remainder*}]
if {[llength $registers] == 0} {
  error "no remainder registers in $::env(DIVIDER_ODB)"
}
set starts [get_pins -of_objects $registers -filter "direction==output"]
set ends [get_pins -of_objects $registers -filter "name==D"]
set period [expr {[get_property [get_clocks clk] period] * 1e-9}]
set found 0
set failures 0
set worst ""
foreach end [sta::find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 100000 -endpoint_path_count 1] {
  incr found
  set endpoint [get_full_name [get_property $end endpoint]]
  if {[$end is_unconstrained] || [$end is_path_delay] || [$end data_required_time] > 2 * $period} {
    puts "FAIL divider loop: $endpoint is not timed as a single cycle"
    incr failures
  }
  if {$worst eq "" || [$end slack] < [$worst slack]} {
    set worst $end
  }
}
if {$found != [llength $ends]} {
  puts "FAIL divider loop: $found of [llength $ends] remainder bits are reached from the loop"
  incr failures
}
if {$worst eq ""} {
  puts "FAIL divider loop: no timed path"
  exit 1
}
set slack [expr {[$worst slack] * 1e9}]
set launch [get_full_name [get_property $worst startpoint]]
set capture [get_full_name [get_property $worst endpoint]]
if {$slack < 0} {
  incr failures
}

# The report searches again and frees the path ends above.
report_checks -path_delay max -from $starts -to [get_pins $capture] -format full_clock_expanded -digits 3
puts [format "%s divider loop: slack %.3f ns, %s to %s, %d remainder bits" \
  [expr {$failures ? "FAIL" : "PASS"}] $slack $launch $capture $found]
if {$failures} {
  exit 1
}
