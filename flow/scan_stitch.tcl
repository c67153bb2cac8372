# SCAN CHAIN STITCHING
# Runs after global placement. The scan flops of each clock are cut into
# chains of equal length by vertical strips, and each chain runs up one half of
# its strip and back down the other, so that both ends lie near the scan pins
# on the south edge. The slice has four clk chains. The top has four clk
# chains and one cfg_clk chain (chain 4); the slices' chains pass through it
# in the RTL. Every stage inverts, because SDFH has only QN.
global atc_scan_block atc_scan_bin
set atc_scan_block [ord::get_db_block]
set atc_scan_bin [expr {[$atc_scan_block getDbUnitsPerMicron] * 2.16}]

# CLOCK OF A FLOP
# Walk from the clock pin back through clock gates and buffers to a port.
proc atc_scan_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ORDER OF ONE CHAIN
# Rows of flops in bins of 2.16 um, alternating in direction.
proc atc_scan_snake {flops upward} {
  global atc_scan_bin
  set rows {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend rows [expr {int($y / $atc_scan_bin)}] [list $x $inst]
  }
  set order {}
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set leftward 0
  foreach key $keys {
    set row [lsort -real -index 0 [dict get $rows $key]]
    if {$leftward} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend order [lindex $item 1]
    }
    set leftward [expr {!$leftward}]
  }
  return $order
}

proc atc_scan_chains {flops count} {
  set by_x {}
  foreach inst $flops {
    lappend by_x [list [lindex [$inst getLocation] 0] $inst]
  }
  set by_x [lsort -real -index 0 $by_x]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set up {}
    set down {}
    for {set index $first} {$index <= $last} {incr index} {
      if {$index < $middle} {
        lappend up [lindex $by_x $index 1]
      } else {
        lappend down [lindex $by_x $index 1]
      }
    }
    lappend chains [concat [atc_scan_snake $up 1] [atc_scan_snake $down 0]]
  }
  return $chains
}

# PORT HOOK-UP
# The scan outputs are tied low in the RTL and reach their ports through
# buffers. The tie is removed and the chain's last flop drives the first of
# those buffers, so every scan port keeps a buffer.
proc atc_scan_output {bterm qn_net} {
  global atc_scan_block
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 23 "scan stitch: [$bterm getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master] && [llength [$net getBTerms]] != 0} {
      set buffer [odb::dbInst_create $atc_scan_block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] output_scan_[string map {[ _ ] _} [$bterm getName]]]
      set box [$bterm getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      odb::dbInst_destroy $driver
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $qn_net
      return
    }
    if {[string match TIE* $master]} {
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
        utl::error FLW 24 "scan stitch: the tie on [$bterm getName] drives other loads"
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $driver} {
          $iterm disconnect
          $iterm connect $qn_net
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      return
    }
    if {![string match BUF* $master] || [llength [$net getITerms]] != 2} {
      utl::error FLW 25 "scan stitch: [$bterm getName] is driven by $master, not by a tied buffer chain"
    }
    set net [[$driver findITerm A] getNet]
  }
  utl::error FLW 26 "scan stitch: no tie found behind [$bterm getName]"
}

proc atc_scan_input {bterm} {
  global atc_scan_block
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $atc_scan_block [$bterm getName]]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] && [$iterm isInputSignal]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {[llength [$net getITerms]] != 0} {
    utl::error FLW 27 "scan stitch: [$bterm getName] already has loads"
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $atc_scan_block $buffer_master input_scan_$name]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $atc_scan_block net_scan_$name]
  [$buffer findITerm Y] connect $output
  return $output
}

# SCAN FLOPS BY CLOCK
set flops_by_clock {}
foreach inst [$atc_scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [atc_scan_clock $inst]
  if {$clock ni {clk cfg_clk}} {
    utl::error FLW 20 "scan stitch: [$inst getName] is clocked from no clock port"
  }
  dict lappend flops_by_clock $clock $inst
}

set plan {}
foreach clock [dict keys $flops_by_clock] {
  if {$clock eq "clk"} {
    set first_port 0
    set count 4
  } else {
    set first_port 4
    set count 1
  }
  foreach chain [atc_scan_chains [dict get $flops_by_clock $clock] $count] {
    lappend plan [list $first_port $clock $chain]
    incr first_port
  }
}

# CHAIN ENDS
# Each chain must end on a flop that the reset clears (see below). A strip
# of registers without reset takes the nearest cleared flop from another
# chain that has more than one.
proc atc_scan_cleared {inst} {
  set name [$inst getName]
  return [expr {[regexp {\$_SDFFE?_} $name] && ![regexp {sync[^/.]*[/.]stage1} $name]}]
}

for {set target 0} {$target < [llength $plan]} {incr target} {
  lassign [lindex $plan $target] port clock chain
  set cleared 0
  foreach inst $chain {
    incr cleared [atc_scan_cleared $inst]
  }
  if {$cleared > 0} {
    continue
  }
  lassign [[lindex $chain end] getLocation] end_x end_y
  set best ""
  for {set donor 0} {$donor < [llength $plan]} {incr donor} {
    lassign [lindex $plan $donor] donor_port donor_clock donor_chain
    if {$donor_clock ne $clock} {
      continue
    }
    set cleared 0
    foreach inst $donor_chain {
      incr cleared [atc_scan_cleared $inst]
    }
    if {$cleared < 2} {
      continue
    }
    foreach inst $donor_chain {
      if {![atc_scan_cleared $inst]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
        set best_donor $donor
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 29 "scan stitch: no flop that the reset clears for chain $port"
  }
  lassign [lindex $plan $best_donor] donor_port donor_clock donor_chain
  set position [lsearch -exact $donor_chain $best]
  lset plan $best_donor [list $donor_port $donor_clock [lreplace $donor_chain $position $position]]
  lset plan $target [list $port $clock [concat $chain [list $best]]]
}

# STITCH
# A synchronizer's first stage may go metastable, so it never drives a scan
# output: it is swapped with the flop before it.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "chain clock flops first last"
foreach entry $plan {
  lassign $entry port clock chain
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [regexp {sync[^/.]*[/.]stage1} [[lindex $chain $last] getName]]} {
    set chain [lreplace $chain [expr {$last - 1}] $last [lindex $chain $last] [lindex $chain [expr {$last - 1}]]]
    incr last -1
  }
  # The scan output shows the last flop outside shift too, so that flop is
  # one the synchronous reset clears, and the output is known after reset.
  # The nearest such flop to the end is moved there.
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {[atc_scan_cleared [lindex $chain $index]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 29 "scan stitch: chain $port has no flop that the reset clears"
  }
  set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
  set last_index [expr {[llength $chain] - 1}]
  if {[regexp {sync[^/.]*[/.]stage1} [[lindex $chain end] getName]]} {
    utl::error FLW 21 "scan stitch: chain $port ends on a synchronizer"
  }

  set scan_in [$atc_scan_block findBTerm "scan_in\[$port\]"]
  set scan_out [$atc_scan_block findBTerm "scan_out\[$port\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 22 "scan stitch: no scan port $port"
  }

  set previous [atc_scan_input $scan_in]
  foreach inst $chain {
    set scan_data [$inst findITerm SI]
    $scan_data disconnect
    $scan_data connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $atc_scan_block "scan_q_[string map {[ _ ] _ . _ / _ $ _} [$inst getName]]"]
      $output connect $net
    }
    set previous [$output getNet]
  }
  atc_scan_output $scan_out $previous

  puts $report "$port $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  utl::info FLW 28 "scan stitch: chain $port on $clock, [llength $chain] flops"
}
close $report

# Cells created here join the supply nets.
global_connect
