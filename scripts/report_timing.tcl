# Setup slack of a stage's database in functional mode: worst paths, the pixel loops, area
#
# make timing STAGE=3_place; runs inside the flow's environment for its libraries and corners.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SAFT_STAGE).odb $::env(SAFT_STAGE).sdc

# Functional mode as sign-off reads it, with scan held off
unset -nocomplain ::env(SAFT_TEST_FREE)
if {![string match 3_* $::env(SAFT_STAGE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SAFT_SDC)
if {[string match {[34]_*} $::env(SAFT_STAGE)]} {
  estimate_parasitics -placement
} elseif {[file exists $::env(RESULTS_DIR)/$::env(SAFT_STAGE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(SAFT_STAGE).spef
} else {
  estimate_parasitics -global_routing
}

foreach corner {slow fast} {
  puts [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3

# Pixel loops: paths that end at the lanes' sum registers
# Synthesis names a register that drives a port after the port, so the sum registers may appear as
# the loop's bank_write_data.
set sums {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[lsearch -exact [lmap pattern $::env(SAFT_LOOP) {string match $pattern $name}] 1] >= 0} {
    set data [$inst findITerm D]
    if {$data ne "NULL"} {
      lappend sums [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && name == D"]
    }
  }
}
if {![llength $sums]} {
  error "no register matches $::env(SAFT_LOOP)"
}
set worst 1e9
foreach pin $sums {
  set worst [expr {min($worst, [get_property $pin slack_max])}]
}
puts [format "pixel loop: %d sum registers, worst setup slack %.3f ns" [llength $sums] $worst]
report_checks -path_delay max -corner slow -to $sums -group_path_count 4 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -to $sums -fields {fanout cap slew} -digits 3
if {$worst < 0} {
  error [format "pixel loop misses setup at slow by %.3f ns" [expr {-$worst}]]
}

report_design_area
