# Boaster-PIMC build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build/pimc

.PHONY: all model cases bench ci clean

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

# Continuous integration: RTL checks, flow through global placement with spares
# and chains, early sign-off and the floorplan check
ci:
	$(SIGNOFF) run signoff/pimc.toml --only lock,design,bench,mutants -j 8 --out build/signoff/ci-function
	$(MAKE) ci-place
	$(SIGNOFF) run signoff/pimc.toml --early $(BUILD)/3_2_dft.odb -j 8 --out build/signoff/ci-early
	$(MAKE) check-floorplan

clean:
	rm -rf build/pimc build/signoff
