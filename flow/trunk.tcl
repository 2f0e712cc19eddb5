# Clock trunk of clk along the east-west centre line, local trees below its taps

set block [ord::get_db_block]
set core [$block getCoreArea]

# Spares and their ties keep the places that the spare stage gave them. FIRM cells are fixed for every later
# legalisation (the tree's, the repairs' and the routed stage's), so that new cells never push a tie out of its
# cluster's reach (make check-spares).
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set taps $::env(SAFT_TRUNK_TAPS)
set span [expr {$::env(SAFT_TRUNK_SPAN) * [$block getDbUnitsPerMicron]}]

# A buffer at a point, snapped to the site grid; detailed placement legalises it below.
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  lassign [$row getOrigin] row_x row_y
  set inst [odb::dbInst_create $block $master $name]
  set row_index [expr {round(double($y - $row_y) / $row_height)}]
  $inst setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
  $inst setLocation [expr {$row_x + round(double($x - $row_x) / $site_width) * $site_width}] \
    [expr {$row_y + $row_index * $row_height}]
  $inst setPlacementStatus PLACED
  # A Verilog netlist may not give an instance and a net one name
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# Repeaters every span at most along a straight run, then the buffer at its end
proc trunk_run {name master x0 y0 x1 y1 span input} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set segments [expr {max(1, int(ceil(double($length) / $span)))}]
  set net $input
  for {set step 1} {$step < $segments} {incr step} {
    set fraction [expr {double($step) / $segments}]
    set net [trunk_buffer ${name}_r$step $master [expr {$x0 + ($x1 - $x0) * $fraction}] \
      [expr {$y0 + ($y1 - $y0) * $fraction}] $net]
  }
  return [trunk_buffer $name $master $x1 $y1 $net]
}

# Root net and its sinks
set clock [get_clocks clk]
set clock_name [get_name $clock]
set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
set root [$port getNet]
set sinks [$root getITerms]
lassign [$port getFirstPinLocation] ok pin_x pin_y

# Stem from the pin north to the centre line, then along it to the middle of the core
set x_min [$core xMin]
set width [expr {[$core xMax] - $x_min}]
set middle_x [expr {$x_min + $width / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set stem_y [expr {max([$core yMin], min([$core yMax], $pin_y))}]
set net [trunk_buffer ${clock_name}_stem $trunk_master $pin_x $stem_y $root]
set corner_length [expr {abs($middle_y - $stem_y)}]
set stem_length [expr {$corner_length + abs($middle_x - $pin_x)}]
set segments [expr {max(1, int(ceil(double($stem_length) / $span)))}]
for {set step 1} {$step <= $segments} {incr step} {
  set distance [expr {double($step) * $stem_length / $segments}]
  if {$distance <= $corner_length} {
    set x $pin_x
    set y [expr {$stem_y + ($middle_y > $stem_y ? $distance : -$distance)}]
  } else {
    set x [expr {$pin_x + ($middle_x > $pin_x ? 1 : -1) * ($distance - $corner_length)}]
    set y $middle_y
  }
  set name [expr {$step < $segments ? "${clock_name}_stem_$step" : "${clock_name}_trunk"}]
  set net [trunk_buffer $name $trunk_master $x $y $net]
}

# Binary split east and west, every branch of a level the same length
set level_nets [list [list $middle_x $net]]
set level 0
while {[llength $level_nets] < $taps} {
  incr level
  set offset [expr {$width / (2 << $level)}]
  set next {}
  set index 0
  foreach entry $level_nets {
    lassign $entry x net
    foreach side {-1 1} {
      set child_x [expr {$x + $side * $offset}]
      set name [expr {2 * [llength $level_nets] == $taps ? "${clock_name}_tap_$index" : "${clock_name}_trunk_${level}_$index"}]
      lappend next [list $child_x [trunk_run $name $trunk_master $x $middle_y $child_x $middle_y $span $net]]
      incr index
    }
  }
  set level_nets $next
}

# Every sink of the root net moves to the nearest tap, and the port's antenna diode stays
set pitch [expr {double($width) / $taps}]
set moved 0
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
    continue
  }
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set index [expr {max(0, min($taps - 1, int(($x - $x_min) / $pitch)))}]
  $iterm disconnect
  $iterm connect [lindex $level_nets $index 1]
  incr moved
}
puts "trunk: $moved sinks of $clock_name moved to $taps taps"

# Nets for the tree builder
# Given a list, the tree builder leaves the trunk alone, but it builds a tree behind a clock gate
# only if that gate's output net is listed too. Other clocks keep their stock tree.
set tree_nets {}
set queue [lmap entry $level_nets {lindex $entry 1}]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set gated [$inst findITerm GCLK]
    if {[[$iterm getMTerm] getName] eq "CLK" && $gated ne "NULL" && [$gated getNet] ne "NULL"} {
      lappend queue [$gated getNet]
    }
  }
}
# The tree builder takes an antenna diode on a root net for a sink and moves it to a leaf, so the
# other clocks' port diodes are taken off here and go back on the port net in clock.tcl.
set ::trunk_port_diodes {}
foreach other [all_clocks] {
  if {$other ne $clock} {
    set other_port [$block findBTerm [get_full_name [lindex [get_property $other sources] 0]]]
    lappend tree_nets [[$other_port getNet] getName]
    foreach iterm [[$other_port getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend ::trunk_port_diodes [list [[$iterm getInst] getName] [$other_port getName]]
        $iterm disconnect
      }
    }
  }
}
puts "trunk: [llength $tree_nets] nets for the tree builder"

# CTS_ARGS replaces the stock arguments, so the fanout settings are given again. The net names go
# as one string, since a Tcl list would brace the names with escaped brackets.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(SAFT_CLOCK_BUFFERS) -root_buf $::env(SAFT_CLOCK_ROOT_BUFFER) \
  -tree_buf $::env(SAFT_CLOCK_TREE_BUFFER) -sink_clustering_buffer $::env(SAFT_CLOCK_LEAF_BUFFER) \
  -clk_nets [join $tree_nets " "]]
if {!$::env(SAFT_CLOCK_DUMMY_LOADS)} {
  lappend ::env(CTS_ARGS) -dont_use_dummy_load
}

# Supplies and legal sites for the new buffers
global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
