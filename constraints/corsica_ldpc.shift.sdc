# Corsica-LDPC scan shift mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# det_clk
# The tester drives both clock pins with its shift clock in phase, so det_clk
# and core_clk are timed as one pair in this mode.
create_clock -name det_clk -period 10000 [get_ports det_clk]
set_clock_uncertainty -setup 35 [get_clocks det_clk]
set_clock_uncertainty -hold 10 [get_clocks det_clk]

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan held on, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have typical views only, so they get twice the derate.
set macro_cells [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
# Their setup and hold times come from the same typical view. The timer scales
# a setup check by the late factor and a hold check by the early one, so both
# factors are 1.10 here: each lengthens its check.
set_timing_derate -late 1.10 -cell_check $macro_cells
set_timing_derate -early 1.10 -cell_check $macro_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Input stream, det_clk
set det_arrival [at_mean_arrival det_clk]
set_input_delay {*}$det_arrival -max 3000 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$det_arrival -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$det_arrival -max 3000 [get_ports s_axis_tready]
set_output_delay {*}$det_arrival -min 0 [get_ports s_axis_tready]

# Output stream and status, core_clk
set core_arrival [at_mean_arrival core_clk]
set core_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast status_*}]
set_input_delay {*}$core_arrival -max 3000 [get_ports m_axis_tready]
set_input_delay {*}$core_arrival -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_arrival -max 3000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# Scan chains
# Every chain port counts from core_clk, whichever domain its chain serves,
# since both clocks are in phase.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_arrival -max 3000 $scan_inputs
set_input_delay {*}$core_arrival -min 0 $scan_inputs
set_output_delay {*}$core_arrival -max 3000 $scan_outputs
set_output_delay {*}$core_arrival -min 0 $scan_outputs

# Clock crossings
# Every chain stays within one clock domain, so a path from a register of one
# clock to a register of the other ends at a scan flop's D input, which scan_en
# holds deselected in this mode. Such a path has no hold to meet, and its setup
# stays bounded by the shift period. The chain ports keep their hold checks.
set_false_path -hold -from [all_registers -clock det_clk] -to [all_registers -clock core_clk]
set_false_path -hold -from [all_registers -clock core_clk] -to [all_registers -clock det_clk]

# Resets
# Both resets are asserted asynchronously and released through a synchronizer in
# their own domain, so only the delay to the synchronizers is bounded, to one
# functional core_clk period of the speed grade (CORE_PERIOD_PS), as in the
# functional mode. Hold has no meaning for a pin with no clock.
set_max_delay $::env(CORE_PERIOD_PS) -ignore_clock_latency -from [get_ports {core_rst_n det_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n det_rst_n}]
