# MODE, CORNER AND PARASITICS
# Placement estimates at the slow corner in functional mode unless a mode,
# a corner or an extracted SPEF is named.
set mode func
if {[info exists ::env(ATC_REPORT_MODE)] && $::env(ATC_REPORT_MODE) ne ""} {
  set mode $::env(ATC_REPORT_MODE)
}
set corner slow
if {[info exists ::env(ATC_REPORT_CORNER)] && $::env(ATC_REPORT_CORNER) ne ""} {
  set corner $::env(ATC_REPORT_CORNER)
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set database $::env(ATC_REPORT_DB)
if {[file pathtype $database] ne "absolute"} {
  set database $::env(RESULTS_DIR)/$database
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set extracted [expr {[info exists ::env(ATC_REPORT_SPEF)] && $::env(ATC_REPORT_SPEF) ne ""}]
if {$extracted} {
  read_spef $::env(ATC_REPORT_SPEF)
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set ::SIGNOFF_MODE $mode
read_sdc $::env(ATC_SDC)

# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, so in shift
# mode scan_en is freed again, as flat timing does, to keep the gated
# registers timed.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# A load set by the SDC after the parasitics is timed wrongly until they are
# read again.
if {$extracted} {
  read_spef $::env(ATC_REPORT_SPEF)
}

# SUMMARY
set wns [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set hold_failing [llength [find_timing_paths -path_delay min -slack_max 0.0 \
  -group_path_count 100000 -endpoint_path_count 1]]
puts [format "wns %.1f ps" [expr {min(0, $wns) * 1e12}]]
puts [format "tns %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts [format "hold %.1f ps" [expr {$hold * 1e12}]]
puts [format "worst setup slack %.1f ps" [expr {$wns * 1e12}]]
puts [format "hold %s %s: worst %.1f ps, %d endpoints failing" $mode $corner [expr {$hold * 1e12}] $hold_failing]
if {[info exists ::env(ATC_REPORT_SUMMARY_ONLY)] && $::env(ATC_REPORT_SUMMARY_ONLY)} {
  exit
}

# WORST ENDPOINTS BY UNIT
# The unit is the instance path of the endpoint down to its register, so
# flattened names such as u_ingress_tx.stage3_q group together.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return "port [regsub {\[.*} $name {}]"
  }
  set parts [split [regsub {[\[$/].*} $name {}] .]
  return [join [lrange $parts 0 end-1] .]
}
set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0]
array set worst {}
array set count {}
array set example {}
foreach path $paths {
  set slack [get_property $path slack]
  set unit [unit_of [get_property $path endpoint]]
  if {$unit eq ""} {
    set unit "(top level)"
  }
  incr count($unit)
  if {![info exists worst($unit)] || $slack < $worst($unit)} {
    set worst($unit) $slack
    set example($unit) "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
}
puts "failing endpoints by unit (slack ps, count, worst path)"
foreach unit [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : 1}}}} [array names worst]] {
  puts [format "  %-40s %8.1f %6d  %s" $unit $worst($unit) $count($unit) $example($unit)]
}

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
