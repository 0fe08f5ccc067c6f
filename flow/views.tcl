# Hand-off views of the final routed block for the corner in VIEW_CORNER
# (SS, TT or FF). Each corner runs in a session of its own, because with
# several corners loaded the fast model takes the slow corner's delays.
set corner $::env(VIEW_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set build_dir $::env(BUILD_DIR)

# The grade's final database, or another such as an ECO's, by VIEW_DATABASE
# and VIEW_DIR
set database $build_dir/flow/6_final.odb
if {[info exists ::env(VIEW_DATABASE)]} { set database $::env(VIEW_DATABASE) }
set view_dir $build_dir/views
if {[info exists ::env(VIEW_DIR)]} { set view_dir $::env(VIEW_DIR) }
set generator "flow/views.tcl (make views) from $database"
set macro_note "the SRAM macros have typical-only timing views"
file mkdir $view_dir

set_thread_count 4

# Adds comment lines at the head of a written view, below the writer's own
# stamp line, which the SPEF format needs first.
proc add_header {path prefix suffix lines} {
  set input [open $path r]
  set output [open $path.new w]
  set first [gets $input]
  if {[regexp {^(\*SPEF|/\* generated-by|# generated-by)} $first]} {
    puts $output $first
    set first ""
  }
  foreach line $lines {
    puts $output "$prefix $line$suffix"
  }
  if {$first ne ""} { puts $output $first }
  chan copy $input $output
  close $input
  close $output
  file rename -force $path.new $path
}

# One corner's libraries
foreach flavour {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib.gz
  }
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*.lib] 0]
}
foreach macro {fakeram7_2048x39 fakeregfile_64x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

read_db $database

# Parasitics
# The kit has a single rules set, so every corner gets the same RC. The rules
# describe the kit's nine-metal stack, whose tables for M8 and M9 neighbours
# the extractor reads even where nothing lies above M7: a seven-metal copy of
# the rules extracts other capacitances, so the kit's file is used.
set spef_file $view_dir/corsica_ldpc_$corner.spef
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
add_header $spef_file // "" [list \
  "Corsica-LDPC parasitics for corner $corner, written by $generator." \
  "Extracted with the kit's rules (rcx_patterns.rules, model 0), the only rules set, so the SS, TT and FF" \
  "files hold the same RC and differ only in the corner named here. Timing with them at SS or FF is an" \
  "estimate, since $macro_note."]
read_spef $spef_file

# Timing model
# The model is timed without the input drivers, since it would count the
# driver of the clock port into every arc.
set sdc_in [open constraints/corsica_ldpc.func.sdc r]
set model_sdc $view_dir/model_$corner.sdc
set sdc_out [open $model_sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![string match set_driving_cell* $line]} { puts $sdc_out $line }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $model_sdc

set lib_file $view_dir/corsica_ldpc_$corner.lib
write_timing_model -library_name corsica_ldpc_$corner $lib_file
set model_lines [list \
  "Corsica-LDPC timing model for corner $corner, written by $generator," \
  "with the parasitics of corsica_ldpc_$corner.spef and the functional constraints less set_driving_cell."]
if {$corner ne "TT"} {
  lappend model_lines "Estimate: $macro_note, which serve at every corner."
}
add_header $lib_file /* " */" $model_lines

# The abstract, netlists, constraints and manifest come from the SS session.
if {$corner eq "SS"} {
  # Abstract
  set lef_file $view_dir/corsica_ldpc.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  add_header $lef_file # "" [list \
    "Corsica-LDPC abstract, written by $generator." \
    "Pins, and obstructions over the whole block on every layer in use, M1 to M7 and the implants." \
    "The supply pins are the block's M7 straps. Nothing of the block lies above M7."]

  # Netlists
  # The netlist with supplies keeps taps, fill and decap, which the GDS holds too.
  set netlist $view_dir/corsica_ldpc.v
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
  add_header $netlist // "" [list \
    "Corsica-LDPC final netlist, written by $generator, without taps, fill and decap."]
  set supply_netlist $view_dir/corsica_ldpc_pg.v
  write_verilog -include_pwr_gnd $supply_netlist
  add_header $supply_netlist // "" [list \
    "Corsica-LDPC final netlist with supply pins, written by $generator." \
    "It holds every cell of the layout, taps, fill and decap included."]

  # Constraints by mode
  # The committed files call sign-off's helper for their port budgets, so the
  # views are the constraints as the timer resolved them after the clock tree,
  # with each budget's reference pin at the SS corner.
  read_sdc -mode func constraints/corsica_ldpc.func.sdc
  read_sdc -mode shift constraints/corsica_ldpc.shift.sdc
  foreach mode {func shift} {
    set sdc_file $view_dir/corsica_ldpc.$mode.sdc
    write_sdc -mode $mode $sdc_file
    add_header $sdc_file # "" [list \
      "Corsica-LDPC constraints of mode $mode (ps, fF), written by $generator" \
      "from constraints/corsica_ldpc.$mode.sdc with propagated clocks. They name leaf pins of corsica_ldpc.v."]
  }

  # Manifest
  set manifest [open $view_dir/MANIFEST.txt w]
  if {[info exists ::env(VIEW_LEVEL)]} {
    puts $manifest "Corsica-LDPC hand-off views of $::env(VIEW_LEVEL), core_clk at $::env(CORE_PERIOD_PS) ps"
  }
  puts $manifest "Corsica-LDPC hand-off views, speed grade with core_clk at $::env(CORE_PERIOD_PS) ps

Written by make views: flow/views.tcl, one session for each of SS, TT and FF, from
$database. The merged GDS is copied from the GDS of the same layout.

view                     generator                            caveats
corsica_ldpc.gds         finish stage, scripts/merge_gds.py   SRAM macros are empty abstracts; layer
                                                              check at the end of this file
corsica_ldpc.lef         write_abstract_lef, SS session       obstructions cover the whole block
corsica_ldpc_SS.lib      write_timing_model, SS session       estimate (typical-only SRAM views)
corsica_ldpc_TT.lib      write_timing_model, TT session       SRAM views at their own corner
corsica_ldpc_FF.lib      write_timing_model, FF session       estimate (typical-only SRAM views)
corsica_ldpc_SS.spef     extract_parasitics, SS session       the kit has one rules set, so the three
corsica_ldpc_TT.spef     extract_parasitics, TT session       files hold the same RC and differ only
corsica_ldpc_FF.spef     extract_parasitics, FF session       in the corner named in their header;
                                                              timing with them is an estimate
corsica_ldpc.v           write_verilog, SS session            no taps, fill or decap
corsica_ldpc_pg.v        write_verilog, SS session            supply pins, every cell of the GDS
corsica_ldpc.func.sdc    write_sdc, SS session                reference pins chosen at SS
corsica_ldpc.shift.sdc   write_sdc, SS session                reference pins chosen at SS
model_SS.sdc (TT, FF)    functional SDC less the drivers      read by the timing models only

Stack reduction: flow/stack_reduction.tcl OUT_DIR writes the seven-metal technology LEF,
RC settings, routing tracks and KLayout technology that every layout stage reads.

The timing models are written without the input drivers of the functional SDC, since the
model would count the clock port's driver into every arc. The parasitics come from the
router's own extractor with the kit's rules, not from sign-off's extraction, and read more
capacitance than sign-off's. The kit's rules describe its nine-metal stack: a copy without
M8 and M9 was tried and changes the capacitance of nearly every net, so none is used."
  close $manifest
}
