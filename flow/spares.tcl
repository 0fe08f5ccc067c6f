# Spare cells for metal-only changes, sourced by the placement stage after the
# first global placement, so that scan stitching, legalization, the tree and
# routing all see them. doc/flow.rst, Spare cells, gives the sizes.

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Group sites from the placed cells
set cells_file $flow_dir/spare_cells.txt
set cells [open $cells_file w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  puts $cells [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}
# Port buffers come later, beside their pins, so the pins count as cells.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $cells [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
  }
}

# Repair buffers come later still, anywhere between the macros, so free places
# on a 3 um grid count too, for reach alone and with no weight. In a trial with
# cells and pins alone, ten repair buffers ended up over 20 um from a group.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set step [expr {3 * $micron}]
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    set free 1
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set free 0; break }
    }
    if {$free} { puts $cells [format "%.3f %.3f 0" [expr {double($x) / $micron}] [expr {double($y) / $micron}]] }
  }
}
close $cells
exec python3 scripts/spare_sites.py $cells_file $flow_dir/spare_sites.txt >@ stdout

set groups {}
set gates {}
set sites [open $flow_dir/spare_sites.txt]
foreach line [split [string trim [read $sites]] \n] {
  lassign $line kind index x y gate
  if {$kind eq "group"} { lappend groups [list $index $x $y $gate] } else { lappend gates [list $index $x $y] }
}
close $sites

# Group contents, all at regular threshold voltage, in two rows with the flop
# in the middle of the upper one
set group_cells {
  inv0 INVx1 inv1 INVx1 buf BUFx2 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
  aoi21 AOI21x1 oai21 OAI21x1 xor XOR2x1 flop SDFHx1 aoi22 AOI22x1 oai22 OAI22x1 tie TIELOx1
}
set name_width [expr {[llength $groups] > 100 ? 3 : 2}]
set row_height 0.27
set site_width 0.054
set core_x [expr {double([$core xMin]) / $micron}]
set core_y [expr {double([$core yMin]) / $micron}]
set clock_net [$block findNet core_clk]
set scan_enable [$block findNet scan_en]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} { error "spares: no core_clk or scan_en net" }

# Places a row of cells from the middle of a site, on the row and site grid.
# Legalization later moves them by a few sites at most.
proc place_spare_row {insts x y} {
  set width 0.0
  foreach inst $insts { set width [expr {$width + double([[$inst getMaster] getWidth]) / $::micron}] }
  set row [expr {int(floor(($y - $::core_y) / $::row_height))}]
  set left [expr {$::core_x + $::site_width * round(($x - $width / 2.0 - $::core_x) / $::site_width)}]
  foreach inst $insts {
    $inst setLocation [expr {round($left * $::micron)}] [expr {round(($::core_y + $row * $::row_height) * $::micron)}]
    $inst setPlacementStatus PLACED
    set left [expr {$left + double([[$inst getMaster] getWidth]) / $::micron}]
  }
}

# Clock gates
# The test enable is scan_en, so that the flops shift with the chains. The
# functional enable is the synchronized core reset, as in every gate of the
# design, where it is ORed with the gate's own condition: the spare flops then
# load their tied D in reset and take no clock after it. With the enable tied
# low, as first planned, no mode clocked the flops, and sign-off's early check
# found 54 chain ends and scan outputs behind them untimed.
set core_reset ""
foreach inst [$block getInsts] {
  if {[string match {u_core_reset.release_stages?1?$*} [string map {\\ {}} [$inst getName]]]} {
    set core_reset [[$inst findITerm QN] getNet]
  }
}
if {$core_reset eq "" || $core_reset eq "NULL"} { error "spares: no core reset synchronizer" }
set gate_clocks {}
set spare_logic {}
set spare_flops {}
foreach gate $gates {
  lassign $gate index x y
  set name spare_gate$index
  set inst [odb::dbInst_create $block [$db findMaster ICGx2_ASAP7_75t_R] $name]
  set gated [odb::dbNet_create $block ${name}_clock]
  [$inst findITerm ENA] connect $core_reset
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm GCLK] connect $gated
  dict set gate_clocks $index $gated
  place_spare_row [list $inst] $x $y
}

# Groups: every input on the group's tie, outputs open; the flop's D too, and
# its scan pins are left for stitching
foreach group $groups {
  lassign $group index x y gate
  set prefix [format "spare_g%0${name_width}d" $index]
  set low [odb::dbNet_create $block ${prefix}_low]
  set insts {}
  foreach {role cell} $group_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} { error "spares: no cell $cell" }
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    lappend insts $inst
    switch $role {
      tie { [$inst findITerm L] connect $low }
      flop {
        [$inst findITerm D] connect $low
        [$inst findITerm CLK] connect [dict get $gate_clocks $gate]
      }
      default {
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $low
          }
        }
      }
    }
    if {$role eq "flop"} { lappend spare_flops $inst } else { lappend spare_logic $inst }
  }
  place_spare_row [lrange $insts 0 6] $x [expr {$y - $row_height / 2.0}]
  place_spare_row [lrange $insts 7 end] $x [expr {$y + $row_height / 2.0}]
}

# Spare logic and ties are kept from removal, resizing and repair. The flops
# are kept so too once they are stitched, but for the clock tree stage, whose
# builder cannot drive a flop under dont_touch. The gates stay free for it.
foreach inst $spare_logic { $inst setDoNotTouch 1 }
puts "spares: [llength $groups] groups of [expr {[llength $group_cells] / 2}] cells and [llength $gates] clock gates"
