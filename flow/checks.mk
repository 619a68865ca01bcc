# Netlist simulations of the project's own

SHELL := /bin/bash
SIM_BUILD ?= build/pimc/sim
SIM_ODB ?= $(or $(lastword $(wildcard build/pimc/3_place.odb build/pimc/6_final.odb)),build/pimc/6_final.odb)
SIM_THREADS ?= 2
SIM_TIMEOUT ?= 3600
SIM_ENV = SIM_ODB=$(SIM_ODB) SIM_THREADS=$(SIM_THREADS) SIM_TIMEOUT=$(SIM_TIMEOUT)

# Run a script on an edited netlist and require each of the case's expected failures
define expect_failure
	@mkdir -p $(SIM_BUILD)/logs
	@echo "checks: $(1) on tests/cases/$(2) must fail"
	@set -o pipefail; if $(SIM_ENV) SIM_DIR=$(SIM_BUILD)/$(2) SIM_EDIT=tests/cases/$(2)/edit.tcl $(1) \
		| tee $(SIM_BUILD)/logs/$(2).log; then echo "checks: $(2) passed, the check is blind to it"; exit 1; fi
	@missing=0; while read -r item; do \
		grep -qF "$$item" $(SIM_BUILD)/logs/$(2).log || { echo "checks: $(2) not caught: $$item"; missing=1; }; \
		done < tests/cases/$(2)/expected_failures.txt; exit $$missing
	@echo "checks: $(2) fails as expected"
endef

.PHONY: scan-shift scan-shift-bad four-state four-state-bad

scan-shift:
	$(SIM_ENV) SIM_DIR=$(SIM_BUILD)/scan_shift scripts/scan_shift.sh

scan-shift-bad:
	$(call expect_failure,scripts/scan_shift.sh,scan_shift_bad)

four-state:
	$(SIM_ENV) SIM_DIR=$(SIM_BUILD)/four_state scripts/four_state.sh

four-state-bad:
	$(call expect_failure,scripts/four_state.sh,four_state_bad)
