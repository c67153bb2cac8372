# CLOCK BRANCH BALANCE
# The tree builder balances the gated branches against the free ones only
# coarsely, which leaves about 100 ps between the registers behind different
# clock gates. After the tree, each branch whose registers arrive early on
# average gets a chain of buffers ahead of its root pin: a gated branch ahead
# of its clock gate, which also gives the enable more time, and a free leaf
# net ahead of its leaf buffer. At the top, each partition's clock pin is a
# branch too, counted with the partition's own latency from its routed view,
# so that the top's registers and the partition's meet.
global atc_balance_corner atc_balance_block atc_balance_cell atc_balance_step
global atc_balance_slack atc_balance_previous atc_balance_added atc_balance_count
set atc_balance_block [ord::get_db_block]
set atc_balance_corner slow
set atc_balance_cell BUFx4_ASAP7_75t_R
set atc_balance_step 30.0          ;# ps a buffer, until the first round measures it
set atc_balance_slack 6.0          ;# ps a branch may stay early

proc atc_balance_arrival {pin} {
  global atc_balance_corner
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk $atc_balance_corner]} {
    return ""
  }
  return [expr {[dict get $times clk $atc_balance_corner] * 1e12}]
}

# The cell that drives a clock pin's net, and the pin ahead of it.
proc atc_balance_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc atc_balance_gate {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [atc_balance_driver $iterm]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![regexp {^BUF} $master]} {
      return ""
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

# BRANCHES
# {key {root_pin_name offset_ps arrivals}}; the root pin is where buffers go.
proc atc_balance_branches {level} {
  global atc_balance_block
  set branches {}
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $registers clk]} {
    utl::error FLW 40 "clock balance: no clk registers with a built tree"
  }
  dict for {pin corners} [dict get $registers clk] {
    set arrival [atc_balance_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$level eq "gates"} {
      set gate [atc_balance_gate $inst]
      if {$gate ne ""} {
        set root [$gate findITerm CLK]
      } else {
        set root [atc_balance_leaf_root $inst]
      }
    } else {
      set root [atc_balance_leaf_root $inst]
    }
    if {$root eq ""} {
      continue
    }
    dict lappend branches $root $arrival
  }
  return $branches
}

# A free register's branch is its leaf net, when that net feeds registers
# only, and otherwise the register's own clock pin.
proc atc_balance_leaf_root {inst} {
  set clock_pin [$inst findITerm CLK]
  set driver [atc_balance_driver $clock_pin]
  if {$driver eq ""} {
    return ""
  }
  set master [[$driver getMaster] getName]
  if {[string match ICG* $master]} {
    return [$driver findITerm CLK]
  }
  if {![regexp {^BUF} $master]} {
    return $clock_pin
  }
  foreach load [[$clock_pin getNet] getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set load_master [[$load getInst] getMaster]
    if {[regexp {^(BUF|ICG)} [$load_master getName]] || [$load_master isBlock]} {
      return $clock_pin
    }
  }
  return [$driver findITerm A]
}

# One buffer between a pin and the net that fed it, beside the pin.
proc atc_balance_insert {iterm x y} {
  global atc_balance_block atc_balance_cell atc_balance_count
  incr atc_balance_count
  set master [[ord::get_db] findMaster $atc_balance_cell]
  set buffer [odb::dbInst_create $atc_balance_block $master clkbal_$atc_balance_count]
  set feed [$iterm getNet]
  set net [odb::dbNet_create $atc_balance_block clkbal_net_$atc_balance_count]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc atc_balance_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# One round: every branch is raised toward the latest branch mean, or toward
# the target when one is given.
proc atc_balance_round {level partitions {nearest 0}} {
  global atc_balance_block atc_balance_cell atc_balance_step atc_balance_slack
  estimate_parasitics -placement
  set branches [atc_balance_branches $level]
  set means {}
  dict for {root arrivals} $branches {
    dict set means $root [atc_balance_mean $arrivals]
  }
  dict for {root measure} $partitions {
    lassign $measure pin latency
    set arrival [atc_balance_arrival [get_pins $pin]]
    if {$arrival eq ""} {
      utl::error FLW 43 "clock balance: no clock arrival at $pin"
    }
    dict set means $root [expr {$arrival + $latency}]
  }
  global atc_balance_previous atc_balance_added
  # Each round learns the buffer's real delay from the last one.
  set steps {}
  dict for {root count} $atc_balance_added {
    if {[dict exists $means $root] && [dict exists $atc_balance_previous $root]} {
      lappend steps [expr {([dict get $means $root] - [dict get $atc_balance_previous $root]) / $count}]
    }
  }
  if {[llength $steps] > 0} {
    set atc_balance_step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
  }
  set atc_balance_previous $means
  set atc_balance_added {}
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set ranked [lsort -real -stride 2 -index 1 $means]
  foreach {root mean} [concat [lrange $ranked 0 5] [lrange $ranked end-5 end]] {
    puts [format "  %-50s %.1f ps" "[[$root getInst] getName]/[[$root getMTerm] getName]" $mean]
  }
  set inserted 0
  dict for {root mean} $means {
    if {$nearest} {
      set count [expr {int(($target - $mean) / $atc_balance_step + 0.5)}]
    } else {
      set count [expr {int(($target - $mean - $atc_balance_slack) / $atc_balance_step)}]
    }
    if {$count <= 0} {
      continue
    }
    dict set atc_balance_added $root $count
    # Buffers go on the pin itself, not on the instance's origin, which for
    # a partition is up to 160 um away.
    set iterm $root
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set index 0} {$index < $count} {incr index} {
      atc_balance_insert $iterm $x $y
      incr inserted
    }
  }
  set spread [expr {$target - [tcl::mathfunc::min {*}[dict values $means]]}]
  utl::info FLW 41 [format "clock balance: %d branches, spread of means %.1f ps, %.1f ps a buffer, %d buffers" \
    [dict size $means] $spread $atc_balance_step $inserted]
  return $inserted
}

# MACRO PINS
# {root_pin {clock_pin latency_ps}}. An SRAM's branch is its own clock gate,
# and it is balanced at its clock pin. A partition's branch is its clock pin,
# counted with the partition's own latency.
set atc_balance_partitions {}
foreach inst [$atc_balance_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    set gate [atc_balance_driver [$inst findITerm clk]]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 44 "clock balance: SRAM [$inst getName] is not clocked by its own gate"
    }
    dict set atc_balance_partitions [$gate findITerm CLK] [list "[$inst getName]/clk" 0.0]
  } elseif {$master eq "atc_slice"} {
    set latency_file $::env(ATC_SLICE_VIEWS)/atc_slice_latency_slow.txt
    if {![file exists $latency_file]} {
      utl::error FLW 42 "clock balance: no partition latency in $latency_file"
    }
    set handle [open $latency_file]
    set latency [string trim [read $handle]]
    close $handle
    # Buffers go ahead of the partition's root gate, not between the gate and
    # the partition, so that the gate's enable keeps its time.
    set root [$inst findITerm clk]
    set gate [atc_balance_driver $root]
    if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
      set root [$gate findITerm CLK]
    }
    dict set atc_balance_partitions $root [list "[$inst getName]/clk" $latency]
  }
}

set atc_balance_previous {}
set atc_balance_added {}
set atc_balance_count 0
foreach round {1 2 3} {
  if {[atc_balance_round gates $atc_balance_partitions] == 0} {
    break
  }
}
estimate_parasitics -placement
global_connect
