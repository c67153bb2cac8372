export DESIGN_NAME = atc_top
export DESIGN_NICKNAME = atc_top
export PLATFORM = asap7

ATC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ATC_LEVEL_DIR ?= $(ATC_ROOT)/build/atc_top
export ATC_SLICE_VIEWS ?= $(ATC_ROOT)/build/atc_slice/views

# SOURCES AND CONSTRAINTS
# The partition comes from its timing view, whose ports stand in for its RTL.
export VERILOG_FILES ?= $(ATC_ROOT)/rtl/common/atc_pkg.sv \
  $(filter-out %/atc_pkg.sv,$(wildcard $(ATC_ROOT)/rtl/common/*.sv)) \
  $(wildcard $(ATC_ROOT)/rtl/top/*.sv)
export SDC_FILE = $(ATC_ROOT)/constraints/atc_top.sdc
export ATC_SDC = $(SDC_FILE)

# MACROS AND THE HARDENED PARTITION
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(ATC_SLICE_VIEWS)/atc_slice.lef
export ATC_SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LIBS = $(ATC_SRAM_LIBS) $(ATC_SLICE_VIEWS)/atc_slice_slow.lib
export ADDITIONAL_GDS = $(ATC_SLICE_VIEWS)/atc_slice.gds

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ATC_SRAM_LIBS) $(ATC_SLICE_VIEWS)/atc_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ATC_SRAM_LIBS) $(ATC_SLICE_VIEWS)/atc_slice_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ATC_SRAM_LIBS) $(ATC_SLICE_VIEWS)/atc_slice_typical.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(ATC_ROOT)/flow/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
# Registers whose reset overrides their enable are gated too. The partition
# was built and signed off without this, and takes it at its next build.
export ATC_GATE_RESET_GROUPS = 1
# Mapping aims 260 ps under the period. Clock gate enables lose the gate's
# own delay and its branch of the tree, and the ICG's 72 ps setup at SS.
export ABC_CLOCK_PERIOD_IN_PS = 650

# FLOORPLAN
-include $(ATC_LEVEL_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(ATC_LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(ATC_ROOT)/flow/top_scan_swap.tcl
export POST_TAPCELL_TCL = $(ATC_LEVEL_DIR)/root_gates.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(ATC_ROOT)/flow/atc_top_pdn.tcl

# ROUTING LAYERS
# M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(ATC_ROOT)/flow/top_fastroute.tcl
export PRE_DETAIL_ROUTE_TCL = $(ATC_ROOT)/flow/top_drt_pre.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
# With the channels blocked, global placement diverged at the stock step
# limit (GPL-0307), which the placer itself suggests lowering.
export GLOBAL_PLACEMENT_ARGS = -max_phi_coef 1.02
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The placement optimizer ignores fences and moves bus flops out of their
# quarter, so detailed placement stops at legalization.
export ENABLE_DPO = 0
# Cells that global placement left in the channels move out to the spine
# when the channels are blocked, up to the channel's height of 118 um, which
# is past the legalizer's stock reach of 27 um. Later stages get the same
# reach through flow/legalizer_reach.tcl.
export ATC_LEGALIZER_REACH = 500
export DETAIL_PLACEMENT_ARGS = -max_displacement {$(ATC_LEGALIZER_REACH) $(ATC_LEGALIZER_REACH)}

# SUPPLY CONNECTIONS
# Placement and repair add buffers with open supply pins until the next
# global_connect, so each of those steps ends with one.
export POST_GLOBAL_PLACE_TCL = $(ATC_ROOT)/flow/top_post_global_place.tcl
# The first cell of every north and south port goes to the spine edge under
# its pin before resizing.
export PRE_RESIZE_TCL = $(ATC_ROOT)/flow/top_port_buffers.tcl
export POST_RESIZE_TCL = $(ATC_ROOT)/flow/global_connect.tcl
export PRE_DETAIL_PLACE_TCL = $(ATC_ROOT)/flow/legalizer_reach.tcl
export POST_DETAIL_PLACE_TCL = $(ATC_ROOT)/flow/global_connect.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(ATC_ROOT)/flow/legalizer_reach.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(ATC_ROOT)/flow/global_connect.tcl

# REPORTS
export PRE_FINAL_REPORT_TCL = $(ATC_ROOT)/flow/layer_rc.tcl

# CLOCK TREE
# Timing repair runs in POST_CTS_TCL, after the SDC is read again on the
# built tree.
export PRE_CTS_TCL = $(ATC_ROOT)/flow/top_cts_pre.tcl
export POST_CTS_TCL = $(ATC_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
export CTS_CLUSTER_SIZE = 30

# At 60 um a leaf of the register tree gathered 32 sinks over 128 um of
# half-perimeter in the eleventh build, its far pins saw 92 ps at TT, and the
# ECO's split of it moved hold by 26 ps once routed.
export CTS_CLUSTER_DIAMETER = 30

# TIMING REPAIR
export HOLD_SLACK_MARGIN = 10
# Hold repair after the tree and after global routing leaves this much setup
# slack on the path it delays. Setup at SS fell by 36 ps from the tree stage to
# the routed database in the twelfth build (-18.8 to -55.2 ps before the ECO),
# and by 20 ps from global routing.
export ATC_HOLD_SETUP_MARGIN = 30
# Hold repair after the tree takes the RVT delay cells, with the port nets
# kept out of it (flow/cts_post.tcl).
export ATC_HOLD_DELAY_CELLS = */HB*xp67_ASAP7_75t_R
# Hold repair after the first tree needed 6,780 buffers, over the stock limit
# of 20% of the instances.
export ATC_REPAIR_BUFFER_PERCENT = 40
export PRE_GLOBAL_ROUTE_TCL = $(ATC_ROOT)/flow/grt_pre.tcl
export SETUP_SLACK_MARGIN = 0
# Repair works on the worst tenth of the failing endpoints each time, which
# bounds its run time after the tree.
export TNS_END_PERCENT = 10

# POST-ROUTE ECO
# Extra setup margin, in ps, on paths captured across a slice's edge (flat
# timing against the slice's view, seventh build).
export ATC_ECO_BOUNDARY_MARGIN = 22
# Least hold uncertainty, in ps, added at the clk port captures: flat timing's
# port reference against sign-off's (thirteenth build).
export ATC_ECO_FLAT_PORT_OFFSET = 7

include $(ATC_ROOT)/flow/orfs_extra.mk
