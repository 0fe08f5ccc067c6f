# Clock trees, then the constraints again with the tree's latencies, and repair
source flow/setup.tcl
open_stage $flow_dir/4_place.odb

# Wire estimates
# The tree is built on estimates that foretell extraction. From the layer
# values alone, which ignore set_wire_rc -clock, the long wires to the clock
# pins of map_0 and bank 8 came out about 25 ps slower than routed, so those
# pins arrived that much early in the routed layout. The router's command for
# this stands in the tool hook.
source tools/estimate_from_extraction.tcl

# Bank write clock inverters
# Each LLR bank's write clock inverter goes back beside its write clock pin.
# It joins no unit region, so global placement kept it out of the regions'
# rows, up to 146 um from its bank, and the tree builder then placed and sized
# it as one of its own cells.
set block [ord::get_db_block]
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne "fakeregfile_64x64"} continue
  set pin [$bank findITerm wclk]
  set inverter [[[$pin getNet] getFirstOutput] getInst]
  lassign [$pin getAvgXY] found x y
  set master [$inverter getMaster]
  $inverter setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}
detailed_placement

# Trees
# Both clocks get one tree each, with the RTL's clock gates kept high in it and
# the SRAM clock pins balanced with the registers. The skew bound keeps the
# builder from spending skew on timing, and the slew aim leaves room for the
# 60 ps that sign-off allows at the typical corner.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -max_skew 40 -max_slew 60
report_cts -out_file $flow_dir/5_clock_tree.rpt


# Scan chains walked anew by clock leaf
source flow/scan.tcl
scan::order_chains_by_clock

# Spare flops are kept from repair from here on, like the other spares
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Constraints again
# Port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Repair in both modes at both corners
# Slew and load are repaired again after hold repair, whose buffers can be
# weak for the wire they drive, with a margin for what routing adds. Hold is
# repaired to the constraints alone: the routed stages repair what routing
# takes away.
repair_design
repair_timing -setup -setup_margin 20
repair_hold
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_connect
check_placement
check_supplies
check_endpoints

estimate_parasitics -placement
write_stage_report 5_clock
report_clock_latency -digits 1 > $flow_dir/5_clock_latency.rpt
report_clock_skew -digits 1 >> $flow_dir/5_clock_latency.rpt
save_stage 5_clock
