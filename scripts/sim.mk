# SCAN FLUSH AND RESET SIMULATION
PYTHON ?= python3
SCAN_NETLIST_SLICE ?= $(SLICE_RESULTS)/6_final.v
SCAN_NETLIST_TOP ?= $(TOP_RESULTS)/6_final.v
RESET_NETLIST_SLICE ?= $(SCAN_NETLIST_SLICE)
RESET_NETLIST_TOP ?= $(SCAN_NETLIST_TOP)

.PHONY: scan-flush-slice scan-flush-top reset-sim reset-sim-rtl

scan-flush-slice:
	$(PYTHON) scripts/scan_flush.py --top atc_slice --work build/sim/scan/atc_slice $(SCAN_NETLIST_SLICE)

# The top is flushed flat, through the slice netlist of every u_slice.
scan-flush-top:
	$(PYTHON) scripts/scan_flush.py --top atc_top --work build/sim/scan/atc_top $(SCAN_NETLIST_TOP) $(SCAN_NETLIST_SLICE)

reset-sim:
	$(PYTHON) scripts/reset_sim.py --work build/sim/reset slice top \
	  slice=$(RESET_NETLIST_SLICE) top=$(RESET_NETLIST_TOP),$(RESET_NETLIST_SLICE)

reset-sim-rtl:
	$(PYTHON) scripts/reset_sim.py --work build/sim/reset slice top
