# Scan flop swap ahead of the power grid

# Every flop becomes a muxed scan flop with its shift enable on scan_en. Its scan input loops back
# to its own output until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_enable [[$block findBTerm scan_en] getNet]
set plain_masters {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $plain_masters} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  if {![dict exists $nets Q]} {
    set loop [odb::dbNet_create $block ${name}_scan]
    [$flop findITerm Q] connect $loop
    dict set nets Q $loop
  }
  [$flop findITerm SCD] connect [dict get $nets Q]
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to sg13g2_sdfrbp_1"
