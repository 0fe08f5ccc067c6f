# Corsica-LDPC functional mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# Speed grade
# The grade's functional core_clk period (CORE_PERIOD_PS: 1176 for 850 MHz,
# 1000 for 1 GHz) is its only timing difference, and every bound below that
# follows from the period is derived from it.
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "CORE_PERIOD_PS, the speed grade's core_clk period in ps, is not set"
}
set core_period $::env(CORE_PERIOD_PS)

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
# The LLR banks' write port captures on the falling edge, so those half-cycle
# paths also carry a duty-cycle error of 5% of the period (45/55).
set fall_uncertainty [expr {35 + round(0.05 * $core_period)}]
set_clock_uncertainty -setup -rise_from [get_clocks core_clk] -fall_to [get_clocks core_clk] $fall_uncertainty

# det_clk
create_clock -name det_clk -period 1600 [get_ports det_clk]
set_clock_uncertainty -setup 48 [get_clocks det_clk]
set_clock_uncertainty -hold 10 [get_clocks det_clk]

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan held off in functional mode. The flow sets scan_enable_free to leave the
# pin free, so that repair buffers scan_en and fixes hold on the shift paths too.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
  set_case_analysis 0 [get_ports scan_en]
}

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
set_input_delay {*}$det_arrival -max 720 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$det_arrival -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$det_arrival -max 720 [get_ports s_axis_tready]
set_output_delay {*}$det_arrival -min 0 [get_ports s_axis_tready]

# Output stream, core_clk
set core_arrival [at_mean_arrival core_clk]
set_input_delay {*}$core_arrival -max 470 [get_ports m_axis_tready]
set_input_delay {*}$core_arrival -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_arrival -max 470 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_arrival -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# Status sideband, core_clk
set status_ports [get_ports {status_valid status_converged status_iterations[*] status_error[*] status_cycles[*]}]
set_output_delay {*}$core_arrival -max 650 $status_ports
set_output_delay {*}$core_arrival -min 0 $status_ports

# Resets
# Both resets are asserted asynchronously and released through a synchronizer in
# their own domain, so only the delay to the synchronizers is bounded. Hold has no
# meaning for a pin with no clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n det_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n det_rst_n}]

# Clock crossings
# det_clk and core_clk are asynchronous. The FIFO's Gray pointers and words cross
# between them, so the delay is bounded to one core_clk period, which keeps the
# pointer bits within one sampling edge of each other. Hold between unrelated
# clocks has no meaning.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks det_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks det_clk]
set_false_path -hold -from [get_clocks det_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks det_clk]

# Scan ports
# No receiver samples the chain ports in functional mode, where scan_en holds
# the scan flops' SI inputs off. They are bounded like asynchronous pins, and the
# shift mode times them against their budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Where the flow leaves scan_en free, it times the paths from scan_en and the
# chain inputs too, counted from the clock edge.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
  set scan_inputs [get_ports {scan_en scan_in[*]}]
  set_input_delay {*}$core_arrival 0 $scan_inputs
  set_input_delay {*}$det_arrival 0 -add_delay $scan_inputs
}
