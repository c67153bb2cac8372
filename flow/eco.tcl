source $::env(SCRIPTS_DIR)/util.tcl
set eco_script [file normalize [info script]]

# EXTRACTION SESSION
# extract_parasitics rewrites the wires that it reads and drops the router's
# patches, so it runs in a session of its own on a written database.
if {[info exists ::env(ATC_ECO_EXTRACT)]} {
  lassign $::env(ATC_ECO_EXTRACT) database spef
  read_liberty [lindex $::env(SLOW_LIB_FILES) 0]
  read_db $database
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

# ROUTING SESSION
# Detailed routing runs in a process of its own on a written database. A
# second detailed_route in the process whose first run had stopped on
# DRT-1231 kept that run's markers and stood at exactly their count (808) for
# 60 iterations (eighth top build).
if {[info exists ::env(ATC_ECO_ROUTE)]} {
  lassign $::env(ATC_ECO_ROUTE) database routed fresh unreachable
  read_db $database
  set block [ord::get_db_block]

  # Pins on which an earlier incremental route found no access point
  # (DRT-1231) are named here. Their nets lose their wires and are routed
  # again from their guides, as the ECO's own nets are.
  foreach pin_name $unreachable {
    set split [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$split - 1}]]
    set term_name [string range $pin_name [expr {$split + 1}] end]
    set net NULL
    foreach name [list $inst_name [string map {\\ {}} $inst_name]] {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm $term_name]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
        break
      }
    }
    if {$net eq "NULL"} {
      utl::error FLW 91 "eco: no net found on pin $pin_name"
    }
    if {[llength [$net getGuides]] == 0} {
      utl::error FLW 92 "eco: net [$net getName] on pin $pin_name has no guides to route again from"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 93 "eco: net [$net getName] on $pin_name loses its wires"
  }
  if {$fresh} {
    set destroyed 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    utl::info FLW 83 "eco: wires of $destroyed nets destroyed"
  }

  # Read back from a database, the clock nets' pin vias lie closer to the
  # rails than the double spacing of their non-default rule, and the router
  # counts them although its own route had placed them (706 markers on the
  # eighth top's flow route, finished clean, none of them in the sign-off
  # DRC). The incremental route therefore runs without those rules on the
  # nets that keep their wires, and they are set again before the database is
  # written. A clock net that lost its wires keeps its rule and is routed with
  # it. In the slice's ECO of commit 0db6f35, which routed such nets without
  # it, a leaf's clock-pin slew rose from 57.0 to 60.006 ps (limit 60).
  set rules {}
  if {!$fresh} {
    foreach net [$block getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
        lappend rules $net $rule
        $net setNonDefaultRule NULL
      }
    }
    set kept 0
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        incr kept
      }
    }
    utl::info FLW 87 "eco: non-default rules lifted from [expr {[llength $rules] / 2}] nets for the incremental route, kept on $kept nets routed again"
  }

  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  if {$fresh} {
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  } else {
    # An incremental route that has not converged by then is left for a fresh one
    lappend route_args -droute_end_iter 20
  }
  set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
  file delete $drc_report

  # The router can stop on a pin whose access points all lie outside the
  # worker's box (DRT-1231), in the incremental route of the seventh and the
  # eighth top, on nets that the ECO had not touched. The pins are passed
  # back (exit 5), and the calling session routes again with their nets'
  # wires destroyed, up to six times (the slice's ECO of commit 0db6f35 met
  # two such pins, one a run). On any other stop (exit 3), or when the same pins recur,
  # it routes every net again, as it does after an incremental route that
  # leaves violations.
  set route_log [file rootname $routed]_route_messages.log
  set pins_file [file rootname $routed]_unreachable.txt
  file delete $pins_file
  utl::teeFileBegin $route_log
  set stopped [catch {detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/eco_maze.log \
                        -verbose 1 {*}$route_args} message]
  utl::teeFileEnd
  if {$stopped} {
    puts "eco: detailed routing stopped ($message)"
    set stream [open $route_log]
    set pins [lsort -unique [lmap {line pin} [regexp -all -inline -line \
      {^\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $stream]] {set pin}]]
    close $stream
    if {!$fresh && [llength $pins] > 0} {
      set stream [open $pins_file w]
      puts $stream [join $pins \n]
      close $stream
      exit 5
    }
    exit 3
  }
  if {![file exists $drc_report]} {
    utl::error FLW 84 "eco: the router wrote no violation report"
  }
  set report [open $drc_report]
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $report]]]
  close $report

  # A failed route is kept for inspection, since it took the longest.
  if {$violations > 0} {
    write_db [file rootname $routed]_failed.odb
    if {!$fresh} {
      puts "eco: $violations violations left after the incremental route"
      exit 4
    }
    utl::error FLW 74 "eco: $violations routing violations left, see $drc_report"
  }
  if {![design_is_routed -verbose]} {
    write_db [file rootname $routed]_failed.odb
    utl::error FLW 75 "eco: nets left unrouted"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $routed
  exit
}

proc atc_eco_route {database routed fresh {unreachable {}}} {
  global eco_script
  set ::env(ATC_ECO_ROUTE) [list $database $routed $fresh $unreachable]
  set status [catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) \
                       -exit $eco_script >@ stdout 2>@ stderr} message options]
  unset ::env(ATC_ECO_ROUTE)
  if {$status == 0} {
    return 0
  }
  set code [dict get $options -errorcode]
  if {[lindex $code 0] ne "CHILDSTATUS"} {
    utl::error FLW 85 "eco: routing session did not run ($message)"
  }
  return [lindex $code 2]
}

proc atc_eco_extract {database spef} {
  global eco_script
  set ::env(ATC_ECO_EXTRACT) [list $database $spef]
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $eco_script >@ stdout 2>@ stderr
  unset ::env(ATC_ECO_EXTRACT)
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
}

# LIBRARIES
# The typical corner joins the flow's two, because the clock-pin slew limit is
# judged there.
source_env_var_if_exists PLATFORM_TCL
define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# DATABASE AND PARASITICS
# The constraints are read after the parasitics, since the port budgets count
# from the registers' mean clock arrival as timed when they are read.
# A second pass on the routed result (ATC_ECO_PASS=routed) reads the ECO's
# own routes, swaps the drivers that stay over the slew aim and repairs what
# is left of setup and hold with small margins. The first pass's reroute of
# nearby nets took two slews from 267 and 278 ps to 331.7 and 327.0 ps at
# sign-off (twelfth build), and left setup at -1.6 ps behind a tree-stage
# HB4xp67 and hold at -1.0 ps at SS on a port capture (thirteenth build),
# which nothing read before routing foresaw. It leaves the tree as it is.
set routed_pass [expr {[env_var_exists_and_non_empty ATC_ECO_PASS] && $::env(ATC_ECO_PASS) eq "routed"}]
if {[env_var_exists_and_non_empty ATC_ECO_PASS] && !$routed_pass} {
  utl::error FLW 107 "eco: unknown pass $::env(ATC_ECO_PASS)"
}
set eco_in [file join $::env(RESULTS_DIR) $::env(ATC_ECO_IN)]
set eco_out [file join $::env(RESULTS_DIR) $::env(ATC_ECO_OUT)]
read_db $eco_in
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
atc_eco_extract $eco_in $::env(OBJECTS_DIR)/eco_before.spef
set ::clock_tree_built 1
read_sdc $::env(ATC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# FIGURES
proc atc_eco_clock_pins {} {
  set pins {}
  foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set slew 0.0
    sta::redirect_string_begin
    report_slews -scenes typical -digits 2 $pin
    set text [sta::redirect_string_end]
    foreach {edge range} [lrange $text 1 end] {
      set slew [expr {max($slew, [lindex [split $range :] 1])}]
    }
    lappend pins [list [get_full_name $pin] $slew $pin]
  }
  return [lsort -real -decreasing -index 1 $pins]
}

proc atc_eco_figures {label} {
  set setup [sta::worst_slack -corner slow -max]
  set tns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
  puts [format "ECO %s: setup WNS %.1f ps, TNS %.1f ps at slow" $label [expr {min(0, $setup)}] [sta::time_sta_ui $tns]]
  foreach corner {slow typical fast} {
    puts [format "ECO %s: hold %.1f ps at %s" $label [sta::worst_slack -corner $corner -min] $corner]
  }
  puts [format "ECO %s: %d max slew violations" $label [sta::max_slew_violation_count]]
  set pins [atc_eco_clock_pins]
  set over 0
  foreach pin $pins {
    if {[lindex $pin 1] > 60.0} {
      incr over
    }
  }
  puts [format "ECO %s: clock-pin slew over 60 ps at typical on %d of %d pins" $label $over [llength $pins]]
  foreach pin [lrange $pins 0 4] {
    puts [format "ECO %s:   %-50s %.1f ps" $label {*}[lrange $pin 0 1]]
  }
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {[dict exists $corners slow]} {
      lappend arrivals [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "ECO %s: clock arrival at slow mean %.1f ps, spread %.1f ps" $label $mean \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  return $pins
}

# HOLD BY MODE AND CORNER
# Sign-off and flat timing judge hold in func and shift at SS and FF, each in
# a session of its own, so each pair is timed in a session of its own on the
# written database and its extracted parasitics.
proc atc_eco_mode_figures {label database spef} {
  global eco_script
  set failing {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set ::env(ATC_REPORT_DB) $database
      set ::env(ATC_REPORT_SPEF) $spef
      set ::env(ATC_REPORT_MODE) $mode
      set ::env(ATC_REPORT_CORNER) $corner
      set ::env(ATC_REPORT_SUMMARY_ONLY) 1
      set status [catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) \
                           -exit [file join [file dirname $eco_script] timing_report.tcl] 2>@1} text]
      foreach name {ATC_REPORT_DB ATC_REPORT_SPEF ATC_REPORT_MODE ATC_REPORT_CORNER ATC_REPORT_SUMMARY_ONLY} {
        unset ::env($name)
      }
      if {$status || ![regexp -line {^hold \S+ \S+: worst (\S+) ps, (\d+) endpoints failing} $text -> worst count]} {
        utl::error FLW 94 "eco: no hold figure for $mode at $corner ([lindex [split [string trim $text] \n] end])"
      }
      puts [format "ECO %s: hold %s %s %.1f ps, %d endpoints failing" $label $mode $corner $worst $count]
      if {$count > 0} {
        lappend failing "$mode $corner"
      }
    }
  }
  return $failing
}

set clock_pins [atc_eco_figures before]
if {!$routed_pass} {
  atc_eco_mode_figures before $eco_in $::env(OBJECTS_DIR)/eco_before.spef
}

# STARTING STATE
# Each net keeps its pins and each cell its master and location, so that the
# nets touched by the ECO can be found afterwards.
proc atc_eco_net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [atc_eco_net_pins $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# A port's only cell stands at the spine's edge under its pin, and the
# legalizer moved upsized ones up to 9.8 um away (eleventh build). A resized
# port cell therefore keeps its place wherever its new outline meets no fixed
# cell, other port cell or blockage, and the cells under that outline move
# instead.
set port_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 1} {
    lappend port_cells [[lindex [$net getITerms] 0] getInst]
  }
}

proc atc_eco_box_overlaps {box boxes} {
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc atc_eco_legalize {} {
  global cells_before block port_cells
  set unchanged [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      dict set unchanged $inst 1
    }
  }

  set obstacles [lmap blockage [$block getBlockages] {$blockage getBBox}]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend obstacles [$inst getBBox]
    }
  }
  set resized_ports {}
  set port_boxes {}
  foreach inst $port_cells {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $unchanged $inst]} {
      lappend resized_ports $inst
    } else {
      lappend port_boxes [$inst getBBox]
    }
  }
  set held_ports {}
  foreach inst $resized_ports {
    if {![atc_eco_box_overlaps [$inst getBBox] [concat $obstacles $port_boxes]]} {
      lappend held_ports $inst
      lappend port_boxes [$inst getBBox]
    }
  }
  set held_boxes [lmap inst $held_ports {$inst getBBox}]

  set locked $held_ports
  dict for {inst flag} $unchanged {
    if {![atc_eco_box_overlaps [$inst getBBox] $held_boxes]} {
      lappend locked $inst
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  utl::info FLW 98 "eco: [llength $held_ports] of [llength $resized_ports] resized port cells held in place"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# FILL
remove_fillers
set metal_fill [$block getFills]
foreach shape $metal_fill {
  odb::dbFill_destroy $shape
}
utl::info FLW 70 "eco: [llength $metal_fill] metal fill shapes removed"
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Repair estimates the nets that it changes from their Steiner trees. Taken
# from the global routes, repair_design stopped with RSZ-0074 on a net whose
# route reached only one of its two pins, with fresh routes too. Every other
# net keeps its extracted parasitics.
est::set_parasitics_src placement

# The top's ECO keeps the upper channel closed below M7, as the flow's global
# route does, so that no rerouted port wire climbs it.
source [file join [file dirname [info script]] top_channels.tcl]

# Every incremental global route names its report. Without one, it wrote
# reports under stray names into the working folder.
set congestion_report $::env(REPORTS_DIR)/eco_congestion.rpt

set split_sinks {}
if {!$routed_pass} {
  # CLOCK PINS
  # A leaf whose sinks see too slow an edge is split in two by location. The
  # copy of its driver, a buffer or a clock gate, hangs on the same input nets
  # and takes the half further from the original, so that every sink keeps the
  # same number of stages and its latency moves little.
  set clock_slew_target 56.0          ;# ps at typical, 4 ps inside the limit
  global_route -start_incremental -congestion_report_file $congestion_report
  set hot_nets {}
  foreach pin $clock_pins {
    lassign $pin name slew sta_pin
    if {$slew <= $clock_slew_target} {
      break
    }
    set net [[sta::sta_to_db_pin $sta_pin] getNet]
    if {$net ni $hot_nets} {
      lappend hot_nets $net
    }
  }
  set copies {}
  set copy_index 0
  set split_sinks {}
  foreach net $hot_nets {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] < 2} {
      utl::warn FLW 71 "eco: clock net [$net getName] can't be split"
      continue
    }
    set buffer [$driver getInst]
    set inputs {}
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set gate [string match ICG* [[$buffer getMaster] getName]]
    if {[llength $inputs] != 1 && !$gate} {
      utl::warn FLW 76 "eco: clock net [$net getName] is driven by [$buffer getName], neither a buffer nor a clock gate"
      continue
    }

    # Two clusters, seeded by the two sinks furthest apart
    set points [lmap iterm $sinks {
      set box [$iterm getBBox]
      list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]
    set furthest -1
    foreach a $points {
      foreach b $points {
        set distance [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
        if {$distance > $furthest} {
          set furthest $distance
          set centres [list $a $b]
        }
      }
    }
    for {set round 0} {$round < 8} {incr round} {
      set groups {{} {}}
      for {set index 0} {$index < [llength $points]} {incr index} {
        set point [lindex $points $index]
        set near [lmap centre $centres {
          expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}
        }]
        lset groups [expr {[lindex $near 1] < [lindex $near 0]}] end+1 $index
      }
      set centres [lmap group $groups {
        list [expr {[tcl::mathop::+ {*}[lmap i $group {lindex $points $i 0}]] / max(1, [llength $group])}] \
             [expr {[tcl::mathop::+ {*}[lmap i $group {lindex $points $i 1}]] / max(1, [llength $group])}]
      }]
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    set far [lmap centre $centres {
      expr {abs([lindex $centre 0] - $buffer_x) + abs([lindex $centre 1] - $buffer_y)}
    }]
    set moved [expr {[lindex $far 1] > [lindex $far 0]}]
    if {[llength [lindex $groups $moved]] == 0} {
      continue
    }

    # A database that has been through the ECO already holds the first names.
    while {[$block findInst eco_clock_buffer_$copy_index] ne "NULL" || [$block findNet eco_clock_net_$copy_index] ne "NULL"} {
      incr copy_index
    }
    set copy [odb::dbInst_create $block [$buffer getMaster] eco_clock_buffer_$copy_index]
    set copy_net [odb::dbNet_create $block eco_clock_net_$copy_index]
    $copy_net setSigType CLOCK
    foreach input $inputs {
      [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
    }
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach index [lindex $groups $moved] {
      set iterm [lindex $sinks $index]
      $iterm disconnect
      $iterm connect $copy_net
    }
    foreach iterm $sinks {
      lappend split_sinks $iterm
    }
    lassign [lindex $centres $moved] x y
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    utl::info FLW 72 "eco: clock net [$net getName] split, [llength [lindex $groups $moved]] of [llength $sinks] sinks to [$copy getName]"
    lappend copies $copy
  }
  global_connect
  foreach copy $copies {
    $copy setDoNotTouch 1
  }
  atc_eco_legalize
  global_route -end_incremental -congestion_report_file $congestion_report
}

# SLEW
# Each repair runs inside an incremental global route. Repair estimates its
# nets from Steiner trees and never calls the global router itself, so the
# router sees the nets that it adds only while it is listening.
global_route -start_incremental -congestion_report_file $congestion_report
# Repair times the nets it changes from Steiner estimates, and their routes
# came out a little slower: the slice's ECO of commit bcca4ff left 4 pins at
# up to 326.7 ps at SS after routing (limit 320, 2% over). Repair aims 10%
# inside the limit.
if {!$routed_pass} {
  repair_design -slew_margin 10 -verbose
}

# An output port's net is kept out of repair, because a buffer on it would
# land over a partition. Its driver at the spine edge is swapped here for the
# strongest buffer of its threshold when its output edge is slow.
set port_slew_target 300.0          ;# ps at slow, 20 ps inside the limit
set port_drivers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {![regexp {^BUFx[0-9a-z]+_ASAP7_75t_(R|L|SL)$} [[$driver getMaster] getName] -> threshold]} {
      continue
    }
    sta::redirect_string_begin
    report_slews -scenes slow -digits 2 [get_pins [$driver getName]/[[$iterm getMTerm] getName]]
    set text [sta::redirect_string_end]
    set slew 0.0
    foreach {edge range} [lrange $text 1 end] {
      set slew [expr {max($slew, [lindex [split $range :] 1])}]
    }
    if {$slew <= $port_slew_target} {
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$threshold]
    incr port_drivers
    utl::info FLW 78 "eco: [$bterm getName] driven at [format %.0f $slew] ps, [$driver getName] now BUFx16f"
  }
}
utl::info FLW 79 "eco: $port_drivers output port drivers upsized"

# Repair judges a net it has not changed by its Steiner estimate, which fell
# short of the extracted wire on the fill data broadcast to all four slices
# (250 um from one INVx3, up to 359 ps after the eighth build's first ECO).
# A buffer or inverter that still drives a pin over the limit is swapped for
# the strongest of its kind and threshold. BUFx24 is named, not BUFx16f,
# because the second ECO run swapped two of repair's BUFx24 down to BUFx16f.
# The rule reads the pins against a limit 10% tighter, as repair does. In
# the tenth build's ECO a BUFx2 that drove the bus's middle segment 178 um
# (place9017) passed here and read 338.6 ps at sign-off.
set slew_limit 320.0                ;# ps, the library's default
set_max_transition [expr {0.9 * $slew_limit}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -no_line_splits
set text [sta::redirect_string_end]
set_max_transition $slew_limit [current_design]
set slow_drivers {}
foreach line [split $text \n] {
  if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {[llength $pin] != 1} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [lsearch -exact $slow_drivers [$iterm getInst]] < 0} {
      lappend slow_drivers [$iterm getInst]
    }
  }
}
# A delay cell of the tree stage's hold repair can drive a long wire too
# (hold11298, an HB4xp67 50 um from its loads, 339 ps at sign-off in the
# fourteenth trial). It becomes the strongest buffer, and hold repair below
# puts back at the capture what hold still needs.
set strongest {BUF BUFx24 INV INVx13 HB BUFx24}
set upsized 0
foreach driver $slow_drivers {
  set master [[$driver getMaster] getName]
  if {![regexp {^(BUF|INV|HB)[1-4]?x[0-9a-z]+_ASAP7_75t_(R|L|SL)$} $master -> kind threshold]} {
    utl::warn FLW 108 "eco: [$driver getName] ($master) drives a pin over the slew limit and is left as it is"
    continue
  }
  set stronger [dict get $strongest $kind]_ASAP7_75t_$threshold
  if {$master eq $stronger} {
    continue
  }
  $driver swapMaster [[ord::get_db] findMaster $stronger]
  incr upsized
  utl::info FLW 88 "eco: [$driver getName] drives a pin over the slew limit, now $stronger (was $master)"
}
utl::info FLW 89 "eco: $upsized slow net drivers upsized"

# SLICE DATA PINS
# The slice's timing view has scalar setup and hold arcs at its data pins,
# taken with the sharp edge of a BUFx4, so the time that the slice's input
# cells lose to a slow edge shows only in flat timing. The boundary margin
# above holds for about 120 ps at the pin. In the fourteenth trial
# u_slice2/lkp_tag[0], driven by an AO21x1 at 274 ps, read +41.8 ps in the
# view and -11.0 ps flat. The driver of a slice data pin slower than that
# steps up in size, within its function and threshold, until the pin meets
# that.
set slice_pin_slew_target 120.0     ;# ps at slow
set dont_use_patterns $::env(DONT_USE_CELLS)
set slice_drivers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "atc_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} {
      utl::error FLW 112 "eco: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    sta::redirect_string_begin
    report_slews -scenes slow -digits 2 $pin
    set text [sta::redirect_string_end]
    set slew 0.0
    foreach {edge range} [lrange $text 1 end] {
      set slew [expr {max($slew, [lindex [split $range :] 1])}]
    }
    if {$slew <= $slice_pin_slew_target} {
      continue
    }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      set driver [$other getInst]
      set master [$driver getMaster]
      if {[$master isBlock] || [$master isSequential] || [$driver isDoNotTouch]
          || ![regexp {^(.+?)x[0-9]+[a-z0-9]*_ASAP7_75t_(R|L|SL)$} [$master getName] -> function threshold]} {
        utl::warn FLW 109 "eco: [$driver getName] ([$master getName]) drives [$inst getName]/[[$iterm getMTerm] getName] at [format %.0f $slew] ps and is left as it is"
        continue
      }
      set candidates {}
      foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
          set name [$candidate getName]
          if {![regexp "^${function}x(\\d+)(p(\\d+))?\[a-z\]*_ASAP7_75t_$threshold\$" $name -> whole part fraction]} {
            continue
          }
          set banned 0
          foreach pattern $dont_use_patterns {
            if {[string match $pattern $name]} {
              set banned 1
            }
          }
          if {!$banned} {
            lappend candidates [list [expr {$whole + ($fraction eq "" ? 0.0 : "0.$fraction")}] $candidate]
          }
        }
      }

      # One size up at a time, until the pin meets the aim
      set current [lsearch -exact -index 1 [lsort -real -index 0 $candidates] $master]
      set steps [lrange [lsort -real -index 0 $candidates] [expr {$current + 1}] end]
      if {$current < 0 || [llength $steps] == 0} {
        utl::warn FLW 109 "eco: [$driver getName] ([$master getName]) drives [$inst getName]/[[$iterm getMTerm] getName] at [format %.0f $slew] ps and has no stronger size"
        continue
      }
      set after $slew
      foreach step $steps {
        $driver swapMaster [lindex $step 1]
        sta::redirect_string_begin
        report_slews -scenes slow -digits 2 $pin
        set text [sta::redirect_string_end]
        set after 0.0
        foreach {edge range} [lrange $text 1 end] {
          set after [expr {max($after, [lindex [split $range :] 1])}]
        }
        if {$after <= $slice_pin_slew_target} {
          break
        }
      }
      incr slice_drivers
      utl::info FLW 110 [format "eco: %s/%s %.0f ps, now %.0f ps with %s as %s (was %s)" [$inst getName] \
        [[$iterm getMTerm] getName] $slew $after [$driver getName] [[$driver getMaster] getName] [$master getName]]
    }
  }
}
utl::info FLW 111 "eco: $slice_drivers slice data pin drivers upsized"

# Input ports are left as they are. The wires from cfg_addr[3] to
# cfg_addr[7] and fill_frame[17], whose pins lie under the lower slices, run
# up the channel between them, where a hard placement blockage leaves no site
# for a buffer short of the spine. A buffer beside the pin failed
# legalization (DPL-0036), so these slews need the pins or the wires' layers
# changed in the floorplan.

global_connect
atc_eco_legalize
global_route -end_incremental -congestion_report_file $congestion_report

# TIMING
# Sizing goes first; buffering follows only where sizing leaves a miss.
# Buffers are never removed, because removing one beside a top port stopped
# the incremental router (GRT-0703), whose routes do not reach the pins that
# lie half outside the die.
# The eighth build's first ECO, routed afresh, ended 12.7 ps under its own
# figure on a slice-edge path (u_slice0/rx_rsp_valid), so the first pass's
# setup margin covers a route that differs from the guides by that much.
# The routed pass times extracted routes and reroutes only the few nets it
# changes, so a small margin is enough there.
set setup_margin [expr {$routed_pass ? 3 : 13}]   ;# ps
set hold_margin 4                   ;# ps, the most by which hold here reads over sign-off
global_route -start_incremental -congestion_report_file $congestion_report

# The slice's timing view carries derated check arcs, and the top then reads
# its outputs within 4 ps of flat timing (ninth build). A capture inside a
# slice still reads up to 22 ps better in the view than flat, since the view
# assumes a sharp edge at its data pins where the top's wires give 120 ps at
# SS. While setup is repaired, the slices' own clock pins carry that much
# more uncertainty. Hold repair sees the constraints as read.
set boundary_clock_pins {}
if {[env_var_exists_and_non_empty ATC_ECO_BOUNDARY_MARGIN]} {
  set boundary_margin $::env(ATC_ECO_BOUNDARY_MARGIN)
  set clock_uncertainty 27          ;# ps, setup uncertainty of clk
  set slices [get_cells -quiet u_slice?]
  set boundary_clock_pins [get_pins -of_objects $slices -filter "name == clk"]
  set_clock_uncertainty -setup [expr {$clock_uncertainty + $boundary_margin}] $boundary_clock_pins
  utl::info FLW 81 "eco: [llength $boundary_clock_pins] slice clock pins, $boundary_margin ps more setup uncertainty"
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
if {[llength $boundary_clock_pins] > 0} {
  unset_clock_uncertainty -setup $boundary_clock_pins
}

# Hold repair times the split leaf nets from their Steiner estimates. In the
# ninth build's ECO an endpoint on such a net read 4 ps at fast and -7.8 ps
# once routed, so their registers carry that much more hold uncertainty.
set clock_hold_uncertainty 8        ;# ps, hold uncertainty of both clocks
set split_hold_margin 12            ;# ps
set split_clock_pins [lmap iterm $split_sinks {
  get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}]
if {[llength $split_clock_pins] > 0} {
  set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $split_hold_margin}] $split_clock_pins
}

# In shift mode OpenSTA passes no clock edge through a gate whose SE is held
# at 1, so the port budgets there count from the ungated register nearest the
# mean of the ungated registers. Flat timing's reference for cfg_clk at SS sat
# 21 ps ahead of sign-off's in func (u_cfg_port.held_data[6] at -9.3 ps,
# ninth build). Registers that input ports reach carry the difference between
# the two references as hold uncertainty, each clock its own.
proc atc_eco_gated {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return 0
    }
  }
  return 0
}

# The register nearest the mean at every corner, as the SDC picks it.
proc atc_eco_reference {pins} {
  set means {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend means $corner $time
    }
  }
  set means [dict map {corner times} $means {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
  set best ""
  dict for {pin corners} $pins {
    set off 0.0
    dict for {corner time} $corners {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    if {$best eq "" || $off < $best_off} {
      set best $pin
      set best_off $off
    }
  }
  return $best
}

set port_hold_pins {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set ungated [dict filter $pins script {pin corners} {expr {![atc_eco_gated $pin]}}]
  if {[dict size $ungated] == 0} {
    continue
  }
  set flow_reference [dict get $pins [atc_eco_reference $pins]]
  set shift_reference [dict get $pins [atc_eco_reference $ungated]]
  set shift_offset 0.0
  dict for {corner time} $flow_reference {
    set shift_offset [expr {max($shift_offset, [sta::time_sta_ui [expr {$time - [dict get $shift_reference $corner]}]])}]
  }

  # Flat timing takes the budgets from the mean over the slices' registers
  # too, which arrive about 10 ps ahead of the top's. Its reference for clk
  # at SS stood 6.5 ps ahead of sign-off's (thirteenth build), where a port
  # capture missed hold by 1.0 ps at sign-off and by 7.5 ps flat.
  if {$clock eq "clk" && [env_var_exists_and_non_empty ATC_ECO_FLAT_PORT_OFFSET]} {
    set shift_offset [expr {max($shift_offset, $::env(ATC_ECO_FLAT_PORT_OFFSET))}]
  }
  if {$shift_offset <= 0.0} {
    continue
  }
  set captures {}
  foreach path [find_timing_paths -from [all_inputs] -path_delay min -slack_max [expr {$hold_margin + $shift_offset}] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_name [get_property $path endpoint_clock]] eq $clock} {
      lappend captures [get_property $path endpoint_clock_pin]
    }
  }
  set captures [lsort -unique $captures]
  if {[llength $captures] > 0} {
    set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $shift_offset}] $captures
    lappend port_hold_pins {*}$captures
  }
  utl::info FLW 95 [format "eco: %s shift-mode or flat reference %.1f ps ahead, %d port captures get that much hold uncertainty" \
    $clock $shift_offset [llength $captures]]
}

# The routed pass keeps its setup margin while it delays paths, because no
# later pass times them again.
set hold_options [list -hold_margin $hold_margin]
if {$routed_pass} {
  lappend hold_options -setup_margin $setup_margin
}
repair_timing -hold {*}$hold_options -verbose

# DELAY CELLS ON SETUP PATHS
# A delay cell that hold repair put at a capture pin before routing can sit
# on a path that misses setup once routed, and repair may not resize it,
# since the delay cells are dont-use. In the twelfth build two HB4xp67 ended
# paths at -16.6 ps. Each delay cell whose output misses the setup margin is
# stepped down to the next shorter delay while its hold slack, with the
# margins above still set, stays over the hold margin at every corner.
set delay_cells {HB4xp67 HB3xp67 HB2xp67 HB1xp67}
set shortened 0
foreach inst [$block getInsts] {
  if {![regexp {^(HB[1-4]xp67)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size threshold]} {
    continue
  }
  set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/Y]
  set step [lsearch -exact $delay_cells $size]
  while {$step < [llength $delay_cells] - 1 && [get_property $pin slack_max] < $setup_margin} {
    set master [$inst getMaster]
    incr step
    $inst swapMaster [[ord::get_db] findMaster [lindex $delay_cells $step]_ASAP7_75t_$threshold]
    if {[get_property $pin slack_min] < $hold_margin} {
      $inst swapMaster $master
      break
    }
    incr shortened
    utl::info FLW 103 [format "eco: %s now %s, setup %.1f ps, hold %.1f ps" [$inst getName] \
      [lindex $delay_cells $step] [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
utl::info FLW 104 "eco: $shortened delay cell steps taken on setup paths"

if {[llength $split_clock_pins] + [llength $port_hold_pins] > 0} {
  unset_clock_uncertainty -hold [concat $split_clock_pins $port_hold_pins]
}
global_connect
atc_eco_legalize
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose

# CHANGES
set added 0
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } else {
    lassign [dict get $cells_before $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[list $x $y] eq [$inst getLocation]} {
      continue
    }
    if {[list $x $y] ne [$inst getLocation]} {
      incr moved
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched [$iterm getNet]
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $nets_before [$net getName]]
      || [dict get $nets_before [$net getName]] ne [atc_eco_net_pins $net])} {
    lappend touched $net
  }
}

# A pin beside a new or moved cell can lose its access points, and the
# router then stops (DRT-1231 on the top, on u_return_rx.held[171]/SI, a net
# that the ECO had not touched). The small nets of every cell within a row
# and half a micron of a changed cell are routed again as well.
set micron [$block getDbUnitsPerMicron]
set reach_x [expr {$micron / 2}]
set reach_y [expr {$micron * 27 / 100}]
set changed_boxes {}
set all_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend all_boxes [list $inst {*}$corners]
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed_boxes $corners
  }
}
set neighbours 0
foreach entry $all_boxes {
  lassign $entry inst x1 y1 x2 y2
  foreach changed $changed_boxes {
    lassign $changed cx1 cy1 cx2 cy2
    if {$x1 <= $cx2 + $reach_x && $x2 >= $cx1 - $reach_x && $y1 <= $cy2 + $reach_y && $y2 >= $cy1 - $reach_y} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] <= 32} {
          lappend touched $net
        }
      }
      incr neighbours
      break
    }
  }
}
set touched [lsort -unique $touched]
utl::info FLW 80 "eco: $neighbours cells beside the changes, [llength $touched] nets to route again with theirs"
utl::info FLW 73 "eco: $added cells added, $resized resized, $moved moved, [llength $touched] nets to route again"
if {$routed_pass && $added + $resized + $moved == 0} {
  file copy -force $eco_in $eco_out
  utl::info FLW 106 "eco: routed pass changed nothing, $eco_out is a copy of $eco_in"
  exit
}

# ROUTING
# Nets whose pins changed or moved lose their wires. The router keeps the
# others and routes the missing ones along the updated guides.
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# A kept wire that ends on a gcell line over a pin of its own net, away from
# that pin's access point, stops the incremental route (DRT-1231). The
# worker on the far side of the line takes the pin from the wire's end but
# holds none of its access points. The plain route leaves such ends at its
# own worker edges on the M2 bars of the SDFH pins D, SI and SE, so their
# nets lose their wires here too.
set grid [$block getGCellGrid]
set lines_x [dict create]
foreach x [$grid getGridX] {
  dict set lines_x $x 1
}
set lines_y [dict create]
foreach y [$grid getGridY] {
  dict set lines_y $y 1
}
set edge_pins {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }

  # Wire ends and vias on a gcell line
  set points {}
  set last -1
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
      set last -1
      if {[dict exists $lines_x $x] || [dict exists $lines_y $y]} {
        lappend points [list $x $y [list [[$decoder getLayer] getName]]]
        set last [expr {[llength $points] - 1}]
      }
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      set last -1
    } elseif {$last >= 0 && ($op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA)} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set layers [lindex $points $last 2]
      lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
      lset points $last 2 $layers
    }
  }
  if {[llength $points] == 0} {
    continue
  }

  # Pin shapes of the net under those points
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set flip_x [expr {[$inst getOrient] in {MY R180}}]
    set flip_y [expr {[$inst getOrient] in {MX R180}}]
    set access {}
    foreach access_point [$iterm getPrefAccessPoints] {
      lassign [$access_point getPoint] x y
      if {$flip_x} {
        set x [expr {$width - $x}]
      }
      if {$flip_y} {
        set y [expr {$height - $y}]
      }
      lappend access [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        lassign [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]] x1 x2 y1 y2
        if {$flip_x} {
          lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        }
        if {$flip_y} {
          lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        set x1 [expr {$x1 + [$box xMin]}]
        set x2 [expr {$x2 + [$box xMin]}]
        set y1 [expr {$y1 + [$box yMin]}]
        set y2 [expr {$y2 + [$box yMin]}]
        foreach point $points {
          lassign $point x y layers
          if {[$layer getName] ni $layers || $x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
            continue
          }
          set reached 0
          foreach {access_x access_y} $access {
            if {($access_x == $x || ![dict exists $lines_x $x]) && ($access_y == $y || ![dict exists $lines_y $y])} {
              set reached 1
            }
          }
          if {!$reached} {
            lappend edge_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            lappend touched $net
          }
        }
      }
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set edge_pins [lsort -unique $edge_pins]
utl::info FLW 97 "eco: [llength $edge_pins] pins under kept wires that end on a gcell line, their nets routed again: [join [lrange $edge_pins 0 4] {, }]"

# The router skips a net without guides and says nothing, which showed only
# as unrouted nets an hour later. Such nets stop the stage here.
set unguided {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  utl::error FLW 77 "eco: [llength $unguided] nets have neither wires nor guides: [lrange $unguided 0 9]"
}

set placed [file rootname $eco_out]_placed.odb
write_db $placed
set unreachable {}
set status [atc_eco_route $placed $eco_out 0]
for {set retry 0} {$status == 5 && $retry < 6} {incr retry} {
  set stream [open [file rootname $eco_out]_unreachable.txt]
  set pins [split [string trim [read $stream]] \n]
  close $stream
  set new_pins {}
  foreach pin $pins {
    if {$pin ni $unreachable} {
      lappend new_pins $pin
    }
  }
  if {[llength $new_pins] == 0} {
    break
  }
  lappend unreachable {*}$new_pins
  utl::warn FLW 90 "eco: the incremental route found no access point on [join $new_pins {, }]; it runs again with their nets' wires destroyed"
  set status [atc_eco_route $placed $eco_out 0 $unreachable]
}
if {$status == 3 || $status == 4 || $status == 5} {
  utl::warn FLW 82 "eco: the incremental route failed, every net is routed again from its guide"
  set status [atc_eco_route $placed $eco_out 1]
}
if {$status != 0} {
  utl::error FLW 86 "eco: routing session ended with status $status"
}

# RESULT
# The constraints stay as read, so the port budgets still count from the
# register that was nearest the mean arrival before the ECO.
atc_eco_extract $eco_out $::env(OBJECTS_DIR)/eco_after.spef
atc_eco_figures after
set failing [atc_eco_mode_figures after $eco_out $::env(OBJECTS_DIR)/eco_after.spef]
if {[llength $failing] > 0} {
  utl::warn FLW 96 "eco: hold still fails in [join $failing {, }]"
}
