# Power split of flops and SRAM macros for the power breakdown (scripts/power_breakdown.py)
#
# openroad -no_init -exit scripts/power_split.tcl, with
#   SAFT_ODB       the final database
#   SAFT_SPEF      the typical corner's parasitics of a sign-off run (parasitics/typ_1p20V_25C.spef)
#   SAFT_ACTIVITY  the workload's activity of the same run (activity/activity.tcl)
#   SAFT_SDC       the functional SDC
#   SAFT_OUT       the table written
#
# The sign-off's own table gives each instance's power. This session computes it again at the typical corner
# with the same activity, then with parts of the activity taken away, so that each flop's clock pin and each
# macro's clock, reads and writes can be told apart:
#   flop_clock   flops with every pin but the clock held still (density 0, same duty)
#   macro_clock  macros with read and write enables held low on both ports
#   macro_read   macros with write enables held low, less macro_clock
#   macro_write  macros with read enables held low, less macro_clock
# Rows: instance, cell, kind, as_is_w and the figures above in watts.

foreach name {SAFT_ODB SAFT_SPEF SAFT_ACTIVITY SAFT_SDC SAFT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "POWER SPLIT FAIL: $name is not set"
    exit 1
  }
}
foreach name {SAFT_ODB SAFT_SPEF SAFT_ACTIVITY SAFT_SDC} {
  if {![file exists $::env($name)]} {
    puts "POWER SPLIT FAIL: $::env($name) not found"
    exit 1
  }
}

set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram/${macro}_typ_1p20V_25C.lib
}
read_db $::env(SAFT_ODB)
read_spef $::env(SAFT_SPEF)
read_sdc $::env(SAFT_SDC)
set_propagated_clock [all_clocks]
namespace eval ::so {}
source $::env(SAFT_ACTIVITY)

proc power_of {inst} {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  return $total
}

# Flops and macros
set flops {}
set macros {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[string match RM_IHPSG13_* $cell]} {
    lappend macros $inst
  } elseif {[string match sg13g2_sdfrbp* $cell] || [string match sg13g2_dfrbp* $cell]} {
    lappend flops $inst
  }
}
if {![llength $flops] || [llength $macros] != 7} {
  puts "POWER SPLIT FAIL: [llength $flops] flops and [llength $macros] macros found, 7 macros expected"
  exit 1
}

array set as_is {}
foreach inst [concat $flops $macros] {
  set as_is([get_full_name $inst]) [power_of $inst]
}

# The pin's present duty, so that a state-dependent table keeps its state
proc duty_of {pin} {
  set activity [get_property $pin activity]
  return [lindex $activity 1]
}

# Flops: every pin but the clock still. The duties are read first: reading an activity after a change
# propagates the whole design's activity again.
set still {}
foreach inst $flops {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    lappend still $pin [duty_of $pin]
  }
}
foreach {pin duty} $still {
  sta::set_power_pin_activity $pin 0 $duty
}
array set flop_clock {}
foreach inst $flops {
  set flop_clock([get_full_name $inst]) [power_of $inst]
}

# Macros: enables held low in turn
proc set_enables {inst pins duty} {
  foreach name $pins {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {$pin ne ""} {
      sta::set_power_pin_activity $pin 0 $duty
    }
  }
}
array set saved {}
foreach inst $macros {
  foreach name {A_REN B_REN A_WEN B_WEN} {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {$pin ne ""} {
      set saved([get_full_name $pin]) [get_property $pin activity]
    }
  }
}
proc restore {inst} {
  foreach name {A_REN B_REN A_WEN B_WEN} {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {$pin ne ""} {
      lassign $::saved([get_full_name $pin]) density duty
      sta::set_power_pin_activity $pin $density $duty
    }
  }
}
array set macro_clock {}
array set no_write {}
array set no_read {}
foreach inst $macros {
  set name [get_full_name $inst]
  set_enables $inst {A_REN B_REN A_WEN B_WEN} 0
  set macro_clock($name) [power_of $inst]
  restore $inst
  set_enables $inst {A_WEN B_WEN} 0
  set no_write($name) [power_of $inst]
  restore $inst
  set_enables $inst {A_REN B_REN} 0
  set no_read($name) [power_of $inst]
  restore $inst
}

set table [open $::env(SAFT_OUT) w]
puts $table "instance\tcell\tkind\tas_is_w\tflop_clock_w\tmacro_clock_w\tmacro_read_w\tmacro_write_w"
foreach inst $flops {
  set name [get_full_name $inst]
  puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] flop $as_is($name) \
    $flop_clock($name) 0 0 0] \t]
}
foreach inst $macros {
  set name [get_full_name $inst]
  puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] macro $as_is($name) 0 \
    $macro_clock($name) [expr {$no_write($name) - $macro_clock($name)}] \
    [expr {$no_read($name) - $macro_clock($name)}]] \t]
}
close $table
puts "POWER SPLIT DONE: [llength $flops] flops, [llength $macros] macros"
