# Hand-off SDC of one mode, with the at_mean_arrival budgets resolved on the final database
#
# make views; runs inside the flow's environment for its libraries.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Sign-off reads the constraints with the tree built and the test ports held
unset -nocomplain ::env(SAFT_TEST_FREE)
set ::clock_tree_built 1
read_sdc constraints/$::env(SAFT_MODE).sdc
write_sdc -no_timestamp $::env(SAFT_VIEWS)/saft_$::env(SAFT_MODE).sdc
