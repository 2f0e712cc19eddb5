# Enable paths of the clock gates of the lanes, the drain and the sequencer, functional mode, one corner
#
# make gate-paths CORNER=slow; runs inside the flow's environment on 6_final with the sign-off's extracted
# parasitics of that corner (SAFT_SPEF). Prints the setup and hold path to each gate's enable and one
# summary line a gate.

foreach lib $::env([string toupper $::env(SAFT_CORNER)]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(SAFT_SPEF)

unset -nocomplain ::env(SAFT_TEST_FREE)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Gates
set patterns {
  u_lane*.u_unit/u_front_gate/u_cell u_lane*.u_unit/u_loop_gate/u_cell
  u_drain/u_entry*.u_gate/u_cell u_drain/u_output_gate/u_cell u_drain/u_read_gate/u_cell
  u_sequencer/u_column_gate/u_cell u_sequencer/u_store_gate/u_cell
}
set gates {}
foreach pattern $patterns {
  foreach inst [get_cells -quiet $pattern] {
    lappend gates [get_full_name $inst]
  }
}
if {[llength $gates] != 14} {
  error "gate_paths: [llength $gates] of the 14 gates found"
}

set summary {}
foreach gate [lsort $gates] {
  set pin [get_pins $gate/GATE]
  foreach delay {max min} {
    report_checks -path_delay $delay -to $pin -format full_clock_expanded -fields {slew cap fanout} -digits 3
    set path [lindex [find_timing_paths -path_delay $delay -to $pin] 0]
    if {$path eq ""} {
      error "gate_paths: no $delay path to $gate/GATE"
    }
    dict set summary $gate $delay [format %.3f [get_property $path slack]]
  }
}

foreach gate [lsort $gates] {
  puts [format "gate_paths: %-45s setup %7s ns  hold %7s ns  (%s)" $gate \
    [dict get $summary $gate max] [dict get $summary $gate min] $::env(SAFT_CORNER)]
}
