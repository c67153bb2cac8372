# SRAM CLOCK PINS
global atc_sram_clocks
foreach entry $atc_sram_clocks {
  lassign $entry inst net
  [$inst findITerm clk] connect $net
}
utl::info FLW 32 "cts: [llength $atc_sram_clocks] SRAM clock pins hung back on"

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

# TIMING REPAIR
# Repair swapped clock buffers to SLVT in the first pass, which moved the
# fast corner's arrivals apart, so the tree's cells are kept as built.
set clock_cells 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^(BUF|ICG|INV)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr clock_cells
    }
  }
}
utl::info FLW 34 "cts: $clock_cells clock tree cells kept as built"
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
