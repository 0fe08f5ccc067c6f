# The mode packet and run to limit as a metal-only change of release 1.2's
# routed database, from spare cells (release 1.2.1; from release 1.2.2 the
# first step of eco/stage.sh). It makes the edits and writes them, with every
# net's wires as the base drew them, as eco_edit.def, and the changed nets with
# their pins as eco_nets.txt. doc/flow.rst, Metal-only ECO, gives the logic and
# the order of the steps.
source flow/setup.tcl
set ::clock_tree_built 1
open_stage $flow_dir/6_final.odb
set eco_dir $build_dir/eco/flow
file mkdir $eco_dir
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $eco_dir/eco.rpt w]

# Names as written in the netlist, without the DEF's escapes
proc plain {name} { string map {\\ {}} $name }

# Hooks that synthesis kept as named nets
set nets_by_name {}
foreach net [$block getNets] { dict set nets_by_name [plain [$net getName]] $net }
proc hook {name} {
  if {![dict exists $::nets_by_name $name]} { error "eco: the hook net $name is missing" }
  dict get $::nets_by_name $name
}
set header_go [hook u_loader.header_go]
set header_applies [hook u_loader.header_applies]
set decode_stop [hook u_core.u_row_seq.decode_stop]
set last_iteration [hook u_core.u_row_seq.last_iteration]

# Registers by their RTL names. Each stores its value and drives QN, its
# complement.
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
  dict set registers [lindex [split [plain [$inst getName]] $] 0] $inst
}
proc register_inverted {name} {
  if {![dict exists $::registers $name]} { error "eco: the register $name is missing" }
  set net [[[dict get $::registers $name] findITerm QN] getNet]
  if {$net eq "NULL"} { error "eco: the register $name drives nothing" }
  return $net
}
foreach bit {0 1 2 3 16} {
  set beat_inverted($bit) [register_inverted "u_loader.beat_data\[$bit\]"]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "eco: [plain [$net getName]] has no driver"
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# Where the new logic goes: beside the header decode and beside the stop
# decision
set loader_at [location [[driver $header_applies] getInst]]
set sequencer_at [location [[driver $decode_stop] getInst]]

# Synchronized core reset, taken from the buffer of its tree nearest the
# loader. The reset synchronizer's last stage drives QN, which is the reset,
# and repair has built its tree of buffers and pairs of inverters.
set reset_nets [list [list [register_inverted u_core_reset.release_stages\[1\]] 0]]
set reset_tree {}
set reset_net ""
set reset_distance 1e9
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
  lassign [lindex $reset_nets $index] net inverted
  if {!$inverted} {
    dict set reset_tree [$net getName] 1
    lassign [location [[driver $net] getInst]] x y
    set distance [expr {hypot($x - [lindex $loader_at 0], $y - [lindex $loader_at 1])}]
    if {$distance < $reset_distance} {
      set reset_net $net
      set reset_distance $distance
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend reset_nets [list [[$inst findITerm Y] getNet] $inverted]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend reset_nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
}
puts $report "reset [plain [$reset_net getName]] [format %.1f $reset_distance]"

# Spare cells
# A spare is free while every input sits on its group's tie net and its
# output drives nothing, and a spare gate while its enable is the core reset
# alone. The script takes the nearest free spare of each kind and stops if
# none is left.
set spare_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g\d+_([a-z]+)\d*$} [$inst getName]] && ![string match *_tie [$inst getName]]} {
    lappend spare_cells $inst
  }
}
proc is_free {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [dict exists $::reset_tree [[[$inst findITerm ENA] getNet] getName]]
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    set pin [$mterm getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && $pin ne "D"} continue
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
      return 0
    }
  }
  return 1
}
set taken {}
# Spares that an earlier try of the stage could not reach on M4 and below
# (eco/stage.sh), by name or by pattern such as spare_g28_* for a group, are
# passed over.
set avoid {}
if {[info exists ::env(ECO_AVOID_SPARES)]} { set avoid $::env(ECO_AVOID_SPARES) }
puts $report "avoid [llength $avoid] $avoid"
proc avoided {name} {
  foreach pattern $::avoid {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
# The nearest free spare of a kind, as the crow flies, as in release 1.2.1
proc take {kind at} {
  lassign $at x y
  set best ""
  set best_distance 1e9
  foreach inst $::spare_cells {
    if {![regexp "^spare_g\\d+_${kind}\\d*\$" [$inst getName]] || [dict exists $::taken [$inst getName]]} continue
    if {![is_free $inst] || [avoided [$inst getName]]} continue
    lassign [location $inst] inst_x inst_y
    set distance [expr {hypot($inst_x - $x, $inst_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no free spare $kind" }
  dict set ::taken [$best getName] 1
  puts $::report "spare [$best getName] [[$best getMaster] getName] [format %.1f $best_distance]"
  return $best
}

# Edits
# Every net whose pins change is routed again on M4 and below; its wires stay
# but for those that served a pin it lost (scripts/eco_scratch.py).
set touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  if {![$iterm isOutputSignal] && ![is_free $inst] && ![dict exists $::attached [$inst getName]]} {
    error "eco: [$inst getName] is not free"
  }
  dict set ::attached [$inst getName] 1
  touch [$iterm getNet]
  lose $iterm

  # Spares are under dont_touch, which bars any new connection, and stay so.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
  touch $net
}
set attached {}

# A pin that leaves a net with wires: the wires that served it are cut there.
set lost {}
# A pin's box on each of its layers (the box of the whole pin, which is enough
# to find the vias and pads on it)
proc pin_boxes {kind net iterm} {
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer ne "NULL" && [lsearch $layers [$layer getName]] < 0} { lappend layers [$layer getName] }
    }
  }
  set box [$iterm getBBox]
  set name "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  lmap layer $layers { list $kind [$net getName] $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
}
proc lose {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} { lappend ::lost {*}[pin_boxes lost $net $iterm] }
}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

# Type 5 decode: beat_data[3:0] == 4'b0101
set both_set [new_net eco_type_bits_0_2]
set nor_type [take nor $loader_at]
attach $nor_type A $beat_inverted(0)
attach $nor_type B $beat_inverted(2)
attach $nor_type Y $both_set
set not_both_set [new_net eco_type_bits_0_2_inverted]
set inv_type [take inv $loader_at]
attach $inv_type A $both_set
attach $inv_type Y $not_both_set
set high_bits [new_net eco_type_bits_1_3]
set nand_type [take nand $loader_at]
attach $nand_type A $beat_inverted(1)
attach $nand_type B $beat_inverted(3)
attach $nand_type Y $high_bits
set is_mode [new_net eco_is_mode]
set nor_mode [take nor $loader_at]
attach $nor_mode A $not_both_set
attach $nor_mode B $high_bits
attach $nor_mode Y $is_mode

# Types that take effect at their header: code or mode. The old term moves to
# a net of its own, and the hook net is driven anew.
set code_term [new_net eco_header_applies_code]
set code_driver [driver $header_applies]
touch $header_applies
lose $code_driver
$code_driver disconnect
$code_driver connect $code_term
set applies_inverted [new_net eco_header_applies_inverted]
set nor_applies [take nor $loader_at]
attach $nor_applies A $code_term
attach $nor_applies B $is_mode
attach $nor_applies Y $applies_inverted
set inv_applies [take inv $loader_at]
attach $inv_applies A $applies_inverted
attach $inv_applies Y $header_applies

# Mode register on a spare flop. Its gate opens for a mode header and for the
# core reset, like every gate of the design, and its D is bit 16 unless in
# reset. The other spare flops on that gate load their tied D with it.
proc gate_of {flop} {
  set clock_net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set inst [[driver $clock_net] getInst]
    if {[string match spare_gate* [$inst getName]]} { return $inst }
    set clock_net [[$inst findITerm A] getNet]
  }
  return ""
}
set mode_flop [take flop $loader_at]
set mode_gate [gate_of $mode_flop]
while {$mode_gate ne "" && [avoided [$mode_gate getName]]} {
  set mode_flop [take flop $loader_at]
  set mode_gate [gate_of $mode_flop]
}
if {$mode_gate eq "" || ![is_free $mode_gate]} { error "eco: the gate of [$mode_flop getName] is not a free spare gate" }
puts $report "gate [$mode_gate getName]"

set enable_inverted [new_net eco_mode_enable_inverted]
set aoi_enable [take aoi21 $loader_at]
attach $aoi_enable A1 $header_go
attach $aoi_enable A2 $is_mode
attach $aoi_enable B $reset_net
attach $aoi_enable Y $enable_inverted
set enable [new_net eco_mode_enable]
set inv_enable [take inv $loader_at]
attach $inv_enable A $enable_inverted
attach $inv_enable Y $enable
attach $mode_gate ENA $enable

set mode_next [new_net eco_mode_next]
set nor_next [take nor $loader_at]
attach $nor_next A $reset_net
attach $nor_next B $beat_inverted(16)
attach $nor_next Y $mode_next
attach $mode_flop D $mode_next
set mode_inverted [[$mode_flop findITerm QN] getNet]
touch $mode_inverted

# Stop decision: (converged or last) and (not mode or last), which is
# (converged and not mode) or last
set stop_term [new_net eco_decode_stop_converged]
set stop_driver [driver $decode_stop]
touch $decode_stop
lose $stop_driver
$stop_driver disconnect
$stop_driver connect $stop_term
set stop_inverted [new_net eco_decode_stop_inverted]
set oai_stop [take oai21 $sequencer_at]
attach $oai_stop A1 $mode_inverted
attach $oai_stop A2 $last_iteration
attach $oai_stop B $stop_term
attach $oai_stop Y $stop_inverted
set inv_stop [take inv $sequencer_at]
attach $inv_stop A $stop_inverted
attach $inv_stop Y $decode_stop

# The changed nets and their pins, for the routing on M4 and below
# (scripts/eco_scratch.py): every other net keeps its wires as they are.
set nets_file [open $eco_dir/eco_nets.txt w]
dict for {name net} $touched {
  puts $nets_file "net $name"
  foreach iterm [$net getITerms] {
    foreach line [pin_boxes pin $net $iterm] { puts $nets_file [join $line] }
  }
  foreach bterm [$net getBTerms] { error "eco: $name reaches the port [$bterm getName]" }
}
foreach line $lost { puts $nets_file [join $line] }
close $nets_file
set output [open $eco_dir/lef_files.txt w]
puts $output [join $lef_files]
close $output
puts $report "nets_touched [dict size $touched]"
close $report
write_def $eco_dir/eco_edit.def
