# Antenna areas on the abstract's signal pins

# views.tcl sources this with the routed database loaded. Run alone, it reads the database itself.
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(RESULTS)/6_final.odb
}
set block [ord::get_db_block]

set abstract $::env(VIEW_DIR)/hamal_cht.lef
set channel [open $abstract]
set text [read $channel]
close $channel
if {[string first ANTENNA $text] >= 0} {
  error "$abstract already has antenna statements"
}

# Kit areas
# odb holds these areas, but its Tcl interface cannot return them, so the kit's LEF files are read.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach library [[ord::get_db] getLibs] {
  set name [$library getName]
  if {$name eq "sg13g2_stdcell"} {
    set path $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  } else {
    set path $kit/sg13g2_sram/lef/$name.lef
  }
  set channel [open $path]
  set kit_lef [read $channel]
  close $channel

  foreach line [split $kit_lef \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set macro [lindex $words 1]
      }
      PIN {
        set pin [lindex $words 1]
        set model OXIDE1
      }
      ANTENNAMODEL {
        set model [lindex $words 1]
      }
      ANTENNAGATEAREA -
      ANTENNADIFFAREA {
        if {[lindex $words 0] eq "ANTENNAGATEAREA" && $model ne "OXIDE1"} {
          continue
        }
        lappend antenna_area([lindex $words 0],$macro,$pin) [lindex $words 1]
      }
    }
  }
}

# Areas on each port net
# Every pin on the net counts, so that a diode's diffusion and any gates beside a port's driver
# are included. A kit pin that gives different areas on different layers stops the run, because
# one figure at the block's pin could not stand for it.
set statements [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getBTerms]] > 1} {
    error "$port shares its net with another port"
  }

  set sums {ANTENNAGATEAREA 0.0 ANTENNADIFFAREA 0.0}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set key [$master getName],[[$iterm getMTerm] getName]
    set found 0
    foreach kind {ANTENNAGATEAREA ANTENNADIFFAREA} {
      if {![info exists antenna_area($kind,$key)]} {
        continue
      }
      set values [lsort -unique -real $antenna_area($kind,$key)]
      if {[llength $values] > 1} {
        error "$port reaches $key, whose $kind differs by layer ($values)"
      }
      dict set sums $kind [expr {[dict get $sums $kind] + $values}]
      set found 1
    }
    if {!$found} {
      error "$port reaches $key, which has no antenna area in the kit"
    }
  }

  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {[llength $layers] != 1} {
    error "$port has pin shapes on [llength $layers] layers"
  }

  # Statements in the kit's order, diffusion first
  set lines ""
  set diffusion [dict get $sums ANTENNADIFFAREA]
  if {$diffusion > 0} {
    append lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;\n" $diffusion $layers]
  }
  set gate [dict get $sums ANTENNAGATEAREA]
  if {$gate > 0} {
    append lines "    ANTENNAMODEL OXIDE1 ;\n"
    append lines [format "      ANTENNAGATEAREA %.4f LAYER %s ;\n" $gate $layers]
  }
  if {$lines ne ""} {
    dict set statements $port $lines
  }
}

# Into each PIN, ahead of its PORT
set annotated ""
set pin ""
foreach line [split $text \n] {
  regexp {^  PIN (\S+)$} $line -> pin
  if {$line eq "    PORT" && [dict exists $statements $pin]} {
    append annotated [dict get $statements $pin]
    dict unset statements $pin
  }
  append annotated $line \n
}
if {[dict size $statements]} {
  error "$abstract has no PORT for [join [dict keys $statements] {, }]"
}

set channel [open $abstract w]
puts -nonewline $channel [string range $annotated 0 end-1]
close $channel
