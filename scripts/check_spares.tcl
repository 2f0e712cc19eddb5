# Spare cells held to the plan
#
# SAFT_ODB=... SAFT_SPARE_PLAN=flow/spares.plan openroad -no_init -exit scripts/check_spares.tcl
# SAFT_SPARE_REACH (um, default 75): farthest that a legalized spare may lie from its plan point.
# SAFT_SPARE_TREE=1 once the clock tree is built, when the flops must be dont_touch too.
# Exits 1 when a spare is missing, extra, misplaced, wrongly tied or wrongly connected.

set failures 0
proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

# Plan
set plan [open $::env(SAFT_SPARE_PLAN)]
set kits [dict create]
set clusters {}
foreach line [split [read $plan] "\n"] {
  regsub {#.*} $line {} line
  if {[llength $line] == 0} {
    continue
  }
  switch -- [lindex $line 0] {
    distance {}
    kit { dict set kits [lindex $line 1] [lrange $line 2 end] }
    cluster { lappend clusters [lrange $line 1 4] }
    default { error "check_spares: cannot read '$line' in $::env(SAFT_SPARE_PLAN)" }
  }
}
close $plan
if {![llength $clusters] || ![dict size $kits]} {
  error "check_spares: no kit or cluster in $::env(SAFT_SPARE_PLAN)"
}

read_db $::env(SAFT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {([info exists ::env(SAFT_SPARE_REACH)] ? $::env(SAFT_SPARE_REACH) : 75) * $dbu}]
set tree [expr {[info exists ::env(SAFT_SPARE_TREE)] && $::env(SAFT_SPARE_TREE)}]

# Spares in the database, by cluster and cell
set found [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_(tie_\d+|[a-z0-9]+_\d+_\d+)$} [$inst getName] -> cluster cell]} {
    dict lappend found $cluster $inst
  }
}

# Per cluster: kit counts, place, ties, open or used outputs
set free [dict create]
set used [dict create]
set planned 0
set bad_clusters {}
foreach cluster $clusters {
  lassign $cluster name kit x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set insts [expr {[dict exists $found $name] ? [dict get $found $name] : {}}]
  dict unset found $name
  set problems {}

  set counts [dict create]
  set ties 0
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] ix iy
    if {abs($ix - $x) + abs($iy - $y) > $reach} {
      lappend problems "[$inst getName] [expr {(abs($ix - $x) + abs($iy - $y)) / $dbu}] um from its point"
    }
    if {![$inst isPlaced]} {
      lappend problems "[$inst getName] not placed"
    }
    foreach pin {VDD VSS} {
      set supply [[$inst findITerm $pin] getNet]
      if {$supply eq "NULL" || [$supply getName] ne $pin} {
        lappend problems "[$inst getName] $pin is not on $pin"
      }
    }
    if {$master eq "sg13g2_tielo"} {
      incr ties
      if {![$inst isDoNotTouch]} {
        lappend problems "[$inst getName] not dont_touch"
      }
      continue
    }
    if {![string match "spare_${name}_[string range $master 7 end]_*" [$inst getName]]} {
      lappend problems "[$inst getName] is a $master"
    }
    dict incr counts $master
    if {![$inst isDoNotTouch] && ($tree || ![string match *dfrbp* $master])} {
      lappend problems "[$inst getName] not dont_touch"
    }

    # A spare is free while every input is on a spare tie and its output is open
    set tied 1
    set open 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL" || ![string match spare_*_tie_*_net [$net getName]]} {
          set tied 0
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        set open 0
      }
    }
    if {$tied && $open} {
      dict incr free $master
    } elseif {!$tied && !$open} {
      dict incr used $master
      puts "used  [$inst getName] ($master)"
    } else {
      lappend problems "[$inst getName] is half connected"
    }
  }

  set expected_inputs 0
  foreach {master number} [dict get $kits $kit] {
    incr planned $number
    set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$have != $number} {
      lappend problems "$have of $number $master"
    }
    dict unset counts $master
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        incr expected_inputs $number
      }
    }
  }
  dict for {master number} $counts {
    lappend problems "$number $master not in the $kit kit"
  }
  if {$ties != ($expected_inputs + 7) / 8} {
    lappend problems "$ties ties for $expected_inputs inputs"
  }
  if {[llength $problems]} {
    lappend bad_clusters $name
    foreach problem [lrange $problems 0 4] {
      puts "      $name: $problem"
    }
  }
}
verdict [expr {![llength $bad_clusters]}] "spare clusters" \
  "[expr {[llength $clusters] - [llength $bad_clusters]}] of [llength $clusters] clusters as planned[expr {[llength $bad_clusters] ? ", not: [join $bad_clusters {, }]" : ""}]"
verdict [expr {![dict size $found]}] "spares outside plan" \
  "[dict size $found] clusters in the database that the plan lacks[expr {[dict size $found] ? ": [join [dict keys $found] {, }]" : ""}]"

# Totals by kind
set total_free 0
set total_used 0
foreach master [lsort [dict keys [dict merge $free $used]]] {
  set f [expr {[dict exists $free $master] ? [dict get $free $master] : 0}]
  set u [expr {[dict exists $used $master] ? [dict get $used $master] : 0}]
  puts [format "      %-18s %4d free %3d used" $master $f $u]
  incr total_free $f
  incr total_used $u
}
verdict [expr {$total_free + $total_used == $planned}] "spare count" \
  "$total_free free and $total_used used of $planned planned spares"

if {$failures} {
  puts "check_spares: $failures failed"
  exit 1
}
puts "check_spares: all passed"
