# Metal-only ECO on the spare cells of a routed database

# The changes of SAFT_ECO_CHANGES are made with free spares only: no cell is added, removed, moved or
# resized, so the base layers stay as they are. Each gate is a free spare of its kind, and a change
# fails when no such spare lies within the plan's distance of the pin that it drives.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Plan distance
set plan [open $::env(SAFT_SPARE_PLAN)]
set ::eco_distance ""
foreach line [split [read $plan] "\n"] {
  if {[regexp {^distance\s+([0-9.]+)} $line -> value]} {
    set ::eco_distance $value
  }
}
close $plan
if {$::eco_distance eq ""} {
  error "spare_eco: no distance in $::env(SAFT_SPARE_PLAN)"
}
if {[info exists ::env(SAFT_SPARE_DISTANCE)] && $::env(SAFT_SPARE_DISTANCE) ne ""} {
  set ::eco_distance $::env(SAFT_SPARE_DISTANCE)
}
set ::eco_distance [expr {$::eco_distance * $dbu}]
set ::eco_touched {}
set ::eco_made 0

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "spare_eco: no instance $name"
  }
  return $inst
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "spare_eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# The driver of a net, through buffers and hold delays back to their source
proc eco_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf_|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [eco_pin_net [$driver getInst] A]
  }
  error "spare_eco: no source found for [$net getName]"
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "spare_eco: [$net getName] has no driver"
}

# Distance from a point to the nearest pin of a net
proc eco_reach {net x y} {
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      lassign [[$iterm getInst] getLocation] px py
    }
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

proc eco_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_*_net [$net getName]])} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc eco_touch {net} {
  if {[lsearch -exact $::eco_touched $net] < 0} {
    lappend ::eco_touched $net
  }
}

# A spare gate of a kind, its inputs on the given nets and its output driving the given load pin.
# The spare with the least new wire is taken among those within the plan's distance of the load.
proc eco_gate {master inputs load} {
  set block [ord::get_db_block]
  lassign [$load getAvgXY] found load_x load_y
  set best ""
  set best_wire ""
  set nearest ""
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master || ![eco_free $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set reach [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$nearest eq "" || $reach < [lindex $nearest 1]} {
      set nearest [list $inst $reach]
    }
    if {$reach > $::eco_distance} {
      continue
    }
    set wire $reach
    foreach {pin net} $inputs {
      set wire [expr {$wire + [eco_reach $net $x $y]}]
    }
    if {$best eq "" || $wire < $best_wire} {
      set best $inst
      set best_wire $wire
      set best_reach $reach
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  if {$best eq ""} {
    error [format "spare_eco: refused: no free %s within %.0f um of %s/%s (nearest %s)" $master \
      [expr {$::eco_distance / $dbu}] [[$load getInst] getName] [[$load getMTerm] getName] \
      [expr {$nearest eq "" ? "none" : [format "%s at %.0f um" [[lindex $nearest 0] getName] [expr {[lindex $nearest 1] / double($dbu)}]]}]]
  }

  $best setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$best findITerm $pin]
    set tie [$iterm getNet]
    eco_touch $tie
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect $net
    eco_touch $net
  }
  set output ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [odb::dbNet_create $block eco_[$best getName]]
  $output connect $net
  set load_inst [$load getInst]
  set load_dont_touch [$load_inst isDoNotTouch]
  $load_inst setDoNotTouch 0
  eco_touch [$load getNet]
  $load disconnect
  $load connect $net
  $load_inst setDoNotTouch $load_dont_touch
  eco_touch $net
  $best setDoNotTouch 1
  incr ::eco_made
  puts [format "spare_eco: %s (%s) drives %s/%s from %.0f um, %.0f um of new wire at most" [$best getName] $master \
    [$load_inst getName] [[$load getMTerm] getName] [expr {$best_reach / double($dbu)}] [expr {$best_wire / double($dbu)}]]
  return $best
}

# Changes
foreach changes $::env(SAFT_ECO_CHANGES) {
  source $changes
}

# Only the touched nets are routed again. They go to a scratch design in which every other net keeps
# only its ports and its wires near them become blockages, so that the router can move no other wire.
# Each touched net's window is the box of its pins widened by 30 um.
set margin [expr {30 * $dbu}]
set scratch $::env(RESULTS_DIR)/6_0_eco
file mkdir $scratch
set windows [open $scratch/windows.txt w]
foreach net $::eco_touched {
  puts "spare_eco: routed again [$net getName]"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set box ""
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set box [expr {$box eq "" ? [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] : \
      [list [expr {min([lindex $box 0], [$pin xMin])}] [expr {min([lindex $box 1], [$pin yMin])}] \
        [expr {max([lindex $box 2], [$pin xMax])}] [expr {max([lindex $box 3], [$pin yMax])}]]}]
  }
  if {$box eq "" || [llength [$net getBTerms]]} {
    error "spare_eco: touched net [$net getName] has no instance pin or has a port"
  }
  lassign $box x1 y1 x2 y2
  puts $windows "[$net getName] [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]"
}
close $windows
write_def $scratch/patched.def
exec python3 scripts/held_def.py $scratch/patched.def $scratch/windows.txt $::env(TECH_LEF) $scratch/held.def >@ stdout 2>@ stderr
exec openroad -no_init -exit -threads $::env(NUM_CORES) flow/held_route.tcl >@ stdout 2>@ stderr
if {[file exists $scratch/drc.rpt] && [file size $scratch/drc.rpt] > 0} {
  error "spare_eco: the scratch routing left violations ($scratch/drc.rpt)"
}
exec python3 scripts/held_wires.py $scratch/routed.def $scratch/windows.txt $::env(TECH_LEF) $scratch/wires.tcl >@ stdout 2>@ stderr
source $scratch/wires.tcl
puts "spare_eco: $::eco_made spares used, [llength $::eco_touched] nets routed again"

# A diode would be a new cell, so an antenna miss stops the stage.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]
if {$antennas} {
  error "spare_eco: $antennas antenna violations after the reroute"
}
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
