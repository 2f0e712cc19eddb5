# After the clock tree: port budgets follow the built tree, then timing repair

# Port diodes that trunk.tcl kept off the tree
# The connection bypasses the estimator, which stops the next repair with EST-0104 until the
# parasitics are estimated again.
set block [ord::get_db_block]
foreach entry $::trunk_port_diodes {
  lassign $entry diode port
  [[$block findInst $diode] findITerm A] connect [[$block findBTerm $port] getNet]
}
estimate_parasitics -placement

# Spare flops join the other spares as dont_touch now that the tree is built
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Clock nets over the fanout limit
# The tree builder can give a tap's first buffer 16 loads (tap 15 in run 04). Its loads are split
# into groups of eight behind buffers of their own, so that each load gets the same extra stage.
set split 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] <= $::env(CTS_CLUSTER_SIZE)} {
    continue
  }
  for {set first 0} {$first < [llength $loads]} {incr first $::env(CTS_CLUSTER_SIZE)} {
    set group [lrange $loads $first [expr {$first + $::env(CTS_CLUSTER_SIZE) - 1}]]
    insert_buffer -buffer_cell $::env(SAFT_CLOCK_SPLIT_BUFFER) -net [$net getName] -load_pins $group \
      -buffer_name clksplit_$split -net_name clksplit_$split
    incr split
  }
}
puts "clock: $split buffers split clock nets over the fanout limit"

# Tree buffers sized for the clock pins' slew, before the balance and again after it for the
# delay buffers that it adds
source flow/clock_slew.tcl
clock_slew_repair

# Clock leaves balanced next, so that the port budgets below see the final tree
source flow/balance.tcl
clock_slew_repair

# The SDC is read again with the tree in place, so that at_mean_arrival counts port delays from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SAFT_SDC)
estimate_parasitics -placement

# Slow data nets
# Placement's repair holds slews to the Liberty limit of 2.5 ns, and timing repair stops at zero
# slack, so a strength-1 gate could keep a wide select: in release 1.0 one sg13g2_nand3b_1 drove
# 155 fF at a 2.10 ns slew and limited the pixel loop. Slews are held to SAFT_DATA_SLEW here at
# the slow corner, which buffers or sizes such drivers, and the Liberty limit is set back after.
set_max_transition $::env(SAFT_DATA_SLEW) [current_design]
repair_design -slew_margin 0 -cap_margin $::env(CAP_MARGIN)
set_max_transition 2.5074 [current_design]

# Hold margin
# On run 11 the flow's fast-corner hold after this repair read at most 0.073 ns above the sign-off's on
# 99% of the endpoints it buffered. The tail is left to the repairs after global and detailed routing.
set ::env(HOLD_SLACK_MARGIN) 0.10
repair_timing_helper
detailed_placement
check_placement -verbose
