# Cell counts of a database by kind, for the run records
#
# SAFT_ODB=... openroad -no_init -exit scripts/cell_count.tcl

read_db $::env(SAFT_ODB)
set counts [dict create]
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match spare_* $name]} {
    set kind spare
  } elseif {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
    set kind fill
  } elseif {[string match sg13g2_antennanp* $master] || [string match ANTENNA* $name]} {
    set kind antenna
  } elseif {[string match sg13g2_tie* $master]} {
    set kind tie
  } elseif {[string match clkbuf* $name] || [string match clkload* $name] || [string match sg13g2_*clk* $master] && ![string match sg13g2_slgcp* $master]} {
    set kind clock_buffer
  } elseif {[string match hold* $name]} {
    set kind hold_buffer
  } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    set kind repair_buffer
  } elseif {[string match sg13g2_sdfrbp* $master] || [string match sg13g2_dfrbp* $master]} {
    set kind flop
  } elseif {[string match sg13g2_slgcp* $master]} {
    set kind clock_gate
  } else {
    set kind logic
  }
  dict incr counts $kind
  if {$kind ni {fill macro}} {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  }
}
set placed 0
dict for {kind count} $counts {
  puts [format "%-14s %6d" $kind $count]
  if {$kind ni {fill macro}} {
    incr placed $count
  }
}
puts [format "%-14s %6d" "placed cells" $placed]
puts [format "%-14s %.3f mm2" "cell area" [expr {$area / 1e6}]]
