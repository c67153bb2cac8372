# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold, with its test
# enable on scan_en. Chains are stitched later, so each scan input takes the
# flop's own output for now, which loads the pin like a chain neighbour would.
# A flop keeps the fence group that the floorplan gave it.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 1 "scan swap: no scan_en net in [$block getName]"
}

set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

foreach inst $plain_flops {
  regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive threshold
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm SE] connect $scan_enable
  if {$output ne "NULL"} {
    [$scan_flop findITerm QN] connect $output
    [$scan_flop findITerm SI] connect $output
  } else {
    [$scan_flop findITerm SI] connect $data
  }
}
utl::info FLW 2 "scan swap: [llength $plain_flops] flops now SDFH"
