# Synthesis and SRAM run-time views

PIMC_BUILD ?= build/pimc
PIMC_VIEWS := $(PIMC_BUILD)/views
PIMC_RTL := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS := $(foreach macro,$(SRAM_MACROS),$(PIMC_VIEWS)/$(macro).lef $(PIMC_VIEWS)/$(macro)_TT_1p8V_25C.lib)

.PHONY: synth views FORCE

synth: $(PIMC_BUILD)/1_synth.v $(PIMC_BUILD)/1_synth.stat

views: $(SRAM_VIEWS)

# Map the RTL flat at the slow corner; NUM_WEIGHTS on the command line overrides the top's default
# A new date alone redoes nothing: the stamp changes only with the content of the sources.
$(PIMC_BUILD)/stamps/1_synth.inputs: design.json $(PIMC_RTL) flow/synth.tcl FORCE
	@mkdir -p $(@D)
	@{ sha256sum design.json $(PIMC_RTL) flow/synth.tcl; echo "NUM_WEIGHTS=$(NUM_WEIGHTS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PIMC_BUILD)/1_synth.v $(PIMC_BUILD)/1_synth.flat &: $(PIMC_BUILD)/stamps/1_synth.inputs
	@mkdir -p $(PIMC_BUILD)
	SYNTH_DIR=$(PIMC_BUILD) NUM_WEIGHTS=$(NUM_WEIGHTS) yosys -q -l $(PIMC_BUILD)/1_synth.log -c flow/synth.tcl

# Count cells per unit in a second mapping, which can run beside the first
$(PIMC_BUILD)/1_synth.units: $(PIMC_BUILD)/stamps/1_synth.inputs
	@mkdir -p $(PIMC_BUILD)
	SYNTH_DIR=$(PIMC_BUILD) NUM_WEIGHTS=$(NUM_WEIGHTS) SYNTH_UNITS=1 yosys -q -l $(PIMC_BUILD)/1_synth_units.log -c flow/synth.tcl

$(PIMC_BUILD)/1_synth.stat: $(PIMC_BUILD)/1_synth.units $(PIMC_BUILD)/1_synth.flat
	cat $^ > $@
	@head -n 14 $@

# Copy the SRAM views from the kit with the changes that the flow needs
$(SRAM_VIEWS) &: flow/lib/views.tcl $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/lef/$(macro).lef $(SRAM_KIT)/lib/$(macro)_TT_1p8V_25C.lib)
	tclsh flow/lib/views.tcl $(PIMC_VIEWS)
