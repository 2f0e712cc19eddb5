# Tie cells shared by neighbouring loads

# Every IHP flop has a reset pin, so each flop without a reset holds RESET_B high through a tie
# cell, and the floorplan gives every load its own tie (some 6,800 cells). Once cells have a place,
# loads in the same 50 um bin share one tie, up to the Liberty fanout limit of 8.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {50 * $dbu}]
set tie_fanout 8

foreach master {sg13g2_tiehi sg13g2_tielo} {
  set loads {}
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    lappend ties $inst
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm [expr {$y / $bin}] [expr {$x / $bin}] $x]
      }
    }
  }
  if {![llength $loads]} {
    continue
  }

  # Loads in bin order, east-west within each bin row
  set loads [lsort -integer -index 3 $loads]
  set loads [lsort -integer -index 2 $loads]
  set loads [lsort -integer -index 1 $loads]

  # Old ties and their nets go, except those on ports
  set kept 0
  foreach inst $ties {
    set port_tie 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getBTerms]]} {
        set port_tie 1
      }
    }
    if {$port_tie} {
      incr kept
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          $load disconnect
        }
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }

  # One new tie for each group of loads
  set group {}
  set key ""
  set made 0
  set index 0
  foreach entry [concat $loads [list {}]] {
    set entry_key [lrange $entry 1 2]
    if {[llength $group] && ($entry eq "" || $entry_key ne $key || [llength $group] == $tie_fanout)} {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "tie_${master}_$index"]
      set net [odb::dbNet_create $block "tie_${master}_${index}_net"]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        $iterm connect $net
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $tie setPlacementStatus PLACED
      incr made
      incr index
      set group {}
    }
    if {$entry ne ""} {
      lappend group [lindex $entry 0]
      set key $entry_key
    }
  }
  puts "ties: $master [llength $loads] loads, [expr {[llength $ties] - $kept}] ties replaced by $made"
}
