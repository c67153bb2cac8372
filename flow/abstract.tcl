# VIEW CORNER
# One corner a session, because with several loaded the fast view takes the
# slow clock-to-output and hides hold misses at the top.
set corner $::env(ATC_VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(ATC_ABSTRACT_DB)

# CONSTRAINTS
# Flow mode keeps the scan arcs, and the clock port stays undriven. A database
# with a built tree gives the view its own clock latency.
set routed [string match 6_* $::env(ATC_ABSTRACT_DB)]
set ::atc_abstract 1
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(ATC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# The extraction reaches the timer only through a SPEF. Read straight after
# extract_parasitics, every driver was left without parasitics, and the
# views of the third slice came out 97 ps short on clock latency.
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/abstract_$corner.spef
  write_spef $spef
  read_spef $spef
  report_parasitic_annotation
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
set views $::env(ATC_LEVEL_DIR)/views
if {[info exists ::env(ATC_VIEWS_DIR)] && $::env(ATC_VIEWS_DIR) ne ""} {
  set views $::env(ATC_VIEWS_DIR)
}
write_timing_model $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}

# CLOCK LATENCY
# The top delays its own leaf nets to this mean arrival at the partition's
# registers, counted from the partition's clock pin.
if {$routed} {
  set latency [open $views/$::env(DESIGN_NAME)_latency_$corner.txt w]
  puts $latency [format %.1f [mean_clock_arrival clk]]
  close $latency
}
