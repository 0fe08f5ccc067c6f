# Final DEF, netlist and database after the ECO stage
source flow/setup.tcl
set ::clock_tree_built 1
open_stage $flow_dir/7_eco.odb

write_def $flow_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flow_dir/6_final.v
write_db $flow_dir/6_final.odb
