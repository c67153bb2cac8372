# Josselin-ATC build and check targets. build/ may be a link to a cache folder.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
export TMPDIR ?= /tmp

.PHONY: all ci model sim test-model bench-signoff reset-race sim-clock-probe sim-slice-fill early-slice early-top floorplan-slice clean signoff signoff-slice signoff-top own-checks

all: bench-signoff

-include model/murphi/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include scripts/sim.mk
-include scripts/power.mk
-include scripts/static.mk

# REFERENCE MODEL
test-model:
	$(PYTHON) -m pytest -q tests/model tests/scan tests/reset tests/slice tests/sram tests/power tests/static

# SIGN-OFF, SOURCES ONLY
bench-signoff:
	$(SIGNOFF) run signoff/atc_slice.toml --only lock,design,bench,mutants,coverage
	$(SIGNOFF) run signoff/atc_top.toml --only lock,design,bench,mutants,coverage

# LOCAL BENCH
# sim-clock-probe runs the idle case with the slices' clock pins probed, which
# only the RTL allows: every slice's clock must stop once its hold-off has run.
sim:
	bash tb/run_bench.sh

sim-clock-probe:
	BENCH_BUILD=$(CURDIR)/build/tb-probe BENCH_DEFINES=+define+ATC_SLICE_CLOCK_PROBE bash tb/run_bench.sh "+test=idle"

# SLICE FILL INTAKE
# A slice alone at MISSQ_DEPTH 8 and 16. Inside the top the walker arbiter
# passes only fills for walks taken on miss_, so the slice's own drops are
# driven from its ports here.
sim-slice-fill:
	bash tb/slice/run_slice_fill.sh 8 16

# REGISTER PORT RESET RACE
# Formal check of cfg_rst_n reaching each load of the register port one
# cfg_clk edge apart.
reset-race:
	$(PYTHON) scripts/reset_race.py --work build/reset_race

# EARLY SIGN-OFF AND FLOORPLAN TARGETS
early-slice: slice-place
	$(SIGNOFF) run signoff/atc_slice.toml --early $(SLICE_RESULTS)/3_6_place_repair_timing.odb

early-top: top-synth
	$(SIGNOFF) run signoff/atc_top.toml --early $(TOP_RESULTS)/1_synth.v

floorplan-slice: slice-place
	$(PYTHON) scripts/check_floorplan.py slice $(SLICE_RESULTS)/3_6_place_repair_timing.odb

# CONTINUOUS INTEGRATION
ci: test-model reset-race sim-clock-probe sim-slice-fill bench-signoff flow-check floorplan-slice early-slice early-top

# FULL SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command at each level,
# then the project's own checks, which read the top's sign-off netlist and
# SPEF. Each step runs whatever the one before gave, so that every check runs
# after a miss, and the target fails if any step failed; its failures are the
# next work. The slice's sign-off runs beside the top's build, from the
# command itself rather than make, so that only one make reads and writes the
# content stamps. The top's sign-off reads the slice's own run (its power), so
# signoff-top stops if that run has not been made.
SIGNOFF_CORES ?= 8
SIGNOFF_SLICE_CORES ?= 6
# --record for the closing run
SIGNOFF_FLAGS ?=

signoff-slice: slice-final
	$(SIGNOFF) run signoff/atc_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top: top-final top-bumps
	@test -f build/signoff/atc_slice/report.json || { echo "signoff-top: run make signoff-slice first"; exit 1; }
	$(SIGNOFF) run signoff/atc_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

own-checks: scan-flush-slice scan-flush-top reset-sim sram-enable-check power-ratio power-breakdown \
  flat-timing flat-skew slvt-share utilization ir-sum floorplan-check port-wires-check

# The netlist simulations run beside the sign-off runs, and the checks that
# read the top's sign-off results run side by side after it, each group in
# its own order: the power checks share their simulations, and flat skew
# reuses flat timing's sessions.
signoff_after_top = "sram-enable-check power-ratio power-breakdown" "flat-timing flat-skew" \
  "slvt-share utilization ir-sum floorplan-check port-wires-check"

signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k slice-final slice-abstract || { status=1; echo "signoff: slice build failed"; }; \
	mkdir -p build/signoff; \
	$(SIGNOFF) run signoff/atc_slice.toml -j $(SIGNOFF_SLICE_CORES) $(SIGNOFF_FLAGS) > build/signoff/atc_slice.out 2>&1 & slice_run=$$!; \
	$(MAKE) --no-print-directory -k scan-flush-slice > build/signoff/checks-slice.out 2>&1 & slice_checks=$$!; \
	$(MAKE) --no-print-directory -k top-final top-bumps || { status=1; echo "signoff: top build failed"; }; \
	$(MAKE) --no-print-directory -k scan-flush-top reset-sim > build/signoff/checks-netlist.out 2>&1 & netlist_checks=$$!; \
	wait $$slice_run || { status=1; echo "signoff: signoff-slice failed"; }; \
	cat build/signoff/atc_slice.out; \
	$(MAKE) --no-print-directory -k signoff-top || { status=1; echo "signoff: signoff-top failed"; }; \
	wait $$slice_checks || { status=1; echo "signoff: slice checks failed"; }; \
	wait $$netlist_checks || { status=1; echo "signoff: netlist checks failed"; }; \
	cat build/signoff/checks-slice.out build/signoff/checks-netlist.out; \
	pids=; group=0; \
	for steps in $(signoff_after_top); do \
	  group=$$((group + 1)); \
	  $(MAKE) --no-print-directory -k $$steps > build/signoff/checks-$$group.out 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do \
	  wait $$pid || { status=1; echo "signoff: own checks failed"; }; \
	done; \
	cat build/signoff/checks-[0-9].out; \
	exit $$status

clean:
	rm -rf build/signoff build/tb build/model
