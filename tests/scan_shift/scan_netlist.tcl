# Scan netlist and traced chains of a hamal_cht database

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Netlist without physical-only cells
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $::env(NETLIST_FILE)

# Scan inputs and scan_out ports that a net reaches through buffers and inverters
proc scan_loads {net inverted} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      lappend loads [list port $bterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads [list flop $inst $inverted]
    } elseif {[regexp {^sg13g2_(buf|dlygate4sd\d)_} $master]} {
      lappend loads {*}[scan_loads [[$inst findITerm X] getNet] $inverted]
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  return $loads
}

# Chain trace from scan_in to scan_out
set flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr flop_count
  }
}
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]

set report [open $::env(CHAINS_FILE) w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inverted 0
  set fault ""
  while {1} {
    set loads [scan_loads $net $inverted]
    if {[llength $loads] != 1} {
      set fault "[llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object inverted
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        set fault "ends on [$object getName]"
      }
      break
    }
    incr length
    if {$length > $flop_count} {
      set fault "loops back on itself"
      break
    }
    set net [[$object findITerm Q] getNet]
  }

  if {$fault ne ""} {
    puts "scan_shift: chain $chain does not trace, $fault"
    set length 0
  }
  puts $report "$chain $length $inverted"
}
close $report
