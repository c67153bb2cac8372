# SRAM CLOCK PINS
# Each SRAM gate joins the tree at the nearest first-level buffer, well ahead
# of the registers, and the branch balance below delays it to them.
global atc_sram_clocks atc_sram_gates
set taps {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clkbuf_1_[0-9_]+(_f)?_clk$} [$inst getName]]} {
    lappend taps $inst
  }
}
if {[llength $taps] == 0} {
  utl::error FLW 34 "cts: no first-level clock buffer for the SRAM gates"
}
foreach gate $atc_sram_gates {
  lassign [$gate getLocation] gate_x gate_y
  set nearest ""
  foreach tap $taps {
    lassign [$tap getLocation] tap_x tap_y
    set distance [expr {abs($tap_x - $gate_x) + abs($tap_y - $gate_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $tap
      set best $distance
    }
  }
  [$gate findITerm CLK] connect [[$nearest findITerm Y] getNet]
}
foreach entry $atc_sram_clocks {
  lassign $entry inst net
  [$inst findITerm clk] connect $net
}
utl::info FLW 32 "cts: [llength $atc_sram_clocks] SRAM clock pins hung back on"

# An ICGx1 drove the SRAM clock pin with a 382 ps slew at SS in the first
# routed slice, over the 320 ps limit, so each SRAM's gate becomes an ICGx3.
# Timing repair may not size clock gates, since the flow keeps ICG* out of
# its cell list.
set stronger_gate [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
foreach entry $atc_sram_clocks {
  lassign $entry inst net
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
      $gate swapMaster $stronger_gate
    }
  }
}

# Each root gate drives a partition's clock pin, whose own port wire is about
# 25 fF, so it becomes an ICGx5 as well.
set root_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "atc_slice"} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      $driver swapMaster $root_gate
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}

# BRANCH BALANCE
# Before the SDC is read again, since a port budget's reference register can
# be chosen only once.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}
source [file join [file dirname [info script]] clock_balance.tcl]

# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(ATC_SDC)
estimate_parasitics -placement

# TREE CELLS
# Repair swapped the top's tree buffers to SLVT on the launch paths through
# the partitions' clock pins, which moved the partitions 100 ps off the
# balance. The tree is kept out of repair from here on.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setDoNotTouch 1
      incr kept
      break
    }
  }
}
utl::info FLW 35 "cts: $kept tree cells kept out of repair"

# HOLD DELAY CELLS
# The flow's dont-use pattern *xp* is meant for the weak drives, but it also
# bars the HB delay cells. At the top, port budgets count from a reference
# register whose clock path gets no common-path credit against the capture's,
# so the 5% derates on the 870 ps insertion cost each bus input about 72 ps
# of hold at SS, and chains of BUFx2 bought that and the scan shift paths with
# 7,387 buffers (tenth build). Where ATC_HOLD_DELAY_CELLS names the delay
# cells, they are freed for this repair, and every port net is kept out of
# it: an HB4xp67 put on a bus input's port net drove the wire to the input
# buffer with a 421 ps slew and took setup to -109 ps at global route.
if {[env_var_exists_and_non_empty ATC_HOLD_DELAY_CELLS]} {
  unset_dont_use [get_lib_cells $::env(ATC_HOLD_DELAY_CELLS)]
  set kept_ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      incr kept_ports
    }
  }
  utl::info FLW 45 "cts: delay cells $::env(ATC_HOLD_DELAY_CELLS) freed for hold repair, $kept_ports port nets kept out of it"
}

# TIMING REPAIR
set repair_args {}
if {[info exists ::env(ATC_REPAIR_BUFFER_PERCENT)]} {
  lappend repair_args -max_buffer_percent $::env(ATC_REPAIR_BUFFER_PERCENT)
}
# At the top, hold repair keeps a setup margin for what routing takes away.
# In the twelfth build two HB4xp67 that this repair put at capture pins with
# their setup met at placement estimates ended 16.6 ps short of it once
# routed (hold11543 on u_return_rx.rsp_tag[4], hold11258 on out_walk[43]),
# and the ECO may not resize delay cells.
if {[env_var_exists_and_non_empty ATC_HOLD_SETUP_MARGIN]} {
  repair_timing_helper -setup {*}$repair_args
  repair_timing_helper -hold {*}$repair_args -setup_margin $::env(ATC_HOLD_SETUP_MARGIN)
} else {
  repair_timing_helper {*}$repair_args
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
