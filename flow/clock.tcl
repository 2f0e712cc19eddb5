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
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins $group \
      -buffer_name clksplit_$split -net_name clksplit_$split
    incr split
  }
}
puts "clock: $split buffers split clock nets over the fanout limit"

# Clock leaves balanced next, so that the port budgets below see the final tree
source flow/balance.tcl

# The SDC is read again with the tree in place, so that at_mean_arrival counts port delays from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SAFT_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
