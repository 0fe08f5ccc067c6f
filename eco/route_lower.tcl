# Release 1.2.2: the changed nets of the ECO routed on their own, on M4 and
# below. The scratch design (scripts/eco_scratch.py scratch) holds every other
# net as special wiring, which the router neither moves nor routes, and each
# changed net with the wires it keeps and, as pins, the M4 landing pads of its
# route above M4. The router's top layer is M4 here, and nothing of the scratch
# design's own wiring lies above it, so no pass of the router can leave M4.
# doc/flow.rst, section Metal-only ECO, gives the method.
source flow/setup.tcl
set eco_dir $build_dir/eco/flow
foreach lef $lef_files { read_lef $lef }
read_def $eco_dir/eco_scratch.def
source $stack_dir/setRC.tcl
set_routing_layers -signal M2-M4 -clock M2-M4
set block [ord::get_db_block]

# A test may bar M2 to M4 over the cells whose names match a pattern, such as
# spare_g28_*, to show that the stage then takes other spares (make
# eco-boxed-spares).
if {[info exists ::env(ECO_TEST_OBSTRUCTION)]} {
  set barred 0
  foreach inst [$block getInsts] {
    if {![string match $::env(ECO_TEST_OBSTRUCTION) [$inst getName]]} continue
    set box [$inst getBBox]
    foreach layer {M2 M3 M4} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    incr barred
  }
  puts "eco: test obstructions on M2 to M4 over $barred cells $::env(ECO_TEST_OBSTRUCTION)"
}

global_route -congestion_report_file $eco_dir/eco_scratch_congestion.rpt
file delete -force $eco_dir/eco_scratch_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 \
  -output_drc $eco_dir/eco_scratch_drc.rpt
write_def $eco_dir/eco_scratch_routed.def

# A net that keeps a violation could not be routed on M4 and below: the groups
# of the spares that the stage took on it are written out for the next try,
# and the stage stops.
set taken {}
set rpt [open $eco_dir/eco.rpt]
foreach line [split [read $rpt] \n] {
  if {[regexp {^(spare|gate) (\S+)} $line -> - name]} { lappend taken $name }
}
close $rpt
if {![file exists $eco_dir/eco_scratch_drc.rpt]} { error "eco: the router wrote no violation report" }
set drc [open $eco_dir/eco_scratch_drc.rpt]
set text [read $drc]
close $drc
# Violations are counted on the changed nets, and apart on held shapes alone
# (which a test obstruction makes). A held piece of a changed net is what its
# cut left, so a violation there counts for the spares whose pins the net lost.
set lost_spares {}
set nets_file [open $eco_dir/eco_nets.txt]
foreach line [split [read $nets_file] \n] {
  if {[lindex $line 0] eq "lost" && [string match spare_* [lindex [split [lindex $line 2] /] 0]]} {
    dict lappend lost_spares [lindex $line 1] [lindex [split [lindex $line 2] /] 0]
  }
}
close $nets_file
set violations 0
set held_violations 0
set spares {}
foreach record [lrange [split [regsub -all -line {^violation type:} $text "\x01"] "\x01"] 1 end] {
  set nets {}
  set left {}
  foreach {- net} [regexp -all -inline {net:(\S+)} $record] {
    regsub {__eco_\d+$} $net {} net
    if {[regsub {__held_\d+$} $net {} changed] && [dict exists $lost_spares $changed]} {
      lappend left {*}[dict get $lost_spares $changed]
    }
    set db_net [$block findNet $net]
    if {$db_net ne "NULL" && ![$db_net isSpecial]} { lappend nets $db_net }
  }
  if {![llength $nets] && [llength $left]} {
    incr violations
    foreach name $left {
      if {[lsearch -exact $spares $name] < 0} { lappend spares $name }
    }
    continue
  }
  if {![llength $nets]} {
    incr held_violations
    continue
  }
  incr violations
  foreach db_net $nets {
    foreach iterm [$db_net getITerms] {
      set name [[$iterm getInst] getName]
      if {[lsearch -exact $taken $name] < 0} continue
      # A spare that cannot be reached takes its whole group out: the group
      # sits in one place, where M2 to M4 are full.
      if {[regexp {^(spare_g\d+_)} $name -> group]} { set name "${group}*" }
      if {[lsearch -exact $spares $name] < 0} { lappend spares $name }
    }
  }
}
if {$held_violations && ![info exists ::env(ECO_TEST_OBSTRUCTION)]} {
  puts "eco: $held_violations violations on held shapes alone"
  exit 1
}
set output [open $eco_dir/eco_unrouted_spares.txt w]
puts $output [join $spares]
close $output
source tools/wiring_check.tcl
set faults [wiring_faults]
puts "eco: $violations violations and $faults wiring faults left in the scratch design"
if {$violations != 0 || $faults != 0} {
  puts "eco: the changed nets do not route on M4 and below; spares on them: [join $spares {, }]"
  exit 1
}
