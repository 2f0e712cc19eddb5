# Power of a database before routing, for trials of the flow's stages
#
# SAFT_ODB=DATABASE SAFT_SDC=SDC SAFT_ACTIVITY=ACTIVITY SAFT_OUT=TABLE openroad -no_init -exit scripts/power_estimate.tcl
#
# The typical corner's Liberty, parasitics estimated from placement with the platform's layer values, and the
# workload's activity of a sign-off run (its activity/activity.tcl, whose pin names the flop and port pins of any
# stage share). Pins that the activity does not name, such as new clock buffers, take the clock's or the
# propagated activity. It writes each instance's power in the columns of the sign-off's power/instances.tsv,
# for scripts/power_breakdown.py --groups, and prints report_power. An estimate, not the sign-off's figure: on
# run 09's tree stage it gave 58.52 mW where the sign-off gave 58.40 mW on the routed database.
foreach name {SAFT_ODB SAFT_SDC SAFT_ACTIVITY SAFT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "POWER ESTIMATE FAIL: $name is not set"
    exit 1
  }
}
foreach name {SAFT_ODB SAFT_SDC SAFT_ACTIVITY} {
  if {![file exists $::env($name)]} {
    puts "POWER ESTIMATE FAIL: $::env($name) not found"
    exit 1
  }
}
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram/${macro}_typ_1p20V_25C.lib
}
read_db $::env(SAFT_ODB)
read_sdc $::env(SAFT_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
namespace eval ::so {}
source $::env(SAFT_ACTIVITY)
set table [open $::env(SAFT_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
report_power
puts "POWER ESTIMATE DONE: $::env(SAFT_OUT)"
