# Clock insertion delay and skew of each clock at one corner
# Run by the router with DEF_FILE, CORNER (SS, TT or FF), REPORT and optionally
# SDC_FILE set. A routed DEF is extracted, a placed one estimated.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set stack_dir $::env(BUILD_DIR)/flow/platform
set corner $::env(CORNER)
set_thread_count 8

# Budgets of the clock trees, as shares of each clock's period
set skew_share 0.10
set insertion_share 0.50

proc fail {message} {
  puts "check_clocks: FAIL $message"
  exit 1
}

# Libraries of the one corner, macros by their typical view
set lib_dir $platform_dir/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
set macro_masters {fakeram7_2048x39 fakeregfile_64x64 fakeram_256x128}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

read_lef $stack_dir/asap7_tech_7m.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
if {![file exists $::env(DEF_FILE)]} { fail "$::env(DEF_FILE) is missing" }
read_def $::env(DEF_FILE)
if {![llength [[ord::get_db_block] getTrackGrids]]} { source $stack_dir/make_tracks.tcl }
source $stack_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
set sdc_file constraints/corsica_ldpc.func.sdc
if {[info exists ::env(SDC_FILE)]} { set sdc_file $::env(SDC_FILE) }
read_sdc $sdc_file

# Parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Registers at the ports, whose distance from the mean arrival is reported too
set port_registers {}
set data_inputs [get_ports -quiet {s_axis_* m_axis_tready}]
set data_outputs [get_ports -quiet {s_axis_tready m_axis_t* status_*}]
if {[llength $data_inputs]} {
  foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
if {[llength $data_outputs]} {
  foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}

# Arrivals of the rising edge at every register and macro clock pin
set report [open $::env(REPORT) w]
set faults {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set arrivals {}
  set at_ports {}
  foreach pin [get_pins -of_objects [all_registers -clock $name] -filter "is_clock==1"] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    # The register files' write port runs behind a clock inverter and takes its
    # rising edge from the clock's falling edge, half a period later.
    if {[get_property $cell ref_name] eq "fakeregfile_64x64" && [string match */wclk [get_full_name $pin]]} {
      set arrival [expr {$arrival - 0.5 * $period}]
    }
    lappend arrivals $arrival
    if {[dict exists $port_registers [get_full_name $cell]]} { lappend at_ports $arrival }
  }
  if {![llength $arrivals]} {
    lappend faults "$name reaches no register"
    continue
  }
  set arrivals [lsort -real $arrivals]
  set first [lindex $arrivals 0]
  set last [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {$last - $first}]
  set port_offset 0.0
  foreach arrival $at_ports { set port_offset [expr {max($port_offset, abs($arrival - $mean))}] }
  set line [format "%s %s sinks %d insertion %.1f to %.1f mean %.1f skew %.1f ps, %d port registers within %.1f ps of the mean" \
    $corner $name [llength $arrivals] $first $last $mean $skew [llength $at_ports] $port_offset]
  puts "check_clocks: $line"
  puts $report $line
  if {$skew > $skew_share * $period} {
    lappend faults [format "%s skew %.1f ps over %.1f" $name $skew [expr {$skew_share * $period}]]
  }
  if {$last > $insertion_share * $period} {
    lappend faults [format "%s insertion delay %.1f ps over %.1f" $name $last [expr {$insertion_share * $period}]]
  }
}
close $report

foreach fault $faults { puts "check_clocks: FAIL $fault" }
if {[llength $faults]} { exit 1 }
puts "check_clocks: PASS at $corner"
