# Physical flow through placement

SHELL := /bin/bash
FLOW_BLOCK ?= pimc
FLOW_BUILD ?= build/$(FLOW_BLOCK)
FLOW_NETLIST ?= $(FLOW_BUILD)/1_synth.v
FLOW_VIEWS ?= $(FLOW_BUILD)/views
FLOW_SDC ?= constraints/pimc_flow.sdc
FLOW_SDC_INPUTS ?= $(FLOW_SDC) constraints/pimc_func.sdc
FLOW_VIEWS_TARGET ?= views
FLOW_THREADS ?= 4
OPENROAD ?= openroad

FLOW_ENV = FLOW_BLOCK=$(FLOW_BLOCK) FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_NETLIST) \
	FLOW_VIEWS=$(FLOW_VIEWS) FLOW_SDC="$(FLOW_SDC)"
FLOW_SETUP = flow/$(FLOW_BLOCK)/setup.tcl flow/lib/load.tcl

# Run one stage script, keeping its full log and showing its progress lines
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "flow: $(1) -> $(FLOW_BUILD)/logs/$(2).log"
	@set -o pipefail; $(FLOW_ENV) $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) \
		-log $(FLOW_BUILD)/logs/$(2).log $(1) | { grep --line-buffered -E '^\[flow\]|ERROR|^Error' || true; }
endef

.PHONY: floorplan place ci-place check-floorplan check-floorplan-bad

floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_NETLIST) $(FLOW_SETUP) flow/lib/floorplan.tcl flow/lib/pdn.tcl \
		flow/lib/scan.tcl flow/$(FLOW_BLOCK)/floorplan.tcl | $(FLOW_VIEWS_TARGET)
	$(call run_stage,flow/lib/floorplan.tcl,2_floorplan)

$(FLOW_BUILD)/3_1_gpl.odb: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_SDC_INPUTS) flow/lib/global_place.tcl
	$(call run_stage,flow/lib/global_place.tcl,3_1_gpl)

$(FLOW_BUILD)/3_2_dft.odb: $(FLOW_BUILD)/3_1_gpl.odb flow/lib/dft.tcl flow/lib/spares.tcl flow/lib/scan.tcl
	$(call run_stage,flow/lib/dft.tcl,3_2_dft)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_2_dft.odb flow/lib/place.tcl flow/lib/report.tcl
	$(call run_stage,flow/lib/place.tcl,3_place)

# Global placement with spares and chains, then the checks that every landing must pass
ci-place: $(FLOW_BUILD)/3_2_dft.odb
	$(call run_stage,flow/lib/ci_check.tcl,ci_check)

# Floorplan targets on the latest placed database, and a bad floorplan that must fail
CHECK_ODB ?= $(lastword $(wildcard $(FLOW_BUILD)/3_2_dft.odb $(FLOW_BUILD)/3_place.odb))

check-floorplan: $(FLOW_BUILD)/3_2_dft.odb check-floorplan-bad
	$(FLOW_ENV) CHECK_ODB=$(CHECK_ODB) $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) \
		scripts/check_floorplan.tcl

check-floorplan-bad:
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "flow: scripts/check_floorplan.tcl on tests/cases/floorplan_bad must fail"
	@if $(FLOW_ENV) FLOW_VIEWS=$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef CHECK_DEF=tests/cases/floorplan_bad/pimc_bad.def $(OPENROAD) -no_init -no_splash -exit \
		scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan_bad.log 2>&1; then \
		echo "flow: the bad floorplan passed the check"; exit 1; fi
	@missing=0; while read -r item; do \
		grep -q "^FAIL $$item" $(FLOW_BUILD)/logs/check_floorplan_bad.log \
			|| { echo "flow: bad floorplan not caught: $$item"; missing=1; }; \
		done < tests/cases/floorplan_bad/expected_failures.txt; exit $$missing
	@echo "flow: the bad floorplan fails as expected"
