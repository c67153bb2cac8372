# Josselin-ATC build and check targets. build/ may be a link to a cache folder.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
export TMPDIR ?= /tmp

.PHONY: all ci model sim test-model bench-signoff early flow-check clean

all: bench-signoff

-include model/murphi/model.mk
-include tb/bench.mk
-include flow/flow.mk

# REFERENCE MODEL
test-model:
	$(PYTHON) -m pytest -q tests/model

# SIGN-OFF, SOURCES ONLY
bench-signoff:
	$(SIGNOFF) run signoff/atc_slice.toml --only lock,design,bench
	$(SIGNOFF) run signoff/atc_top.toml --only lock,design,bench

# CONTINUOUS INTEGRATION
ci: test-model bench-signoff flow-check

clean:
	rm -rf build/signoff build/tb build/model
