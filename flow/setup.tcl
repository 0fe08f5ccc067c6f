# Kit, seven-layer stack, libraries and constraints for every layout stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir build/flow
set stack_dir $flow_dir/platform
set synth_netlist build/synth/corsica_ldpc.v
set sdc_file constraints/corsica_ldpc.func.sdc
set macro_masters {fakeram7_2048x39 fakeregfile_64x64 fakeram_256x128}

set_thread_count 8

# Stack reduction
if {![file exists $stack_dir/asap7_tech_7m.lef]} {
  exec tclsh flow/stack_reduction.tcl $stack_dir
}
set lef_files [list $stack_dir/asap7_tech_7m.lef]
foreach flavour {R L SL} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lef_files $platform_dir/lef/$macro.lef
}

# Slow corner, standard cells first since they set the units
set lib_dir $platform_dir/lib/NLDM
foreach flavour {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib.gz] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# Wires and layers of the seven-layer stack
proc apply_stack_settings {} {
  source $::stack_dir/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
}

# Constraints
# scan_en stays free in the flow, so that repair buffers it and sees the shift
# paths. A constraint whose object is missing stops the stage.
proc read_constraints {} {
  set ::scan_enable_free 1
  utl::teeStringBegin
  read_sdc $::sdc_file
  set messages [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^.*(?:not found|there is no clock).*$} $messages]
  if {[llength $misses]} {
    puts "flow: constraints that match nothing:\n[join $misses \n]"
    exit 1
  }
}

proc open_stage {odb} {
  read_db $odb
  apply_stack_settings
  read_constraints
}

proc save_stage {name} {
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}

# Every endpoint must be timed. Once the port delays have reference pins, the
# timer also lists input ports that nothing reads, which are no endpoints.
proc check_endpoints {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -verbose
  set messages [utl::teeStringEnd]
  set inputs [lmap port [all_inputs] { get_full_name $port }]
  set untimed {}
  foreach line [split $messages \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name] && $name ni $inputs} { lappend untimed $name }
  }
  if {[llength $untimed]} {
    puts "flow: [llength $untimed] unconstrained endpoints, such as [join [lrange $untimed 0 9] {, }]"
    exit 1
  }
}

# Every supply pin sits on its own net, and each net reaches the block pins
proc check_supplies {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    puts "flow: [llength $faults] supply pins unconnected, such as [join [lrange $faults 0 9] {, }]"
    exit 1
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      puts "flow: $net fails the grid check: $message"
      exit 1
    }
  }
}
