# Routing on M2 to M7
source flow/setup.tcl
open_stage $flow_dir/5_clock.odb
set ::clock_tree_built 1
read_constraints

global_route -congestion_report_file $flow_dir/6_route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold
detailed_placement
global_route -start_incremental
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $flow_dir/6_route_drc.rpt
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R}
global_connect
check_placement

save_stage 6_route
