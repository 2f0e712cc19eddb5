# Scan chains stitched by placement

# Chains 0 to 6 share the clk flops in west-to-east slices and chain 7 takes the ring_clk flops. A
# synchronizer's first stage goes right before its second stage, so that no chain ends on it and
# its output feeds only that stage.
set block [ord::get_db_block]
set core_chains 7

proc saft_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc saft_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by clock, first stages held apart
set units {clk {} ring_clk {}}
set first_stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} {
    continue
  }
  if {[string match $::env(SAFT_SYNC_FIRST) [$inst getName]]} {
    lappend first_stages $inst
    continue
  }
  set root [saft_clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $units $root]} {
    error "scan: [$inst getName] is clocked from '$root', not clk or ring_clk"
  }
  dict set members $inst [list $inst]
  dict lappend units $root $inst
}

# Each first stage joins the flop that its output feeds
foreach first $first_stages {
  set follower ""
  foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $members [$iterm getInst]]} {
      set follower [$iterm getInst]
    }
  }
  if {$follower eq ""} {
    error "scan: first stage [$first getName] feeds no flop"
  }
  dict set members $follower [concat [list $first] [dict get $members $follower]]
}

# Nearest-neighbour order from the southernmost unit
proc saft_order {units} {
  set left {}
  foreach unit $units {
    dict set left $unit [saft_center $unit]
  }
  set start [lindex [lsort -integer -index 1 [lmap unit $units {list $unit {*}[dict get $left $unit]}]] 0 0]
  set order [list $start]
  lassign [dict get $left $start] x y
  dict unset left $start
  while {[dict size $left]} {
    set best ""
    set best_distance 0
    dict for {unit center} $left {
      set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $unit
        set best_distance $distance
      }
    }
    lappend order $best
    lassign [dict get $left $best] x y
    dict unset left $best
  }
  return $order
}

proc saft_output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $q connect $net
  }
  return $net
}

proc saft_stitch {chain units members} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  set length 0
  foreach unit $units {
    foreach flop [dict get $members $unit] {
      set scd [$flop findITerm SCD]
      $scd disconnect
      $scd connect $net
      set net [saft_output_net $flop]
      incr length
    }
  }

  # scan_out leaves its tie cell for the chain's last output
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  puts "scan: chain $chain has $length flops"
}

# Core chains in west-to-east slices of equal flop count
set core_units [lsort -integer -index 1 [lmap unit [dict get $units clk] {list $unit {*}[saft_center $unit]}]]
set total 0
foreach entry $core_units {
  incr total [llength [dict get $members [lindex $entry 0]]]
}
set chain 0
set slice {}
set count 0
foreach entry $core_units {
  set unit [lindex $entry 0]
  lappend slice $unit
  incr count [llength [dict get $members $unit]]
  if {$chain < $core_chains - 1 && $count * $core_chains >= $total * ($chain + 1)} {
    saft_stitch $chain [saft_order $slice] $members
    incr chain
    set slice {}
  }
}
saft_stitch $chain [saft_order $slice] $members

saft_stitch 7 [saft_order [dict get $units ring_clk]] $members
