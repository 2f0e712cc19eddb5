# Setup and hold through every spare that the ECO uses, functional mode, one corner
#
# make eco-paths CORNER=slow; runs inside the flow's environment on the ECO's 6_final with the sign-off's
# extracted parasitics of that corner (SAFT_SPEF).

foreach lib $::env([string toupper $::env(SAFT_CORNER)]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(SAFT_SPEF)

unset -nocomplain ::env(SAFT_TEST_FREE)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set used 0
foreach inst [get_cells spare_*] {
  set output [get_pins -of_objects $inst -filter "direction == output"]
  if {![llength [get_nets -quiet -of_objects $output]]} {
    continue
  }
  incr used
  foreach delay {max min} {
    report_checks -path_delay $delay -through $output -format full -fields {slew cap fanout} -digits 3
  }
}
if {!$used} {
  error "eco_paths: no spare drives a net"
}
