# The global router moves a port wire sideways where the spine's edge is
# crowded, and the channel between the upper partitions, open below M7, served
# it as one more column (rx_rsp_attr[1] on M5). No net of the design needs that
# channel, so its layers below M7 get no capacity up to the die edge. The lower
# channel keeps them for the clock and reset nets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set upper {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "atc_slice"} {
    lappend upper [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax]]
  }
}
if {[llength $upper] == 4} {
  set upper [lrange [lsort -integer -index 1 -decreasing $upper] 0 1]
  set upper [lsort -integer -index 0 $upper]
  set channel [list [expr {[lindex $upper 0 2] / double($dbu)}] [expr {[lindex $upper 0 1] / double($dbu)}] \
    [expr {[lindex $upper 1 0] / double($dbu)}] [expr {[[$block getDieArea] yMax] / double($dbu)}]]
  foreach layer {M2 M3 M4 M5 M6} {
    set_global_routing_region_adjustment $channel -layer $layer -adjustment 1.0
  }
  utl::info FLW 39 "grt: no capacity below M7 in the upper channel [format {%.2f %.2f %.2f %.2f} {*}$channel]"
}
