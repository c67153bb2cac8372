# UPPER CHANNEL
source [file join [file dirname [info script]] top_channels.tcl]

# REPAIR BUFFER LIMIT
# The stock repair stops at buffers for 20% of the instances (RSZ-0060), which
# the top's hold repair reached after its first tree. Setup is repaired first,
# and hold then keeps the setup margin of the tree stage (flow/cts_post.tcl).
if {[info commands ::atc_stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::atc_stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    set limit [list -max_buffer_percent $::env(ATC_REPAIR_BUFFER_PERCENT)]
    if {[llength $args] > 0 || ![env_var_exists_and_non_empty ATC_HOLD_SETUP_MARGIN]} {
      ::atc_stock_repair_timing_helper {*}$limit {*}$args
      return
    }
    ::atc_stock_repair_timing_helper {*}$limit -setup
    ::atc_stock_repair_timing_helper {*}$limit -hold -setup_margin $::env(ATC_HOLD_SETUP_MARGIN)
  }
}

source [file join [file dirname [info script]] legalizer_reach.tcl]

# CLOCK GATES
# The tree's clock gates were kept out of repair with the rest of the tree,
# but their enable and scan_en nets still take buffers, which the resizer
# refuses to put in front of a dont_touch load (RSZ-3006 on bus_valid). The
# gates are released here. Every ICG master is dont_use, so repair can
# neither resize nor swap them.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [regexp {^ICG} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    incr released
  }
}
utl::info FLW 37 "grt: $released clock gates released for repair"

# PORT NETS
# A hold buffer put on a port's own net lands at the pin, which for the north
# and south ports is over a partition, and the legalizer inside repair reaches
# only 27 um (DPL-0036 on rx_req_access[0]). The port nets are kept as they
# are, so that repair buffers the input buffer's side in the spine instead.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 38 "grt: $kept port nets kept out of repair"
