# Hold slack at every SRAM input, functional mode, one corner
#
# make macro-hold CORNER=slow; runs inside the flow's environment on 6_final with its SPEF.

# One corner alone, as sign-off reads it
foreach lib $::env([string toupper $::env(SAFT_CORNER)]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

unset -nocomplain ::env(SAFT_TEST_FREE)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Worst hold slack and the spread by pin kind, for each macro
set total 0
set missed 0
set unconstrained 0
foreach inst [get_cells -hierarchical *] {
  if {![string match RM_IHPSG13_* [get_property $inst ref_name]]} {
    continue
  }
  set worst {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {[string match *CLK $name]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack > 1e29} {
      incr unconstrained
      continue
    }
    regsub {\[[0-9]+\]$} $name {} kind
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
      dict set worst $kind $slack
    }
    incr total
  }
  dict for {kind slack} $worst {
    puts [format "%-45s %-12s hold slack %7.3f ns" [get_full_name $inst] $kind $slack]
    if {$slack < 0} {
      incr missed
    }
  }
}
puts "macro inputs timed: $total, held constant or untimed: $unconstrained"
if {$total == 0} {
  error "no SRAM input was timed"
}
if {$missed} {
  error "$missed SRAM input groups miss hold at $::env(SAFT_CORNER)"
}
