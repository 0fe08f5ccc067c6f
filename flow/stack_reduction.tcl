#!/usr/bin/env tclsh
# Seven-layer stack: tclsh flow/stack_reduction.tcl OUT_DIR

set out_dir [lindex $argv 0]
if {$out_dir eq ""} {
  puts stderr "usage: tclsh flow/stack_reduction.tcl OUT_DIR"
  exit 2
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7

# The product's stack ends at M7. Run-time copies of the kit's technology LEF,
# RC settings, routing tracks and KLayout technology leave out everything above
# it (the metals and cuts, and the kit's pad layer on top), so that no tool can
# put a shape there. The kit and its rule decks stay untouched.
set removed_layers {V7 M8 V8 M9 V9 Pad}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Writes only when the content changes, so that make sees no new input.
proc write_text {path text} {
  if {[file exists $path] && [read_text $path] eq $text} return
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc names_removed_layer {line} {
  foreach word [regexp -all -inline {[A-Za-z0-9_]+} $line] {
    if {$word in $::removed_layers} { return 1 }
  }
  return 0
}

file mkdir $out_dir

# Technology LEF
# Top-level LAYER, VIA and VIARULE blocks run from their first line to
# 'END name'. A block is dropped when it is a removed layer, or when any of its
# LAYER lines names one (the vias and via rules that reach M8 and above).
set kept {}
set block {}
set block_name ""
set dropped {}
foreach line [split [read_text $platform_dir/lef/asap7_tech_1x_201209.lef] \n] {
  if {$block_name eq "" && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
    set block_name $name
    set block [list $line]
    set drop [expr {$kind eq "LAYER" && $name in $removed_layers}]
    continue
  }
  if {$block_name eq ""} {
    lappend kept $line
    continue
  }
  lappend block $line
  if {[regexp {^\s+LAYER\s+(\S+)} $line -> layer] && $layer in $removed_layers} {
    set drop 1
  }
  if {[regexp "^END\\s+$block_name\\s*$" $line]} {
    if {$drop} {
      lappend dropped $block_name
    } else {
      lappend kept {*}$block
    }
    set block_name ""
  }
}
if {$block_name ne ""} {
  puts stderr "stack_reduction: LEF block $block_name has no END"
  exit 1
}
set tech_lef [join $kept \n]
foreach layer $removed_layers {
  if {[regexp "\\mLAYER\\s+$layer\\M" $tech_lef]} {
    puts stderr "stack_reduction: $layer is still in the technology LEF"
    exit 1
  }
}
write_text $out_dir/asap7_tech_7m.lef $tech_lef
puts "stack_reduction: dropped from the technology LEF: [join $dropped {, }]"

# RC settings
set rc_lines {}
foreach line [split [read_text $platform_dir/setRC.tcl] \n] {
  if {![names_removed_layer $line]} { lappend rc_lines $line }
}
write_text $out_dir/setRC.tcl [join $rc_lines \n]

# Routing tracks
set track_lines {}
foreach line [split [read_text $platform_dir/openRoad/make_tracks.tcl] \n] {
  if {![names_removed_layer $line]} { lappend track_lines $line }
}
write_text $out_dir/make_tracks.tcl [join $track_lines \n]

# KLayout technology for the GDS merge
# The copy reads the reduced LEF by its absolute path, since KLayout counts
# relative LEF paths from the DEF's folder. Connections above M7 are dropped.
set lyt [read_text $platform_dir/KLayout/asap7.lyt]
set tech_path [file normalize $out_dir/asap7_tech_7m.lef]
regsub {<base-path>[^<]*</base-path>} $lyt "<base-path>[file normalize $out_dir]</base-path>" lyt
regsub {<lef-files>[^<]*</lef-files>} $lyt "<lef-files>$tech_path</lef-files>" lyt
set lyt_lines {}
foreach line [split $lyt \n] {
  if {[regexp {<connection>(.*)</connection>} $line -> connection] && [names_removed_layer $connection]} continue
  lappend lyt_lines $line
}
write_text $out_dir/asap7_7m.lyt [join $lyt_lines \n]
write_text $out_dir/asap7.lyp [read_text $platform_dir/KLayout/asap7.lyp]
