# Physical flow through placement

SHELL := /bin/bash
FLOW_BLOCK ?= pimc
FLOW_BUILD ?= build/$(FLOW_BLOCK)
FLOW_NETLIST ?= $(FLOW_BUILD)/1_synth.v
FLOW_VIEWS ?= $(FLOW_BUILD)/views
FLOW_SDC ?= constraints/pimc_flow.sdc
FLOW_SDC_INPUTS ?= $(FLOW_SDC) constraints/pimc_func.sdc
FLOW_VIEWS_TARGET ?= views
FLOW_THREADS ?= 12
OPENROAD ?= openroad
PYTHON_EXE ?= python3

FLOW_ENV = FLOW_BLOCK=$(FLOW_BLOCK) FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_NETLIST) \
	FLOW_VIEWS=$(FLOW_VIEWS) FLOW_SDC="$(FLOW_SDC)"
FLOW_SETUP = flow/$(FLOW_BLOCK)/setup.tcl flow/$(FLOW_BLOCK)/layer_rc.tcl flow/lib/load.tcl

# Run one stage script, keeping its full log and showing its progress lines
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "flow: $(1) -> $(FLOW_BUILD)/logs/$(2).log"
	@set -o pipefail; $(FLOW_ENV) $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) \
		-log $(FLOW_BUILD)/logs/$(2).log $(1) | { grep --line-buffered -E '^\[flow\]|ERROR|^Error' || true; }
endef

.PHONY: floorplan place cts grt route eco antenna landing final gds FORCE

floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb
cts: $(FLOW_BUILD)/4_cts.odb
grt: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_2_route.odb
eco: $(FLOW_BUILD)/5_3_eco.odb
antenna: $(FLOW_BUILD)/5_4_antenna.odb
landing: $(FLOW_BUILD)/5_5_landing.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds

# Inputs of each stage. A stage runs again when the content of one of them changes, not its date.
STAGE_INPUTS_2_floorplan := $(FLOW_NETLIST) $(FLOW_SETUP) flow/lib/floorplan.tcl flow/lib/pdn.tcl \
	flow/lib/scan.tcl flow/$(FLOW_BLOCK)/floorplan.tcl
STAGE_INPUTS_3_1_gpl := $(FLOW_BUILD)/2_floorplan.odb $(FLOW_SETUP) $(FLOW_SDC_INPUTS) flow/lib/global_place.tcl
STAGE_INPUTS_3_2_dft := $(FLOW_BUILD)/3_1_gpl.odb $(FLOW_SETUP) flow/lib/dft.tcl flow/lib/spares.tcl flow/lib/scan.tcl
STAGE_INPUTS_3_place := $(FLOW_BUILD)/3_2_dft.odb $(FLOW_SETUP) $(FLOW_SDC_INPUTS) flow/lib/place.tcl flow/lib/report.tcl
STAGE_INPUTS_4_cts := $(FLOW_BUILD)/3_place.odb $(FLOW_SETUP) $(FLOW_SDC_INPUTS) flow/lib/cts.tcl flow/lib/clock_balance.tcl flow/lib/report.tcl \
	flow/$(FLOW_BLOCK)/clock.tcl
STAGE_INPUTS_5_1_grt := $(FLOW_BUILD)/4_cts.odb $(FLOW_SETUP) $(FLOW_SDC_INPUTS) flow/lib/global_route.tcl flow/lib/report.tcl \
	flow/$(FLOW_BLOCK)/route.tcl
STAGE_INPUTS_5_2_route := $(FLOW_BUILD)/5_1_grt.odb $(FLOW_SETUP) flow/lib/detail_route.tcl flow/$(FLOW_BLOCK)/route.tcl
STAGE_INPUTS_5_3_eco := $(FLOW_BUILD)/5_2_route.odb $(FLOW_SETUP) $(FLOW_SDC_INPUTS) flow/lib/eco.tcl \
	flow/lib/port_clocks.tcl flow/lib/clock_slew.tcl flow/lib/clock_balance.tcl flow/$(FLOW_BLOCK)/clock.tcl \
	flow/$(FLOW_BLOCK)/route.tcl flow/$(FLOW_BLOCK)/eco.tcl
STAGE_INPUTS_5_4_antenna := $(FLOW_BUILD)/5_3_eco.odb $(FLOW_SETUP) flow/lib/eco_antenna.tcl \
	flow/$(FLOW_BLOCK)/route.tcl flow/$(FLOW_BLOCK)/eco.tcl
STAGE_INPUTS_5_5_landing := $(FLOW_BUILD)/5_4_antenna.odb $(FLOW_SETUP) flow/lib/landing.py flow/$(FLOW_BLOCK)/landing.tcl
STAGE_INPUTS_6_final := $(FLOW_BUILD)/5_5_landing.odb $(FLOW_SETUP) $(FLOW_SDC_INPUTS) flow/lib/finish.tcl flow/lib/report.tcl \
	flow/$(FLOW_BLOCK)/route.tcl

FLOW_STAGES := 2_floorplan 3_1_gpl 3_2_dft 3_place 4_cts 5_1_grt 5_2_route 5_3_eco 5_4_antenna 5_5_landing 6_final
$(foreach stage,$(FLOW_STAGES),$(eval $(FLOW_BUILD)/stamps/$(stage).inputs: $(STAGE_INPUTS_$(stage))))

# Rewrite a stage's stamp only when the checksums of its inputs change
$(FLOW_BUILD)/stamps/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAGE_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/stamps/2_floorplan.inputs | $(FLOW_VIEWS_TARGET)
	$(call run_stage,flow/lib/floorplan.tcl,2_floorplan)

$(FLOW_BUILD)/3_1_gpl.odb: $(FLOW_BUILD)/stamps/3_1_gpl.inputs
	$(call run_stage,flow/lib/global_place.tcl,3_1_gpl)

$(FLOW_BUILD)/3_2_dft.odb: $(FLOW_BUILD)/stamps/3_2_dft.inputs
	$(call run_stage,flow/lib/dft.tcl,3_2_dft)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/stamps/3_place.inputs
	$(call run_stage,flow/lib/place.tcl,3_place)

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/stamps/4_cts.inputs
	$(call run_stage,flow/lib/cts.tcl,4_cts)

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/stamps/5_1_grt.inputs
	$(call run_stage,flow/lib/global_route.tcl,5_1_grt)

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/stamps/5_2_route.inputs
	$(call run_stage,flow/lib/detail_route.tcl,5_2_route)

# Repair on the extracted wires, route again only the nets that the repair touched, then repair antennas
$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/stamps/5_3_eco.inputs
	$(call run_stage,flow/lib/eco.tcl,5_3_eco)

$(FLOW_BUILD)/5_4_antenna.odb: $(FLOW_BUILD)/stamps/5_4_antenna.inputs
	$(call run_stage,flow/lib/eco_antenna.tcl,5_4_antenna)

# Land every open spare gate output on an mcon and a met1 pad, so that a metal-only respin needs no new mcon
$(FLOW_BUILD)/5_5_landing.odb: $(FLOW_BUILD)/stamps/5_5_landing.inputs
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "flow: flow/lib/landing.py -> $(FLOW_BUILD)/logs/5_5_landing.log"
	@set -o pipefail; $(FLOW_ENV) $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) \
		-python flow/lib/landing.py 2>&1 | tee $(FLOW_BUILD)/logs/5_5_landing.log \
		| { grep --line-buffered -E '^\[flow\]|ERROR|^Error|Traceback' || true; }

$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v &: $(FLOW_BUILD)/stamps/6_final.inputs
	$(call run_stage,flow/lib/finish.tcl,6_final)

# The stream's NPC merge on its cases: a gap that it must join, and a gap beside a licon that it must refuse
NPC_MERGE_CASES := $(FLOW_BUILD)/npc_merge/cases.ok
$(NPC_MERGE_CASES): flow/lib/npc_merge.py tests/cases/npc_merge/make_cases.py tests/cases/npc_merge/expected_failures.txt
	@mkdir -p $(@D)
	$(PYTHON_EXE) tests/cases/npc_merge/make_cases.py $(@D)
	set -o pipefail; $(PYTHON_EXE) flow/lib/npc_merge.py $(@D)/gap.gds TOP | tee $(@D)/gap.log
	grep -qF "npc: 1 patches, 0 gaps left, 0 licon conflicts" $(@D)/gap.log
	@if $(PYTHON_EXE) flow/lib/npc_merge.py $(@D)/licon.gds TOP > $(@D)/licon.log; then \
		echo "flow: the NPC merge took a patch beside a licon"; exit 1; fi
	@missing=0; while read -r item; do \
		grep -qF "$$item" $(@D)/licon.log || { echo "flow: licon case not caught: $$item"; missing=1; }; \
		done < tests/cases/npc_merge/expected_failures.txt; exit $$missing
	@echo "flow: the NPC merge joins the gap and refuses the patch beside a licon"
	@touch $@

# Stream the layout with the kit's cell and SRAM layouts
# The SRAM views are named, not found by wildcard: in a clean checkout they do not exist yet when make
# reads this file, and the stream then placed each SRAM as a dummy macro at the wrong origin (run r11).
GDS_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach macro,$(SRAM_MACROS),$(FLOW_VIEWS)/$(macro).lef)
GDS_INPUTS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	$(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.def flow/lib/gds.py flow/lib/npc_merge.py $(GDS_LEFS) | $(NPC_MERGE_CASES)
	set -o pipefail; $(PYTHON_EXE) flow/lib/gds.py $(FLOW_BLOCK) $< $@ "$(GDS_LEFS)" "$(GDS_INPUTS)" \
		$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt 2>&1 | tee $(FLOW_BUILD)/logs/6_gds.log

.PHONY: ci-place ci-check-bad check-floorplan check-floorplan-bad

# Global placement with spares and chains, then the checks that every landing must pass
ci-place: ci-check-bad $(FLOW_BUILD)/3_2_dft.odb
	$(call run_stage,flow/lib/ci_check.tcl,ci_check)

# Endpoint item on a register without a clock and on an output without a delay, each of which must fail it
CI_BAD_CASES := unclocked_register unconstrained_output

ci-check-bad:
	@mkdir -p $(FLOW_BUILD)/logs
	@missing=0; for case in $(CI_BAD_CASES); do \
		log=$(FLOW_BUILD)/logs/ci_check_bad_$$case.log; \
		echo "flow: the endpoint item on tests/cases/ci_check_bad/$$case must fail"; \
		if $(FLOW_ENV) FLOW_THREAD_COUNT=1 CI_CASE=$$case $(OPENROAD) -no_init -no_splash -exit \
			tests/cases/ci_check_bad/run.tcl > $$log 2>&1; then \
			echo "flow: $$case passed the endpoint item"; missing=1; continue; fi; \
		while read -r item; do \
			grep -qF "$$item" $$log || { echo "flow: $$case not caught: $$item"; missing=1; }; \
		done < tests/cases/ci_check_bad/$$case/expected_failures.txt; \
	done; exit $$missing
	@echo "flow: the endpoint bad cases fail as expected"

# Floorplan targets on the latest placed database, and bad floorplans that must fail
CHECK_ODB ?= $(lastword $(wildcard $(FLOW_BUILD)/3_2_dft.odb $(FLOW_BUILD)/3_place.odb))

check-floorplan: $(FLOW_BUILD)/3_2_dft.odb check-floorplan-bad
	$(FLOW_ENV) CHECK_ODB=$(CHECK_ODB) $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) \
		scripts/check_floorplan.tcl

# The second bad floorplan obstructs met1 to met3 over the monitor alone and routes two wires in its halo.
FLOORPLAN_BAD_CASES := floorplan_bad floorplan_halo_bad

check-floorplan-bad:
	@mkdir -p $(FLOW_BUILD)/logs
	@missing=0; for case in $(FLOORPLAN_BAD_CASES); do \
		log=$(FLOW_BUILD)/logs/check_$$case.log; \
		echo "flow: scripts/check_floorplan.tcl on tests/cases/$$case must fail"; \
		if $(FLOW_ENV) FLOW_VIEWS=$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef CHECK_DEF=tests/cases/$$case/pimc_bad.def \
			$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $$log 2>&1; then \
			echo "flow: $$case passed the check"; missing=1; continue; fi; \
		while read -r item; do \
			grep -q "^FAIL $$item" $$log || { echo "flow: $$case not caught: $$item"; missing=1; }; \
		done < tests/cases/$$case/expected_failures.txt; \
	done; exit $$missing
	@echo "flow: the bad floorplans fail as expected"

# Picture of the final layout for the README
$(FLOW_BUILD)/reports/6_final_layout.png: $(FLOW_BUILD)/6_final.gds flow/lib/picture.py
	$(PYTHON_EXE) flow/lib/picture.py $< $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp $@

# Hand-off views of one build folder: the GDS, the abstract, the netlists, and the parasitics, Liberty
# and constraints by corner and mode. Each view is one rule, so only those whose inputs changed are written again.
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= $(FLOW_THREADS)

# Run one hand-off script on a build folder, with the variables that select its corner or mode
define run_handoff
	@mkdir -p $(1)/logs $(1)/handoff
	@echo "handoff: $(2) -> $(1)/logs/$(3).log"
	@set -o pipefail; FLOW_BLOCK=$(FLOW_BLOCK) FLOW_BUILD=$(1) FLOW_VIEWS=$(FLOW_VIEWS) FLOW_SDC="$(FLOW_SDC)" $(4) \
		$(OPENROAD) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) -log $(1)/logs/$(3).log $(2) \
		| { grep --line-buffered -E '^\[flow\]|ERROR|^Error' || true; }
endef

# The rules of one folder: $(1) the folder, $(2) the target that builds its views
define handoff_rules
$(2): $(1)/handoff/$(FLOW_BLOCK).gds $(1)/handoff/$(FLOW_BLOCK).lef $(1)/handoff/$(FLOW_BLOCK).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)/handoff/$(FLOW_BLOCK)_$(corner).spef $(1)/handoff/$(FLOW_BLOCK)_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(1)/handoff/$(FLOW_BLOCK)_$(mode).sdc)
	@ls -l $(1)/handoff

$(1)/handoff/$(FLOW_BLOCK).gds: $(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)/handoff/$(FLOW_BLOCK).lef: $(1)/6_final.odb flow/lib/handoff_lef.tcl
	$(call run_handoff,$(1),flow/lib/handoff_lef.tcl,handoff_lef)

$(1)/handoff/$(FLOW_BLOCK).v $(1)/handoff/$(FLOW_BLOCK)_pg.v &: $(1)/6_final.odb flow/lib/handoff_netlist.tcl
	$(call run_handoff,$(1),flow/lib/handoff_netlist.tcl,handoff_netlist)

$(1)/handoff/$(FLOW_BLOCK)_%.spef: $(1)/6_final.odb flow/lib/handoff_spef.tcl flow/$(FLOW_BLOCK)/eco.tcl
	$(call run_handoff,$(1),flow/lib/handoff_spef.tcl,handoff_$$*_spef,HANDOFF_CORNER=$$*)

# One session for each corner, so that a view never takes another corner's delays
$(1)/handoff/$(FLOW_BLOCK)_%.lib: $(1)/handoff/$(FLOW_BLOCK)_%.spef $(1)/6_final.odb flow/lib/handoff.tcl $(FLOW_SDC_INPUTS)
	$(call run_handoff,$(1),flow/lib/handoff.tcl,handoff_$$*_lib,HANDOFF_CORNER=$$*)

$(1)/handoff/$(FLOW_BLOCK)_%.sdc: constraints/$(FLOW_BLOCK)_%.sdc $(1)/6_final.odb flow/lib/handoff_sdc.tcl \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)/handoff/$(FLOW_BLOCK)_$(corner).spef)
	$(call run_handoff,$(1),flow/lib/handoff_sdc.tcl,handoff_$$*_sdc,HANDOFF_MODE=$$*)
endef

.PHONY: handoff
$(eval $(call handoff_rules,$(FLOW_BUILD),handoff))
