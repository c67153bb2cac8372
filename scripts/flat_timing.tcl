# SESSION
set corner $::env(ATC_CORNER)
set mode $::env(ATC_MODE)
set report_dir $::env(ATC_REPORT_DIR)
file mkdir $report_dir
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set skew_limit 100.0
set skew_budget {slice 30.0 top 40.0 boundary 30.0}
set failures {}

proc readable {path} {
  if {![file readable $path]} {
    error "flat_timing: cannot read $path"
  }
  return $path
}

proc figure {args} {
  puts "flat $::mode $::corner [join $args]"
}

proc fail {kind text} {
  lappend ::failures [list $kind $text]
}

proc level_of {name} {
  set level [lindex [split $name /] 0]
  return [expr {$level in $::slices ? $level : "top"}]
}

proc read_report {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# LIBRARIES
# One corner a session. The fakeram views are typical only, and the SDC
# derates them by 10%.
set corner_tag [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
    read_liberty [readable $lib_dir/asap7sc7p5t_[format $pattern $vt $corner_tag]]
  }
}
read_liberty [readable $lib_dir/fakeram_256x128.lib]
read_liberty [readable $lib_dir/fakeram_256x64.lib]

# NETLISTS
read_verilog [readable $::env(ATC_SLICE_NETLIST)]
read_verilog [readable $::env(ATC_TOP_NETLIST)]
link_design atc_top

# Taps, fill and decap have no Liberty and stay black boxes. Any other cell
# without a view would silently drop its paths.
set leaf_cells {top 0}
set black_boxes {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  set name [get_full_name $inst]
  dict incr leaf_cells [level_of $name]
  if {[get_property $inst liberty_cell] eq "NULL"} {
    set cell [get_property $inst ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      lappend black_boxes "$name ($cell)"
    }
  }
}
foreach slice $slices {
  if {![dict exists $leaf_cells $slice]} {
    fail input "$slice has no cells, so the slice netlist was not linked into it"
  }
}
if {[llength $black_boxes]} {
  fail input "[llength $black_boxes] cells without a Liberty view, first [lindex $black_boxes 0]"
}
figure cells [join [lmap {level count} $leaf_cells {string cat $level " " $count}] ", "]

# PARASITICS
read_spef [readable $::env(ATC_TOP_SPEF)]
foreach slice $slices {
  read_spef -path $slice [readable $::env(ATC_SLICE_SPEF)]
}
report_parasitic_annotation -report_unannotated > $report_dir/annotation.rpt
set annotation [read_report $report_dir/annotation.rpt]
foreach kind {unannotated {partially unannotated}} {
  if {![regexp "Found (\\d+) $kind drivers" $annotation -> count]} {
    fail input "no count of $kind drivers in annotation.rpt"
  }
}

# A driver whose net has no load (a spare port bit, an unread macro output,
# a buffer left behind by repair) has no wire to extract.
proc load_count {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}
set unloaded 0
set missing_parasitics {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[regexp {^Found (\d+) partially unannotated drivers} $name]} break
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [load_count $pin] > 0} {
    lappend missing_parasitics $name
  } else {
    incr unloaded
  }
}
if {[llength $missing_parasitics]} {
  fail input "[llength $missing_parasitics] loaded drivers without parasitics, first [lindex $missing_parasitics 0]"
}
if {[regexp {Found (\d+) partially unannotated drivers} $annotation -> count] && $count > 0} {
  fail input "$count partially annotated drivers (annotation.rpt)"
}
figure parasitics read, [llength $missing_parasitics] loaded drivers without them, $unloaded drivers without a load

# CONSTRAINTS
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc [readable $::env(ATC_SDC)]
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# shift mode scan_en is freed again to keep the gated registers clocked. Shift
# and capture paths are then both timed at the shift period.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# A shorter clk period, for a run that must fail.
if {[info exists ::env(ATC_CLK_PERIOD)] && $::env(ATC_CLK_PERIOD) ne ""} {
  create_clock -name clk -period $::env(ATC_CLK_PERIOD) [get_ports clk]
  set_propagated_clock [get_clocks clk]
  figure clk period $::env(ATC_CLK_PERIOD) ps in place of the SDC's
}

check_setup -verbose > $report_dir/check_setup.rpt
if {[string trim [read_report $report_dir/check_setup.rpt]] ne ""} {
  fail input "check_setup reports problems (check_setup.rpt)"
}

# SLACK
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  set violators [sta::endpoint_violation_count $side]
  figure $check wns [format %.1f $wns] tns [format %.1f $tns] violators $violators
  if {$wns < 0} {
    fail timing "$check slack [format %.1f $wns] ps"
  }
  report_checks -path_delay $side -group_path_count 20 -format end > $report_dir/$check.rpt
  report_checks -path_delay $side -fields {slew cap fanout} >> $report_dir/$check.rpt
}

# BOUNDARY PATHS
set slice_inputs {}
set slice_outputs {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    if {[get_property $pin name] eq "clk"} continue
    if {[get_property $pin direction] eq "input"} {
      lappend slice_inputs $pin
    } else {
      lappend slice_outputs $pin
    }
  }
}

# Each row is the worst path of one endpoint, and the summary takes the worst
# row of each kind of crossing.
foreach {check side} {setup max hold min} {
  set file $report_dir/boundary_$check.rpt
  set path_ends [find_timing_paths -through [concat $slice_inputs $slice_outputs] \
    -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set rows {}
  set worst_of {}
  foreach path_end $path_ends {
    set from [get_full_name [get_property $path_end startpoint]]
    set to [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set kind [expr {[level_of $from] eq "top" ? "top" : "slice"}]-to-[expr {[level_of $to] eq "top" ? "top" : "slice"}]
    lappend rows [format "%10.1f  %-8s  %-8s  %s -> %s" $slack [level_of $from] [level_of $to] $from $to]
    if {![dict exists $worst_of $kind]} {
      dict set worst_of $kind [list $slack $from $to]
    }
  }
  unset -nocomplain path_ends

  set channel [open $file w]
  puts $channel "[llength $rows] endpoints with a $check path across a slice edge"
  puts $channel ""
  puts $channel [format "%-14s %10s  %s" kind slack path]
  dict for {kind worst} $worst_of {
    lassign $worst slack from to
    puts $channel [format "%-14s %10.1f  %s -> %s" $kind $slack $from $to]
    figure boundary $check $kind [format %.1f $slack] $from -> $to
  }
  puts $channel ""
  puts $channel [format "%10s  %-8s  %-8s  %s" slack from to path]
  puts $channel [join [lrange $rows 0 29] \n]
  close $channel
  if {![llength $rows]} {
    fail input "no $check path crosses a slice edge"
  }
  report_checks -through [concat $slice_inputs $slice_outputs] -path_delay $side \
    -fields {slew cap fanout} >> $file
}

# A handshake that turns round in the top within one cycle leaves a slice
# and comes back into one. Since the tenth build's RTL the top has none (a
# slice's lkp_valid no longer waits for its lkp_ready), so none is a figure;
# the boundary paths above show that the slices' pins are timed.
set path_ends [find_timing_paths -through $slice_outputs -through $slice_inputs \
  -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $path_ends]} {
  set worst [lindex $path_ends 0]
  figure round_trip setup [format %.1f [get_property $worst slack]] \
    [get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]
} else {
  figure round_trip setup none
}
unset -nocomplain path_ends worst
report_checks -through $slice_outputs -through $slice_inputs -path_delay max \
  -fields {slew cap fanout} > $report_dir/round_trip.rpt

# CLOCK ARRIVAL
# The rising edge at every clk register, midway between its early and late
# arrival, which undoes the symmetric derates. Clock gates are no sinks, and
# the macros' clock pins are listed apart.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  fail input "[llength $unclocked] registers with no clock, first [lindex $unclocked 0]"
}

set arrivals {}
set macro_arrivals {}
set missing {}
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    lappend missing $name
    continue
  }
  set arrival [sta::time_sta_ui [expr {([$late arrival] + [$early arrival]) / 2}]]
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend macro_arrivals $name $arrival
  } else {
    dict lappend arrivals [level_of $name] $arrival
  }
}
if {[llength $missing]} {
  fail input "[llength $missing] clk registers with no arrival, first [lindex $missing 0]"
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set channel [open $report_dir/skew.rpt w]
puts $channel [format "%-10s %9s %9s %9s %9s %9s" group registers earliest latest mean spread]
set all_values {}
set slice_values {}
foreach level [concat top $slices] {
  if {![dict exists $arrivals $level]} {
    fail input "no clk register in $level"
    continue
  }
  set values [dict get $arrivals $level]
  lappend all_values {*}$values
  if {$level ne "top"} {
    lappend slice_values {*}$values
  }
  puts $channel [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f" $level [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] [spread $values]]
}

if {[llength $slice_values] && [dict exists $arrivals top]} {
  set total [spread $all_values]
  set inside_slice [tcl::mathfunc::max {*}[lmap slice $slices {
    expr {[dict exists $arrivals $slice] ? [spread [dict get $arrivals $slice]] : 0}}]]
  set offset [expr {[mean $slice_values] - [mean [dict get $arrivals top]]}]
  set shares [dict create slice $inside_slice top [spread [dict get $arrivals top]] boundary [expr {abs($offset)}]]

  puts $channel ""
  puts $channel [format "%-22s %8.1f ps, limit %.0f" "flat skew" $total $skew_limit]
  set words {}
  dict for {share value} $shares {
    set budget [dict get $skew_budget $share]
    puts $channel [format "%-22s %8.1f ps, share %.0f%s" "$share share" $value $budget \
      [expr {$value > $budget ? ", over" : ""}]]
    lappend words $share [format %.1f/%.0f $value $budget]
  }
  puts $channel [format "%-22s %8.1f ps" "slice mean - top mean" $offset]
  figure skew [format %.1f $total] limit [format %.0f $skew_limit] {*}$words
  if {$total > $skew_limit} {
    fail skew "clk skew [format %.1f $total] ps over $skew_limit ps"
  }

  puts $channel ""
  puts $channel [format "%-44s %9s %12s" "macro clock pin" arrival "from mean"]
  set register_mean [mean $all_values]
  set offsets {}
  foreach {name arrival} $macro_arrivals {
    lappend offsets [expr {$arrival - $register_mean}]
    puts $channel [format "%-44s %9.1f %12.1f" $name $arrival [lindex $offsets end]]
  }
  if {[llength $offsets]} {
    figure macros [llength $offsets] clock pins [format %.1f [tcl::mathfunc::min {*}$offsets]] \
      to [format %.1f [tcl::mathfunc::max {*}$offsets]] ps from the registers' mean
  } else {
    fail input "no macro clock pin on clk"
  }
}
close $channel

# RESULT
foreach failure $failures {
  figure fail {*}$failure
}
if {[llength $failures]} {
  figure result FAIL
  exit 1
}
figure result PASS
