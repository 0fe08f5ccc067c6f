# Placement: global placement, scan stitching, repair and legalisation
source flow/setup.tcl
source flow/scan.tcl
open_stage $flow_dir/3_pdn.odb

# First placement, which gives the scan chains their order
global_placement -timing_driven -density 0.6

scan::stitch_chains
global_connect

# Placement with the chains, port buffers and electrical repair
global_placement -incremental -timing_driven -density 0.6
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement
check_supplies
check_endpoints

# Results at the slow corner, before the clock tree
set report [open $flow_dir/4_place.rpt w]
set cells 0
set area 0.0
set flavours {R 0 L 0 SL 0}
set micron [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
}
puts $report "placed_cells $cells"
puts $report "cell_area_um2 [format %.1f $area]"
dict for {flavour count} $flavours {
  puts $report "cells_${flavour}vt_pct [format %.1f [expr {100.0 * $count / $cells}]]"
}
puts $report "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $report "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $report "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
close $report
report_checks -path_delay max -group_path_count 5 -format end > $flow_dir/4_place_paths.rpt
report_checks -path_delay max -digits 1 >> $flow_dir/4_place_paths.rpt

write_verilog -remove_cells {TAPCELL*} $flow_dir/4_place.v
save_stage 4_place
