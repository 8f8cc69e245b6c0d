# synthesis by gatesyn, layout by laypnr, equivalence by eqcheck

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
LAYPNR_VERSION := $(shell $(LAYPNR) -version 2>/dev/null)
LAYPNR_RUN := $(LAYPNR) -exit -no_splash -threads $(THREADS)
# options and commands of laypnr's own, which the stage scripts take through FLOW_HOOK
export FLOW_HOOK := tools/laypnr_hook.tcl
FLOW_SETTINGS += $(FLOW_HOOK)
KIT_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# A laypnr run fails on its own errors and also on any warning of the timer (STA-), which is how a
# constraint that matches nothing shows. The SRAM views are read once for each corner from the
# clock tree on, which warns STA-1140 every time and is left out.
define laypnr_run
	$(LAYPNR_RUN) $(1) > $(2) 2>&1 || { tail -n 30 $(2); echo "failed: $(1), see $(2)"; exit 1; }
	! grep -n '^\[WARNING STA-' $(2) | grep -v 'STA-1140' || { echo "failed: timer warnings in $(2)"; exit 1; }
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
		$(FLOW_SETTINGS) flow/place_global.tcl flow/regions.tcl flow/scan_stitch.tcl

$(PLACE_DETAIL_DIR)/inputs.sha256: $(PLACE_GLOBAL_DIR)/$(DESIGN).odb FORCE
	@scripts/stage_inputs.sh $@ "$(LAYPNR_VERSION) THREADS=$(THREADS)" $< $(VIEW_FILES) $(CONSTRAINTS) \
		$(FLOW_SETTINGS) flow/place_detail.tcl

$(CTS_DIR)/inputs.sha256: $(PLACE_DETAIL_DIR)/$(DESIGN).odb FORCE
	@scripts/stage_inputs.sh $@ "$(LAYPNR_VERSION) THREADS=$(THREADS)" $< $(VIEW_FILES) $(CONSTRAINTS) \
		$(FLOW_SETTINGS) flow/clock_tree.tcl flow/clock_distribution.tcl flow/clock_shift.tcl flow/clock_nets.tcl

$(ROUTE_GLOBAL_DIR)/inputs.sha256: $(CTS_DIR)/$(DESIGN).odb FORCE
	@scripts/stage_inputs.sh $@ "$(LAYPNR_VERSION) THREADS=$(THREADS)" $< $(VIEW_FILES) $(CONSTRAINTS) \
		$(FLOW_SETTINGS) flow/route_global.tcl

$(ROUTE_DIR)/inputs.sha256: $(ROUTE_GLOBAL_DIR)/$(DESIGN).odb FORCE
	@scripts/stage_inputs.sh $@ "$(LAYPNR_VERSION) THREADS=$(THREADS)" $< $(VIEW_FILES) $(CONSTRAINTS) \
		$(FLOW_SETTINGS) flow/route.tcl

$(ECO_DIR)/inputs.sha256: $(ROUTE_DIR)/$(DESIGN).odb FORCE
	@scripts/stage_inputs.sh $@ "$(LAYPNR_VERSION) THREADS=$(THREADS)" $< $(VIEW_FILES) $(CONSTRAINTS) \
		$(FLOW_SETTINGS) flow/eco_shift.tcl flow/eco.tcl flow/clock_nets.tcl flow/clock_distribution.tcl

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

cts: $(CTS_DIR)/$(DESIGN).odb

# the tree is built and repaired in the functional mode, then balanced and repaired in shift
$(CTS_DIR)/$(DESIGN).odb: $(CTS_DIR)/inputs.sha256
	rm -f $@
	$(call laypnr_run,flow/clock_tree.tcl,$(CTS_DIR)/clock_tree.log)
	$(call laypnr_run,flow/clock_shift.tcl,$(CTS_DIR)/clock_shift.log)

route-global: $(ROUTE_GLOBAL_DIR)/$(DESIGN).odb

$(ROUTE_GLOBAL_DIR)/$(DESIGN).odb: $(ROUTE_GLOBAL_DIR)/inputs.sha256
	rm -f $@
	$(call laypnr_run,flow/route_global.tcl,$(ROUTE_GLOBAL_DIR)/route_global.log)

route: $(ROUTE_DIR)/$(DESIGN).odb

# the last repairs on the routed layout, shift first and then the functional mode
eco: $(ECO_DIR)/$(DESIGN).odb

$(ECO_DIR)/$(DESIGN).odb: $(ECO_DIR)/inputs.sha256
	rm -f $@
	$(call laypnr_run,flow/eco_shift.tcl,$(ECO_DIR)/eco_shift.log)
	$(call laypnr_run,flow/eco.tcl,$(ECO_DIR)/eco.log)

$(ROUTE_DIR)/$(DESIGN).odb: $(ROUTE_DIR)/inputs.sha256
	rm -f $@
	$(call laypnr_run,flow/route.tcl,$(ROUTE_DIR)/route.log)

$(CTS_DIR)/$(DESIGN).def: $(CTS_DIR)/$(DESIGN).odb
$(ROUTE_GLOBAL_DIR)/$(DESIGN).def: $(ROUTE_GLOBAL_DIR)/$(DESIGN).odb
$(ROUTE_DIR)/$(DESIGN).def $(ROUTE_DIR)/$(DESIGN).v: $(ROUTE_DIR)/$(DESIGN).odb
$(ECO_DIR)/$(DESIGN).def $(ECO_DIR)/$(DESIGN).v: $(ECO_DIR)/$(DESIGN).odb

$(FLOORPLAN_DIR)/$(DESIGN).def: $(FLOORPLAN_DIR)/$(DESIGN).odb
$(PLACE_GLOBAL_DIR)/$(DESIGN).def $(PLACE_GLOBAL_DIR)/$(DESIGN).v: $(PLACE_GLOBAL_DIR)/$(DESIGN).odb

# timing and constraint gaps, by mode
define timing_rule
$(FLOW_BUILD)/$(1)/timing_$(2).txt: $(FLOW_BUILD)/$(1)/$(DESIGN).odb flow/check_timing.tcl $(CONSTRAINTS) $(FLOW_SETTINGS)
	rm -f $$@
	$$(call laypnr_run,flow/check_timing.tcl,$(FLOW_BUILD)/$(1)/check_timing_$(2).log)
endef
$(foreach stage,$(TIMED_STAGES),$(foreach mode,func shift,$(eval $(call timing_rule,$(stage),$(mode)))))
$(FLOW_BUILD)/%/timing_func.txt $(FLOW_BUILD)/%/clocks_func.txt: export MODE = func
$(FLOW_BUILD)/%/timing_shift.txt $(FLOW_BUILD)/%/clocks_shift.txt: export MODE = shift
$(foreach stage,$(TIMED_STAGES),$(eval $(FLOW_BUILD)/$(stage)/timing_%.txt $(FLOW_BUILD)/$(stage)/clocks_%.txt: export STAGE = $(stage)))

# cells, hold buffers and utilization
define summary_rule
$(FLOW_BUILD)/$(1)/summary.txt: $(FLOW_BUILD)/$(1)/$(DESIGN).odb flow/stage_summary.tcl $(FLOW_SETTINGS)
	rm -f $$@
	$$(call laypnr_run,flow/stage_summary.tcl,$(FLOW_BUILD)/$(1)/summary.log)
$(FLOW_BUILD)/$(1)/summary.txt: export STAGE = $(1)
endef
$(foreach stage,$(TIMED_STAGES),$(eval $(call summary_rule,$(stage))))

# clock insertion delay and skew by tree
define clock_rule
$(FLOW_BUILD)/$(1)/clocks_$(2).txt: $(FLOW_BUILD)/$(1)/$(DESIGN).odb flow/clock_report.tcl flow/clock_nets.tcl $(CONSTRAINTS) $(FLOW_SETTINGS)
	rm -f $$@
	$$(call laypnr_run,flow/clock_report.tcl,$(FLOW_BUILD)/$(1)/clock_report_$(2).log)
endef
$(foreach stage,$(CLOCKED_STAGES),$(foreach mode,func shift,$(eval $(call clock_rule,$(stage),$(mode)))))

timing: $(foreach mode,func shift,$(PLACE_DETAIL_DIR)/timing_$(mode).txt)

# equivalence of the placed netlist with the RTL
# eqcheck refuses inputs in its working folder and paths through links, so it runs in the real
# folder with its inputs one level below. The scan outputs leave both designs, and scan_en is held
# low, which is the functional mode. An exit 0 with any compare point left unproven fails too.
equivalence: $(EQUIVALENCE_DIR)/verdict.txt

$(EQUIVALENCE_DIR)/verdict.txt: $(PLACE_GLOBAL_DIR)/$(DESIGN).v $(SYNTH_DIR)/$(DESIGN).v $(RTL_FILES) \
		tools/equivalence_job.tcl tools/equivalence_points.tcl scripts/drop_ports.tcl
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/inputs
	$(GATESYN) ref --top $(DESIGN) $(if $(NUM_FINGERS),-G NUM_FINGERS=$(NUM_FINGERS)) --lib $(KIT_LIBERTY) \
		$(foreach lib,$(filter %.lib,$(VIEW_FILES)),--lib $(lib)) --remove-port scan_out \
		--findings $(EQUIVALENCE_DIR)/inputs/ref.findings -o $(EQUIVALENCE_DIR)/inputs/ref.v $(RTL_FILES) \
		> $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -n 20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	tclsh scripts/drop_ports.tcl $< $(EQUIVALENCE_DIR)/inputs/netlist.v $(DESIGN) scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/inputs/stages
	tclsh tools/equivalence_job.tcl $(EQUIVALENCE_DIR) $(DESIGN) $(THREADS) $(KIT_LIBERTY) $(filter %.lib,$(VIEW_FILES))
	(cd $$(realpath $(EQUIVALENCE_DIR)) && exec $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); \
		status=$$?; grep 'Verdict' $(EQUIVALENCE_DIR)/eqcheck.out; \
		tclsh tools/equivalence_points.tcl $(EQUIVALENCE_DIR)/report.json $$status > $(EQUIVALENCE_DIR)/points.txt 2>&1; \
		counted=$$?; cat $(EQUIVALENCE_DIR)/points.txt; \
		if [ $$status -eq 0 ] && [ $$counted -eq 0 ]; then cp $(EQUIVALENCE_DIR)/points.txt $@; \
		else echo "failed: eqcheck exit $$status, see $(EQUIVALENCE_DIR)/points.txt and eqcheck.out"; exit 1; fi
