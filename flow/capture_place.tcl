# SRAM read captures at the pin row

# Sequential loads of a net, and any buffers that placement has put in front of them
proc capture_cells {net} {
  set cells {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set cell [$load getInst]
    set master [[$cell getMaster] getName]
    if {[[$cell getMaster] isSequential]} {
      lappend cells $cell
    } elseif {[string match sg13g2_buf_* $master]} {
      lappend cells $cell {*}[capture_cells [[$cell findITerm X] getNet]]
    }
  }
  return $cells
}

# The macro's clock-to-output leaves about 0.9 ns at the slow corner for the wire to the flop that
# captures A_DOUT. The placer spreads these flops over the band, so each one is moved here to the
# edge of the macro halo, straight out from its pin, and the detailed placement step legalizes it.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 12]
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }
  set box [$macro getBBox]
  set moved 0
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set row_y [expr {[$box yMin] - $reach}]
    } else {
      set row_y [expr {[$box yMax] + $reach}]
    }
    set cells [capture_cells $net]
    set flops [lmap cell $cells {expr {[[$cell getMaster] isSequential] ? $cell : [continue]}}]
    if {[llength [$net getITerms]] > 1 && [llength $flops] == 0} {
      error "[$macro getName]/[[$iterm getMTerm] getName] drives logic but no capture flop"
    }
    foreach cell $cells {
      # The capture flop drives its loads across the wrapper band from here: the two-strength flop
      # allows 600 fF at Q where the one-strength flop allows 300 fF, which routed nets exceeded.
      if {[[$cell getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        $cell swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
      }
      set width [[$cell getMaster] getWidth]
      set height [[$cell getMaster] getHeight]
      $cell setLocation [expr {$pin_x - $width / 2}] [expr {$row_y - $height / 2}]
    }
    incr moved [llength $flops]
  }
  puts "[$macro getName]: $moved read capture flops moved to the pin row"
}

# The chains are stitched once the capture flops sit at the pin row, so that no chain link runs
# from a flop's placed position to the one it was moved from.
source $::env(FLOW_DIR)/scan_stitch.tcl

source $::env(FLOW_DIR)/global_connect.tcl
