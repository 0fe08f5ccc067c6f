# Worst setup endpoints of the placed block, for the row-loop stage table
source flow/setup.tcl
open_stage $flow_dir/4_place.odb
read_constraints
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 6000 -endpoint_path_count 1 -format end -digits 1 > $flow_dir/4_place_endpoints.rpt
