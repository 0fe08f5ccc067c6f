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
