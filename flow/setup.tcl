# Kit, seven-layer stack, libraries and constraints for every layout stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# The speed grade's build folder (BUILD_DIR), which make sets with the grade
if {![info exists ::env(BUILD_DIR)]} {
  error "BUILD_DIR, the speed grade's build folder, is not set"
}
set build_dir $::env(BUILD_DIR)
set flow_dir $build_dir/flow
set stack_dir $flow_dir/platform
set synth_netlist $build_dir/synth/corsica_ldpc.v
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

# Slow and fast corners, standard cells first since they set the units. The
# file names are those that sign-off reads. The macros have a typical view
# only, which serves both corners.
set lib_dir $platform_dir/lib/NLDM
define_corners slow fast
set corner_libs {}
foreach {corner process} {slow SS fast FF} {
  foreach flavour {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      dict lappend corner_libs $corner $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$date.lib.gz
    }
    dict lappend corner_libs $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    dict lappend corner_libs $corner $lib_dir/$macro.lib
  }
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# Wires and layers of the seven-layer stack
proc apply_stack_settings {} {
  source $::stack_dir/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
}

# Hold repair
# The kit's delay cells are fractional-drive cells, barred with the rest, but
# hold repair alone may use them: one takes the place of a string of buffers.
# Left free, they also served as repair buffers on ordinary paths.
set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
proc repair_hold {args} {
  unset_dont_use $::delay_cells
  repair_timing -hold {*}$args
  set_dont_use $::delay_cells
}

# Constraints
# Both modes are timed, as at sign-off: func at both corners, and shift, whose
# hold checks cover the scan inputs and chains. In func, scan_en stays free, so
# that repair buffers it. A constraint whose object is missing stops the stage.
set shift_sdc_file constraints/corsica_ldpc.shift.sdc
proc read_constraints {} {
  utl::teeStringBegin
  set_mode func
  set ::scan_enable_free 1
  read_sdc $::sdc_file
  unset ::scan_enable_free
  read_sdc -mode shift $::shift_sdc_file
  if {![info exists ::shift_scenes]} {
    set ::shift_scenes {shift_slow shift_fast}
    foreach scene $::shift_scenes corner {slow fast} {
      define_scene $scene -mode shift -liberty [dict get $::corner_libs $corner]
    }
  }
  set_mode func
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

# Kind of a cell, by the names that synthesis, scan and repair give
proc cell_kind {name master} {
  if {[regexp {^(SDFH|DFF)} $master]} { return registers }
  if {[regexp {^(clkbuf|clkload)} $name] || [string match ICG* $master]} { return clock_tree }
  if {[string match hold* $name]} { return hold_buffers }
  if {[regexp {^(rebuffer|split|load_slew|input|output|max_length|wire)[0-9]} $name]} { return repair_buffers }
  if {[string match scan_out_buffer* $name]} { return scan_buffers }
  return logic
}

# Stage figures: cells without taps and fill, area, flavours, utilization and
# slack at each corner, in ps
proc write_stage_report {name} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set fixed_area 0.0
  set flavours {R 0 L 0 SL 0}
  set kinds {logic 0 registers 0 clock_tree 0 hold_buffers 0 repair_buffers 0 scan_buffers 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      set fixed_area [expr {$fixed_area + $inst_area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set area [expr {$area + $inst_area}]
    dict incr kinds [cell_kind [$inst getName] [$master getName]]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

  set report [open $::flow_dir/$name.rpt w]
  puts $report "placed_cells $cells"
  puts $report "cell_area_um2 [format %.1f $area]"
  puts $report "utilization_pct [format %.1f [expr {100.0 * ($area + $fixed_area) / $core_area}]]"
  dict for {kind count} $kinds {
    puts $report "cells_$kind $count"
  }
  dict for {flavour count} $flavours {
    puts $report "cells_${flavour}vt_pct [format %.1f [expr {100.0 * $count / $cells}]]"
  }
  foreach corner {slow fast shift_slow shift_fast} {
    puts $report "setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]"
    puts $report "setup_tns_${corner}_ps [format %.1f [sta::total_negative_slack -max -corner $corner]]"
    puts $report "hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]"
    puts $report "hold_tns_${corner}_ps [format %.1f [sta::total_negative_slack -min -corner $corner]]"
  }
  close $report
  report_checks -path_delay max -group_path_count 5 -format end > $::flow_dir/${name}_paths.rpt
  report_checks -path_delay max -digits 1 >> $::flow_dir/${name}_paths.rpt
  report_checks -path_delay min -digits 1 >> $::flow_dir/${name}_paths.rpt
}
