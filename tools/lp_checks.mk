# own checks, equivalence and hand-off views of the low-power revision, in build/lp

LP_CHECKS := $(LP_BUILD)/checks
LP_HANDOFF := $(LP_BUILD)/handoff
LP_VIEWS := $(LP_FLOW)/views
LP_VIEW_LIBS := $(foreach macro,$(SRAM_MACROS),$(LP_VIEWS)/$(macro)_TT_1p8V_25C.lib)
LP_SYNTH_NETLIST := $(LP_FLOW)/1_synth/unzha_rake.v
LP_ROUTED_NETLIST := $(LP_FLOW)/9_eco/unzha_rake.v
LP_PLACED_DEF := $(LP_FLOW)/4_place_global/unzha_rake.def
LP_ROUTED_DEF := $(LP_FLOW)/9_eco/unzha_rake.def
LP_CHAINS := $(LP_FLOW)/4_place_global/scan_chains.txt
LP_TESTS := $(LP_SOURCE)/tests

# The sub-makes keep the release's FLOW_BUILD, so that no rule of the flow matches a file of the
# revision's layout, which has the release's top name. Those files are read as they stand, and a
# missing one stops its check. The revision's RAM wrappers gate their clocks, so the output FIFO
# crossing bench also reads the clock gate wrapper.
LP_CHECK_ARGS = DESIGN=unzha_rake NUM_FINGERS= THREADS=$(THREADS) CHECK_THREADS=$(THREADS) \
	LAYOUT_THREADS=$(THREADS) LAYOUT_BUILD=$(LP_FLOW) LAYOUT_VIEWS=$(LP_VIEWS) SCAN_CHAINS=$(LP_CHAINS) \
	CHECK_RTL="$(LP_RTL)" CLOCK_SWITCH_RTL="$(LP_SOURCE)/rtl/clock_switch.v $(LP_SOURCE)/rtl/clock_gate.v" \
	CROSSING_SOURCES="$(patsubst rtl/%,$(LP_SOURCE)/rtl/%,$(CROSSING_SOURCES)) $(LP_SOURCE)/rtl/clock_gate.v" \
	RESET_X_BENCH=$(LP_TESTS)/reset_x/reset_x_tb.sv SCAN_SHIFT_BENCH=$(LP_TESTS)/scan_shift/scan_shift_tb.sv \
	SCAN_CAPTURE_BENCH=$(LP_TESTS)/scan_capture/scan_capture_tb.sv

LP_EARLY_CHECKS := lp-equivalence lp-equivalence-release lp-rtl-checks check-survivors-lp lp-synth-netlist-checks lp-scan-capture-placed lp-floorplan-check-placed
LP_ROUTED_CHECKS := lp-floorplan-check-routed lp-routed-netlist-checks lp-layout-checks lp-worst-paths

.PHONY: lp-checks lp-early-checks lp-routed-checks lp-handoff $(LP_EARLY_CHECKS) $(LP_ROUTED_CHECKS)

lp-checks:
	$(MAKE) --no-print-directory -k $(LP_EARLY_CHECKS) $(LP_ROUTED_CHECKS)

# what the synthesis and the global placement alone allow
lp-early-checks:
	$(MAKE) --no-print-directory -k $(LP_EARLY_CHECKS)

lp-routed-checks:
	$(MAKE) --no-print-directory -k $(LP_ROUTED_CHECKS)

# equivalence
# The revision's synthesis against its RTL, every compare point proven, as the ECO's step proves
# its own. The routed netlist is not compared, since eqcheck finds no partner in the RTL for the
# copies of the clock gates in the trees.
LP_EQUIVALENCE := $(LP_CHECKS)/equivalence

lp-equivalence: $(LP_EQUIVALENCE)/verdict.txt

$(LP_EQUIVALENCE)/verdict.txt: $(LP_SYNTH_NETLIST) $(LP_SOURCE)/derived.txt $(LP_RTL) $(LP_VIEW_LIBS) \
		tools/equivalence_job.tcl tools/equivalence_points.tcl scripts/drop_ports.tcl
	rm -rf $(LP_EQUIVALENCE)
	mkdir -p $(LP_EQUIVALENCE)/inputs
	$(GATESYN) ref --top unzha_rake --lib $(KIT_LIBERTY) $(foreach lib,$(LP_VIEW_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(LP_EQUIVALENCE)/inputs/ref.findings -o $(LP_EQUIVALENCE)/inputs/ref.v $(LP_RTL) \
		> $(LP_EQUIVALENCE)/reference.log 2>&1 || { tail -n 20 $(LP_EQUIVALENCE)/reference.log; exit 1; }
	tclsh scripts/drop_ports.tcl $(LP_SYNTH_NETLIST) $(LP_EQUIVALENCE)/inputs/netlist.v unzha_rake scan_out
	cp -r $(LP_FLOW)/1_synth/stages $(LP_EQUIVALENCE)/inputs/stages
	tclsh tools/equivalence_job.tcl $(LP_EQUIVALENCE) unzha_rake $(THREADS) $(KIT_LIBERTY) $(LP_VIEW_LIBS)
	(cd $$(realpath $(LP_EQUIVALENCE)) && exec $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); \
		status=$$?; grep 'Verdict' $(LP_EQUIVALENCE)/eqcheck.out; \
		tclsh tools/equivalence_points.tcl $(LP_EQUIVALENCE)/report.json $$status > $(LP_EQUIVALENCE)/points.txt 2>&1; \
		counted=$$?; cat $(LP_EQUIVALENCE)/points.txt; \
		if [ $$status -eq 0 ] && [ $$counted -eq 0 ]; then cp $(LP_EQUIVALENCE)/points.txt $@; \
		else echo "failed: eqcheck exit $$status, see $(LP_EQUIVALENCE)/points.txt and eqcheck.out"; exit 1; fi

# unit benches and four-state reset on the revision's RTL copy
# The output FIFO mutants are left out, since their scripts edit rtl/output_fifo.v by that path.
# The benches' file lists are written anew, because their rules see a newer file but not a file
# added to the list.
lp-rtl-checks:
	rm -f $(LP_CHECKS)/clock_switch/files.f $(LP_CHECKS)/reset_x/rtl.f $(LP_CHECKS)/output_fifo_crossing/files.f
	$(MAKE) --no-print-directory -k check-clock-switch check-reset-x-rtl check-output-fifo-crossing \
		check-output-fifo-first-write check-output-fifo-resets $(LP_CHECK_ARGS) CHECK_DIR=$(LP_CHECKS)

# four-state reset, reset paths and reset domains on the synthesis and on the routed netlist
lp-synth-netlist-checks:
	$(MAKE) --no-print-directory -k check-reset-x-netlist check-reset-paths check-reset-domains \
		$(LP_CHECK_ARGS) CHECK_DIR=$(LP_CHECKS) CHECK_NETLIST=$(LP_SYNTH_NETLIST)

lp-routed-netlist-checks:
	$(MAKE) --no-print-directory -k check-reset-x-netlist check-reset-paths check-reset-domains \
		$(LP_CHECK_ARGS) CHECK_DIR=$(LP_CHECKS)/routed_netlist CHECK_NETLIST=$(LP_ROUTED_NETLIST)

lp-scan-capture-placed:
	$(MAKE) --no-print-directory check-scan-capture-placed $(LP_CHECK_ARGS) CHECK_DIR=$(LP_CHECKS)

# scan shift and capture, hold, clock, hand-over and utilization reports of the routed layout
lp-layout-checks:
	$(MAKE) --no-print-directory -k layout-checks $(LP_CHECK_ARGS) CHECK_DIR=$(LP_CHECKS)

# the worst setup paths and each tree's latest sink, for the run record
lp-worst-paths:
	$(MAKE) --no-print-directory report-worst-paths $(LP_CHECK_ARGS) CHECK_DIR=$(LP_CHECKS)

# floorplan and scan check
# The check reads flow/settings.tcl, so it runs through the stage wrapper, which reads the
# revision's settings after it. $(1) is the DEF and $(2) names the result.
define lp_floorplan_check
	@mkdir -p $(LP_CHECKS)
	@rm -f $(LP_CHECKS)/$(2).txt
	@start=$$(date +%s.%N); \
	DESIGN=unzha_rake FLOW_BUILD=$(LP_FLOW) DERIVATIVE_SETTINGS=$(LP_SETTINGS) CHECK_DEF=$(1) CHECK_CHAINS=$(LP_CHAINS) \
		timeout $(LAYOUT_TIMEOUT) flow/derivative_run.sh openroad -exit -no_splash -threads $(THREADS) \
		scripts/floorplan_check.tcl > $(LP_CHECKS)/$(2).log 2>&1; \
	status=$$?; \
	grep -v '^\[INFO' $(LP_CHECKS)/$(2).log > $(LP_CHECKS)/$(2).txt; \
	grep -e '^PASS' -e '^FAIL' -e '^note' $(LP_CHECKS)/$(2).txt; \
	$(call layout_verdict,$(LP_CHECKS)/$(2).txt,floorplan check of $(1),floorplan check: PASS)
endef

lp-floorplan-check-placed: $(LP_PLACED_DEF) $(LP_CHAINS) scripts/floorplan_check.tcl
	$(call lp_floorplan_check,$(LP_PLACED_DEF),floorplan_check_placed)

lp-floorplan-check-routed: $(LP_ROUTED_DEF) $(LP_CHAINS) scripts/floorplan_check.tcl
	$(call lp_floorplan_check,$(LP_ROUTED_DEF),floorplan_check_routed)

# hand-off views of the routed layout, from the hold report of lp-layout-checks
lp-handoff:
	$(MAKE) --no-print-directory handoff DESIGN=unzha_rake NUM_FINGERS= THREADS=$(THREADS) FLOW_BUILD=$(LP_FLOW) \
		HANDOFF_DIR=$(LP_HANDOFF) HANDOFF_DEF=$(LP_ROUTED_DEF) HANDOFF_GDS=$(LP_FLOW)/10_gds/unzha_rake.gds \
		HANDOFF_CHAINS=$(LP_CHAINS) HANDOFF_HOLD_REPORT=$(LP_CHECKS)/hold_report.txt
