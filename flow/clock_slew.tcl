# Clock slews
# The sign-off holds every clock pin to 150 ps at the typical corner, which is about 225 ps at slow.
# Small tree buffers can miss it where a leaf's loads are spread: on a trial of the tree stage with
# sg13g2_buf_2 leaves, 284 clock pins were over 100 ps at typical and one clock gate was at 207 ps.
# A tree buffer whose slowest load sees more than SAFT_CLOCK_SLEW at the slow corner takes the next
# size, until none does; the limit leaves room for the routed wires.
proc clock_slew_repair {} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set limit $::env(SAFT_CLOCK_SLEW)
  set total 0
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set resized {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![regexp {^clk(buf|delay|split)_} $name]} {
        continue
      }
      set index [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$index < 0 || $index == [llength $sizes] - 1} {
        continue
      }
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set worst 0.0
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
      }
      if {$worst > $limit} {
        lappend resized $name [lindex $sizes [expr {$index + 1}]]
      }
    }
    foreach {name master} $resized {
      replace_cell $name $master
    }
    puts "clock slew: round $round, [expr {[llength $resized] / 2}] tree buffers upsized"
    incr total [expr {[llength $resized] / 2}]
    if {![llength $resized]} {
      break
    }
  }
  estimate_parasitics -placement
  return $total
}
