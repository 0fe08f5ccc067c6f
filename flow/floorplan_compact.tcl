# Floorplan of the compact derivative corsica_ldpc_compact (release 1.3): die,
# macros, pins, taps and the scan flop swap. The plan is doc/plan.rst, section
# "Derivative: the compact outline". The released levels keep flow/floorplan.tcl.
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

# Macro sizes, from their LEF
proc size_of {master} {
  set lib_master [[ord::get_db] findMaster $master]
  list [microns [$lib_master getWidth]] [microns [$lib_master getHeight]]
}
lassign [size_of fakeram7_2048x39] map_width map_height
lassign [size_of fakeregfile_64x64] bank_width bank_height
lassign [size_of fakeram_256x128] message_width message_height
set track 0.048
proc on_track_up {value} { expr {ceil($value / $::track - 1e-6) * $::track} }
proc on_track_down {value} { expr {floor($value / $::track + 1e-6) * $::track} }
# The banks of a column are stacked at a whole number of M4 tracks, so that
# the pins of every bank lie on track, with the wide-metal spacing of M4
# (0.072 um) between their supply pins: 28.080 um for banks 28.0 um tall.
# Abutted banks put five of eight off track, where the router finds no access.
set wide_spacing 0.072
set bank_pitch [on_track_up [expr {$bank_height + $wide_spacing}]]
set halo 2.0

# Die
# The height follows the bank columns: eight banks at the pitch below, with a
# halo above and below, in whole rows. The width is the widest that the
# derivative's outline goals allow (die area at most 41,000 um2, width at most
# 176 um), in whole sites. The margin stays as released: a whole number of rows
# and of M4 tracks.
set margin 2.16
set row 0.270
set site 0.054
set area_goal 41000.0
set width_goal 176.0
set bank_column_height [expr {7 * $bank_pitch + $bank_height}]
set core_height [expr {ceil((2 * $halo + $bank_column_height) / $row - 1e-6) * $row}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width_limit [expr {min($width_goal, $area_goal / $die_height)}]
set core_width [expr {floor(($die_width_limit - 2 * $margin) / $site + 1e-6) * $site}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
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
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $stack_dir/make_tracks.tcl
apply_stack_settings

set report [open $flow_dir/2_floorplan.rpt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "core_width_um [format %.3f $core_width]"
puts $report "core_height_um [format %.3f $core_height]"
puts $report "start_utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]"
puts $report [format "core_box_um %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $report [format "die_um %.3f %.3f" [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]]
puts $report [format "die_area_um2 %.1f" [expr {($core_x1 + $margin) * ($core_y1 + $margin)}]]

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

# Keep-outs
# Every macro keeps 2 um free on each side, but the LLR banks of one column
# stand next to each other above and below. Halos may overlap each other,
# never another macro.
set halos [dict create fakeram7_2048x39 [list $halo $halo $halo $halo] \
  fakeregfile_64x64 [list $halo 0 $halo 0] fakeram_256x128 [list $halo $halo $halo $halo]]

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
# row loop: crossbars, check-node unit, q buffer, variable-node unit, in-flight
# table and output unit. The message macros stand at the channel's south end,
# back to the west column, pins facing each other across a pin channel. The
# east column's halo reaches the core's east edge. Between the map macros' halo
# and the west column's lies the sequencer strip, and east of the message
# macros a strip of the channel; the flow drops row pieces under 14 um, so the
# width left over is shared between these two, each at least 14 um plus two
# sites, which the row pieces may lose to the site grid.
set pin_channel 10.0
set row_min 14.0
# the message macros with their pin channel and east halo, east of the west
# column's halo, which their west halo shares
set message_block [expr {2 * $message_width + $pin_channel + $halo}]
set east_bank_x [expr {$core_x1 - $halo - $bank_width}]
set spare_width [expr {$east_bank_x - $halo - $sequencer_x0 - (2 * $halo + $bank_width) - $message_block}]
set strip_min [expr {$row_min + 2 * $site}]
if {$spare_width < 2 * $strip_min} {
  puts [format "floorplan: %.3f um left for the sequencer strip and the strip east of the message macros, under 2 x %.3f" \
    $spare_width $strip_min]
  exit 1
}
set sequencer_strip [expr {$spare_width / 2}]
set west_bank_x [expr {$sequencer_x0 + $sequencer_strip + $halo}]
# The M7 supply straps (flow/pdn.tcl: 0.544 um wide, VSS and VDD 0.64 um apart,
# a pair every 12.96 um) must run over both bank columns, with 0.5 um to spare
# inside a bank: a bank draws its supply through the M5 straps over it, and
# with no M7 strap above its column the banks' drop rose from 8.8 mV to 12.3
# mV (run 26). The released grid starts 2.16 um into the core and would leave
# the east column, at the core's edge, without a pair, so the derivative moves
# the grid's offset, never its pitch, to the first one that serves both
# columns.
set m7_pitch 12.96
set m7_width 0.544
set m7_pair_gap 0.64
set strap_margin 0.5
proc pair_window {bank_x} {
  # the range of VSS strap centres whose pair lies over a bank at bank_x
  list [expr {$bank_x + $::strap_margin + $::m7_width / 2}] \
    [expr {$bank_x + $::bank_width - $::strap_margin - $::m7_pair_gap - $::m7_width / 2}]
}
set m7_offset ""
for {set step 0} {$step < 1296} {incr step} {
  set offset [expr {$step * 0.01}]
  set served 1
  foreach bank_x [list $west_bank_x $east_bank_x] {
    lassign [pair_window $bank_x] low high
    set k [expr {ceil(($low - $core_x0 - $offset) / $m7_pitch - 1e-9)}]
    if {$core_x0 + $offset + $k * $m7_pitch > $high + 1e-9} { set served 0 }
  }
  if {$served} { set m7_offset $offset; break }
}
if {$m7_offset eq ""} {
  puts "floorplan: no M7 strap offset puts a supply pair over both bank columns"
  exit 1
}
puts $report [format "m7_offset_um %.2f" $m7_offset]
puts $report [format "sequencer_strip_um %.3f" $sequencer_strip]
set bank_y [on_track_up [expr {$core_y0 + $halo}]]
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
# Every pin stays on its released edge in its released order (release 1.0.1's
# map, flow/pins.tcl). flow/pins_compact.tcl is derived from it by
# scripts/pin_table.py: the east pins move with the east edge, the south pins
# keep their places, and the west pins are drawn together below the map
# macros, beside the input FIFO and loader.
source flow/pins_compact.tcl
set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  puts "floorplan: [llength $unplaced] ports without a pin in flow/pins_compact.tcl, such as [join [lrange $unplaced 0 9] {, }]"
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
  set unit_area 0.0
  foreach inst [$group getInsts] {
    set unit_area [expr {$unit_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
  foreach cell [get_fanin -to $data_pins -flat -only_cells] {
    set name [get_full_name $cell]
    if {$name eq "" || [dict exists $grouped $name]} continue
    set inst [$block findInst $name]
    if {[$inst isBlock] || [regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]]} continue
    $group addInst $inst
    dict set grouped $name 1
    incr logic
    set unit_area [expr {$unit_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
  puts $report "region_${unit}_registers $registers"
  puts $report "region_${unit}_logic_cells $logic"
  puts $report [format "region_%s_cell_area_um2 %.1f" $unit $unit_area]
}

close $report
save_stage 2_floorplan
