# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off here and hung back on
# their gate's net once the register tree is built.
global atc_sram_clocks
set atc_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 30 "cts: SRAM [$inst getName] has no clock net"
  }
  lappend atc_sram_clocks [list $inst [$pin getNet]]
  $pin disconnect
}
utl::info FLW 31 "cts: [llength $atc_sram_clocks] SRAM clock pins taken off"

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5
# and above, which have 12 to 19.
set_wire_rc -clock -layer M5
