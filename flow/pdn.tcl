# Power grid: M1 and M2 rails, M5, M6 and M7 straps, block pins on M6 and M7
source flow/setup.tcl
open_stage $flow_dir/2_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Each pair of M6 or M7 straps (0.288 um on M6, 0.544 um on M7, 0.096 um
# apart) takes about 15 of the 0.064 um tracks on M6 and 23 on M7. At these
# pitches that is 11% of either layer, well inside the quarter that the
# crossbar buses leave for the grid.
# With no metal above M7, the SoC's grid can feed the block only at its edges.
# The M6 straps therefore run to the west and east edges and the M7 straps to
# the south and north edges, and both are block pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M6 M7}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 pairs every 2.7 um cross each LLR bank (8.36 um wide) at least three
# times. At 5.4 um some banks met a single VSS strap, which fed them over one
# cut a supply stripe and dropped 3% there.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.08 -extend_to_boundary
# The M7 pairs start 2.16 um into the core, unless the floorplan report gives
# another offset: the compact derivative moves them so that a pair runs over
# each bank column (flow/floorplan_compact.tcl).
set m7_offset 2.16
set floorplan_report [open $flow_dir/2_floorplan.rpt]
foreach line [split [read $floorplan_report] \n] {
  if {[lindex $line 0] eq "m7_offset_um"} { set m7_offset [lindex $line 1] }
}
close $floorplan_report
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 12.96 -offset $m7_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen puts the V6 cuts 34 nm apart, and the rule deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Macros
# Their supply pins run across them on M4, and the core's M5 straps pass over
# them (they block M1 to M4 only), so vias from M4 to M5 join them to the grid.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_supplies

save_stage 3_pdn
