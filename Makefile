# Boaster-PIMC build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build/pimc

.PHONY: all model cases bench ci signoff signoff-a1 power-sources clean

all: place

# Reference model, its studies and the testbench cases
model:
	$(PYTHON) model/run.py

cases:
	$(PYTHON) model/cases.py

# Testbench and mutants on the RTL, through the sign-off command
bench:
	$(SIGNOFF) run signoff/pimc.toml --only lock,design,bench

include flow/synth.mk
include flow/flow.mk
include flow/a1_flow.mk
include flow/checks.mk
include flow/a1.mk

# Continuous integration: RTL checks, flow through global placement with spares
# and chains, early sign-off and the floorplan check
ci:
	$(SIGNOFF) run signoff/pimc.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci-function
	$(MAKE) ci-place
	$(SIGNOFF) run signoff/pimc.toml --early $(BUILD)/3_2_dft.odb -j 8 --out build/signoff/ci-early
	$(MAKE) check-floorplan

# Every stage from the sources to GDS, the whole sign-off in both modes, and the project's own checks,
# then the same for respin A1.
# A1's synthesis runs beside A0's flow, and A1's ECO stage and sign-off beside A0's sign-off, each branch with
# its share of the cores; A1's lines carry an [a1] prefix.
# Each step runs even when one before it fails, and the target fails if any of them did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 12
SIGNOFF_A0_JOBS ?= 8
SIGNOFF_A1_JOBS ?= 6

signoff:
	@failed=0; \
	(set -o pipefail; $(MAKE) a1-rtl a1-synth 2>&1 | sed -u 's/^/[a1] /') & a1_synth=$$!; \
	if ! $(MAKE) gds; then wait $$a1_synth; exit 1; fi; \
	if wait $$a1_synth; then \
	  (set -o pipefail; $(MAKE) signoff-a1 SIGNOFF_JOBS=$(SIGNOFF_A1_JOBS) 2>&1 | sed -u 's/^/[a1] /') & a1=$$!; \
	else \
	  echo "signoff: A1 synthesis failed, A1 is not built"; failed=1; a1=""; \
	fi; \
	$(SIGNOFF) run signoff/pimc.toml -j $(SIGNOFF_A0_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/pimc || failed=1; \
	$(MAKE) check-floorplan CHECK_ODB=$(BUILD)/6_final.odb || failed=1; \
	$(MAKE) scan-shift scan-shift-bad SIM_ODB=$(BUILD)/6_final.odb || failed=1; \
	$(MAKE) four-state four-state-bad SIM_ODB=$(BUILD)/6_final.odb || failed=1; \
	$(MAKE) clock-report clock-report-bad CLOCK_SPEF_DIR=build/signoff/pimc/parasitics || failed=1; \
	if [ -n "$$a1" ]; then wait $$a1 || failed=1; fi; \
	exit $$failed

# Respin A1 by its ECO stage on the final A0 database, its sign-off, and the checks of the project's own that
# apply to it. The A0 steps above have run before it, whatever their outcome.
signoff-a1:
	@failed=0; \
	$(MAKE) a1-rtl a1-synth a1 || exit 1; \
	$(SIGNOFF) run signoff/pimc_a1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/pimc_a1 || failed=1; \
	$(MAKE) a1-check || failed=1; \
	$(MAKE) scan-shift four-state SIM_ODB=build/a1/6_final.odb SIM_BUILD=build/a1/sim || failed=1; \
	exit $$failed

# Feed points of the drop analysis, from the floorplan's met5 straps
power-sources: $(BUILD)/2_floorplan.odb
	$(OPENROAD) -no_init -no_splash -exit scripts/power_sources.tcl

clean:
	rm -rf build/pimc build/signoff
