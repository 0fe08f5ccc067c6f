# Views of the routed block for integration: one timing model for the corner in
# VIEW_CORNER (SS, TT or FF), each in a session of its own so that no corner
# borrows another's delays, and the abstract LEF with the slow corner
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set corner $::env(VIEW_CORNER)
set view_dir build/views
file mkdir $view_dir

read_db build/flow/6_route.odb

# One corner's libraries; the macros have a typical view only
set macro_masters {fakeram7_2048x39 fakeregfile_64x64 fakeram_256x128}
foreach flavour {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib.gz
  }
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*.lib] 0]
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# The views are timed without the input drivers, since the model would count
# the driver of the clock port into every arc.
set sdc_in [open constraints/corsica_ldpc.func.sdc]
set sdc_out [open $view_dir/views_$corner.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![string match set_driving_cell* $line]} { puts $sdc_out $line }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $view_dir/views_$corner.sdc
read_spef build/signoff/full/parasitics/$corner.spef

write_timing_model -library_name corsica_ldpc_$corner $view_dir/corsica_ldpc_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/corsica_ldpc.lef
}
