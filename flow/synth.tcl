source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# GENERIC SYNTHESIS
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# CLOCK GATES
# Every register group of eight or more that shares an enable gets one ICG.
# Smaller groups keep their enable as a mux, because a gate and its branch
# of the tree cost more than they save, and each branch is one more for the
# tree builder to balance. clockgate ties the test enable low, so each new
# gate is then hung on scan_en for shift.
set gate_cell ICGx1_ASAP7_75t_R
set kept_gates [tee -q -s result.string select -list t:$gate_cell]

# clockgate passes over registers whose synchronous reset overrides their
# enable. Where ATC_GATE_RESET_GROUPS is set, these are rewritten with the
# enable over the reset, the enable widened to (enable or reset), so that
# they get a gate like any other group.
if {[env_var_equals ATC_GATE_RESET_GROUPS 1]} {
  set other_types {}
  foreach pattern {$_DFF_?_ $_DFFE_??_ $_DFF_???_ $_DFFE_????_ $_ALDFF_??_ $_ALDFFE_???_
                   $_DFFSR_???_ $_DFFSRE_????_ $_SDFF_???_ $_SDFFCE_????_ $_SR_??_
                   $_DLATCH_?_ $_DLATCH_???_ $_DLATCHSR_???_} {
    lappend other_types -cell $pattern 01
  }
  dfflegalize {*}$other_types
  opt_merge
  opt_clean
}
clockgate -pos $gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 8
set new_gates 0
foreach gate [tee -q -s result.string select -list t:$gate_cell] {
  if {[lsearch -exact $kept_gates $gate] >= 0} {
    continue
  }
  lassign [split $gate /] module cell
  connect -port $cell SE scan_en $module/$cell
  incr new_gates
}
puts "Inferred clock gates: $new_gates"

# MAPPING
# The first threshold of ASAP7_USE_VT maps the netlist. The others are left
# to timing repair, which keeps the SLVT share low.
set map_dont_use $lib_dont_use_args
foreach vt_tag {L SL} {
  if {$vt_tag ne $::env(PRIMARY_VT_TAG)} {
    lappend map_dont_use -dont_use *_ASAP7_75t_$vt_tag
  }
}
if {[env_var_exists_and_non_empty ADDER_MAP_FILE]} {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$map_dont_use
opt
setundef -zero
set abc_map_args [list -script $abc_script {*}$lib_args {*}$map_dont_use \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)]
abc {*}$abc_map_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS AND NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
