# Macro placement from the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set middle [expr {($core_x0 + $core_x1) / 2.0}]
set halo $::env(SAFT_MACRO_HALO)

# Macros by master, in instance-name order
proc saft_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Lower-left corners on the site and row grid
proc saft_place {inst x y orient} {
  set site 0.48
  set row 3.78
  set x [expr {$::core_x0 + floor(($x - $::core_x0) / $site + 1e-6) * $site}]
  set y [expr {$::core_y0 + floor(($y - $::core_y0) / $row + 1e-6) * $row}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

proc saft_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Image banks along the south edge, pins facing north, two either side of the centre channel
set image_banks [saft_macros RM_IHPSG13_2P_1024x32_*]
if {[llength $image_banks] != 4} {
  error "expected four image banks, found [llength $image_banks]"
}
lassign [saft_size [lindex $image_banks 0]] image_width image_height
set channel $::env(SAFT_IMAGE_CHANNEL)
if {2 * $image_width + $channel / 2.0 > $middle - $core_x0} {
  error "image banks and the [format %.0f $channel] um channel do not fit a core of [format %.0f [expr {$core_x1 - $core_x0}]] um"
}
saft_place [lindex $image_banks 0] $core_x0 $core_y0 MX
saft_place [lindex $image_banks 1] [expr {$middle - $channel / 2.0 - $image_width}] $core_y0 MX
saft_place [lindex $image_banks 2] [expr {$middle + $channel / 2.0}] $core_y0 MX
saft_place [lindex $image_banks 3] [expr {$core_x1 - $image_width}] $core_y0 MX

# Record banks along the north edge, pins facing south, around the record stream channel
set record_banks [saft_macros RM_IHPSG13_2P_512x16_*]
if {[llength $record_banks] != 2} {
  error "expected two record banks, found [llength $record_banks]"
}
lassign [saft_size [lindex $record_banks 0]] record_width record_height
set record_channel $::env(SAFT_RECORD_CHANNEL)
set even_x [expr {$middle - $record_channel / 2.0 - $record_width}]
saft_place [lindex $record_banks 0] $even_x [expr {$core_y1 - $record_height}] R0
saft_place [lindex $record_banks 1] [expr {$middle + $record_channel / 2.0}] [expr {$core_y1 - $record_height}] R0

# Warp table west of the even bank, two halos apart
set tables [saft_macros RM_IHPSG13_1P_512x32_*]
if {[llength $tables] != 1} {
  error "expected one warp table, found [llength $tables]"
}
lassign [saft_size [lindex $tables 0]] table_width table_height
saft_place [lindex $tables 0] [expr {$even_x - 2 * $halo - $table_width}] [expr {$core_y1 - $table_height}] R0
