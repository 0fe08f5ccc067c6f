# Placement: global placement, scan stitching, repair and legalisation
source flow/setup.tcl
source flow/scan.tcl
open_stage $flow_dir/3_pdn.odb

# First placement, which gives the scan chains their order and the spare
# cells their sites
global_placement -timing_driven -density 0.6
source flow/spares.tcl

scan::stitch_chains
foreach inst $spare_flops { $inst setDoNotTouch 1 }
global_connect

# Placement with the chains, port buffers and electrical repair
# The spares hold their sites while the rest is placed again around them.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { lappend spares $inst }
}
foreach inst $spares { $inst setPlacementStatus FIRM }
global_placement -incremental -timing_driven -density 0.6
foreach inst $spares { $inst setPlacementStatus PLACED }

# The unit regions have served global placement and come out before buffers
# and repairs. Their new cells join no region, and the placer and legalizer
# keep such cells out of every region, which in trials took port and repair
# buffers far from their nets. Later stages move cells only a little, so the
# units keep their places.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# Spare logic and ties stay where legalization put them
foreach inst $spares {
  if {[$inst isDoNotTouch] && ![string match *_flop [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
global_connect
check_placement
check_supplies
check_endpoints

# The tree builder needs the spare flops free
foreach inst $spares {
  if {[string match *_flop [$inst getName]]} { $inst setDoNotTouch 0 }
}

# Results before the clock tree
write_stage_report 4_place

write_verilog -remove_cells {TAPCELL*} $flow_dir/4_place.v
save_stage 4_place
