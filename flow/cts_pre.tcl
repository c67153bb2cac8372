# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off here and hung back on
# their gate's net once the register tree is built.
global atc_sram_clocks atc_sram_gates
set atc_sram_clocks {}
set atc_sram_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 30 "cts: SRAM [$inst getName] has no clock net"
  }
  lappend atc_sram_clocks [list $inst [$pin getNet]]

  # The wrapper's clock gate is placed by its enable logic, up to 80 um
  # away. An ICGx1 then drives that wire with a 500 ps slew, so the gate is
  # moved beside the clock pin, on the logic side of the macro.
  set gate ""
  foreach other [[$pin getNet] getITerms] {
    if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
      set gate [$other getInst]
    }
  }
  if {$gate eq ""} {
    utl::error FLW 33 "cts: SRAM [$inst getName] is not clocked by its own gate"
  }
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set macro [$inst getBBox]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
    set x [expr {[$macro xMin] - int(3.0 * $scale)}]
  } else {
    set x [expr {[$macro xMax] + int(2.0 * $scale)}]
  }
  $gate setLocation $x [$pin_box yMin]
  $gate setPlacementStatus PLACED
  $pin disconnect

  # The gate leaves the tree as well. With no sink behind it, the tree
  # builder's latency balance put 14 delay buffers ahead of it, and the
  # SRAM was clocked 450 ps after the registers.
  [$gate findITerm CLK] disconnect
  lappend atc_sram_gates $gate
}
utl::info FLW 31 "cts: [llength $atc_sram_clocks] SRAM clock pins taken off"

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5
# and above, which have 12 to 19.
set_wire_rc -clock -layer M5
