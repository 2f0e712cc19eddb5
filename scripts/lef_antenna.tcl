# Antenna figures of every signal pin, written into a copy of the abstract LEF and a CSV table
#
# make views; reads SAFT_LEF_IN and the routed database, writes SAFT_LEF_OUT and SAFT_ANTENNA_CSV.

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]

# Gate and diffusion area of every cell and SRAM pin, from their LEFs
set gate_areas {}
set diff_areas {}
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  set stream [open $lef]
  set macro ""
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+(\S+)} $line -> kind area]} {
      set table [expr {$kind eq "ANTENNAGATEAREA" ? "gate_areas" : "diff_areas"}]
      if {![dict exists [set $table] $macro/$pin] || $area > [dict get [set $table] $macro/$pin]} {
        dict set $table $macro/$pin $area
      }
    }
  }
  close $stream
}

# Routing layers in stack order
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}

# Figures of each signal port's net
# Via pads are left out of the metal area, which counts the routed segments alone.
set figures {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "lef_antenna: pin $name has no net"
  }
  set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]

  set gate_area 0.0
  set diff_area 0.0
  set diodes 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set key [$master getName]/[[$iterm getMTerm] getName]
    if {[$master getType] eq "CORE_ANTENNACELL" || [$iterm isOutputSignal]} {
      if {![dict exists $diff_areas $key]} {
        error "lef_antenna: no ANTENNADIFFAREA for $key on $name"
      }
      set diff_area [expr {$diff_area + [dict get $diff_areas $key]}]
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        incr diodes
      }
    } elseif {[$iterm isInputSignal]} {
      if {![dict exists $gate_areas $key]} {
        error "lef_antenna: no ANTENNAGATEAREA for $key on $name"
      }
      set gate_area [expr {$gate_area + [dict get $gate_areas $key]}]
    }
  }

  set metal [dict create {*}[concat {*}[lmap layer $layers {list $layer 0.0}]]]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "lef_antenna: net [$net getName] of pin $name is not routed"
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      dict set metal $layer [expr {[dict get $metal $layer] + double([$shape getDX]) * [$shape getDY] / $dbu / $dbu}]
    }
  }

  dict set figures $name [dict create direction [$bterm getIoType] layer $pin_layer \
    gate $gate_area diff $diff_area diodes $diodes metal $metal]
}

# Annotated copy of the abstract
set stream [open $::env(SAFT_LEF_IN)]
set lines [split [read $stream] "\n"]
close $stream
set output {}
set in_macro 0
set pin ""
set annotated {}
foreach line $lines {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
    set in_macro [expr {$macro eq $design}]
  } elseif {$in_macro && [regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $pin} {
    set pin ""
  } elseif {$in_macro && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set use SIGNAL
    if {![dict exists $figures $pin] && [$block findBTerm $pin] eq "NULL"} {
      error "lef_antenna: LEF pin $pin is not in the database"
    }
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(\w+)} $line -> use]} {
  } elseif {$pin ne "" && [regexp {^\s*ANTENNA} $line]} {
    error "lef_antenna: pin $pin already has antenna figures"
  } elseif {$pin ne "" && $use ni {POWER GROUND} && [regexp {^\s*PORT\s*$} $line] && $pin ni $annotated} {
    if {![dict exists $figures $pin]} {
      error "lef_antenna: LEF signal pin $pin is a supply pin in the database"
    }
    set entry [dict get $figures $pin]
    set layer [dict get $entry layer]
    dict for {metal_layer area} [dict get $entry metal] {
      if {$area > 0} {
        lappend output [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $area $metal_layer]
      }
    }
    if {[dict get $entry diff] > 0} {
      lappend output [format "    ANTENNADIFFAREA %.4f LAYER %s ;" [dict get $entry diff] $layer]
    }
    if {[dict get $entry gate] > 0} {
      lappend output "    ANTENNAMODEL OXIDE1 ;"
      lappend output [format "      ANTENNAGATEAREA %.4f LAYER %s ;" [dict get $entry gate] $layer]
    }
    lappend annotated $pin
  }
  lappend output $line
}
set missing {}
foreach name [dict keys $figures] {
  if {$name ni $annotated} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "lef_antenna: [llength $missing] signal pins missing from $::env(SAFT_LEF_IN): [lrange $missing 0 9]"
}

# Table
set table [open $::env(SAFT_ANTENNA_CSV) w]
puts $table [join [concat {pin direction layer gate_area_um2 diff_area_um2 diodes} \
  [lmap layer $layers {string cat [string tolower $layer] _area_um2}]] ,]
dict for {name entry} $figures {
  puts $table [join [concat [list $name [dict get $entry direction] [dict get $entry layer] \
    [format %.4f [dict get $entry gate]] [format %.4f [dict get $entry diff]] [dict get $entry diodes]] \
    [lmap area [dict values [dict get $entry metal]] {format %.4f $area}]] ,]
}
close $table

set stream [open $::env(SAFT_LEF_OUT) w]
puts -nonewline $stream [join $output "\n"]
close $stream
puts "lef_antenna: [llength $annotated] signal pins annotated in $::env(SAFT_LEF_OUT), table in $::env(SAFT_ANTENNA_CSV)"
