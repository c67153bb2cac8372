# SETTINGS
FLOW_THREADS ?= 8
SLICE_THREADS ?= $(FLOW_THREADS)
TOP_THREADS ?= $(FLOW_THREADS)
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*
FLOW_STAMPS := build/flow/stamps
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Each level keeps its results, logs and reports one folder deep, where the
# sign-off configurations look for them.
level_dirs = WORK_HOME=$(CURDIR)/$(1) ATC_LEVEL_DIR=$(CURDIR)/$(1) \
  RESULTS_DIR=$(CURDIR)/$(1)/results LOG_DIR=$(CURDIR)/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/$(1)/reports OBJECTS_DIR=$(CURDIR)/$(1)/objects

SLICE_DIR := build/atc_slice
SLICE_RESULTS := $(SLICE_DIR)/results
SLICE_ORFS := $(ORFS) NUM_CORES=$(SLICE_THREADS) DESIGN_CONFIG=$(CURDIR)/flow/atc_slice.mk $(call level_dirs,$(SLICE_DIR))
TOP_DIR := build/atc_top
TOP_RESULTS := $(TOP_DIR)/results
TOP_ORFS := $(ORFS) NUM_CORES=$(TOP_THREADS) DESIGN_CONFIG=$(CURDIR)/flow/atc_top.mk $(call level_dirs,$(TOP_DIR)) \
  ATC_SLICE_VIEWS=$(CURDIR)/$(SLICE_DIR)/views

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs changes, so a stage
# reruns after a real edit and not after a checkout or a touch. The SDC belongs
# to the floorplan, which reads it afresh in place of the copy from synthesis.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

COMMON_RTL := rtl/common/atc_pkg.sv $(filter-out rtl/common/atc_pkg.sv,$(wildcard rtl/common/*.sv))
SLICE_RTL := $(COMMON_RTL) $(wildcard rtl/slice/*.sv)
TOP_RTL := $(SLICE_RTL) $(wildcard rtl/top/*.sv)

# Each level has its own stamps, so that an edit made for one level alone
# does not rebuild the other. The floorplan stamp covers what floorplan.py
# writes for the level, not the script, since the script serves both levels.
# The optional files are listed by the shell, since make expands a recipe
# before its first line runs: on a clean build they were left out, and the
# next make saw a new stamp and built the top again from its floorplan.
define floorplan_stamp
	@mkdir -p $(@D)
	@sha256sum $(2) $(1)/floorplan.tcl $(1)/floorplan.mk $$(ls $(1)/root_gates.tcl $(1)/channels.tcl 2>/dev/null) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SLICE_FLOORPLAN_INPUTS := constraints/atc_slice.sdc flow/scan_swap.tcl flow/atc_slice_pdn.tcl
TOP_FLOORPLAN_INPUTS := constraints/atc_top.sdc flow/scan_swap.tcl flow/top_scan_swap.tcl flow/atc_top_pdn.tcl flow/top_fastroute.tcl
CTS_INPUTS := flow/cts_pre.tcl flow/cts_post.tcl flow/clock_balance.tcl

$(FLOW_STAMPS)/slice-synth.sha: $(SLICE_RTL) flow/synth.tcl flow/atc_slice.mk FORCE
	$(content_stamp)
$(FLOW_STAMPS)/slice-floorplan.sha: $(SLICE_RESULTS)/1_synth.odb flow/floorplan.py $(SLICE_FLOORPLAN_INPUTS) FORCE
	python3 flow/floorplan.py slice $(SLICE_RESULTS)/1_synth.odb $(SLICE_DIR) > /dev/null
	$(call floorplan_stamp,$(SLICE_DIR),$(SLICE_FLOORPLAN_INPUTS))
$(FLOW_STAMPS)/slice-place.sha: flow/global_connect.tcl flow/scan_stitch.tcl FORCE
	$(content_stamp)
$(FLOW_STAMPS)/slice-cts.sha: $(CTS_INPUTS) FORCE
	$(content_stamp)
$(FLOW_STAMPS)/slice-eco.sha: flow/eco.tcl flow/eco_orfs.mk flow/timing_report.tcl FORCE
	$(content_stamp)
$(FLOW_STAMPS)/top-synth.sha: $(TOP_RTL) flow/synth.tcl flow/atc_top.mk FORCE
	$(content_stamp)
$(FLOW_STAMPS)/top-floorplan.sha: $(TOP_RESULTS)/1_synth.odb flow/floorplan.py $(TOP_FLOORPLAN_INPUTS) $(FLOW_STAMPS)/top-views.sha FORCE
	python3 flow/floorplan.py top $(TOP_RESULTS)/1_synth.odb $(TOP_DIR) --slice-lef $(SLICE_DIR)/views/atc_slice.lef > /dev/null
	$(call floorplan_stamp,$(TOP_DIR),$(TOP_FLOORPLAN_INPUTS))
$(FLOW_STAMPS)/top-place.sha: flow/global_connect.tcl flow/scan_stitch.tcl flow/top_post_global_place.tcl flow/top_port_buffers.tcl flow/legalizer_reach.tcl FORCE
	$(content_stamp)
$(FLOW_STAMPS)/top-cts.sha: $(CTS_INPUTS) flow/top_cts_pre.tcl flow/legalizer_reach.tcl FORCE
	$(content_stamp)
$(FLOW_STAMPS)/top-route.sha: flow/grt_pre.tcl flow/top_channels.tcl flow/legalizer_reach.tcl flow/top_drt_pre.tcl FORCE
	$(content_stamp)
$(FLOW_STAMPS)/top-eco.sha: flow/eco.tcl flow/top_channels.tcl flow/eco_orfs.mk flow/timing_report.tcl FORCE
	$(content_stamp)
$(FLOW_STAMPS)/abstract.sha: flow/abstract.tcl FORCE
	$(content_stamp)

.PHONY: FORCE
FORCE:

# PARTITION
$(SLICE_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/slice-synth.sha
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) synth
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_synth.v
	grep -E "cells$$|Chip area" $(SLICE_DIR)/reports/synth_stat.txt

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(FLOW_STAMPS)/slice-floorplan.sha
	cp constraints/atc_slice.sdc $(SLICE_RESULTS)/1_synth.sdc
	$(SLICE_ORFS) clean_floorplan
	$(SLICE_ORFS) floorplan

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/slice-place.sha
	$(SLICE_ORFS) clean_place
	$(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE_RESULTS)/3_6_place_repair_timing.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_ORFS) place place_repair_timing

# The tree starts from the repaired placement, not the stock flow's copy of
# detailed placement.
$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_6_place_repair_timing.odb $(FLOW_STAMPS)/slice-cts.sha
	cp $(SLICE_RESULTS)/3_6_place_repair_timing.odb $(SLICE_RESULTS)/3_place.odb
	$(SLICE_ORFS) clean_cts
	$(SLICE_ORFS) do-cts

# The post-route ECO repairs the last timing and slew misses on the routed
# database (the stock flow's 5_3_fillcell.odb) and writes the result in place
# of the plain route. It is a stage of its own, so that an edit to the ECO
# does not route the level again. The stock flow's copy of the plain route
# under the final name is removed, so that it is never taken for the ECO's.
$(SLICE_RESULTS)/5_3_fillcell.odb: $(SLICE_RESULTS)/4_cts.odb
	$(SLICE_ORFS) clean_route
	$(SLICE_ORFS) do-route
	rm -f $(SLICE_RESULTS)/5_route.odb

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_3_fillcell.odb $(FLOW_STAMPS)/slice-eco.sha
	$(SLICE_ORFS) ATC_ECO_OUT=5_route.odb do-atc-eco

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/5_route.odb
	$(SLICE_ORFS) clean_finish
	$(SLICE_ORFS) do-finish
	$(SLICE_ORFS) do-gds

# One run a corner, the three side by side.
$(SLICE_DIR)/views/atc_slice.lef: $(SLICE_RESULTS)/6_final.gds $(FLOW_STAMPS)/abstract.sha
	status=0; pids=; \
	for corner in slow typical fast; do \
	  $(SLICE_ORFS) ATC_ABSTRACT_DB=6_final.odb ATC_VIEW_CORNER=$$corner do-atc-abstract & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_DIR)/views/atc_slice.gds

.PHONY: slice-synth slice-floorplan slice-gp slice-place slice-cts slice-route slice-final slice-abstract
slice-synth: $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-gp: $(SLICE_RESULTS)/3_3_place_gp.odb
slice-place: $(SLICE_RESULTS)/3_6_place_repair_timing.odb
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_RESULTS)/6_final.gds
slice-abstract: $(SLICE_DIR)/views/atc_slice.lef

# TOP
# An early top run may take the partition's views as they stand, with
# TOP_SLICE_VIEW empty. New views rerun the top from its floorplan.
TOP_SLICE_VIEW ?= $(SLICE_DIR)/views/atc_slice.lef
$(FLOW_STAMPS)/top-views.sha: $(TOP_SLICE_VIEW) FORCE
	@mkdir -p $(@D)
	@sha256sum $(SLICE_DIR)/views/atc_slice.lef $(SLICE_DIR)/views/atc_slice_*.lib $(SLICE_DIR)/views/atc_slice_latency_*.txt > $@.new 2>/dev/null || true
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis takes the partition as a black box from the placed partition's
# timing view, so that the top's netlist exists without a routed slice.
SLICE_PLACED_VIEWS := $(SLICE_DIR)/views-placed
$(SLICE_PLACED_VIEWS)/atc_slice_slow.lib: $(SLICE_RESULTS)/3_6_place_repair_timing.odb $(FLOW_STAMPS)/abstract.sha
	status=0; pids=; \
	for corner in slow fast; do \
	  $(SLICE_ORFS) ATC_ABSTRACT_DB=3_6_place_repair_timing.odb ATC_VIEW_CORNER=$$corner ATC_VIEWS_DIR=$(CURDIR)/$(SLICE_PLACED_VIEWS) do-atc-abstract & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status

$(TOP_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/top-synth.sha | $(SLICE_PLACED_VIEWS)/atc_slice_slow.lib
	$(TOP_ORFS) ATC_SLICE_VIEWS=$(CURDIR)/$(SLICE_PLACED_VIEWS) clean_synth
	$(TOP_ORFS) ATC_SLICE_VIEWS=$(CURDIR)/$(SLICE_PLACED_VIEWS) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v
	grep -E "cells$$|Chip area" $(TOP_DIR)/reports/synth_stat.txt

# The synthesized database takes the partition's abstract from the LEF that it
# is written with, and the floorplan keeps it. It is written again here from
# the routed partition's LEF, since the placed one leaves 0.62 um of the pin
# edge unobstructed.
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(FLOW_STAMPS)/top-floorplan.sha $(FLOW_STAMPS)/top-views.sha
	$(TOP_ORFS) do-1_synth
	cp constraints/atc_top.sdc $(TOP_RESULTS)/1_synth.sdc
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) floorplan

$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/top-place.sha
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) place place_repair_timing

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_6_place_repair_timing.odb $(FLOW_STAMPS)/top-cts.sha
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) do-cts

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/4_cts.odb $(FLOW_STAMPS)/top-route.sha
	$(TOP_ORFS) clean_route
	$(TOP_ORFS) do-route
	rm -f $(TOP_RESULTS)/5_route.odb

# The top's ECO takes two more passes on its own routes for slew and for what
# is left of setup and hold. The second pass routes again the nets beside its
# changes, which can push one of them over the slew limit, and the third reads
# and repairs that.
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(FLOW_STAMPS)/top-eco.sha
	$(TOP_ORFS) ATC_ECO_OUT=5_4_eco.odb do-atc-eco
	$(TOP_ORFS) ATC_ECO_IN=5_4_eco.odb ATC_ECO_OUT=5_5_eco.odb ATC_ECO_PASS=routed do-atc-eco
	$(TOP_ORFS) ATC_ECO_IN=5_5_eco.odb ATC_ECO_OUT=5_route.odb ATC_ECO_PASS=routed do-atc-eco

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) clean_finish
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds

# One run a corner, the three side by side: each takes over two hours on the
# top.
$(TOP_DIR)/views/atc_top.lef: $(TOP_RESULTS)/6_final.gds $(FLOW_STAMPS)/abstract.sha
	status=0; pids=; \
	for corner in slow typical fast; do \
	  $(TOP_ORFS) ATC_ABSTRACT_DB=6_final.odb ATC_VIEW_CORNER=$$corner do-atc-abstract & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-abstract
top-abstract: $(TOP_DIR)/views/atc_top.lef
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_6_place_repair_timing.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds

# BUMP FEED POINTS
# The IR check's bump model follows the top's power grid, so it is written
# again from every new top floorplan.
.PHONY: top-bumps
top-bumps: $(TOP_RESULTS)/2_floorplan.odb
	python3 flow/bumps.py $(TOP_RESULTS)/2_floorplan.odb signoff/atc_top.bumps.toml

# CHECKS
.PHONY: flow-check floorplan-check timing-report
flow-check: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_ORFS) ATC_CHECK_DB=3_3_place_gp.odb do-atc-flow-check

floorplan-check: $(SLICE_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_6_place_repair_timing.odb
	python3 scripts/check_floorplan.py slice $(SLICE_RESULTS)/3_6_place_repair_timing.odb
	python3 scripts/check_floorplan.py top $(TOP_RESULTS)/3_6_place_repair_timing.odb

# The routed top's north and south port wires: M7 alone over the partitions
# and no port wire in a channel.
.PHONY: port-wires-check
port-wires-check: $(TOP_RESULTS)/6_final.gds
	python3 scripts/check_floorplan.py top $(TOP_RESULTS)/6_final.odb --ports-only --routed

timing-report: $(SLICE_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_6_place_repair_timing.odb
	$(SLICE_ORFS) ATC_REPORT_DB=3_6_place_repair_timing.odb do-atc-timing
	$(TOP_ORFS) ATC_REPORT_DB=3_6_place_repair_timing.odb do-atc-timing

# PICTURES
.PHONY: layout-pictures
layout-pictures: $(SLICE_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_6_place_repair_timing.odb
	python3 flow/layout_picture.py $(SLICE_RESULTS)/3_6_place_repair_timing.odb runs/atc_slice_placed.png --width 700
	python3 flow/layout_picture.py $(TOP_RESULTS)/3_6_place_repair_timing.odb runs/atc_top_placed.png --width 800

# HAND-OFF VIEWS
# One folder a level: database, layout, netlist, parasitics at SS, TT and FF
# and the constraints of func and shift as the sign-off run wrote them (their
# budgets resolved to a register, so they need no procedure of the sign-off
# command), abstract and timing views. The reports folder holds each level's
# IR drop report from its sign-off run, the top's worst drop instances and
# the flat power ratio, power breakdown and IR sum reports, so those checks
# must have run. MANIFEST.txt
# lists every file with the target that wrote it and the commit.
HANDOFF := build/handoff
.PHONY: handoff
handoff: $(SLICE_DIR)/views/atc_slice.lef $(TOP_DIR)/views/atc_top.lef ir-map
	rm -rf $(HANDOFF)
	for level in atc_slice atc_top; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp build/$$level/results/6_final.odb $(HANDOFF)/$$level/$$level.odb; \
	  cp build/$$level/results/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp build/$$level/results/6_final.v $(HANDOFF)/$$level/$$level.v; \
	  for corner in SS TT FF; do \
	    cp build/signoff/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef; \
	  done; \
	  for mode in func shift; do \
	    cp build/signoff/$$level/timing/$$mode/SS/effective.sdc $(HANDOFF)/$$level/$${level}_$$mode.sdc; \
	  done; \
	  cp build/$$level/views/$$level.lef build/$$level/views/$${level}_*.lib $(HANDOFF)/$$level/; \
	done
	cp $(SLICE_DIR)/views/atc_slice_latency_*.txt $(HANDOFF)/atc_slice/
	mkdir -p $(HANDOFF)/reports
	for level in atc_slice atc_top; do \
	  for rail in VDD VSS; do \
	    cp build/signoff/$$level/ir/$$rail.log $(HANDOFF)/reports/$${level}_ir_$$rail.log; \
	  done; \
	done
	cp build/power/power-ratio.txt build/power/power-breakdown.txt build/static/ir-sum.txt build/static/ir-map.txt $(HANDOFF)/reports/
	@python3 scripts/handoff_manifest.py $(HANDOFF) > $(HANDOFF)/MANIFEST.txt; status=$$?; tail -n 1 $(HANDOFF)/MANIFEST.txt; exit $$status

# Each level's LEF read into OpenROAD, its Liberty views into OpenSTA and its
# GDS into KLayout, from the hand-off folder.
.PHONY: handoff-readback
handoff-readback:
	@mkdir -p build/static
	@status=0; for level in atc_slice atc_top; do \
	  python3 scripts/handoff_readback.py $$level $(HANDOFF) || status=1; \
	done > build/static/handoff-readback.txt; cat build/static/handoff-readback.txt; exit $$status
