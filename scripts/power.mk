# SETTINGS
# Left empty, a level's netlist is its most advanced view: the sign-off
# layout, the flow's 6_final.v, the newest placed database (netlist written
# from it, parasitics estimated from the placement) or 1_synth.v. A SPEF is
# given only together with a Verilog netlist.
PYTHON ?= python3
POWER_DIR := build/power
POWER_TOP_NETLIST ?=
POWER_TOP_SPEF ?=
POWER_SLICE_NETLIST ?=
POWER_SLICE_SPEF ?=

power_views = $(if $(POWER_TOP_NETLIST),--top-netlist $(POWER_TOP_NETLIST)) \
  $(if $(POWER_TOP_SPEF),--top-spef $(POWER_TOP_SPEF)) \
  $(if $(POWER_SLICE_NETLIST),--slice-netlist $(POWER_SLICE_NETLIST)) \
  $(if $(POWER_SLICE_SPEF),--slice-spef $(POWER_SLICE_SPEF))

# Each check keeps its whole output in build/power and prints its last line,
# the summary, and its exit status is the check's.
define power_check
	@mkdir -p $(POWER_DIR)
	@$(2) > $(POWER_DIR)/$(1).txt 2>&1; status=$$?; tail -n 1 $(POWER_DIR)/$(1).txt; exit $$status
endef

.PHONY: sram-enable-check power-ratio

# NETLIST SIMULATION OF THE FLAT DESIGN
sram-enable-check:
	$(call power_check,sram-enable-check,$(PYTHON) scripts/sram_enable_check.py --flat $(power_views))

power-ratio:
	$(call power_check,power-ratio,$(PYTHON) scripts/power_ratio.py $(power_views))

# SPLIT BY KIND OF CELL
# Reads the three runs that power-ratio leaves in build/power/sim, so it
# follows power-ratio.
.PHONY: power-breakdown
power-breakdown:
	$(call power_check,power-breakdown,$(PYTHON) scripts/power_breakdown.py)
