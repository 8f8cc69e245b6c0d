DESIGN := unzha_rake
# empty keeps the RTL's own default, as the testbench sees it
NUM_FINGERS ?=
THREADS ?= 6
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
FLOW_BUILD ?= build/flow
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

export DESIGN NUM_FINGERS THREADS RTL_FILES FLOW_BUILD

# run-time views of the SRAM macros
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
VIEWS := $(FLOW_BUILD)/views
VIEW_FILES := $(foreach macro,$(SRAM_MACROS),$(VIEWS)/$(macro).lef $(VIEWS)/$(macro)_TT_1p8V_25C.lib)

CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW_SETTINGS := flow/settings.tcl flow/open.tcl

SYNTH_DIR := $(FLOW_BUILD)/1_synth
FLOORPLAN_DIR := $(FLOW_BUILD)/2_floorplan
SCAN_DIR := $(FLOW_BUILD)/3_scan
PLACE_GLOBAL_DIR := $(FLOW_BUILD)/4_place_global
PLACE_DETAIL_DIR := $(FLOW_BUILD)/5_place_detail
EQUIVALENCE_DIR := $(FLOW_BUILD)/6_equivalence

# every tool takes THREADS threads, so targets run one at a time
.NOTPARALLEL:

.PHONY: all ci flow ci-flow synth floorplan scan place-global place-detail timing \
	constraints-check equivalence signoff-bench early-signoff floorplan-check pictures FORCE

all: flow

include tools/flow.mk
-include tools/sim.mk
-include tools/checks.mk

flow: place-detail timing pictures

# the whole CI: sign-off's bench checks, the testbench, the project's checks and the flow
ci: signoff-bench sim-all checks ci-flow

# the flow through global placement, then the checks on what it placed
ci-flow: place-global constraints-check equivalence early-signoff floorplan-check pictures

$(VIEW_FILES) &: scripts/sram_views.tcl
	tclsh scripts/sram_views.tcl $(VIEWS) \
		$(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/lef/$(macro).lef $(SRAM_KIT)/lib/$(macro)_TT_1p8V_25C.lib)

constraints-check: $(foreach mode,func shift,$(PLACE_GLOBAL_DIR)/timing_$(mode).txt)
	tclsh scripts/constraints_verdict.tcl $(PLACE_GLOBAL_DIR) func shift

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(FLOW_BUILD)/signoff_bench --only lock,design,bench

early-signoff: $(PLACE_GLOBAL_DIR)/$(DESIGN).def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(FLOW_BUILD)/early_signoff --early $<

floorplan-check: $(PLACE_GLOBAL_DIR)/$(DESIGN).def
	openroad -exit -no_splash -threads $(THREADS) scripts/floorplan_check.tcl

pictures: $(FLOW_BUILD)/floorplan.png $(FLOW_BUILD)/placement.png

$(FLOW_BUILD)/floorplan.png: $(FLOORPLAN_DIR)/$(DESIGN).def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(FLOW_BUILD)/floorplan_picture.log 2>&1

$(FLOW_BUILD)/placement.png: $(PLACE_GLOBAL_DIR)/$(DESIGN).def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(FLOW_BUILD)/placement_picture.log 2>&1

FORCE:
