# Clock tree, then the constraints again with the tree's latencies
source flow/setup.tcl
open_stage $flow_dir/4_place.odb

# Clock wires are estimated on M5, whose resistance is about a third of the
# platform's default clock figure.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers once the tree stands.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement
check_endpoints

save_stage 5_clock
