# synthesis by gatesyn, layout by laypnr, equivalence by eqcheck

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
LAYPNR_VERSION := $(shell $(LAYPNR) -version 2>/dev/null)
LAYPNR_RUN := $(LAYPNR) -exit -no_splash -threads $(THREADS)
KIT_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# A laypnr run fails on its own errors and also on any warning of the timer (STA-), which is how a
# constraint that matches nothing shows.
define laypnr_run
	$(LAYPNR_RUN) $(1) > $(2) 2>&1 || { tail -n 30 $(2); echo "failed: $(1), see $(2)"; exit 1; }
	! grep -n '^\[WARNING STA-' $(2) || { echo "failed: timer warnings in $(2)"; exit 1; }
endef

# stage records: a stage reruns when the content of what it reads changes
$(SYNTH_DIR)/inputs.sha256: $(VIEW_FILES) FORCE
	@scripts/stage_inputs.sh $@ "$(GATESYN_VERSION) NUM_FINGERS=$(NUM_FINGERS)" \
		tools/synth.tcl $(FLOW_SETTINGS) $(CONSTRAINTS) $(RTL_FILES) $(VIEW_FILES)

$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_DIR)/$(DESIGN).v FORCE
	@scripts/stage_inputs.sh $@ "$(LAYPNR_VERSION) THREADS=$(THREADS)" $< $(VIEW_FILES) $(CONSTRAINTS) \
		$(FLOW_SETTINGS) flow/floorplan.tcl flow/macro_rows.tcl flow/pins.tcl flow/pdn.tcl

$(SCAN_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/$(DESIGN).odb FORCE
	@scripts/stage_inputs.sh $@ "$(LAYPNR_VERSION) THREADS=$(THREADS)" $< $(VIEW_FILES) \
		$(FLOW_SETTINGS) flow/scan_swap.tcl

$(PLACE_GLOBAL_DIR)/inputs.sha256: $(SCAN_DIR)/$(DESIGN).odb FORCE
	@scripts/stage_inputs.sh $@ "$(LAYPNR_VERSION) THREADS=$(THREADS)" $< $(VIEW_FILES) $(CONSTRAINTS) \
		$(FLOW_SETTINGS) flow/place_global.tcl flow/scan_stitch.tcl

$(PLACE_DETAIL_DIR)/inputs.sha256: $(PLACE_GLOBAL_DIR)/$(DESIGN).odb FORCE
	@scripts/stage_inputs.sh $@ "$(LAYPNR_VERSION) THREADS=$(THREADS)" $< $(VIEW_FILES) $(CONSTRAINTS) \
		$(FLOW_SETTINGS) flow/place_detail.tcl

# synthesis
synth: $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs.sha256
	rm -f $@
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(SYNTH_DIR)/synth.log; echo "failed: synthesis, see $(SYNTH_DIR)/synth.log"; exit 1; }
	! grep -n 'SDC-002' $(SYNTH_DIR)/synth.log \
		|| { echo "failed: constraints that synthesis could not apply"; exit 1; }
	tclsh scripts/cell_counts.tcl $@ $(SYNTH_DIR)/cell_counts.txt

# layout stages
floorplan: $(FLOORPLAN_DIR)/$(DESIGN).odb

$(FLOORPLAN_DIR)/$(DESIGN).odb: $(FLOORPLAN_DIR)/inputs.sha256
	rm -f $@
	$(call laypnr_run,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)

scan: $(SCAN_DIR)/$(DESIGN).odb

$(SCAN_DIR)/$(DESIGN).odb: $(SCAN_DIR)/inputs.sha256
	rm -f $@
	$(call laypnr_run,flow/scan_swap.tcl,$(SCAN_DIR)/scan_swap.log)

place-global: $(PLACE_GLOBAL_DIR)/$(DESIGN).odb

$(PLACE_GLOBAL_DIR)/$(DESIGN).odb: $(PLACE_GLOBAL_DIR)/inputs.sha256
	rm -f $@
	$(call laypnr_run,flow/place_global.tcl,$(PLACE_GLOBAL_DIR)/place_global.log)

place-detail: $(PLACE_DETAIL_DIR)/$(DESIGN).odb

$(PLACE_DETAIL_DIR)/$(DESIGN).odb: $(PLACE_DETAIL_DIR)/inputs.sha256
	rm -f $@
	$(call laypnr_run,flow/place_detail.tcl,$(PLACE_DETAIL_DIR)/place_detail.log)

$(FLOORPLAN_DIR)/$(DESIGN).def: $(FLOORPLAN_DIR)/$(DESIGN).odb
$(PLACE_GLOBAL_DIR)/$(DESIGN).def $(PLACE_GLOBAL_DIR)/$(DESIGN).v: $(PLACE_GLOBAL_DIR)/$(DESIGN).odb

# timing and constraint gaps, by mode
define timing_rule
$(FLOW_BUILD)/$(1)/timing_$(2).txt: $(FLOW_BUILD)/$(1)/$(DESIGN).odb flow/check_timing.tcl $(CONSTRAINTS) $(FLOW_SETTINGS)
	rm -f $$@
	$$(call laypnr_run,flow/check_timing.tcl,$(FLOW_BUILD)/$(1)/check_timing_$(2).log)
endef
$(foreach stage,4_place_global 5_place_detail,$(foreach mode,func shift,$(eval $(call timing_rule,$(stage),$(mode)))))
$(FLOW_BUILD)/%/timing_func.txt: export MODE = func
$(FLOW_BUILD)/%/timing_shift.txt: export MODE = shift
$(PLACE_GLOBAL_DIR)/timing_%.txt: export STAGE = 4_place_global
$(PLACE_DETAIL_DIR)/timing_%.txt: export STAGE = 5_place_detail

timing: $(foreach mode,func shift,$(PLACE_DETAIL_DIR)/timing_$(mode).txt)

# equivalence of the placed netlist with the RTL
# eqcheck refuses inputs in its working folder and paths through links, so it runs in the real
# folder with its inputs one level below. The scan outputs leave both designs, and scan_en is held
# low, which is the functional mode.
equivalence: $(EQUIVALENCE_DIR)/verdict.txt

$(EQUIVALENCE_DIR)/verdict.txt: $(PLACE_GLOBAL_DIR)/$(DESIGN).v $(SYNTH_DIR)/$(DESIGN).v $(RTL_FILES) \
		tools/equivalence_job.tcl scripts/drop_ports.tcl
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/inputs
	$(GATESYN) ref --top $(DESIGN) $(if $(NUM_FINGERS),-G NUM_FINGERS=$(NUM_FINGERS)) --lib $(KIT_LIBERTY) \
		$(foreach lib,$(filter %.lib,$(VIEW_FILES)),--lib $(lib)) --remove-port scan_out \
		--findings $(EQUIVALENCE_DIR)/inputs/ref.findings -o $(EQUIVALENCE_DIR)/inputs/ref.v $(RTL_FILES) \
		> $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -n 20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	tclsh scripts/drop_ports.tcl $< $(EQUIVALENCE_DIR)/inputs/netlist.v $(DESIGN) scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/inputs/stages
	tclsh tools/equivalence_job.tcl $(EQUIVALENCE_DIR) $(DESIGN) $(THREADS) $(KIT_LIBERTY) $(filter %.lib,$(VIEW_FILES))
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep 'Verdict' eqcheck.out; \
		if [ $$status -eq 0 ]; then echo "equivalent" > verdict.txt; \
		else echo "failed: eqcheck exit $$status, see $(EQUIVALENCE_DIR)/eqcheck.out"; exit 1; fi
