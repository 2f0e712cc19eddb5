# Spare cells of the plan, after global placement

# Each cluster's kit is put at its plan point and legalized by detailed placement. Every input is
# tied low through tie cells of its own cluster, outputs stay open, and no spare joins a scan chain.
# Gates, ties and tie nets are dont_touch from here on. Flops are made so only after the tree is
# built (flow/clock.tcl), because a dont_touch flop stops the tree builder.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
    default { error "spares: cannot read '$line' in $::env(SAFT_SPARE_PLAN)" }
  }
}
close $plan

set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set made 0
set tie_count 0
foreach cluster $clusters {
  lassign $cluster name kit x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]

  # Spares, in rows of about 30 um from the plan point
  set inputs {}
  set untouched {}
  set offset 0
  set row 0
  set row_width [expr {30 * $dbu}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach {master number} [dict get $kits $kit] {
    set cell [string range $master 7 end]
    for {set index 0} {$index < $number} {incr index} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${name}_${cell}_$index]
      if {$offset > $row_width} {
        set offset 0
        incr row
      }
      $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
      $inst setPlacementStatus PLACED
      if {![string match *dfrbp* $master]} {
        lappend untouched $inst
      }
      set offset [expr {$offset + [[$inst getMaster] getWidth]}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      incr made
    }
  }

  # Ties, eight inputs each
  for {set first 0} {$first < [llength $inputs]} {incr first 8} {
    set index [expr {$first / 8}]
    set tie [odb::dbInst_create $block $tie_master spare_${name}_tie_$index]
    set net [odb::dbNet_create $block spare_${name}_tie_${index}_net]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + 7}]] {
      $iterm connect $net
    }
    if {$offset > $row_width} {
      set offset 0
      incr row
    }
    $tie setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
    $tie setPlacementStatus PLACED
    lappend untouched $tie
    $net setDoNotTouch 1
    set offset [expr {$offset + [$tie_master getWidth]}]
    incr tie_count
  }
  foreach inst $untouched {
    $inst setDoNotTouch 1
  }
}

# Supply pins
# global_connect skips a dont_touch cell, so the spares are joined to the rails here.
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pin net} {VDD VDD VSS VSS} {
    [$inst findITerm $pin] connect [$block findNet $net]
  }
  $inst setDoNotTouch $dont_touch
}
puts "spares: $made spares and $tie_count ties in [llength $clusters] clusters"
