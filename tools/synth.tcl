# Synthesis of corsica_ldpc: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 8

# Slow corner, three flavours
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

# Macros last, since the first library sets the units
foreach macro {fakeram7_2048x39 fakeregfile_64x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

# Only flops with a scan twin (DFFHQN to SDFH), and the reset synchronizers'
# DFFASRHQN, may be used. Clock gates come from the RTL alone.
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register under its RTL name
set_reset_inputs {core_rst_n det_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top corsica_ldpc {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

write_netlist $out_dir/corsica_ldpc.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
