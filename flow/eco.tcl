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
# Fill of all three flavours, as in routing
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect

save_stage 7_eco
