# Scratch routing of an ECO's touched nets, with every other wire held as a blockage (flow/spare_eco.tcl)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set scratch $::env(RESULTS_DIR)/6_0_eco
read_def $scratch/held.def
source $::env(FASTROUTE_TCL)
global_route -verbose
detailed_route -output_drc $scratch/drc.rpt -verbose 1
write_def $scratch/routed.def
