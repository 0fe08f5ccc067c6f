# Scan insertion on the database, since the router has no scan commands

namespace eval scan {
  variable chain_count 12
  variable band_height 10.8
}

# Driver of a net: a port name, or an instance and its pin
proc scan::driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin [$iterm getInst] [[$iterm getMTerm] getName]] }
  }
  return {none}
}

proc scan::input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return "NULL" }
  return [$iterm getNet]
}

# Clock domain of a register: its clock pin traced back through buffers,
# inverters and clock gates to a port
proc scan::domain {inst} {
  set net [scan::input_net $inst CLK]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [scan::driver $net] kind first second
    switch $kind {
      port { return $first }
      pin {
        set master [[$first getMaster] getName]
        if {[string match ICG* $master]} {
          set net [scan::input_net $first CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          set net [scan::input_net $first A]
        } else {
          return ""
        }
      }
      default { return "" }
    }
  }
  return ""
}

# Registers that sample another clock domain, such as the first stages of
# synchronizers: a register of another clock in the fan-in of D, through up to
# six cells. domains maps register names to their clocks.
proc scan::samples_other_domain {inst domain domains} {
  set nets [list [scan::input_net $inst D]]
  set seen {}
  for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      lassign [scan::driver $net] kind source pin
      if {$kind ne "pin"} continue
      set name [$source getName]
      if {[dict exists $domains $name]} {
        if {[dict get $domains $name] ne $domain} { return 1 }
        continue
      }
      if {[[$source getMaster] isBlock]} continue
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
      }
    }
    set nets $next
  }
  return 0
}

# Removes the cells that drove a net and now drive nothing else, such as the
# tie cell and buffer behind a scan output that the RTL held low.
proc scan::remove_dead_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $iterm disconnect
    set inputs {}
    set still_used 0
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$other isOutputSignal]} { set still_used 1 } else { lappend inputs $other_net }
    }
    if {$still_used} continue
    odb::dbInst_destroy $inst
    foreach input_net $inputs {
      if {[llength [$input_net getITerms]] + [llength [$input_net getBTerms]] <= 1} {
        scan::remove_dead_drivers $input_net
        if {[llength [$input_net getITerms]] == 0 && [llength [$input_net getBTerms]] == 0} {
          odb::dbNet_destroy $input_net
        }
      }
    }
  }
}

# Flop swap
# Every DFFHQN becomes the SDFH of the same drive and flavour, which stores the
# same QN. Flops with an asynchronous reset (the reset synchronizers) have no
# scan twin and stay as they are.
proc scan::replace_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} { error "scan: no net on scan_en" }
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFASR} $master_name]} {
      lappend kept [$inst getName]
      continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
      if {[regexp {^(DFF|DHL|DLL)} $master_name]} { error "scan: $master_name ([$inst getName]) has no scan twin" }
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }

  # Every clock gate opens in shift
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set old_net [$test_enable getNet]
    $test_enable connect $scan_enable
    if {$old_net ne "NULL" && $old_net ne $scan_enable && [llength [$old_net getITerms]] <= 1} {
      scan::remove_dead_drivers $old_net
      if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} { odb::dbNet_destroy $old_net }
    }
    incr gates
  }
  puts "scan: $swapped flops swapped, $gates clock gates on scan_en, [llength $kept] flops with asynchronous reset kept: [join $kept {, }]"
}

# Order within one strip of a domain: up its west half and back down its east
# half, in bands, so that both ends of the chain lie near the south edge.
proc scan::strip_order {flops} {
  variable band_height
  set xs [lsort -real [lmap flop $flops { lindex $flop 1 }]]
  set median [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {int($y / $band_height)}]
    if {$x < $median} {
      lappend up [list $inst $band [expr {$band % 2 ? -$x : $x}]]
    } else {
      lappend down [list $inst [expr {-$band}] [expr {$band % 2 ? $x : -$x}]]
    }
  }
  set order {}
  foreach half [list $up $down] {
    foreach flop [lsort -integer -index 1 [lsort -real -index 2 $half]] { lappend order [lindex $flop 0] }
  }
  return $order
}

# Stitching
proc scan::stitch_chains {} {
  variable chain_count
  set block [ord::get_db_block]
  set db [ord::get_db]
  set micron [$block getDbUnitsPerMicron]

  # Registers by clock domain
  set domains {}
  set clock_of {}
  set total 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFF)} $master]} continue
    set domain [scan::domain $inst]
    if {$domain eq ""} { error "scan: no clock port found for [$inst getName]" }
    dict set clock_of [$inst getName] $domain
    if {![string match SDFH* $master]} continue
    lassign [$inst getLocation] x y
    dict lappend domains $domain [list $inst [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    incr total
  }

  # Registers that sample another domain, synchronizers' first stages among them
  set first_stages {}
  dict for {domain flops} $domains {
    foreach flop $flops {
      set inst [lindex $flop 0]
      if {[scan::samples_other_domain $inst $domain $clock_of]} { dict set first_stages $inst 1 }
    }
  }

  # Chains shared out by register count, at least one a domain
  set names [lsort [dict keys $domains]]
  set shares {}
  set left $chain_count
  foreach name [lrange $names 0 end-1] {
    set count [llength [dict get $domains $name]]
    set share [expr {max(1, round(double($chain_count) * $count / $total))}]
    dict set shares $name $share
    incr left -$share
  }
  dict set shares [lindex $names end] $left

  set scan_enable [$block findNet scan_en]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
  set index 0
  set report {}
  foreach name $names {
    set flops [lsort -real -index 1 [dict get $domains $name]]
    set share [dict get $shares $name]
    set size [expr {int(ceil(double([llength $flops]) / $share))}]
    for {set strip 0} {$strip < $share} {incr strip} {
      set chain [scan::strip_order [lrange $flops [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]]
      if {![llength $chain]} { error "scan: chain $index of $name is empty" }

      # A synchronizer's first stage may start a chain but never end one, since
      # its output must feed nothing but its second stage in functional mode.
      # Every register that samples another domain is treated alike.
      set last [expr {[llength $chain] - 1}]
      while {$last >= 0 && [dict exists $first_stages [lindex $chain $last]]} { incr last -1 }
      if {$last < 0} { error "scan: chain $index holds only registers that sample another domain" }
      set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

      set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
      foreach inst $chain {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $scan_enable
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_net_[$inst getName]"]
          [$inst findITerm QN] connect $previous
        }
      }

      # Scan output through a buffer beside the last register
      set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
      scan::remove_dead_drivers $out_net
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
      $buffer setLocation {*}[[lindex $chain end] getLocation]
      $buffer setPlacementStatus PLACED

      lappend report "chain $index $name [llength $chain]"
      incr index
    }
  }
  puts "scan: [join $report {; }]"
  puts "scan: [dict size $first_stages] registers sample another clock domain, and no chain ends on one"
  return $index
}

# Chain order after the clock tree
# A shift hop between registers on different leaves of the tree carries their
# skew and the derate of both branches, and most hops that missed hold were
# such hops. Each chain keeps its registers and ports, but is walked anew one
# clock leaf at a time: leaves in nearest-neighbour order from the chain's
# input, and the registers of a leaf likewise.
proc scan::is_buffer {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# Scan inputs reached from a net, through buffers
proc scan::next_scan_pins {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend found $iterm
      } elseif {$pin eq "A" && [scan::is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $found
}

# Registers of chain index, in order
proc scan::chain_members {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  while {1} {
    set pins [scan::next_scan_pins $net]
    if {[llength $pins] == 0} break
    if {[llength $pins] > 1} { error "scan: chain $index forks after [llength $members] registers" }
    set inst [[lindex $pins 0] getInst]
    if {[llength $members] > 20000} { error "scan: chain $index loops" }
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { error "scan: chain $index is open at [$inst getName]" }
  }
  return $members
}

proc scan::location {inst} {
  lassign [$inst getLocation] x y
  list [expr {double($x) / $::scan::micron}] [expr {double($y) / $::scan::micron}]
}

# Nearest-neighbour walk over items {name x y ...} from the point x y
proc scan::walk {items x y} {
  set order {}
  while {[llength $items]} {
    set best -1
    set best_distance 1e30
    set position 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    lassign $item - x y
  }
  return $order
}

# Drops a net that drives nothing any more, and the buffers that only fed it
proc scan::drop_unloaded {net} {
  while {$net ne "NULL"} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} return
    if {$driver ne "NULL" && [scan::is_buffer [$driver getInst]]} {
      set inst [$driver getInst]
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $input
      continue
    }
    if {$driver ne "NULL"} { $driver disconnect }
    odb::dbNet_destroy $net
    return
  }
}

proc scan::order_chains_by_clock {} {
  variable chain_count
  variable micron
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  # Registers that sample another domain may not end a chain
  set clock_of {}
  foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      dict set clock_of [$inst getName] [scan::domain $inst]
    }
  }

  set hops_before 0
  set hops_after 0
  set old_nets {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set members [scan::chain_members $index]
    if {![llength $members]} { error "scan: chain $index is empty" }
    set first [lindex $members 0]
    set head [[$first findITerm SI] getNet]
    set last_net [[[lindex $members end] findITerm QN] getNet]
    set out_buffer [$block findInst "scan_out_buffer_$index"]
    if {$out_buffer eq "NULL"} { error "scan: no output buffer on chain $index" }

    # Registers by clock leaf
    set leaves {}
    set previous_leaf ""
    foreach inst $members {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$leaf ne $previous_leaf} { incr hops_before }
      set previous_leaf $leaf
      dict lappend leaves $leaf [list $inst {*}[scan::location $inst]]
    }

    # Leaves from the chain's input, then registers within each leaf
    set centres {}
    dict for {leaf flops} $leaves {
      set xs [lmap flop $flops { lindex $flop 1 }]
      set ys [lmap flop $flops { lindex $flop 2 }]
      lappend centres [list $leaf [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    lassign [scan::location $first] x y
    set order {}
    foreach centre [scan::walk $centres $x $y] {
      foreach flop [scan::walk [dict get $leaves [lindex $centre 0]] $x $y] {
        lappend order [lindex $flop 0]
        lassign $flop - x y
      }
      incr hops_after
    }

    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [scan::samples_other_domain [lindex $order $last] [dict get $clock_of [[lindex $order $last] getName]] $clock_of]} {
      incr last -1
    }
    if {$last < 0} { error "scan: chain $index holds only registers that sample another domain" }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # Stitch anew
    set previous $head
    foreach inst $order {
      set si [$inst findITerm SI]
      set old [$si getNet]
      if {$old ne $previous} {
        $si disconnect
        dict set old_nets [$old getName] $old
        $si connect $previous
      }
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_net_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }
    set out_input [$out_buffer findITerm A]
    if {[$out_input getNet] ne $previous} {
      dict set old_nets [[$out_input getNet] getName] [$out_input getNet]
      $out_input disconnect
      $out_input connect $previous
      $out_buffer setLocation {*}[[lindex $order end] getLocation]
      $out_buffer setPlacementStatus PLACED
    }
  }

  # Nets and buffers that only served the old order
  set dropped 0
  dict for {name net} $old_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads [llength [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]]
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      scan::drop_unloaded $net
      incr dropped
    }
  }
  puts "scan: chains ordered by clock leaf, $hops_before leaf changes before and $hops_after after, $dropped nets dropped"
}
