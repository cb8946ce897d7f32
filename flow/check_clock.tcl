# clk insertion delay and skew at one corner

set corner $::env(CHECK_CORNER)
set latency_limit 2.7
set skew_limit 0.6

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

# Views of the corner
# The fast SRAM view is characterized at -55 C, the standard cells at -40 C.
set cell_views {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C}
set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $libraries/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $libraries/sg13g2_sram/lib/${macro}_[dict get $sram_views $corner].lib
}

if {![file exists $::env(CTS_ODB)]} {
  result "$corner database" 0 "no $::env(CTS_ODB)"
  exit 1
}
read_db $::env(CTS_ODB)

# Parasitics
# A routed block is measured with the sign-off run's extraction for the corner. Before routing the
# wires are estimated.
if {[info exists ::env(CHECK_SPEF)]} {
  if {![file exists $::env(CHECK_SPEF)]} {
    result "$corner parasitics" 0 "no $::env(CHECK_SPEF)"
    exit 1
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics [file tail $::env(CHECK_SPEF)]
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  # Clock nets are routed on Metal4 and Metal5, as in the tree step.
  set_wire_rc -clock -layer Metal4
  if {[grt::have_routes]} {
    set parasitics global_routing
  } else {
    set parasitics placement
  }
  estimate_parasitics -$parasitics
}

# Functional constraints, propagated clocks
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]

# Expected sinks
# Every register clock pin except the APB registers on pclk, and the SRAM clock pins by name, so
# that a pin cut off from the tree still counts.
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach pin [all_registers -clock pclk -clock_pins] {
  dict unset sinks [get_full_name $pin]
}
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
result "$corner SRAM clock pins" [expr {[llength $srams] == 6}] "[llength $srams] SRAMs, 6 expected"
foreach pin [get_pins -of_objects $srams -filter "name == A_CLK"] {
  dict set sinks [get_full_name $pin] $pin
}

# Arrival of the rising clk edge at each sink
# A sink's latency is the mean of its early and late arrival, as for the port budgets, so that the
# 5% derates on the shared trunk do not count as skew. The latency limit is held against the late
# arrival. The timer's paths are read directly, so timing is brought up to date first.
sta::worst_slack_cmd max
set latencies {}
set missing {}
set latest 0.0
set latest_pin ""
dict for {name pin} $sinks {
  set arrivals {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
        dict lappend arrivals $side [$path arrival]
      }
    }
    $paths finish
  }
  if {![dict exists $arrivals min] || ![dict exists $arrivals max]} {
    lappend missing $name
    continue
  }
  set early [tcl::mathfunc::min {*}[dict get $arrivals min]]
  set late [tcl::mathfunc::max {*}[dict get $arrivals max]]
  dict set latencies $name [expr {($early + $late) / 2e-9}]
  if {$late > $latest} {
    set latest $late
    set latest_pin $name
  }
}

result "$corner arrivals" [expr {[llength $missing] == 0}] \
  "[dict size $latencies] of [dict size $sinks] clock pins reached by clk [lrange $missing 0 4]"
if {[dict size $latencies] == 0} {
  exit 1
}

set values [dict values $latencies]
set longest [tcl::mathfunc::max {*}$values]
set shortest [tcl::mathfunc::min {*}$values]
set skew [expr {$longest - $shortest}]
foreach {label value} [list longest $longest shortest $shortest] {
  foreach name [dict keys $latencies] {
    if {[dict get $latencies $name] == $value} {
      puts [format "%s latency %s: %.3f ns at %s" $corner $label $value $name]
      break
    }
  }
}
set sram_latencies {}
foreach pin [get_pins -of_objects $srams -filter "name == A_CLK"] {
  set name [get_full_name $pin]
  if {[dict exists $latencies $name]} {
    lappend sram_latencies [format "%s %.3f" [lindex [split $name .] 0] [dict get $latencies $name]]
  }
}
puts "$corner SRAM latency: [join $sram_latencies {, }]"
puts [format "%s skew: %.3f ns, parasitics from %s" $corner $skew $parasitics]

# Hold at the SRAM inputs, reported for the hand-off (sign-off's slack check judges it)
set hold_report {}
foreach sram $srams {
  set inputs [get_pins -of_objects $sram -filter "direction == input && name != A_CLK"]
  set worst ""
  foreach pin $inputs {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst ne ""} {
    lappend hold_report [format "%s %.3f" [lindex [split [get_full_name $sram] .] 0] $worst]
  }
}
puts "$corner SRAM input hold slack (ns): [join $hold_report {, }]"

result "$corner latency" [expr {$latest <= $latency_limit * 1e-9}] \
  [format "%.3f ns late arrival at %s, limit %.1f ns" [expr {$latest * 1e9}] $latest_pin $latency_limit]
result "$corner skew" [expr {$skew <= $skew_limit}] \
  [format "%.3f ns, limit %.1f ns" $skew $skew_limit]

if {$failures > 0} {
  exit 1
}
