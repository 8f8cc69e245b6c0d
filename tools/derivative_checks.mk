# own checks and hand-off views of the derivative, unzha_rake_f4, in build/f4

F4_CHECKS := $(F4_BUILD)/checks
F4_HANDOFF := $(F4_BUILD)/handoff
F4_VIEWS := $(F4_FLOW)/views
F4_VIEW_LIBS = $(sort $(wildcard $(F4_VIEWS)/*.lib))
F4_SYNTH_NETLIST := $(F4_FLOW)/1_synth/$(F4_DESIGN).v
F4_STITCHED_NETLIST := $(F4_FLOW)/4_place_global/$(F4_DESIGN).v
F4_ROUTED_NETLIST := $(F4_FLOW)/9_eco/$(F4_DESIGN).v
F4_PLACED_DEF := $(F4_FLOW)/4_place_global/$(F4_DESIGN).def
F4_ROUTED_DEF := $(F4_FLOW)/9_eco/$(F4_DESIGN).def
F4_CHAINS := $(F4_FLOW)/4_place_global/scan_chains.txt
F4_BENCHES := $(F4_CHECKS)/benches

# The sub-makes keep the release's FLOW_BUILD, so that no rule of the flow matches a file of the
# derivative's layout. Those files are read as they stand, and a missing one stops its check.
F4_CHECK_ARGS = DESIGN=$(F4_DESIGN) NUM_FINGERS= THREADS=$(THREADS) CHECK_THREADS=$(THREADS) \
	LAYOUT_THREADS=$(THREADS) LAYOUT_BUILD=$(F4_FLOW) LAYOUT_VIEWS=$(F4_VIEWS) SCAN_CHAINS=$(F4_CHAINS) \
	CHECK_RTL="$(F4_RTL)" CLOCK_SWITCH_RTL="$(F4_SOURCE)/rtl/clock_switch.v $(F4_SOURCE)/rtl/clock_gate.v" \
	CROSSING_SOURCES="$(patsubst rtl/%,$(F4_SOURCE)/rtl/%,$(CROSSING_SOURCES))" \
	RESET_X_BENCH=$(F4_BENCHES)/reset_x/reset_x_tb.sv SCAN_SHIFT_BENCH=$(F4_BENCHES)/scan_shift/scan_shift_tb.sv \
	SCAN_CAPTURE_BENCH=$(F4_BENCHES)/scan_capture/scan_capture_tb.sv

F4_EARLY_CHECKS := f4-equivalence f4-rtl-checks f4-synth-netlist-checks f4-scan-capture-placed f4-floorplan-check-placed
F4_ROUTED_CHECKS := f4-floorplan-check-routed f4-routed-netlist-checks f4-layout-checks f4-worst-paths

.PHONY: f4-checks f4-early-checks f4-routed-checks f4-handoff f4-equivalence-routed $(F4_EARLY_CHECKS) $(F4_ROUTED_CHECKS)

f4-checks:
	$(MAKE) --no-print-directory -k $(F4_EARLY_CHECKS) $(F4_ROUTED_CHECKS)

# what the synthesis and the global placement alone allow
f4-early-checks:
	$(MAKE) --no-print-directory -k $(F4_EARLY_CHECKS)

f4-routed-checks:
	$(MAKE) --no-print-directory -k $(F4_ROUTED_CHECKS)

# benches of the top
# The release's benches instantiate unzha_rake by name, so each runs from a copy that instantiates
# the derivative's top instead.
$(F4_BENCHES)/%.sv: $(F4_SOURCE)/tests/%.sv
	mkdir -p $(@D)
	sed 's/^\(\s*\)unzha_rake dut (/\1$(F4_DESIGN) dut (/' $< > $@
	test $$(grep -c '^\s*$(F4_DESIGN) dut (' $@) -eq 1 || { rm -f $@; echo "failed: no unzha_rake instance renamed in $<"; exit 1; }

# equivalence
# The placed netlist with its scan chains against the derivative's RTL, every compare point proven,
# as the release's step proves its own.
F4_EQUIVALENCE := $(F4_CHECKS)/equivalence

f4-equivalence: $(F4_EQUIVALENCE)/verdict.txt

$(F4_EQUIVALENCE)/verdict.txt: $(F4_STITCHED_NETLIST) $(F4_SYNTH_NETLIST) $(F4_RTL) \
		tools/equivalence_job.tcl tools/equivalence_points.tcl scripts/drop_ports.tcl
	rm -rf $(F4_EQUIVALENCE)
	mkdir -p $(F4_EQUIVALENCE)/inputs
	$(GATESYN) ref --top $(F4_DESIGN) --lib $(KIT_LIBERTY) $(foreach lib,$(F4_VIEW_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(F4_EQUIVALENCE)/inputs/ref.findings -o $(F4_EQUIVALENCE)/inputs/ref.v $(F4_RTL) \
		> $(F4_EQUIVALENCE)/reference.log 2>&1 || { tail -n 20 $(F4_EQUIVALENCE)/reference.log; exit 1; }
	tclsh scripts/drop_ports.tcl $< $(F4_EQUIVALENCE)/inputs/netlist.v $(F4_DESIGN) scan_out
	cp -r $(F4_FLOW)/1_synth/stages $(F4_EQUIVALENCE)/inputs/stages
	tclsh tools/equivalence_job.tcl $(F4_EQUIVALENCE) $(F4_DESIGN) $(THREADS) $(KIT_LIBERTY) $(F4_VIEW_LIBS)
	(cd $$(realpath $(F4_EQUIVALENCE)) && exec $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); \
		status=$$?; grep 'Verdict' $(F4_EQUIVALENCE)/eqcheck.out; \
		tclsh tools/equivalence_points.tcl $(F4_EQUIVALENCE)/report.json $$status > $(F4_EQUIVALENCE)/points.txt 2>&1; \
		counted=$$?; cat $(F4_EQUIVALENCE)/points.txt; \
		if [ $$status -eq 0 ] && [ $$counted -eq 0 ]; then cp $(F4_EQUIVALENCE)/points.txt $@; \
		else echo "failed: eqcheck exit $$status, see $(F4_EQUIVALENCE)/points.txt and eqcheck.out"; exit 1; fi

# The routed netlist against the same reference, as far as eqcheck goes. On the routed netlist of
# runs f4a and release5 it ended INCONCLUSIVE (exit 2) after 1,106 s with 513 registers without a
# partner, 234 clock gate copies of the trees among them, as on release 1.2's routed netlist. The
# target is therefore not among the checks, and it fails unless every compare point is proven.
F4_EQUIVALENCE_ROUTED := $(F4_CHECKS)/equivalence_routed

f4-equivalence-routed: $(F4_EQUIVALENCE)/verdict.txt
	rm -rf $(F4_EQUIVALENCE_ROUTED)
	mkdir -p $(F4_EQUIVALENCE_ROUTED)/inputs
	cp $(F4_EQUIVALENCE)/inputs/ref.v $(F4_EQUIVALENCE)/inputs/ref.v.boxes $(F4_EQUIVALENCE)/inputs/ref.findings \
		$(F4_EQUIVALENCE_ROUTED)/inputs/
	tclsh scripts/drop_ports.tcl $(F4_ROUTED_NETLIST) $(F4_EQUIVALENCE_ROUTED)/inputs/netlist.v $(F4_DESIGN) scan_out
	cp -r $(F4_FLOW)/1_synth/stages $(F4_EQUIVALENCE_ROUTED)/inputs/stages
	tclsh tools/equivalence_job.tcl $(F4_EQUIVALENCE_ROUTED) $(F4_DESIGN) $(THREADS) $(KIT_LIBERTY) $(F4_VIEW_LIBS)
	(cd $$(realpath $(F4_EQUIVALENCE_ROUTED)) && exec $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); \
		status=$$?; grep 'Verdict' $(F4_EQUIVALENCE_ROUTED)/eqcheck.out; \
		tclsh tools/equivalence_points.tcl $(F4_EQUIVALENCE_ROUTED)/report.json $$status; \
		test $$status -eq 0 || { echo "failed: eqcheck exit $$status on the routed netlist"; exit 1; }

# unit benches and four-state reset on the derivative's RTL copy
# The output FIFO mutants are left out, since their scripts edit rtl/output_fifo.v by that path.
f4-rtl-checks:
	$(MAKE) --no-print-directory -k check-clock-switch check-reset-x-rtl check-output-fifo-crossing \
		check-output-fifo-first-write check-output-fifo-resets $(F4_CHECK_ARGS) CHECK_DIR=$(F4_CHECKS)

# four-state reset, reset paths and reset domains on the synthesis and on the routed netlist
f4-synth-netlist-checks:
	$(MAKE) --no-print-directory -k check-reset-x-netlist check-reset-paths check-reset-domains \
		$(F4_CHECK_ARGS) CHECK_DIR=$(F4_CHECKS) CHECK_NETLIST=$(F4_SYNTH_NETLIST)

f4-routed-netlist-checks:
	$(MAKE) --no-print-directory -k check-reset-x-netlist check-reset-paths check-reset-domains \
		$(F4_CHECK_ARGS) CHECK_DIR=$(F4_CHECKS)/routed_netlist CHECK_NETLIST=$(F4_ROUTED_NETLIST)

f4-scan-capture-placed:
	$(MAKE) --no-print-directory check-scan-capture-placed $(F4_CHECK_ARGS) CHECK_DIR=$(F4_CHECKS)

# scan shift and capture, hold, clock, hand-over and utilization reports of the routed layout
f4-layout-checks:
	$(MAKE) --no-print-directory -k layout-checks $(F4_CHECK_ARGS) CHECK_DIR=$(F4_CHECKS)

# the worst setup paths and each tree's latest sink, for the run record
f4-worst-paths:
	$(MAKE) --no-print-directory report-worst-paths $(F4_CHECK_ARGS) CHECK_DIR=$(F4_CHECKS)

# floorplan and scan check
# The check reads flow/settings.tcl, so it runs through the derivative's wrapper, which reads the
# derivative's settings after it. $(1) is the DEF and $(2) names the result.
define f4_floorplan_check
	@mkdir -p $(F4_CHECKS)
	@rm -f $(F4_CHECKS)/$(2).txt
	@start=$$(date +%s.%N); \
	DESIGN=$(F4_DESIGN) FLOW_BUILD=$(F4_FLOW) DERIVATIVE_SETTINGS=$(F4_SETTINGS) CHECK_DEF=$(1) CHECK_CHAINS=$(F4_CHAINS) \
		timeout $(LAYOUT_TIMEOUT) flow/derivative_run.sh openroad -exit -no_splash -threads $(THREADS) \
		scripts/floorplan_check.tcl > $(F4_CHECKS)/$(2).log 2>&1; \
	status=$$?; \
	grep -v '^\[INFO' $(F4_CHECKS)/$(2).log > $(F4_CHECKS)/$(2).txt; \
	grep -e '^PASS' -e '^FAIL' -e '^note' $(F4_CHECKS)/$(2).txt; \
	$(call layout_verdict,$(F4_CHECKS)/$(2).txt,floorplan check of $(1),floorplan check: PASS)
endef

f4-floorplan-check-placed: $(F4_PLACED_DEF) $(F4_CHAINS) scripts/floorplan_check.tcl
	$(call f4_floorplan_check,$(F4_PLACED_DEF),floorplan_check_placed)

f4-floorplan-check-routed: $(F4_ROUTED_DEF) $(F4_CHAINS) scripts/floorplan_check.tcl
	$(call f4_floorplan_check,$(F4_ROUTED_DEF),floorplan_check_routed)

# hand-off views of the routed layout, from the hold report of f4-layout-checks
f4-handoff:
	$(MAKE) --no-print-directory handoff DESIGN=$(F4_DESIGN) NUM_FINGERS= THREADS=$(THREADS) FLOW_BUILD=$(F4_FLOW) \
		HANDOFF_DIR=$(F4_HANDOFF) HANDOFF_DEF=$(F4_ROUTED_DEF) HANDOFF_GDS=$(F4_FLOW)/10_gds/$(F4_DESIGN).gds \
		HANDOFF_CHAINS=$(F4_CHAINS) HANDOFF_HOLD_REPORT=$(F4_CHECKS)/hold_report.txt
