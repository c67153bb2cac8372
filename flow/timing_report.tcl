# SLOW CORNER, FUNCTIONAL MODE
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(ATC_REPORT_DB)
set ::SIGNOFF_MODE func
read_sdc $::env(ATC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SUMMARY
set wns [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "wns %.1f ps" [expr {min(0, $wns) * 1e12}]]
puts [format "tns %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts [format "hold %.1f ps" [expr {$hold * 1e12}]]
puts [format "worst setup slack %.1f ps" [expr {$wns * 1e12}]]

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
