# Setup and hold of the paths through each changed net of the metal-only ECO,
# at one corner (CORNER: SS, TT or FF) in both modes, on the layout DATABASE,
# with the kit's extraction. NETS_FILE is the stage's eco_nets.txt (its "net"
# lines name the changed nets); REPORT gets one line a net and mode, in ps.
# Each corner runs in a session of its own, as the views do. A net with no
# timed path through it in a mode reports "none".
set corner $::env(CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set_thread_count 4

set libs {}
foreach flavour {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib.gz
  }
  lappend libs [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*.lib] 0]
}
foreach macro {fakeram7_2048x39 fakeregfile_64x64 fakeram_256x128} {
  lappend libs $lib_dir/$macro.lib
}
foreach lib $libs { read_liberty $lib }
read_db $::env(DATABASE)

# Both modes as sign-off times them, each in a scene of its own at this corner
set ::clock_tree_built 1
set_mode func
read_sdc constraints/corsica_ldpc.func.sdc
define_scene func -mode func -liberty $libs
read_sdc -mode shift constraints/corsica_ldpc.shift.sdc
define_scene shift -mode shift -liberty $libs
set_mode func
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set nets {}
set input [open $::env(NETS_FILE)]
foreach line [split [read $input] \n] {
  if {[regexp {^net (\S+)$} $line -> name]} { lappend nets $name }
}
close $input
if {![llength $nets]} { error "eco_net_timing: $::env(NETS_FILE) names no net" }

proc slack_through {net mode kind} {
  set ends [find_timing_paths -through [get_nets $net] -path_delay $kind -scenes $mode \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return none }
  set worst ""
  foreach end $ends {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [format %.1f [expr {$worst * 1e12}]]
}

set output [open $::env(REPORT) w]
puts $output "# $corner, $::env(DATABASE)"
puts $output "# net mode setup_ps hold_ps"
foreach net $nets {
  set db_net [[ord::get_db_block] findNet $net]
  if {$db_net eq "NULL"} { error "eco_net_timing: the layout has no net $net" }
  foreach mode {func shift} {
    puts $output "$net $mode [slack_through $net $mode max] [slack_through $net $mode min]"
  }
}
close $output
puts "eco_net_timing: [llength $nets] nets at $corner written to $::env(REPORT)"
