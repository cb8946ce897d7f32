# clk insertion delay and skew at one corner, and the latency report for the top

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
set conditions {slow "1.08 V, 125 C" fast "1.32 V, -40 C, SRAMs at -55 C"}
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
set pclk_sinks {}
foreach pin [all_registers -clock pclk -clock_pins] {
  dict unset sinks [get_full_name $pin]
  dict set pclk_sinks [get_full_name $pin] $pin
}
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
result "$corner SRAM clock pins" [expr {[llength $srams] == 6}] "[llength $srams] SRAMs, 6 expected"
set sram_pins {}
foreach pin [get_pins -of_objects $srams -filter "name == A_CLK"] {
  dict set sinks [get_full_name $pin] $pin
  dict set sram_pins [get_full_name $pin] $pin
}

# Early and late arrival of the rising clock edge at each sink
# The timer's paths are read directly, so timing is brought up to date first.
sta::worst_slack_cmd max
proc arrivals {clock pins} {
  set found {}
  dict for {name pin} $pins {
    set times {}
    foreach side {min max} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
          dict lappend times $side [expr {[$path arrival] * 1e9}]
        }
      }
      $paths finish
    }
    if {[dict exists $times min] && [dict exists $times max]} {
      dict set found $name [list [tcl::mathfunc::min {*}[dict get $times min]] \
        [tcl::mathfunc::max {*}[dict get $times max]]]
    }
  }
  return $found
}

# A sink's latency is the mean of its early and late arrival, as for the port budgets, so that the
# 5% derates on the shared trunk do not count as skew. The latency limit is held against the late
# arrival.
proc latency {times} {
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# Count, shortest, longest and mean latency, skew and latest late arrival of a set of sinks
proc summary {times} {
  set latencies [lmap pair [dict values $times] { latency $pair }]
  set lates [lmap pair [dict values $times] { lindex $pair 1 }]
  set shortest [tcl::mathfunc::min {*}$latencies]
  set longest [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  return [list [llength $latencies] $shortest $longest $mean [expr {$longest - $shortest}] \
    [tcl::mathfunc::max {*}$lates]]
}

set clk_times [arrivals clk $sinks]
set pclk_times [arrivals pclk $pclk_sinks]

# Edge at the clock pins
# The constraints put a sg13g2_buf_4 at every input, and the timer counts its delay into the clock
# arrival. At the top the chip's own tree delivers the edge to the pin, so the handed-over latency
# starts at the loads that the pin drives.
proc pin_edge {clock} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $clock] -filter "direction == input"] {
    dict set loads [get_full_name $pin] $pin
  }
  set times [dict values [arrivals $clock $loads]]
  if {[llength $times] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}[lmap pair $times { lindex $pair 0 }]] \
    [tcl::mathfunc::max {*}[lmap pair $times { lindex $pair 1 }]]]
}

proc from_pin {times edge} {
  lassign $edge early late
  return [dict map {name pair} $times {
    list [expr {[lindex $pair 0] - $early}] [expr {[lindex $pair 1] - $late}]
  }]
}

set clk_edge [pin_edge clk]
set pclk_edge [pin_edge pclk]
foreach clock {clk pclk} {
  set vertex [lindex [[sta::get_port_pin [get_ports $clock]] vertices] 0]
  dict set pin_slews $clock [expr {[$vertex slew rise max] * 1e9}]
}
result "$corner pin loads" [expr {[llength $clk_edge] == 2 && [llength $pclk_edge] == 2}] \
  "clk and pclk reach the loads of their pins"
set missing [lmap name [dict keys $sinks] { if {[dict exists $clk_times $name]} continue; set name }]
result "$corner arrivals" [expr {[llength $missing] == 0}] \
  "[dict size $clk_times] of [dict size $sinks] clock pins reached by clk [lrange $missing 0 4]"
set missing [lmap name [dict keys $pclk_sinks] { if {[dict exists $pclk_times $name]} continue; set name }]
result "$corner pclk arrivals" [expr {[dict size $pclk_sinks] > 0 && [llength $missing] == 0}] \
  "[dict size $pclk_times] of [dict size $pclk_sinks] clock pins reached by pclk [lrange $missing 0 4]"
if {[dict size $clk_times] == 0 || [dict size $pclk_times] == 0 || [llength $clk_edge] != 2
    || [llength $pclk_edge] != 2} {
  exit 1
}

# Sinks as the sign-off times them
# The limits are held as before, with the port buffer's delay counted in.
lassign [summary $clk_times] count shortest longest mean skew latest
foreach {label value} [list longest $longest shortest $shortest] {
  dict for {name times} $clk_times {
    if {[latency $times] == $value} {
      puts [format "%s latency %s: %.3f ns at %s" $corner $label $value $name]
      break
    }
  }
}
set latest_pin ""
dict for {name times} $clk_times {
  if {[lindex $times 1] == $latest} {
    set latest_pin $name
    break
  }
}
puts [format "%s skew: %.3f ns, parasitics from %s" $corner $skew $parasitics]

# Register ends and SRAM clocks
# An SRAM clock is meant to lead the latest register, which the SRAM read paths gain.
set register_times [dict filter $clk_times script {name times} { expr {![dict exists $sram_pins $name]} }]
set register_order [lsort -real -index 1 [lmap {name times} $register_times { list $name [latency $times] }]]
foreach {label entry} [list earliest [lindex $register_order 0] latest [lindex $register_order end]] {
  lassign $entry name value
  puts [format "%s register %s: %.3f ns at %s (early %.3f, late %.3f)" $corner $label $value $name \
    {*}[dict get $register_times $name]]
}
set latest_register [lindex $register_order end 1]
foreach name [lsort [dict keys $sram_pins]] {
  if {![dict exists $clk_times $name]} continue
  set times [dict get $clk_times $name]
  puts [format "%s SRAM clock %s: %.3f ns (early %.3f, late %.3f), %.3f ns ahead of the latest register" \
    $corner $name [latency $times] {*}$times [expr {$latest_register - [latency $times]}]]
}

# Sink groups from the pins
set clk_times [from_pin $clk_times $clk_edge]
set pclk_times [from_pin $pclk_times $pclk_edge]
set flop_times [dict filter $clk_times script {name times} { expr {![dict exists $sram_pins $name]} }]
set sram_times [dict filter $clk_times script {name times} { dict exists $sram_pins $name }]
set flop_mean [lindex [summary $flop_times] 3]
set pclk_mean [lindex [summary $pclk_times] 3]
puts [format "%s port buffer: clk %.3f ns, pclk %.3f ns late" $corner [lindex $clk_edge 1] [lindex $pclk_edge 1]]
puts [format "%s mean latency from the pins: clk flops %.3f ns, pclk flops %.3f ns" $corner $flop_mean $pclk_mean]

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

# Latency report
# Both corners go into one file, so the first session writes the heading and the second appends.
if {[info exists ::env(CHECK_REPORT)]} {
  set new [expr {![file exists $::env(CHECK_REPORT)]}]
  set report [open $::env(CHECK_REPORT) a]
  if {$new} {
    puts $report "# Clock latency of hamal_cht, generated by make views (make check-clock-final)"
    puts $report ""
    puts $report "The latency of a clock pin is the mean of the early and late arrival of the rising edge,"
    puts $report "with 5% OCV derates, in ns. It counts from the block's clock pin, without the sg13g2_buf_4"
    puts $report "that the block constraints put at the pin, since the chip's own tree drives the pin."
    puts $report "Its slew at the pin is kept, and the timing models are written with it. \"latest\" is the"
    puts $report "late arrival at the latest pin. The top balances each clock to the mean latency of its"
    puts $report "flops (\"balance\"), from which the port budgets count."
  }
  puts $report ""
  puts $report "$corner corner ([dict get $conditions $corner]), parasitics $parasitics"
  puts $report ""
  puts $report [format "%-6s %-6s %6s %8s %8s %8s %8s %8s" clock sinks count min max mean skew latest]
  foreach {clock label times} [list clk flops $flop_times clk SRAMs $sram_times clk all $clk_times \
    pclk flops $pclk_times] {
    puts $report [format "%-6s %-6s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $clock $label {*}[summary $times]]
  }
  puts $report ""
  puts $report [format "%s pins: clk %.3f ns slew, %.3f ns in the port buffer; pclk %.3f ns slew, %.3f ns in\
    the port buffer" $corner [dict get $pin_slews clk] [lindex $clk_edge 1] [dict get $pin_slews pclk] \
    [lindex $pclk_edge 1]]
  puts $report [format "%s balance: clk %.3f ns, pclk %.3f ns" $corner $flop_mean $pclk_mean]
  close $report
}

result "$corner latency" [expr {$latest <= $latency_limit}] \
  [format "%.3f ns late arrival at %s with the port buffer, limit %.1f ns" $latest $latest_pin \
  $latency_limit]
result "$corner skew" [expr {$skew <= $skew_limit}] \
  [format "%.3f ns, limit %.1f ns" $skew $skew_limit]

if {$failures > 0} {
  exit 1
}
