# Release 1.2.2: the ECO'd design read back from the spliced DEF
# (scripts/eco_scratch.py splice), checked and written as the stage's result:
# eco.odb, eco.def and eco.v, with the slack of every scene in eco.rpt. Nothing
# is routed or moved here; a fault stops the stage. doc/flow.rst, section
# Metal-only ECO, gives the method.
source flow/setup.tcl
set ::clock_tree_built 1
set eco_dir $build_dir/eco/flow
foreach lef $lef_files { read_lef $lef }
read_def $eco_dir/eco_spliced.def
apply_stack_settings
read_constraints
set report [open $eco_dir/eco.rpt a]

# The rules as the router checks them, antennas, and the wiring: opens,
# dead ends, rings and joints
file delete -force $eco_dir/eco_drc.rpt
drt::check_drc -output_file $eco_dir/eco_drc.rpt
if {![file exists $eco_dir/eco_drc.rpt]} { error "eco: the rule check wrote no report" }
set drc [open $eco_dir/eco_drc.rpt]
set rule_faults [regexp -all -line {^violation type:} [read $drc]]
close $drc
set antenna_faults [check_antennas -report_file $eco_dir/eco_antenna.rpt]
source tools/wiring_check.tcl
set wiring_faults [wiring_faults]
puts $report "rule_faults $rule_faults"
puts $report "antenna_faults $antenna_faults"
puts $report "wiring_faults $wiring_faults"
if {$rule_faults != 0 || $antenna_faults != 0 || $wiring_faults != 0} {
  close $report
  puts "eco: the ECO'd design has $rule_faults rule faults, $antenna_faults antenna faults and $wiring_faults wiring faults"
  exit 1
}
check_supplies
check_placement

write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $eco_dir/eco.v

# Timing on extracted wires, in ps
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
foreach scene {slow fast shift_slow shift_fast} {
  puts $report "setup_wns_${scene}_ps [format %.1f [sta::worst_slack -max -corner $scene]]"
  puts $report "hold_wns_${scene}_ps [format %.1f [sta::worst_slack -min -corner $scene]]"
}
close $report
