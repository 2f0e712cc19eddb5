# Routed-design repair of slew and load

# A net that detours in detailed routing can miss a slew or load limit that its global-route estimate
# met (the first runs left one 700 um net in the drain at 2.66 ns against 2.51). The routed wires
# are extracted, repair_design buffers what misses, and the changed nets are routed again.
set ::env(SAFT_EXTRACT_ODB) $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
set ::env(SAFT_EXTRACT_SPEF) $::env(RESULTS_DIR)/5_2_route_pre_eco.spef
write_db $::env(SAFT_EXTRACT_ODB)
exec openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
read_spef $::env(SAFT_EXTRACT_SPEF)

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# SRAM read data
# The capture flops sit beyond the macro halo, up to 260 um from a read-data pin, and at 248 um the
# odd record bank's B_DOUT[15] carried 65.5 fF against its 64 fF limit in run 06, which repair_design
# left alone. Every SRAM output whose farthest load is over 150 um gets a buffer just outside the halo.
set dbu [$block getDbUnitsPerMicron]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set farthest 0
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lassign [[$load getInst] getLocation] x y
        set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
      }
    }
    if {$farthest <= 150 * $dbu} {
      continue
    }
    set outward [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2 ? 1 : -1}]
    set edge [expr {$outward > 0 ? [$box yMax] : [$box yMin]}]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($edge) / $dbu + $outward * 25.0}]] \
      -buffer_name sram_read_$sram_buffers -net_name sram_read_$sram_buffers
    incr sram_buffers
  }
}
puts "eco: $sram_buffers SRAM outputs buffered"

# Flop clock pins at the end of long leaf wires
# The tree is built and sized on placement estimates, and some leaf buffers sit hundreds of um from their
# flops: the drain's entry branches reach flops between the lanes' banks and the output register. Wire slew
# hardly follows the corner, and the sign-off allows 150 ps at typical, so a leaf net of flops that gives
# one of them more than 0.16 ns at slow on this extraction is split by place. Its flops are taken in groups
# that each lie within 100 um (greedily, from west to east), and each group at least 200 um from the leaf
# buffer gets an sg13g2_buf_4 in its middle, driven from the leaf net. A group nearer the buffer stays on
# it. One buffer in the middle of flops that lie far apart drives long wires both ways, and came out
# worse (264 ps for two of lane 0's front-end leaves, with flops over 287 and 1,283 um).
proc leaf_groups {loads limit} {
  set groups {}
  foreach load [lsort -real -index 1 $loads] {
    lassign $load pin x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] pins x0 y0 x1 y1
      set nx0 [expr {min($x0, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set nx1 [expr {max($x1, $x)}]
      set ny1 [expr {max($y1, $y)}]
      if {$nx1 - $nx0 + $ny1 - $ny0 <= $limit} {
        lset groups $i [list [concat $pins [list $pin]] $nx0 $ny0 $nx1 $ny1]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [list $pin] $x $y $x $y]
    }
  }
  return $groups
}

set clock_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^clk(buf|delay|split)_} [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_*dfrbp_* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  if {!$leaf} {
    continue
  }
  set worst 0.0
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  if {$worst <= 0.16} {
    continue
  }
  lassign [$output getAvgXY] found driver_x driver_y
  set driver_x [expr {$driver_x / double($dbu)}]
  set driver_y [expr {$driver_y / double($dbu)}]
  set groups [leaf_groups $loads 100.0]
  set split 0
  foreach group $groups {
    lassign $group pins x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set reach [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$reach < 200.0} {
      continue
    }
    # Every pin of a net that keeps no load of its own moves to the buffer, which insert_buffer does without
    # -load_pins
    if {[llength $groups] == 1} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location [list $x $y] \
        -buffer_name clkbuf_eco_$clock_buffers -net_name clkbuf_eco_$clock_buffers
    } else {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $pins -location [list $x $y] \
        -buffer_name clkbuf_eco_$clock_buffers -net_name clkbuf_eco_$clock_buffers
    }
    puts [format "eco: clock net %s reaches %.3f ns, %d of its %d flops within %.0f um buffered at (%.1f, %.1f), %.0f um from its buffer" \
      [$net getName] $worst [llength $pins] [llength $loads] [expr {$x1 - $x0 + $y1 - $y0}] $x $y $reach]
    incr clock_buffers
    incr split
  }
  if {!$split} {
    puts [format "eco: clock net %s reaches %.3f ns, every group of its flops within 200 um of its buffer, left" \
      [$net getName] $worst]
  }
}
puts "eco: $clock_buffers clock buffers at groups of flops on long leaf wires"

# Sign-off reads the slow corner with 12% more wire capacitance than this extraction, so the repair
# keeps the flow's margins below the limits
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Strength-1 drivers near their load limit
# repair_design finds these nets over the margin and leaves them, and sign-off then read two of them
# at 303.9 fF against 300 fF (run 08r: the img_data[46] output buffer and a drain buffer flop, each
# 900 to 1,300 um from its far load). Any strength-1 driver whose extracted load is over 80% of its
# 300 fF limit is sized up to strength 2, which has twice the limit in the same row.
set sized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  if {![string match *_1 $master_name] || [string match *clk* $master_name]} {
    continue
  }
  set stronger [[ord::get_db] findMaster [string range $master_name 0 end-1]2]
  if {$stronger eq "NULL" || [lsearch -exact $::env(DONT_USE_CELLS) [$stronger getName]] >= 0} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set farthest 0
  foreach load [$net getITerms] {
    lassign [$load getAvgXY] found x y
    set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  foreach port [$net getBTerms] {
    lassign [$port getFirstPinLocation] found x y
    set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$farthest < 400 * $dbu} {
    continue
  }
  # The body runs outside this procedure, so the net's name goes through a global.
  set ::eco_net_name [$net getName]
  with_output_to_variable text {report_net -corner slow -digits 4 $::eco_net_name}
  if {![regexp {Total capacitance: ([0-9.]+-)?([0-9.]+)} $text -> low load]} {
    error "eco: no capacitance reported for [$net getName]"
  }
  if {$load > 0.8 * 0.3} {
    puts [format "eco: %s %s drives %.1f fF, sized to %s" [$inst getName] $master_name [expr {$load * 1000}] [$stronger getName]]
    $inst swapMaster $stronger
    incr sized
  }
}
puts "eco: $sized strength-1 drivers sized up"

# Hold on the routed wires
# The repairs before routing hold 0.10 ns over estimated wires. On run 11 this extraction read at most
# 0.083 ns above the sign-off's fast-corner hold at any endpoint, so 0.10 ns here covers it.
repair_timing -hold -hold_margin 0.10 -verbose
detailed_placement

# Wires of every net on a new, resized or moved cell are routed again
set changed 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_connect
global_route -end_incremental
puts "eco: $changed cells added, resized or moved"

if {$changed > 0} {
  detailed_route {*}$::all_args
  check_placement -verbose
}

# Antenna repair again
# The flow repairs antennas before this stage, and the nets routed again here can break the rule anew
# (run 08a left a drain net at a ratio of 246 on Metal3).
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 5} {
  repair_antennas
  detailed_route {*}$::all_args
  incr antenna_rounds
}
puts "eco: $antenna_rounds rounds of antenna repair"

