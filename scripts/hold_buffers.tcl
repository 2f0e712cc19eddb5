# Hold cells of a layout by step, chain and endpoint

# Stage, timing views and tables
set results $::env(SAFT_RESULTS)
set corner $::env(SAFT_CORNER)
set stage [expr {[info exists ::env(SAFT_STAGE)] ? $::env(SAFT_STAGE) : "6_final"}]
set views [expr {[info exists ::env(SAFT_VIEWS)] ? $::env(SAFT_VIEWS) : "func shift"}]
set label [expr {[info exists ::env(SAFT_LABEL)] ? $::env(SAFT_LABEL) : $stage}]
set chains [expr {[info exists ::env(SAFT_CHAINS)] ? $::env(SAFT_CHAINS) : 1}]
set out $::env(SAFT_OUT)
file mkdir $out

# One corner per session, as sign-off reads them
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
read_db $results/$stage.odb
set block [ord::get_db_block]

# Hold cells by the step that inserted them
# repair_timing names its hold buffers hold<N> at the level of the load it buffers. Delay cells under
# any other name are listed as well, so that nothing the tree or the ECO made is missed.
set steps {3_5_place_dp placement 4_1_cts post_cts_repair 5_1_grt global_route_repair
  5_2_route_pre_eco detailed_route 5_2_route routed_eco 6_final final}
set first_seen [dict create]
set last_seen [dict create]
foreach {step_stage step} $steps {
  set db [odb::dbDatabase_create]
  odb::read_db $db $results/$step_stage.odb
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {(^|/)hold[0-9]+$} $name] && ![string match sg13g2_dly* $master]} {
      continue
    }
    if {![dict exists $first_seen $name]} {
      dict set first_seen $name [list $step $master]
    }
    dict set last_seen $name [list $step $master]
  }
  odb::dbDatabase_destroy $db
}
set file [open $out/steps_$corner.tsv w]
puts $file "instance\tinserted_by\tmaster_then\tlast_stage\tmaster_last"
dict for {name seen} $first_seen {
  puts $file [join [concat $name $seen [dict get $last_seen $name]] \t]
}
close $file
puts "hold cells: [dict size $first_seen] names over the stages, table in $out/steps_$corner.tsv"

# Parasitics of the stage
# A given SPEF (the sign-off's of this corner, or the flow's own extraction) wins, and otherwise the
# stage's own estimate is used, as the flow's repair saw it.
if {[info exists ::env(SAFT_SPEF)] && $::env(SAFT_SPEF) ne ""} {
  read_spef $::env(SAFT_SPEF)
} elseif {[string match 4_* $stage]} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -global_routing
}

# Hold cells and their chains in this database
# A chain is every hold cell reached from a head through buffers and hold cells alone, since the
# flow's slew repair can put a plain buffer between two hold cells. The loaded database escapes the
# brackets of hierarchical names and the timer does not, so the tables use the timer's form.
set hold [dict create]
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]] || [string match sg13g2_dly* [[$inst getMaster] getName]]} {
    dict set hold [string map {\\ {}} [$inst getName]] $inst
  }
}
proc buffer_like {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]}
}
set chain_of [dict create]
dict for {name inst} $hold {
  # Head: no hold cell upstream through buffers
  set upstream $inst
  set head $name
  while {1} {
    foreach iterm [$upstream getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![buffer_like $driver]} {
      break
    }
    set upstream $driver
    if {[dict exists $hold [string map {\\ {}} [$driver getName]]]} {
      set head [string map {\\ {}} [$driver getName]]
    }
  }
  dict lappend chain_of $head $name
}
puts "hold cells in $stage: [dict size $hold] in [dict size $chain_of] chains"

# Endpoint kinds
proc endpoint_kind {pin} {
  if {[$pin is_top_level_port]} {
    return output_port
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} {
    return sram_input
  }
  set name [get_property $pin lib_pin_name]
  switch -glob -- $name {
    D { return functional_d }
    SCD - SI { return scan_in }
    SCE - SE { return scan_enable }
    RESET_B - SET_B { return reset }
    GATE { return clock_gate_enable }
    default { return other_$name }
  }
}

# Timing views
# flow: the stage's own SDC, with scan_en and scan_mode free as the flow repairs them. func and shift:
# the modes' SDCs as sign-off reads them, shift read over func since it only changes the periods,
# budgets and the test controls' case analysis.
set cells_file [open $out/cells_${label}_$corner.tsv w]
puts $cells_file "view\tchain\tinstance\tmaster\tdelay_rise\tdelay_fall"
set paths_file [open $out/paths_${label}_$corner.tsv w]
puts $paths_file "view\tchain\tendpoint\tkind\tslack\tchain_delay\tslack_without\tcells"
foreach view $views {
  if {$view eq "flow"} {
    set ::env(SAFT_TEST_FREE) 1
    set sdc_stage [dict get {4_1_cts 4_cts 5_1_grt 5_1_grt 5_2_route_pre_eco 5_1_grt 5_2_route 5_route 6_final 6_final} $stage]
    read_sdc $results/$sdc_stage.sdc
  } else {
    unset -nocomplain ::env(SAFT_TEST_FREE)
    set ::clock_tree_built 1
    read_sdc constraints/$view.sdc
  }
  puts [format "%s %s %s: worst hold slack %.4f ns, worst setup slack %.4f ns" $stage $corner $view \
    [sta::worst_slack -min] [sta::worst_slack -max]]

  # Hold slack at every endpoint
  set file [open $out/endpoints_${label}_${corner}_$view.tsv w]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
    puts $file [format "%s\t%s\t%.6f" [get_full_name [$path_end pin]] [endpoint_kind [$path_end pin]] \
      [expr {[$path_end slack] * 1e9}]]
  }
  close $file

  if {!$chains} {
    continue
  }

  # Delay of each hold cell, from the earliest arrivals at its pins
  set delay [dict create]
  dict for {head names} $chain_of {
    foreach name $names {
      set inst [dict get $hold $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        } elseif {[$iterm isOutputSignal]} {
          set output [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
      # A cell on a net held constant by case analysis has no arrival and counts as no delay
      if {[catch {
        set rise [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
        set fall [expr {[get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]}]
      }] || abs($rise) > 1e3 || abs($fall) > 1e3} {
        set rise 0.0
        set fall 0.0
      }
      dict set delay $name [list $rise $fall]
      puts $cells_file [format "%s\t%s\t%s\t%s\t%.6f\t%.6f" $view $head $name [[$inst getMaster] getName] $rise $fall]
    }
  }

  # Slack through each chain, and without the delay of its cells on that path
  # The estimate takes the cell delays of the path's end transition and leaves the wires as they are,
  # since the driver still has to reach the endpoint without the chain.
  dict for {head names} $chain_of {
    foreach iterm [[dict get $hold $head] getITerms] {
      if {[$iterm isOutputSignal]} {
        set head_output [sta::find_pin [[dict get $hold $head] getName]/[[$iterm getMTerm] getName]]
      }
    }
    foreach path_end [find_timing_paths -path_delay min -through $head_output -group_path_count 100000 -endpoint_path_count 1] {
      set transition [expr {[$path_end end_transition] eq "^" ? 0 : 1}]
      set on_path {}
      set chain_delay 0.0
      foreach pin [[$path_end path] pins] {
        set name [get_full_name [$pin instance]]
        if {[dict exists $delay $name] && $name ni $on_path && [get_property $pin direction] eq "output"} {
          lappend on_path $name
          set chain_delay [expr {$chain_delay + [lindex [dict get $delay $name] $transition]}]
        }
      }
      set slack [expr {[$path_end slack] * 1e9}]
      puts $paths_file [format "%s\t%s\t%s\t%s\t%.6f\t%.6f\t%.6f\t%s" $view $head [get_full_name [$path_end pin]] \
        [endpoint_kind [$path_end pin]] $slack $chain_delay [expr {$slack - $chain_delay}] [join $on_path ,]]
    }
  }
}
close $cells_file
close $paths_file
puts "tables in $out"
