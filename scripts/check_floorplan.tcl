# Floorplan and scan targets, held against a placed database and the flow settings
#
# openroad -no_init -exit scripts/check_floorplan.tcl, with SAFT_ODB (the database) and SAFT_CONFIG
# (flow/config.mk) in the environment. Exits 1 when a target is missed.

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

# Flow settings
set settings {}
set config [open $::env(SAFT_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:export\s+|override\s+)*([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
proc setting {key} {
  if {![dict exists $::settings $key]} {
    error "$key is not set in $::env(SAFT_CONFIG)"
  }
  return [dict get $::settings $key]
}

read_db $::env(SAFT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Macros by master
proc macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}
set image_banks [macros RM_IHPSG13_2P_1024x32_*]
set record_banks [macros RM_IHPSG13_2P_512x16_*]
set tables [macros RM_IHPSG13_1P_512x32_*]
set all_macros [concat $image_banks $record_banks $tables]

# Outline and utilization
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set ratio [expr {$core_width / $core_height}]
verdict [expr {abs($ratio - 3.5) <= 0.1}] outline [format "core %.1f x %.1f um, %.2f:1 (target 3.5:1)" $core_width $core_height $ratio]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
verdict [expr {$die_box eq {0 0 3534045 1034725} && $core_box eq {17760 18900 3516480 1016820}}] sizing \
  "die $die_box, core $core_box in database units (release 1.0: die 0 0 3534045 1034725, core 17760 18900 3516480 1016820)"

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict [expr {$utilization >= 50.0 && $utilization <= 70.0}] utilization \
  [format "%.1f%% of the core (cells %.3f mm2, macros %.3f mm2; limits 50 to 70)" $utilization [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}]]

# Macro placement and orientation
verdict [expr {[llength $image_banks] == 4 && [llength $record_banks] == 2 && [llength $tables] == 1}] macros \
  "[llength $image_banks] image banks, [llength $record_banks] record banks, [llength $tables] warp table"
foreach inst $image_banks {
  set box [$inst getBBox]
  verdict [expr {[$inst getOrient] eq "MX" && [$box yMin] == [$core yMin]}] "image bank" \
    "[$inst getName] [$inst getOrient] at y [format %.2f [um [$box yMin]]] (south edge, pins north)"
}
foreach inst [concat $record_banks $tables] {
  set box [$inst getBBox]
  set gap [um [expr {[$core yMax] - [$box yMax]}]]
  verdict [expr {[$inst getOrient] eq "R0" && $gap >= 0 && $gap < 3.78}] "north macro" \
    "[$inst getName] [$inst getOrient], [format %.2f $gap] um below the north edge (pins south)"
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
if {[llength $image_banks] == 4} {
  set channel [um [expr {[[[lindex $image_banks 2] getBBox] xMin] - [[[lindex $image_banks 1] getBBox] xMax]}]]
  set centred [expr {[[[lindex $image_banks 1] getBBox] xMax] < $middle && [[[lindex $image_banks 2] getBBox] xMin] > $middle}]
  verdict [expr {$centred && $channel >= 450 && $channel <= 550}] "centre channel" [format "%.1f um between image banks 1 and 2 (about 500)" $channel]
}
if {[llength $record_banks] == 2} {
  set record_channel [um [expr {[[[lindex $record_banks 1] getBBox] xMin] - [[[lindex $record_banks 0] getBBox] xMax]}]]
  verdict [expr {$record_channel >= 100}] "record channel" [format "%.1f um between the record banks" $record_channel]
}

# Keep-outs
set halo [setting SAFT_MACRO_HALO]
verdict [expr {$halo >= 20}] "halo setting" "SAFT_MACRO_HALO $halo um (at least 20)"
set intruders 0
set rows_inside 0
foreach macro $all_macros {
  set box [$macro getBBox]
  set margin [expr {round($halo * $dbu)}]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1} {
      incr rows_inside
    }
  }
}
verdict [expr {$intruders == 0 && $rows_inside == 0}] keep-outs "$intruders cells and $rows_inside rows within $halo um of a macro"

# Macro legality
set illegal {}
foreach macro $all_macros {
  set box [$macro getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}]
  set gridded [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
  set clear 1
  foreach other $all_macros {
    if {$other eq $macro} {
      continue
    }
    set next [$other getBBox]
    if {[$next xMax] > [$box xMin] && [$next xMin] < [$box xMax] && [$next yMax] > [$box yMin] && [$next yMin] < [$box yMax]} {
      set clear 0
    }
  }
  if {!($inside && $fixed && $gridded && $clear)} {
    lappend illegal "[$macro getName] (inside $inside, fixed $fixed, on grid $gridded, no overlap $clear)"
  }
}
verdict [expr {![llength $illegal]}] "macro legality" "[expr {[llength $all_macros] - [llength $illegal]}] of [llength $all_macros] macros inside the core, fixed, on the 5 nm grid and apart [lrange $illegal 0 2]"

# Supply connections
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set supplies_wired 1
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial] || [llength [$net getSWires]] == 0 || [llength [$net getBTerms]] == 0} {
    set supplies_wired 0
  }
}
verdict [expr {![llength $unconnected] && $supplies_wired}] "supply pins" \
  "[llength $unconnected] supply pins off VDD or VSS, grid and supply ports present $supplies_wired [lrange $unconnected 0 3]"

# Pin sides
set wrong {}
set ports 0
set north_x0 [expr {[llength $record_banks] == 2 ? [[[lindex $record_banks 0] getBBox] xMax] : 0}]
set north_x1 [expr {[llength $record_banks] == 2 ? [[[lindex $record_banks 1] getBBox] xMin] : 0}]
set south_x0 [expr {[llength $image_banks] == 4 ? [[[lindex $image_banks 1] getBBox] xMax] : 0}]
set south_x1 [expr {[llength $image_banks] == 4 ? [[[lindex $image_banks 2] getBBox] xMin] : 0}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[string match rec_* $name]} {
    set ok [expr {[$box yMax] == [$die yMax] && $x > $north_x0 && $x < $north_x1}]
  } else {
    set ok [expr {[$box yMin] == [$die yMin] && $x > $south_x0 && $x < $south_x1}]
  }
  if {!$ok} {
    lappend wrong $name
  }
}
verdict [expr {![llength $wrong]}] "pin sides" "[expr {$ports - [llength $wrong]}] of $ports ports in place (rec_* north between the record banks, the rest south in the centre channel, none east or west) [lrange $wrong 0 5]"

# Routing layers
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
verdict [expr {[setting MAX_ROUTING_LAYER] eq "Metal5" && [setting MIN_ROUTING_LAYER] eq "Metal2"}] "signal layers" \
  "MIN/MAX_ROUTING_LAYER [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER] (Metal1 for pins, up to Metal5)"
set high 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
          incr high
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal} {
        incr high
      }
    }
  }
}
verdict [expr {$high == 0}] "signal wiring" "$high signal shapes above [setting MAX_ROUTING_LAYER]"

set grid_layers {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict incr grid_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set stray [lsearch -all -inline -not -regexp [dict keys $grid_layers] {^(Metal1|Metal5|TopMetal1|TopMetal2)$}]
set present [expr {[dict exists $grid_layers Metal5] && [dict exists $grid_layers TopMetal1] && [dict exists $grid_layers TopMetal2]}]
verdict [expr {$present && ![llength $stray]}] "grid layers" "straps on [lsort [dict keys $grid_layers]] (Metal1 rails, Metal5, TopMetal1, TopMetal2)"

# Every SRAM supply pin crossed by a Metal5 strap of its net
set uncrossed {}
foreach macro $all_macros {
  set frame [$macro getBBox]
  set orient [$macro getOrient]
  if {$orient ni {R0 MX}} {
    error "[$macro getName] has orientation $orient, which this check does not map"
  }
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set straps {}
    foreach swire [[$iterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set crossed 0
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "Metal4"} {
          continue
        }
        set px0 [expr {[$frame xMin] + [$shape xMin]}]
        set px1 [expr {[$frame xMin] + [$shape xMax]}]
        if {$orient eq "R0"} {
          set py0 [expr {[$frame yMin] + [$shape yMin]}]
          set py1 [expr {[$frame yMin] + [$shape yMax]}]
        } else {
          set py0 [expr {[$frame yMax] - [$shape yMax]}]
          set py1 [expr {[$frame yMax] - [$shape yMin]}]
        }
        foreach strap $straps {
          lassign $strap sx0 sy0 sx1 sy1
          if {$sx0 < $px1 && $sx1 > $px0 && $sy0 < $py1 && $sy1 > $py0} {
            set crossed 1
            break
          }
        }
      }
    }
    if {!$crossed} {
      lappend uncrossed "[$macro getName]/[$mterm getName]"
    }
  }
}
verdict [expr {![llength $uncrossed]}] "SRAM supply" "[llength $uncrossed] SRAM supply pins without a Metal5 strap [lrange $uncrossed 0 3]"

# Scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A} {
      set iterm [[$driver getInst] findITerm $pin]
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
# The sink pins of a net, through buffers
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set out [$inst findITerm X]
      if {[$out getNet] ne "NULL"} {
        lappend found {*}[sinks [$out getNet]]
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# Spare flops stay off the chains
set scan_flops {}
set plain 0
set spare_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq "sg13g2_sdfrbp_1"} {
    dict set scan_flops $inst 0
  } elseif {[regexp {^sg13g2_(dfrbp|dfrbpq)_} $name]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr plain
    }
  }
}
verdict [expr {$plain == 0 && [dict size $scan_flops] > 0}] "scan flops" \
  "[dict size $scan_flops] sg13g2_sdfrbp_1, $plain flops without scan besides $spare_flops spare flops"

set scan_enable_loads 0
set enable [[$block findBTerm scan_en] getNet]
foreach sink [sinks $enable] {
  if {[string match *ITerm* $sink] && [[$sink getMTerm] getName] eq "SCE"} {
    incr scan_enable_loads
  }
}
set expected_enable [expr {[dict size $scan_flops]}]
verdict [expr {$scan_enable_loads >= $expected_enable}] "scan enable" "$scan_enable_loads SCE pins on scan_en for [dict size $scan_flops] scan flops"

set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [expr {$chain < 7 ? "clk" : "ring_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  set end ""
  set forks 0
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    set next {}
    foreach sink [sinks $net] {
      if {[string match *BTerm* $sink]} {
        if {[string match scan_out* [$sink getName]]} {
          set end [$sink getName]
        }
      } elseif {[[$sink getMTerm] getName] eq "SCD"} {
        lappend next [$sink getInst]
      }
    }
    if {[llength $next] > 1} {
      incr forks
    }
    if {[llength $next] != 1 || $end ne ""} {
      break
    }
    set next [lindex $next 0]
    dict incr clocks [clock_root [[$next findITerm CLK] getNet]]
    dict incr scan_flops $next
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
  }
  incr chained $length
  set first_stage [expr {$last ne "" && [string match [setting SAFT_SYNC_FIRST] [$last getName]]}]
  set ok [expr {$end eq "scan_out\[$chain\]" && !$forks && $length > 0 && [dict keys $clocks] eq $clock && !$first_stage}]
  verdict $ok "scan chain $chain" "$length flops on [dict keys $clocks] (target $clock), ends at [expr {$end eq "" ? "nothing" : $end}][expr {$first_stage ? ", on a synchronizer's first stage" : ""}]"
}
set twice [llength [lsearch -all [dict values $scan_flops] {[2-9]}]]
verdict [expr {$chained == [dict size $scan_flops] && $twice == 0}] "scan coverage" "$chained of [dict size $scan_flops] scan flops on the eight chains, $twice on more than one"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
