# Floorplan: die, macros, pins, taps and the scan flop swap
source flow/setup.tcl
source flow/scan.tcl

foreach lef $lef_files { read_lef $lef }
read_verilog $synth_netlist
link_design corsica_ldpc
read_constraints
check_endpoints

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc microns {dbu} { expr {double($dbu) / $::micron} }

# Die
# The outline was fixed at RTL freeze for chip integration: the core held the
# synthesized cells and the macros at 47%, 1.25 times as tall as wide, on the
# site (0.054 um) and row (0.270 um) grid. The south and west margins keep
# macros on the core's grid with their pins on track: in y a whole number of
# rows and of M4 tracks (2.16 um), in x a whole number of sites and of the M1,
# M3, M5 and M7 track pitches (1.728 um). The east margin is a whole number of
# sites (1.296 um). The narrower x margins keep the start at 47% with the
# in-flight table of 18 words in the same die.
set core_width 199.422
set core_height 247.590
set margin_x 1.728
set margin_east 1.296
set margin 2.16
set core_x0 $margin_x
set core_y0 $margin
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin + $core_height}]

# Starting utilization of this netlist in that outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $margin_east}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $stack_dir/make_tracks.tcl
apply_stack_settings

set report [open $flow_dir/2_floorplan.rpt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "core_width_um [format %.3f $core_width]"
puts $report "core_height_um [format %.3f $core_height]"
puts $report "start_utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]"
puts $report "core_box_um $core_x0 $core_y0 $core_x1 $core_y1"
puts $report "die_um [expr {$core_x1 + $margin_east}] [expr {$core_y1 + $margin}]"

# Macros by master, in name order
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}
foreach {master count} {fakeram7_2048x39 3 fakeregfile_64x64 16 fakeram_256x128 2} {
  if {![dict exists $macros $master] || [llength [dict get $macros $master]] != $count} {
    puts "floorplan: expected $count instances of $master"
    exit 1
  }
  set named [lmap inst [dict get $macros $master] { list [$inst getName] $inst }]
  dict set macros $master [lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }]
}
proc size_of {master} {
  set lib_master [[ord::get_db] findMaster $master]
  list [microns [$lib_master getWidth]] [microns [$lib_master getHeight]]
}
lassign [size_of fakeram7_2048x39] map_width map_height
lassign [size_of fakeregfile_64x64] bank_width bank_height
lassign [size_of fakeram_256x128] message_width message_height

# Keep-outs
# Every macro keeps 2 um free on each side, but the LLR banks of one column
# stand next to each other above and below. Halos may overlap each other,
# never another macro.
set halo 2.0
set halos [dict create fakeram7_2048x39 [list $halo $halo $halo $halo] \
  fakeregfile_64x64 [list $halo 0 $halo 0] fakeram_256x128 [list $halo $halo $halo $halo]]
set track 0.048
proc on_track_up {value} { expr {ceil($value / $::track - 1e-6) * $::track} }
proc on_track_down {value} { expr {floor($value / $::track + 1e-6) * $::track} }

# Place one macro with its lower left corner at x y. A place that the placer
# refuses is kept as a fault for the check below.
set placed {}
set faults {}
proc put_macro {inst x y orientation} {
  set x [expr {round($x * 1000) / 1000.0}]
  set y [expr {round($y * 1000) / 1000.0}]
  if {[catch {place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact} message]} {
    lappend ::faults "[$inst getName] at $x $y: $message"
    return
  }
  $inst setPlacementStatus FIRM
  lappend ::placed $inst
}

# Map macros
# Side by side against the west and north edges, pins (on their west edge in
# R0) turned east towards the sequencer.
set map_y [on_track_down [expr {$core_y1 - $halo - $map_height}]]
set x [expr {$core_x0 + $halo}]
foreach inst [dict get $macros fakeram7_2048x39] {
  put_macro $inst $x $map_y MY
  set x [expr {$x + $map_width + 2 * $halo}]
}
set sequencer_x0 [expr {$x - $halo}]

# LLR banks and message macros
# Two columns of eight banks face each other across the channel that holds the
# row loop: crossbars, check-node unit, q buffer and variable-node unit. The
# message macros stand at the channel's south end, back to the banks, pins
# facing each other across a pin channel. The east column stands near the core's
# east edge, so that the channel also takes the width east of the message
# macros, for the output unit and the row loop's overflow.
set pin_channel 10.0
set channel [expr {2 * $halo + 2 * $message_width + $pin_channel}]
set block_width [expr {2 * $bank_width + $channel}]
set sequencer_share 0.65
set free_width [expr {$core_x1 - $sequencer_x0 - 2 * $halo - $block_width}]
set west_bank_x [expr {$sequencer_x0 + $halo + $sequencer_share * $free_width}]
# The east column stands as far east as it can while a pair of the M7 supply
# straps (flow/pdn.tcl: VSS centred 2.16 um into the core and every 12.96 um,
# VDD 0.64 um east of it, 0.544 um wide) still runs over its banks, with 0.5 um
# to spare. A bank draws its supply through the M5 straps over it, and with no
# M7 strap above the column, at the core's edge, the banks' drop rose from
# 8.8 mV to 12.3 mV (run 26).
set m7_pitch 12.96
set m7_first_vss [expr {$core_x0 + 2.16}]
set m7_width 0.544
set strap_margin 0.5
set east_limit [expr {$core_x1 - $halo - $bank_width}]
set pair [expr {floor(($east_limit + $strap_margin + $m7_width / 2 - $m7_first_vss) / $m7_pitch)}]
set east_bank_x [expr {$m7_first_vss + $pair * $m7_pitch - $m7_width / 2 - $strap_margin}]
# The banks of a column are stacked at a whole number of M4 tracks, so that
# the pins of every bank lie on track, with the wide-metal spacing of M4
# (0.072 um) between their supply pins: 28.080 um for banks 28.0 um tall.
# Abutted banks put five of eight off track, where the router finds no access.
set wide_spacing 0.072
set bank_y [on_track_up [expr {$core_y0 + $halo}]]
set bank_pitch [on_track_up [expr {$bank_height + $wide_spacing}]]
set banks [dict get $macros fakeregfile_64x64]
for {set row 0} {$row < 8} {incr row} {
  set y [expr {$bank_y + $row * $bank_pitch}]
  put_macro [lindex $banks $row] $west_bank_x $y MY
  put_macro [lindex $banks [expr {$row + 8}]] $east_bank_x $y R0
}
lassign [dict get $macros fakeram_256x128] message_even message_odd
set message_x [expr {$west_bank_x + $bank_width + $halo}]
put_macro $message_even $message_x $bank_y MY
put_macro $message_odd [expr {$message_x + $message_width + $pin_channel}] $bank_y R0

# Macro check
# Each macro with its halo lies in the core, in R0 or MY, and overlaps no
# other macro.
set boxes {}
foreach inst $placed {
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  lassign [dict get $halos $master] left bottom right top
  set body [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  lassign $body x0 y0 x1 y1
  set outer [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]
  lassign $outer ox0 oy0 ox1 oy1
  set name [$inst getName]
  if {$ox0 < $core_x0 - 1e-6 || $oy0 < $core_y0 - 1e-6 || $ox1 > $core_x1 + 1e-6 || $oy1 > $core_y1 + 1e-6} {
    lappend faults "$name with its halo leaves the core"
  }
  if {[$inst getOrient] ni {R0 MY}} { lappend faults "$name is in [$inst getOrient]" }
  dict set boxes $name [list $body $outer]
}
dict for {name boxes_a} $boxes {
  lassign [lindex $boxes_a 1] ax0 ay0 ax1 ay1
  dict for {other boxes_b} $boxes {
    if {$other eq $name} continue
    lassign [lindex $boxes_b 0] bx0 by0 bx1 by1
    if {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6} {
      lappend faults "$name with its halo overlaps $other"
    }
  }
}
if {[llength $faults]} {
  puts "floorplan: illegal macro placement\n[join $faults \n]"
  exit 1
}
puts $report "macros_placed [llength $placed]"
puts $report "halo_um $halo"

# Rows, taps and end caps
# Row pieces under 14 um, such as those in the message pin channel, are
# dropped, since they would get no tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# Pins
# The input stream comes in on the west edge below the map macros, the output
# stream and status leave on the east edge, clocks, resets and scan come up
# from the south below the sequencer and loader. The pin placer chose the
# positions for release 1.0.1, and they are now frozen for the SoC, whose six
# copies of the block share one pin map in every speed grade. The placer gives
# each netlist other positions, so the released map is placed from its table.
source flow/pins.tcl
set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  puts "floorplan: [llength $unplaced] ports without a pin in flow/pins.tcl, such as [join [lrange $unplaced 0 9] {, }]"
  exit 1
}

# Scan flops in place of plain ones
scan::replace_flops

# Units by the data flow
# Map words arrive at the map macros' pins, so the row sequencer stands along
# that edge, between the map macros and the west bank column. The row loop
# reads and writes all sixteen banks, so the read crossbar, the check-node
# unit, the q buffer, the variable-node unit and the write crossbar stand in the
# channel between the bank columns, above the message macros. The banks' write
# and lane registers, the message memory's logic and the output unit join them,
# since every bank and both message macros face the channel and the output unit
# reads the banks. The in-flight table is read at issue and at write-back, and
# it joins the row loop too: placed with the sequencer, the two sent 3,400 nets
# across the west bank column, where only M6 runs east to west, and global
# routing overflowed there.
# A unit is found by the names of its registers and clock gates. Its logic
# cells carry no name of their own, so each unit also takes the logic in the
# fan-in of its registers that no earlier unit took. The placer keeps other
# cells out of a region.
set row_loop_x0 [expr {$west_bank_x + $bank_width + $halo}]
set row_loop_x1 [expr {$east_bank_x - $halo}]
set row_loop_y0 [expr {$bank_y + $message_height + $halo}]
set message_east_x [expr {$message_x + 2 * $message_width + $pin_channel + $halo}]
set sequencer_x1 [expr {$west_bank_x - $halo}]
set unit_regions [list \
  row_loop [list [list $row_loop_x0 $row_loop_y0 $row_loop_x1 $core_y1] \
    [list $message_east_x [expr {$core_y0 + $halo}] $row_loop_x1 $row_loop_y0]] \
    {^(u_core\.(u_hazard\.|u_read_xbar\.|issue_|read_|u_cnu\.|check[12]_|u_q_buffer\.|u_vnu\.|u_write_xbar\.|u_bank_\d+\.|u_msg_mem\.)|u_out\.)} \
  sequencer [list [list $sequencer_x0 $map_y $sequencer_x1 $core_y1]] \
    {^u_core\.u_row_seq\.}]
set grouped {}
foreach {unit boxes pattern} $unit_regions {
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
      [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]
    puts $report [format "region_%s_um %.3f %.3f %.3f %.3f" $unit {*}$box]
  }
  set group [odb::dbGroup_create $region $unit]
  set data_pins {}
  set registers 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} {
      $group addInst $inst
      dict set grouped [$inst getName] 1
      incr registers
      lappend data_pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/D]
    } elseif {[regexp {^ICG} $master]} {
      $group addInst $inst
      dict set grouped [$inst getName] 1
    }
  }
  set logic 0
  foreach cell [get_fanin -to $data_pins -flat -only_cells] {
    set name [get_full_name $cell]
    if {$name eq "" || [dict exists $grouped $name]} continue
    set inst [$block findInst $name]
    if {[$inst isBlock] || [regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]]} continue
    $group addInst $inst
    dict set grouped $name 1
    incr logic
  }
  puts $report "region_${unit}_registers $registers"
  puts $report "region_${unit}_logic_cells $logic"
}

close $report
save_stage 2_floorplan
