# Timing ECO on the routed database
source flow/setup.tcl
open_stage $flow_dir/6_route.odb
set ::clock_tree_built 1
read_constraints

remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R}
global_connect

save_stage 7_eco
