# Power grid: Metal1 rails, TopMetal1 and TopMetal2 mesh with a ring, Metal5 straps over the SRAMs

# Supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Horizontal Metal5 straps every
# 30 um cross them; the first VDD strap lies in the 39 to 47 um periphery band that holds VDD!, at
# either orientation of the macros used here.
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match RM_IHPSG13_* [$master getName]]} {
      lappend sram_masters [$master getName]
    }
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 30.0 -spacing 12.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
