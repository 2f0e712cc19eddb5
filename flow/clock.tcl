# After the clock tree: port budgets follow the built tree, then timing repair

# Clock leaves balanced first, so that the port budgets below see the final tree
source flow/balance.tcl

# The SDC is read again with the tree in place, so that at_mean_arrival counts port delays from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SAFT_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
