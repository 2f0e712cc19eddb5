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

# Sign-off reads the slow corner with 12% more wire capacitance than this extraction, so the repair
# keeps the flow's margins below the limits
global_route -start_incremental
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
