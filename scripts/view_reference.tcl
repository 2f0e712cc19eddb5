# Database side of the view check: outline, pins, functional constraints and clock references
#
# make check-views; runs inside the flow's environment once for each corner, which writes
# SAFT_CHECK/reference_CORNER.txt and, as the functional constraints resolve on this database,
# SAFT_CHECK/func_CORNER.sdc.

# One corner alone, as each model was written
if {[llength $::env(CORNERS)] != 1} {
  error "view_reference.tcl takes one corner, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

unset -nocomplain ::env(SAFT_TEST_FREE)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set out [open $::env(SAFT_CHECK)/reference_$corner.txt w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Outline
set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"

# Pins with the layers and die edges that their shapes touch
foreach bterm [$block getBTerms] {
  set layers {}
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box yMin] <= [$die yMin]} { lappend edges south }
      if {[$box yMax] >= [$die yMax]} { lappend edges north }
      if {[$box xMin] <= [$die xMin]} { lappend edges west }
      if {[$box xMax] >= [$die xMax]} { lappend edges east }
    }
  }
  set layers [join [lsort -unique $layers] ,]
  set edges [join [lsort -unique $edges] ,]
  if {$layers eq ""} { set layers none }
  if {$edges eq ""} { set edges none }
  puts $out "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] $layers $edges"
}

# Functional constraints as sign-off reads them
set sdc $::env(SAFT_CHECK)/func_$corner.sdc
write_sdc -no_timestamp $sdc
puts $out "sdc $sdc"

# Reference register of each clock's budgets, as the constraints choose it
set references {}
foreach clock {clk ring_clk} {
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "$clock has no reference register: the clock is ideal in this database"
  }
  dict set references $clock [lindex $words [expr {$index + 1}]]
}

# Nominal arrivals, since the models are written without derates
unset_timing_derate
dict for {clock pin} $references {
  puts $out [format "mean_arrival %s %s %.4f" $clock $corner [mean_clock_arrival $clock]]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set seconds [lindex [dict get $arrivals $clock] 1]
  puts $out [format "reference %s %s %s %.4f" $clock [get_full_name $pin] $corner [sta::time_sta_ui $seconds]]
}
close $out
puts "view reference written to $::env(SAFT_CHECK)/reference_$corner.txt"
