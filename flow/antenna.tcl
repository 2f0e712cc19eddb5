# Antenna diodes on the block's inputs

# The abstract LEF carries no antenna figures, so the chip's router can run a long wire into one of
# our inputs without seeing the gates behind it. An input gets an sg13g2_antennanp when its gates
# allow a thin-metal wire shorter than SAFT_ANTENNA_LENGTH (in um) at the kit's metal ratio of 200.
# With the diode the kit allows a ratio of 20,000 (rule Ant.e), a wire a hundred times as long.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set length_limit $::env(SAFT_ANTENNA_LENGTH)

# Gate area of every input pin, from the cell and SRAM LEFs
set gate_areas {}
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  set stream [open $lef]
  set macro ""
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*ANTENNAGATEAREA\s+(\S+)} $line -> area] && $pin ne ""} {
      set key $macro/$pin
      if {![dict exists $gate_areas $key] || $area > [dict get $gate_areas $key]} {
        dict set gate_areas $key $area
      }
    }
  }
  close $stream
}

# Thin metal: Metal2 to Metal5 share the ratio and the minimum width.
set metal [$tech findLayer Metal2]
set metal_ratio [[$metal getDefaultAntennaRule] getCAR]
set metal_width [expr {double([$metal getWidth]) / $dbu}]

# After the tree a clock port drives one buffer, at most an sg13g2_buf_16, whatever it drives now.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set root_area [dict get $gate_areas sg13g2_buf_16/A]

# Inputs with their gate area and allowed length
set placed 0
set inputs 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr inputs
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "antenna: input $name has no net"
  }
  lassign [$bterm getFirstPinLocation] ok pin_x pin_y

  set gate_area 0.0
  set first ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $gate_areas $key]} {
      error "antenna: no ANTENNAGATEAREA for $key on $name"
    }
    set gate_area [expr {$gate_area + [dict get $gate_areas $key]}]
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$first eq "" || $distance < $first_distance} {
      set first [$iterm getInst]
      set first_distance $distance
    }
  }
  if {$name in $clock_ports} {
    set gate_area [expr {min($gate_area, $root_area)}]
  }
  if {$first eq ""} {
    puts "antenna: $name drives no gate"
    continue
  }
  set length [expr {$metal_ratio * $gate_area / $metal_width}]
  if {$length >= $length_limit} {
    puts [format "antenna: %-20s gate %8.4f um2, %8.0f um, no diode" $name $gate_area $length]
    continue
  }

  # Diode beside the first cell; detailed placement below makes the site legal.
  # A clock port's first cell comes with the tree, and the clk trunk puts it at the pin, so its
  # diode goes to the core edge at the pin, which keeps the root net short.
  set box [$first getBBox]
  set x [$box xMax]
  set y [$box yMin]
  set beside [$first getName]
  if {$name in $clock_ports} {
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$diode_master getWidth], $pin_x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$diode_master getHeight], $pin_y))}]
    set beside pin
  }
  set diode [odb::dbInst_create $block $diode_master antenna_[regsub -all {[][]} $name _]]
  $diode setOrient [$first getOrient]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr placed
  puts [format "antenna: %-20s gate %8.4f um2, %8.0f um, diode beside %s" $name $gate_area $length $beside]
}

# Supplies and legal sites
global_connect
detailed_placement
check_placement
puts "antenna: $placed diodes on $inputs inputs, ratio $metal_ratio, $length_limit um of $metal_width um metal"
