# VIEW CORNER
# One corner a session, because with several loaded the fast view takes the
# slow clock-to-output and hides hold misses at the top.
set corner $::env(ATC_VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(ATC_ABSTRACT_DB)

# CONSTRAINTS
# Flow mode keeps the scan arcs, and the clock port stays undriven.
set ::atc_abstract 1
read_sdc $::env(ATC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# VIEWS
set views $::env(ATC_LEVEL_DIR)/views
write_timing_model $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
