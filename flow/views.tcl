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

set ::clock_tree_built 1
set ::timing_view 1
read_sdc constraints/corsica_ldpc.func.sdc
read_spef build/signoff/full/parasitics/$corner.spef

write_timing_model -library_name corsica_ldpc_$corner $view_dir/corsica_ldpc_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/corsica_ldpc.lef
}
