# Copy of a database without one spare cluster, for check-spares-bad
#
# SAFT_ODB=... SAFT_ODB_OUT=... SAFT_CLUSTER=loop2 openroad -no_init -exit scripts/spares_drop.tcl

read_db $::env(SAFT_ODB)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[string match "spare_$::env(SAFT_CLUSTER)_*" [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {!$removed} {
  error "spares_drop: no spare of cluster $::env(SAFT_CLUSTER)"
}
puts "spares_drop: $removed cells of cluster $::env(SAFT_CLUSTER) removed"
write_db $::env(SAFT_ODB_OUT)
