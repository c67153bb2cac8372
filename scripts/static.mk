# SETTINGS
PYTHON ?= python3
STATIC_DIR := build/static
STATIC_SOURCE ?= signoff
FLAT_PERIOD ?=

# Each check keeps its whole output in build/static and prints its last line,
# the summary, and its exit status is the check's.
define static_check
	@mkdir -p $(STATIC_DIR)
	@$(2) > $(STATIC_DIR)/$(1).txt 2>&1; status=$$?; tail -n 1 $(STATIC_DIR)/$(1).txt; exit $$status
endef

.PHONY: flat-timing flat-skew slvt-share utilization ir-sum ir-map static-checks test-static

# FLAT TIMING AND SKEW
# Both read the same four sessions, and the second reuses the first's run
# while its inputs are unchanged. FLAT_PERIOD (ps) tightens clk.
flat_options = --source $(STATIC_SOURCE) $(if $(FLAT_PERIOD),--period $(FLAT_PERIOD))

flat-timing:
	$(call static_check,flat-timing,$(PYTHON) scripts/flat_timing.py --check timing $(flat_options))

flat-skew:
	$(call static_check,flat-skew,$(PYTHON) scripts/flat_timing.py --check skew $(flat_options))

# CELLS AND FLOORPLAN
slvt-share:
	$(call static_check,slvt-share,$(PYTHON) scripts/slvt_share.py --source $(STATIC_SOURCE))

utilization:
	$(call static_check,utilization,$(PYTHON) scripts/check_utilization.py)

# IR DROP
ir-sum:
	$(call static_check,ir-sum,$(PYTHON) scripts/ir_sum.py)

# The top's drop map and its worst instances, from the sign-off run's voltages
ir-map:
	@mkdir -p $(STATIC_DIR)
	$(PYTHON) scripts/ir_map.py build/signoff/atc_top/ir/VDD.voltage.csv VDD --bin 1 --picture runs/atc_top_ir_vdd.png > $(STATIC_DIR)/ir-map.txt
	$(PYTHON) scripts/ir_map.py build/signoff/atc_top/ir/VSS.voltage.csv VSS >> $(STATIC_DIR)/ir-map.txt
	@cat $(STATIC_DIR)/ir-map.txt

# ALL
static-checks:
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) flat-timing flat-skew slvt-share utilization ir-sum

test-static:
	$(PYTHON) -m pytest -q tests/static
