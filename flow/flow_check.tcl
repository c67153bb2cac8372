foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(ATC_CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc report_check {name problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "FLOW $name: pass"
    return
  }
  incr failures
  puts "FLOW $name: FAIL ([llength $problems])"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
}

set mode $::env(ATC_CHECK_MODE)
if {$mode ne "grid"} {
  # CONSTRAINTS THAT MATCH NOTHING
  # OpenSTA only warns when a pattern finds nothing, so the warnings of the
  # SDC read are collected and each one fails the check.
  set ::SIGNOFF_MODE $mode
  if {$mode eq "flow"} {
    unset ::SIGNOFF_MODE
  }
  set unmatched {}
  sta::redirect_string_begin
  set read_failed [catch {read_sdc $::env(ATC_SDC)} message]
  set sdc_report [sta::redirect_string_end]
  puts $sdc_report
  if {$read_failed} {
    lappend unmatched "read_sdc: $message"
  }
  foreach line [split $sdc_report "\n"] {
    if {[string match "*WARNING STA-*not found*" $line] || [string match "*ERROR*" $line]} {
      lappend unmatched [string trim $line]
    }
  }
  report_check "sdc matches ($mode)" $unmatched

  # UNCONSTRAINED ENDPOINTS
  # check_setup only prints its findings, so its report is read back here.
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
    -no_output_delay -multiple_clock -loops -generated_clocks
  set setup_report [sta::redirect_string_end]
  set setup_problems {}
  foreach line [split $setup_report "\n"] {
    if {[string trim $line] ne ""} {
      lappend setup_problems [string trim $line]
    }
  }
  # check_setup misses a port with only a hold bound, so every register data
  # pin and output that is not held constant must also show a setup slack.
  # OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
  # shift mode every gated register reads as unconstrained. Those registers
  # are held to their constraints here in flow mode, where scan_en is free.
  if {$mode eq "shift"} {
    puts "FLOW check_setup (shift): not judged, see flow mode"
  } else {
    set endpoints [all_registers -data_pins]
    foreach port [all_outputs] {
      lappend endpoints [sta::get_port_pin $port]
    }
    foreach pin $endpoints {
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || $slack > 1e20} {
        lappend setup_problems "no setup bound at [get_full_name $pin]"
      }
    }
    report_check "check_setup ($mode)" $setup_problems
  }
}

# MACROS
set core [$block getCoreArea]
set legal_orientations {R0 R180 MX MY}
set grid [expr {round(0.001 * [$block getDbUnitsPerMicron])}]
set illegal {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend illegal "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name lies outside the core"
  }
  if {[$inst getOrient] ni $legal_orientations} {
    lappend illegal "$name is turned [$inst getOrient]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend illegal "$name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "$name overlaps $other"
    }
  }
  lappend boxes $name $box
}
if {[llength $boxes] == 0} {
  lappend illegal "no macro in [$block getName]"
}
report_check "macros" $illegal

# SUPPLIES
# Every supply pin of every instance sits on a net of its own kind. The grid
# itself is judged on the floorplan, before global placement puts cells off
# their rows.
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    lappend unconnected "$net_name has no grid"
  } elseif {$mode eq "grid" && [catch {check_power_grid -net $net_name} message]} {
    lappend unconnected "$net_name: $message"
  }
}
report_check "supplies" $unconnected

if {$failures} {
  puts "FLOW CHECK FAILED: $failures checks"
  exit 1
}
puts "FLOW CHECK PASSED"
