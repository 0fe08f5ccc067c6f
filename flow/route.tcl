# Routing on M2 to M7
source flow/setup.tcl
set ::clock_tree_built 1
open_stage $flow_dir/5_clock.odb

# Global route
# The stage goes on when global routing ends with overflow (on M6, along the
# bank columns). Detailed routing then clears it, and the violations it leaves
# are counted into 6_route.rpt.
global_route -congestion_report_file $flow_dir/6_route_congestion.rpt -verbose
estimate_parasitics -global_routing
write_stage_report 6_global_route
source flow/path_classes.tcl
report_path_classes $flow_dir/6_global_route_classes.rpt

# Repair on global routes
# Setup repair aims at 5% of the period. Its first step sizes every cell at
# once and is taken back whole if the worst end gets worse, and only ends
# under the margin get the later steps: with a margin of 10 ps, run 11 kept no
# change at +34.7 ps. Hold is left to the ECO stage, which repairs it once on
# extracted wires: repaired here, it was padded against wires that routing
# did not bring.
set setup_margin [expr {0.05 * $::env(CORE_PERIOD_PS)}]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement
write_stage_report 6_global_route_repaired
report_path_classes $flow_dir/6_global_route_repaired_classes.rpt
save_stage 6_global_route

# Fill before detailed routing, so that the router sees every cell
# Each gap is filled in the flavour of its neighbours, so all three are given.
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement

# Detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $flow_dir/6_route_drc.rpt
check_antennas -report_file $flow_dir/6_route_antenna.rpt
global_connect
check_supplies

save_stage 6_route

# Figures on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_stage_report 6_route
set drc_report [open $flow_dir/6_route_drc.rpt r]
set violations [regexp -all -line {^violation type} [read $drc_report]]
close $drc_report
set report [open $flow_dir/6_route.rpt a]
puts $report "router_violations $violations"
close $report
report_wire_length -summary >> $flow_dir/6_route.rpt
