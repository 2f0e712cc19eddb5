# Pin regions: record stream north between the record banks, everything else south in the centre channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(SAFT_MACRO_HALO)

proc saft_edges {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend found [list [$box xMin] [$box xMax]]
    }
  }
  return [lsort -integer -index 0 $found]
}

# Gap between the two record banks
set record [saft_edges RM_IHPSG13_2P_512x16_*]
set north_x0 [expr {[lindex $record 0 1] / double($dbu) + $halo}]
set north_x1 [expr {[lindex $record 1 0] / double($dbu) - $halo}]

# Gap between image banks 1 and 2
set image [saft_edges RM_IHPSG13_2P_1024x32_*]
set south_x0 [expr {[lindex $image 1 1] / double($dbu) + $halo}]
set south_x1 [expr {[lindex $image 2 0] / double($dbu) - $halo}]

set north {}
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match rec_* $name]} {
    lappend north $name
  } else {
    lappend south $name
  }
}

set_io_pin_constraint -pin_names $north -region [format "top:%.2f-%.2f" $north_x0 $north_x1]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.2f-%.2f" $south_x0 $south_x1]
