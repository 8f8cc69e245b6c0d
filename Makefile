DESIGN := unzha_rake
# empty keeps the RTL's own default, as the testbench sees it
NUM_FINGERS ?=
THREADS ?= 8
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
CTS_DIR := $(FLOW_BUILD)/6_cts
ROUTE_GLOBAL_DIR := $(FLOW_BUILD)/7_route_global
ROUTE_DIR := $(FLOW_BUILD)/8_route
GDS_DIR := $(FLOW_BUILD)/9_gds
CLOCKED_STAGES := 6_cts 7_route_global 8_route
TIMED_STAGES := 4_place_global 5_place_detail $(CLOCKED_STAGES)

# every tool takes THREADS threads, so targets run one at a time
.NOTPARALLEL:

.PHONY: all ci signoff handoff flow ci-flow synth floorplan scan place-global place-detail timing \
	constraints-check equivalence signoff-bench early-signoff floorplan-check pictures \
	cts route-global route gds layout stage-reports FORCE

all: flow

include tools/flow.mk
-include tools/sim.mk
-include tools/checks.mk
-include tools/checks2.mk
-include tools/handover.mk
-include tools/scan_capture.mk
-include tools/crossing.mk
-include flow/pictures.mk

flow: place-detail timing pictures

# everything through the merged GDS, with the timing and clock reports of each stage after the tree
layout: gds stage-reports $(FLOW_BUILD)/layout.png $(ROUTE_DIR)/floorplan_check.txt $(ROUTE_DIR)/markers.txt

# the router's markers left after detailed routing; a missing report fails too
$(ROUTE_DIR)/markers.txt: $(ROUTE_DIR)/$(DESIGN).odb
	rm -f $@
	test -f $(ROUTE_DIR)/drc.rpt
	echo "router markers $$(grep -c 'violation type' $(ROUTE_DIR)/drc.rpt)" > $@
	grep -q '^router markers 0$$' $@ || { cat $@; echo "failed: router markers in $(ROUTE_DIR)/drc.rpt"; exit 1; }

# the floorplan and scan check once more on the routed DEF, where it also judges the halos and the
# layers of the routed wires
$(ROUTE_DIR)/floorplan_check.txt: $(ROUTE_DIR)/$(DESIGN).odb $(PLACE_GLOBAL_DIR)/$(DESIGN).odb scripts/floorplan_check.tcl
	rm -f $@
	CHECK_DEF=$(ROUTE_DIR)/$(DESIGN).def openroad -exit -no_splash -threads $(THREADS) scripts/floorplan_check.tcl > $(ROUTE_DIR)/floorplan_check.log 2>&1 \
		|| { grep -v '^\[INFO' $(ROUTE_DIR)/floorplan_check.log | tail -n 20; echo "failed: floorplan check of the routed DEF"; exit 1; }
	grep -v '^\[INFO' $(ROUTE_DIR)/floorplan_check.log > $@

stage-reports: $(foreach stage,$(CLOCKED_STAGES),$(FLOW_BUILD)/$(stage)/summary.txt $(foreach mode,func shift,\
	$(FLOW_BUILD)/$(stage)/timing_$(mode).txt $(FLOW_BUILD)/$(stage)/clocks_$(mode).txt))

gds: $(GDS_DIR)/$(DESIGN).gds

# Cells and SRAMs from the kit, merged into the routed DEF by KLayout. The rules here name the
# database, since the DEF beside it has no recipe of its own and make would not see it change.
GDS_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/gds/$(macro).gds)

$(GDS_DIR)/$(DESIGN).gds: $(ROUTE_DIR)/$(DESIGN).odb flow/gds_merge.py $(VIEW_FILES)
	mkdir -p $(GDS_DIR)
	rm -f $@
	$(PYTHON_EXE) flow/gds_merge.py --def $(ROUTE_DIR)/$(DESIGN).def --out $@ --tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
		$(foreach lef,$(filter %.lef,$(VIEW_FILES)),--lef $(lef)) \
		$(foreach gds,$(GDS_CELLS),--gds $(gds)) > $(GDS_DIR)/gds_merge.log 2>&1 \
		|| { tail -n 20 $(GDS_DIR)/gds_merge.log; echo "failed: GDS merge, see $(GDS_DIR)/gds_merge.log"; exit 1; }

$(FLOW_BUILD)/layout.png: $(ROUTE_DIR)/$(DESIGN).odb flow/picture.tcl
	PICTURE_DEF=$(ROUTE_DIR)/$(DESIGN).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(FLOW_BUILD)/layout_picture.log 2>&1

# the whole CI: sign-off's bench checks, the testbench, the project's checks and the flow
# each part in a make of its own, so that the later ones see what the flow has built
ci:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory signoff-bench
	$(MAKE) --no-print-directory sim-all
	$(MAKE) --no-print-directory checks

# the flow through global placement, then the checks on what it placed
ci-flow: place-global constraints-check equivalence early-signoff floorplan-check pictures

$(VIEW_FILES) &: scripts/sram_views.tcl
	tclsh scripts/sram_views.tcl $(VIEWS) \
		$(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/lef/$(macro).lef $(SRAM_KIT)/lib/$(macro)_TT_1p8V_25C.lib)

constraints-check: $(foreach mode,func shift,$(PLACE_GLOBAL_DIR)/timing_$(mode).txt)
	tclsh scripts/constraints_verdict.tcl $(PLACE_GLOBAL_DIR) func shift

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(FLOW_BUILD)/signoff_bench --only lock,design,bench,coverage,mutants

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

# hand-off views: GDS, abstract, netlist, parasitics and timing views at each corner, the
# constraints of both modes and the hold report
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

handoff: gds report-hold
	mkdir -p $(HANDOFF_DIR)/constraints
	cp $(GDS_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/
	cp $(CONSTRAINTS) $(HANDOFF_DIR)/constraints/
	cp build/checks/hold_report.txt $(HANDOFF_DIR)/
	for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_DIR=$(HANDOFF_DIR) ROUTE_DEF=$(ROUTE_DIR)/$(DESIGN).def HANDOFF_CORNER=$$corner \
			openroad -exit -no_splash -threads $(THREADS) flow/handoff.tcl > $(HANDOFF_DIR)/$$corner.log 2>&1 \
			|| { tail -n 20 $(HANDOFF_DIR)/$$corner.log; echo "failed: hand-off views at $$corner"; exit 1; }; \
	done

# the README's picture of the routed layout
doc/images/layout.png: $(ROUTE_DIR)/$(DESIGN).def flow/picture.tcl
	mkdir -p doc/images
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(FLOW_BUILD)/readme_picture.log 2>&1

# the whole sign-off on the routed layout, then the project's own checks on it
signoff: layout
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
	$(MAKE) --no-print-directory checks layout-checks

FORCE:
