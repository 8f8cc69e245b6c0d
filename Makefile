DESIGN := unzha_rake
# empty keeps the RTL's own default, as the testbench sees it
NUM_FINGERS ?=
THREADS ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
FLOW_BUILD ?= build/flow
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

export DESIGN NUM_FINGERS THREADS RTL_FILES FLOW_BUILD

# Release 1.2: the status counter patches in eco/ are applied in order to a copy of the RTL, model
# and bench, which builds, simulates and synthesizes on its own.
ECO_BUILD ?= build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)
ECO_COPIED := rtl model tb tests
ECO_RTL = $(sort $(wildcard $(ECO_SOURCE)/rtl/*.v))
# cases added after the patch, whose scripts the patched model writes anew in its own format
ECO_NEW_CASES := gsm_gain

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
ECO_DIR := $(FLOW_BUILD)/9_eco
GDS_DIR := $(FLOW_BUILD)/10_gds
# the layout that sign-off and the hand-off views take
FINAL_DIR := $(ECO_DIR)
CLOCKED_STAGES := 6_cts 7_route_global 8_route 9_eco
TIMED_STAGES := 4_place_global 5_place_detail $(CLOCKED_STAGES)

# every tool takes THREADS threads, so targets run one at a time
.NOTPARALLEL:

.PHONY: all ci signoff handoff flow ci-flow synth floorplan scan place-global place-detail timing \
	constraints-check equivalence signoff-bench early-signoff floorplan-check pictures \
	cts route-global route eco gds layout stage-reports FORCE

all: flow

include tools/flow.mk
-include tools/sim.mk
-include tools/checks.mk
-include tools/checks2.mk
-include tools/handover.mk
-include tools/scan_capture.mk
-include tools/crossing.mk
-include tools/cic_gate.mk
-include flow/pictures.mk
-include tools/eco.mk
-include tools/eco_sim.mk
-include tools/eco_checks.mk
-include tools/derivative.mk
-include tools/derivative_sim.mk
-include tools/derivative_checks.mk
-include tools/unit_mutants.mk
-include tools/power_report.mk
-include tools/lp.mk
-include tools/lp_sim.mk
-include tools/lp_checks.mk
-include tools/lp_equivalence.mk
-include tools/mutant_proofs.mk
-include tools/power_case.mk

flow: place-detail timing pictures

# everything through the merged GDS, with the timing and clock reports of each stage after the tree
layout: gds stage-reports $(FLOW_BUILD)/layout.png $(FINAL_DIR)/floorplan_check.txt $(FINAL_DIR)/markers.txt

# the floorplan check reads the flow's settings, so a derivative runs it through its stage wrapper
FLOORPLAN_CHECK_RUN ?= openroad -exit -no_splash -threads $(THREADS)

# the router's markers left after the last detailed routing; a missing report fails too
$(FINAL_DIR)/markers.txt: $(FINAL_DIR)/$(DESIGN).odb
	rm -f $@
	test -f $(FINAL_DIR)/drc.rpt
	echo "router markers $$(grep -c 'violation type' $(FINAL_DIR)/drc.rpt)" > $@
	grep -q '^router markers 0$$' $@ || { cat $@; echo "failed: router markers in $(FINAL_DIR)/drc.rpt"; exit 1; }

# the floorplan and scan check once more on the routed DEF, where it also judges the halos and the
# layers of the routed wires
$(FINAL_DIR)/floorplan_check.txt: $(FINAL_DIR)/$(DESIGN).odb $(PLACE_GLOBAL_DIR)/$(DESIGN).odb scripts/floorplan_check.tcl
	rm -f $@
	CHECK_DEF=$(FINAL_DIR)/$(DESIGN).def $(FLOORPLAN_CHECK_RUN) scripts/floorplan_check.tcl > $(FINAL_DIR)/floorplan_check.log 2>&1 \
		|| { grep -v '^\[INFO' $(FINAL_DIR)/floorplan_check.log | tail -n 20; echo "failed: floorplan check of the routed DEF"; exit 1; }
	grep -v '^\[INFO' $(FINAL_DIR)/floorplan_check.log > $@

stage-reports: $(foreach stage,$(CLOCKED_STAGES),$(FLOW_BUILD)/$(stage)/summary.txt $(foreach mode,func shift,\
	$(FLOW_BUILD)/$(stage)/timing_$(mode).txt $(FLOW_BUILD)/$(stage)/clocks_$(mode).txt))

gds: $(GDS_DIR)/$(DESIGN).gds

# Cells and SRAMs from the kit, merged into the routed DEF by KLayout. The rules here name the
# database, since the DEF beside it has no recipe of its own and make would not see it change.
GDS_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/gds/$(macro).gds)

$(GDS_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).odb flow/gds_merge.py $(VIEW_FILES)
	mkdir -p $(GDS_DIR)
	rm -f $@
	$(PYTHON_EXE) flow/gds_merge.py --def $(FINAL_DIR)/$(DESIGN).def --out $@ --tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
		$(foreach lef,$(filter %.lef,$(VIEW_FILES)),--lef $(lef)) \
		$(foreach gds,$(GDS_CELLS),--gds $(gds)) > $(GDS_DIR)/gds_merge.log 2>&1 \
		|| { tail -n 20 $(GDS_DIR)/gds_merge.log; echo "failed: GDS merge, see $(GDS_DIR)/gds_merge.log"; exit 1; }

$(FLOW_BUILD)/layout.png: $(FINAL_DIR)/$(DESIGN).odb flow/picture.tcl
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(FLOW_BUILD)/layout_picture.log 2>&1

# the whole CI: sign-off's bench checks, the testbench, the project's checks and the flow
# each part in a make of its own, so that the later ones see what the flow has built
# The cases that sign-off's bench runs on an RTL are left to it in CI, and the simulator runs the
# others on the same RTL.
bench_run_cases = $(shell python3 -c 'import json, re, sys; print(" ".join(re.search(r"[+]case=(\S+)", run).group(1) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1))

ci:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory signoff-bench
	$(MAKE) --no-print-directory sim-all SIM_CASES="$(filter-out $(call bench_run_cases,design.json),$(SIM_CASES))"
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory eco-ci
	$(MAKE) --no-print-directory f4-ci
	$(MAKE) --no-print-directory lp-ci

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
	$(FLOORPLAN_CHECK_RUN) scripts/floorplan_check.tcl

pictures: $(FLOW_BUILD)/floorplan.png $(FLOW_BUILD)/placement.png

$(FLOW_BUILD)/floorplan.png: $(FLOORPLAN_DIR)/$(DESIGN).def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(FLOW_BUILD)/floorplan_picture.log 2>&1

$(FLOW_BUILD)/placement.png: $(PLACE_GLOBAL_DIR)/$(DESIGN).def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(FLOW_BUILD)/placement_picture.log 2>&1

# hand-off views from the routed layout, each read back once: GDS, abstract, Liberty and SPEF at
# each corner, netlist and its scan chains, the constraints of both modes resolved, database and
# DEF, and the hold report
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_TIMEOUT ?= 1800
HANDOFF_DEF ?= $(FINAL_DIR)/$(DESIGN).def
HANDOFF_GDS ?= $(GDS_DIR)/$(DESIGN).gds
HANDOFF_CHAINS ?= $(PLACE_GLOBAL_DIR)/scan_chains.txt
HANDOFF_HOLD_REPORT ?= $(or $(CHECK_DIR),build/checks)/hold_report.txt
HANDOFF_SOURCES := $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_CHAINS) $(HANDOFF_HOLD_REPORT)

.PHONY: handoff-views handoff-check

handoff: handoff-views handoff-check

# The layout and the hold report are taken as built and never remade here, so that a hand-off from
# a frozen layout cannot start its stages again. The report must be newer than the routed DEF.
handoff-views:
	@for file in $(HANDOFF_SOURCES); do \
		test -f $$file || { echo "failed: $$file is missing (make layout, make report-hold)"; exit 1; }; \
	done
	@test $(HANDOFF_HOLD_REPORT) -nt $(HANDOFF_DEF) \
		|| { echo "failed: $(HANDOFF_HOLD_REPORT) is older than $(HANDOFF_DEF)"; exit 1; }
	@grep -q '^HOLD REPORT PASS' $(HANDOFF_HOLD_REPORT) || { echo "failed: $(HANDOFF_HOLD_REPORT) did not pass"; exit 1; }
	mkdir -p $(HANDOFF_DIR)/logs
	rm -f $(HANDOFF_DIR)/$(DESIGN).* $(HANDOFF_DIR)/$(DESIGN)_* $(HANDOFF_DIR)/scan_chains.txt \
		$(HANDOFF_DIR)/hold_report.txt $(HANDOFF_DIR)/MANIFEST.txt $(HANDOFF_DIR)/logs/*
	cp $(HANDOFF_DEF) $(HANDOFF_DIR)/$(DESIGN).def
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(HANDOFF_CHAINS) $(HANDOFF_DIR)/scan_chains.txt
	cp $(HANDOFF_HOLD_REPORT) $(HANDOFF_DIR)/hold_report.txt
	for corner in $(HANDOFF_CORNERS); do \
		log=$(HANDOFF_DIR)/logs/views_$$corner.log; \
		HANDOFF_DIR=$(HANDOFF_DIR) ROUTE_DEF=$(HANDOFF_DEF) HANDOFF_CORNER=$$corner HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
			openroad -exit -no_splash -threads $(THREADS) flow/handoff.tcl > $$log 2>&1 \
			&& grep -q "^HANDOFF VIEWS DONE $$corner" $$log \
			|| { tail -n 20 $$log; echo "failed: hand-off views at $$corner, see $$log"; exit 1; }; \
		! grep -n '^\[WARNING STA-' $$log || { echo "failed: timer warnings in $$log"; exit 1; }; \
	done
	for mode in $(HANDOFF_MODES); do \
		log=$(HANDOFF_DIR)/logs/constraints_$$mode.log; \
		HANDOFF_DIR=$(HANDOFF_DIR) ROUTE_DEF=$(HANDOFF_DEF) HANDOFF_MODE=$$mode HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
			openroad -exit -no_splash -threads $(THREADS) scripts/handoff_sdc.tcl > $$log 2>&1 \
			&& grep -q "^HANDOFF CONSTRAINTS DONE $$mode" $$log \
			|| { tail -n 20 $$log; echo "failed: hand-off constraints of $$mode, see $$log"; exit 1; }; \
		! grep -n '^\[WARNING STA-' $$log | grep -v 'STA-1140' || { echo "failed: timer warnings in $$log"; exit 1; }; \
	done

# A readback passes on exit 0 with its own pass line and no warning, so one that cannot run fails.
# The timing sessions run up to THREADS at once.
handoff-check:
	@mkdir -p $(HANDOFF_DIR)/logs
	@rm -f $(HANDOFF_DIR)/logs/check_* $(HANDOFF_DIR)/MANIFEST.txt
	@start=$$(date +%s.%N); \
	logs=$(HANDOFF_DIR)/logs; \
	export HANDOFF_DIR=$(HANDOFF_DIR) CHECK_VIEWS=$(VIEWS) CHECK_CHAINS=$(HANDOFF_DIR)/scan_chains.txt; \
	{ timeout $(HANDOFF_TIMEOUT) $(PYTHON_EXE) scripts/handoff_gds.py --gds $(HANDOFF_DIR)/$(DESIGN).gds \
		--lef $(HANDOFF_DIR)/$(DESIGN).lef --top $(DESIGN); echo "exit $$?"; } > $$logs/check_gds.log 2>&1; \
	{ timeout $(HANDOFF_TIMEOUT) openroad -exit -no_splash -threads $(THREADS) scripts/handoff_layout.tcl; \
		echo "exit $$?"; } > $$logs/check_layout.log 2>&1; \
	{ timeout $(HANDOFF_TIMEOUT) openroad -exit -no_splash -threads $(THREADS) scripts/handoff_database.tcl; \
		echo "exit $$?"; } > $$logs/check_database.log 2>&1; \
	for corner in $(HANDOFF_CORNERS); do \
		{ CHECK_CORNER=$$corner timeout $(HANDOFF_TIMEOUT) sta -no_init -no_splash -exit scripts/handoff_liberty.tcl; \
			echo "exit $$?"; } > $$logs/check_liberty_$$corner.log 2>&1; \
	done; \
	for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do echo $$corner $$mode; done; done \
		| xargs -P $(THREADS) -L 1 sh -c '{ CHECK_CORNER=$$0 CHECK_MODE=$$1 timeout $(HANDOFF_TIMEOUT) \
			sta -no_init -no_splash -exit scripts/handoff_timing.tcl; echo "exit $$?"; } \
			> $(HANDOFF_DIR)/logs/check_timing_$$0_$$1.log 2>&1'; \
	tclsh scripts/handoff_manifest.tcl $(HANDOFF_DIR) "$(HANDOFF_CORNERS)" "$(HANDOFF_MODES)"; \
	status=$$?; \
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	if [ $$status -eq 0 ] && grep -q '^HANDOFF CHECK PASS' $(HANDOFF_DIR)/MANIFEST.txt; then \
		echo "PASS hand-off readback, $$(sed -n 's/^HANDOFF CHECK PASS //p' $(HANDOFF_DIR)/MANIFEST.txt) in $(HANDOFF_DIR), $$seconds s"; \
	else \
		echo "FAIL hand-off readback, exit $$status after $$seconds s, see $(HANDOFF_DIR)/MANIFEST.txt"; false; \
	fi

# the README's picture of release 1.2's layout
doc/images/layout.png: $(ECO_FLOW)/9_eco/$(DESIGN).def flow/picture.tcl
	mkdir -p doc/images
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=900 FLOW_BUILD=$(ECO_FLOW) QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(ECO_FLOW)/readme_picture.log 2>&1

# The whole sign-off of release 1.2: the status counter patch's copy, its synthesis and layout, its
# sign-off runs (recorded, then release), its own checks and bench, and the hand-off views from its
# database. Every part runs even when an earlier one fails, and the target fails at the end if any
# part did.
SIGNOFF_OUT := build/signoff

signoff:
	@status=0; \
	$(MAKE) --no-print-directory eco-source eco-layout eco-pictures || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory -k eco-checks eco-bench-checks || status=1; \
	$(MAKE) --no-print-directory eco-handoff || status=1; \
	exit $$status

# Stage records of releases 1.2 and 1.3 against their release commits, without a rebuild. Each
# release is given as its name, commit, the goal that makes its source copy, and the goals of its
# synthesis, layout and bench, which make -n -B expands at the release and at HEAD. The threads are
# those that each release was built with, since they are part of its layout records.
RELEASE_1_2 := 368ab36
RELEASE_1_3 := 81c0aae
RELEASE_1_2_BUILD := 1.2 $(RELEASE_1_2) eco-source \
	THREADS=4 eco-synth eco-layout eco-sim-all eco-sim-long check-status-counters eco-signoff
RELEASE_1_3_BUILD := 1.3 $(RELEASE_1_3) f4-source \
	THREADS=4 f4-layout f4-cases f4-bench-checks f4-signoff-runs

release-records:
	@status=0; \
	scripts/release_records.sh check $(RELEASE_1_2_BUILD) || status=1; \
	scripts/release_records.sh check $(RELEASE_1_3_BUILD) || status=1; \
	exit $$status

# the check against a clone with an added unit bench, then with a changed input of each release
check-release-records:
	scripts/release_records.sh self-test build/release_records_test "$(RELEASE_1_2_BUILD)" "$(RELEASE_1_3_BUILD)"

# the rebuilt release 1.1 layout against the routed DEF of run release2, which the ECO starts from
release-identity: $(FINAL_DIR)/$(DESIGN).def
	@sha256sum --quiet -c eco/release-1.1.sha256 \
		&& echo "PASS release 1.1 rebuilt exactly: $(FINAL_DIR)/$(DESIGN).def equals run release2's" \
		|| { echo "FAIL $(FINAL_DIR)/$(DESIGN).def differs from run release2's"; exit 1; }

.PHONY: eco-source release-identity release-records check-release-records

eco-source: $(ECO_SOURCE)/patched.txt

$(ECO_SOURCE)/patched.txt: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch > $(ECO_SOURCE)/$$(basename $$patch).log 2>&1 \
			|| { cat $(ECO_SOURCE)/$$(basename $$patch).log; echo "failed: $$patch does not apply"; exit 1; }; \
	done
	cd $(ECO_SOURCE) && python3 model/generate_cases.py $(ECO_NEW_CASES) > new_cases.log 2>&1 \
		|| { tail -n 20 new_cases.log; echo "failed: cases $(ECO_NEW_CASES) of the patched model"; exit 1; }
	cat $(ECO_SOURCE)/*.patch.log > $@

FORCE:
