# Clock leaves balanced against the latest sink

# The tree builder balances each tap's tree on its own, and not at all against the trees behind the
# clock gates, because it finds no clock arrival at a net that the trunk drives. We therefore add
# delay buffers top down, on every branch that ends earlier than the latest sink of its clock.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set delay_cell $::env(SAFT_CLOCK_DELAY_BUFFER)
set ::balance_kind [dict create]

# Latest slow-corner arrival below a clock net, through buffers and clock gates
proc balance_latest {net} {
  set latest 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set next [balance_next $iterm]
    if {$next eq "sink"} {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    } elseif {$next ne ""} {
      set latest [expr {max($latest, [balance_latest $next])}]
    }
  }
  return $latest
}

# The clock net after a load pin, "sink" at a register or macro, empty at a dummy load or a diode
proc balance_next {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    return ""
  }
  if {![dict exists $::balance_kind $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[$master getType] eq "BLOCK" || $cell eq ""} {
      dict set ::balance_kind $name sink
    } elseif {[$cell is_buffer] || [$cell is_inverter]} {
      dict set ::balance_kind $name repeater
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
      dict set ::balance_kind $name gate
    } else {
      dict set ::balance_kind $name sink
    }
  }
  switch [dict get $::balance_kind $name] {
    sink {
      return sink
    }
    gate {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        return ""
      }
      return [[$inst findITerm GCLK] getNet]
    }
    repeater {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          return [$output getNet]
        }
      }
      return ""
    }
  }
}

# Top down from each clock's port, a branch gets delay buffers while its latest sink is more than
# 0.6 of a buffer's delay early.
set inserted 0
foreach clock [all_clocks] {
  set root [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
  set target [balance_latest $root]
  set step 0.12
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set gap [expr {$target - [balance_latest $net]}]
    while {$gap > 0.6 * $step} {
      insert_buffer -buffer_cell $delay_cell -net [$net getName] -buffer_name clkdelay_$inserted \
        -net_name clkdelay_$inserted
      incr inserted
      set left [expr {$target - [balance_latest $net]}]
      if {$left >= $gap - 0.01} {
        break
      }
      set step [expr {0.8 * $step + 0.2 * ($gap - $left)}]
      set gap $left
    }

    # Early sinks that share the net with later branches move onto a buffer of their own.
    set early {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set next [balance_next $iterm]
      if {$next eq "sink"} {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin arrival_max_rise] < $target - 0.6 * $step} {
          lappend early $iterm $pin
        }
      } elseif {$next ne ""} {
        lappend queue $next
      }
    }
    if {[llength $early] && [llength $early] < 2 * $loads} {
      insert_buffer -buffer_cell $delay_cell -net [$net getName] -load_pins [dict values $early] \
        -buffer_name clkdelay_$inserted -net_name clkdelay_$inserted
      incr inserted
      lappend queue [[lindex $early 0] getNet]
    }
  }
  puts [format "balance: %s latest sink %.3f ns, step %.3f ns" [get_name $clock] $target $step]
}
puts "balance: $inserted delay buffers"

detailed_placement
estimate_parasitics -placement
