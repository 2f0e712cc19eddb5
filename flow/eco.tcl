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

# Sign-off reads the slow corner with 12% more wire capacitance than this extraction, so the repair
# keeps the flow's margins below the limits
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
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

