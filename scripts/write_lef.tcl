# Abstract LEF of a database, for the pin check of make check
#
# SAFT_ODB=DATABASE SAFT_LEF=OUT openroad -no_init -exit scripts/write_lef.tcl
foreach name {SAFT_ODB SAFT_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "WRITE LEF FAIL: $name is not set"
    exit 1
  }
}
if {![file exists $::env(SAFT_ODB)]} {
  puts "WRITE LEF FAIL: $::env(SAFT_ODB) not found"
  exit 1
}
read_db $::env(SAFT_ODB)
write_abstract_lef $::env(SAFT_LEF)
puts "WRITE LEF DONE: $::env(SAFT_LEF)"
