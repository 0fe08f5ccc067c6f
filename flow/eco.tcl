# Timing ECO on the routed database, on extracted wires
source flow/setup.tcl
set ::clock_tree_built 1
open_stage $flow_dir/6_route.odb
set scenes {slow fast shift_slow shift_fast}
set report [open $flow_dir/7_eco.rpt w]

# Hold is repaired to a margin of 2 ps, since the flow's extraction read hold
# about 1 ps better than sign-off's on the same layout (run 8).
set hold_margin 2

# Figures of every scene, in ps
proc eco_figures {label} {
  set figures {}
  foreach scene $::scenes {
    dict set figures setup_$scene [sta::worst_slack -max -corner $scene]
    dict set figures hold_$scene [sta::worst_slack -min -corner $scene]
  }
  dict set figures slew_violations [sta::max_slew_violation_count]
  dict set figures capacitance_violations [sta::max_capacitance_violation_count]
  dict set figures fanout_violations [sta::max_fanout_violation_count]
  dict for {name value} $figures {
    puts $::report "${label}_$name [format %.1f $value]"
  }
  return $figures
}

proc needs_repair {figures} {
  foreach scene $::scenes {
    if {[dict get $figures setup_$scene] < 0 || [dict get $figures hold_$scene] < $::hold_margin} { return 1 }
  }
  expr {[dict get $figures slew_violations] + [dict get $figures capacitance_violations] + [dict get $figures fanout_violations] > 0}
}

# Master and place of every cell, to find what the repair changed
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Inputs whose net meets a cell other than a buffer or delay cell, clocks and scan inputs aside, since the
# tree builder and the chains own those
proc bare_inputs {} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [regexp {^(core_clk|det_clk|scan_in)} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    foreach load [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
        lappend bare $net
        break
      }
    }
  }
  return $bare
}

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set before [eco_figures before]

if {![needs_repair $before] && ![llength [bare_inputs]]} {
  puts $report "changes none"
  puts "eco: nothing to repair"
  close $report
  save_stage 7_eco
  source flow/path_classes.tcl
  report_path_classes $flow_dir/7_eco_classes.rpt
  exit 0
}

# Repair
# Fill comes out so that new and resized cells find room. Every net that
# touches a new, moved or resized cell loses its wires and is routed again.
remove_fillers
set old_states [cell_states]
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold -hold_margin $hold_margin

# Bare inputs
# Sign-off wants a buffer behind every input, and repair may take out a buffer
# that the placer put at a port: in the compact derivative the clock stage's
# setup repair left det_rst_n on the reset synchronizers' pins. Such an input
# gets a buffer of its own after the repairs, which no later step removes.
foreach net [bare_inputs] {
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name input
  puts "eco: buffered the bare input [$net getName]"
}
detailed_placement
set new_states [cell_states]

set block [ord::get_db_block]
set added 0
set changed 0
set touched {}
dict for {name state} $new_states {
  if {[dict exists $old_states $name]} {
    if {[dict get $old_states $name] eq $state} continue
    incr changed
  } else {
    incr added
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
set removed [llength [lmap name [dict keys $old_states] { if {[dict exists $new_states $name]} continue; set name }]]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
check_placement

set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $flow_dir/7_eco_drc.rpt
check_antennas -report_file $flow_dir/7_eco_antenna.rpt
global_connect
check_supplies
puts $report "changes added $added changed $changed removed $removed rerouted_nets [dict size $touched]"
save_stage 7_eco

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
eco_figures after
close $report
source flow/path_classes.tcl
report_path_classes $flow_dir/7_eco_classes.rpt
