# Release 1.2: the status counter patch's copy, synthesized by gatesyn and laid out whole by the
# release's stage scripts with release 1.1's outline and pins, its equivalence with the patched RTL
# by eqcheck, and its checks, sign-off runs and hand-off

ECO_FLOW := $(ECO_BUILD)/flow
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_NETLIST := $(ECO_FLOW)/9_eco/$(DESIGN).v
ECO_EQUIVALENCE := $(ECO_BUILD)/equivalence
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_SETTINGS := flow/unzha_rake_eco.tcl

# the sub-make of each stage of release 1.2: its build folder, RTL and settings
ECO_ARGS = DESIGN=unzha_rake FLOW_BUILD=$(ECO_FLOW) NUM_FINGERS= THREADS=$(THREADS) \
	RTL_FILES="$$(ls $(ECO_SOURCE)/rtl/*.v | tr '\n' ' ')" \
	FLOW_SETTINGS="$(FLOW_SETTINGS) flow/derivative.tcl flow/derivative_run.sh $(ECO_SETTINGS) flow/unzha_rake_pins.tcl flow/release_outline.tcl" \
	LAYPNR_RUN="flow/derivative_run.sh $(LAYPNR_RUN)" DERIVATIVE_SETTINGS=$(ECO_SETTINGS) \
	FLOORPLAN_CHECK_RUN="flow/derivative_run.sh openroad -exit -no_splash -threads $(THREADS)"

.PHONY: eco-synth eco-layout eco-run eco-pictures eco-equivalence eco-layout-checks eco-reset-x eco-reset-domains \
	eco-checks eco-signoff eco-handoff eco-ci eco-bench-checks

# the patched RTL, synthesized by the release's own script through the settings wrapper
eco-synth: $(ECO_SOURCE)/patched.txt
	DERIVATIVE_SETTINGS=$(ECO_SETTINGS) $(MAKE) --no-print-directory synth $(ECO_ARGS) \
		GATESYN="flow/derivative_run.sh $(GATESYN)" GATESYN_VERSION="$(GATESYN_VERSION)"

eco-layout: eco-synth
	$(MAKE) --no-print-directory layout $(ECO_ARGS)

# The routed netlist is made by eco-layout alone, so that a check never starts the layout.
$(ECO_NETLIST):
	@test -f $@ || { echo "failed: $@ is missing (make eco-layout)"; exit 1; }

# any target of the release's flow, made for release 1.2: make eco-run WHAT="route stage-reports"
eco-run: eco-synth
	$(MAKE) --no-print-directory $(WHAT) $(ECO_ARGS)

eco-pictures: eco-synth
	$(MAKE) --no-print-directory pictures $(ECO_FLOW)/layout.png $(ECO_ARGS)

# The patched RTL's synthesis against the patched RTL, every compare point proven, as the release's
# step proves its placed netlist. eqcheck found no relation between the routed netlist's registers
# and the RTL's, nor the synthesis's, since the copies of the clock gates in the trees have no
# partner there (INCONCLUSIVE, exit 2), so the routed netlist is not proven by this step.
eco-equivalence: $(ECO_EQUIVALENCE)/verdict.txt

$(ECO_EQUIVALENCE)/verdict.txt: $(ECO_FLOW)/1_synth/$(DESIGN).v $(ECO_SOURCE)/patched.txt $(VIEW_FILES) \
		tools/equivalence_job.tcl tools/equivalence_points.tcl scripts/drop_ports.tcl
	rm -rf $(ECO_EQUIVALENCE)
	mkdir -p $(ECO_EQUIVALENCE)/inputs
	$(GATESYN) ref --top $(DESIGN) $(if $(NUM_FINGERS),-G NUM_FINGERS=$(NUM_FINGERS)) --lib $(KIT_LIBERTY) \
		$(foreach lib,$(filter %.lib,$(VIEW_FILES)),--lib $(lib)) --remove-port scan_out \
		--findings $(ECO_EQUIVALENCE)/inputs/ref.findings -o $(ECO_EQUIVALENCE)/inputs/ref.v $(ECO_RTL) \
		> $(ECO_EQUIVALENCE)/reference.log 2>&1 || { tail -n 20 $(ECO_EQUIVALENCE)/reference.log; exit 1; }
	tclsh scripts/drop_ports.tcl $(ECO_FLOW)/1_synth/$(DESIGN).v $(ECO_EQUIVALENCE)/inputs/netlist.v $(DESIGN) scan_out
	cp -r $(ECO_FLOW)/1_synth/stages $(ECO_EQUIVALENCE)/inputs/stages
	tclsh tools/equivalence_job.tcl $(ECO_EQUIVALENCE) $(DESIGN) $(THREADS) $(KIT_LIBERTY) $(filter %.lib,$(VIEW_FILES))
	(cd $$(realpath $(ECO_EQUIVALENCE)) && exec $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); \
		status=$$?; grep 'Verdict' $(ECO_EQUIVALENCE)/eqcheck.out; \
		tclsh tools/equivalence_points.tcl $(ECO_EQUIVALENCE)/report.json $$status > $(ECO_EQUIVALENCE)/points.txt 2>&1; \
		counted=$$?; cat $(ECO_EQUIVALENCE)/points.txt; \
		if [ $$status -eq 0 ] && [ $$counted -eq 0 ]; then cp $(ECO_EQUIVALENCE)/points.txt $@; \
		else echo "failed: eqcheck exit $$status, see $(ECO_EQUIVALENCE)/points.txt and eqcheck.out"; exit 1; fi

# the layout checks of the release, run on release 1.2's layout
ECO_LAYOUT_ARGS := LAYOUT_BUILD=$(ECO_FLOW) CHECK_DIR=$(ECO_CHECKS)

eco-layout-checks: $(ECO_NETLIST)
	$(MAKE) --no-print-directory -k layout-checks $(ECO_LAYOUT_ARGS)

# four-state reset on the patched RTL and on the routed netlist
eco-reset-x: $(ECO_SOURCE)/patched.txt $(ECO_NETLIST)
	$(MAKE) --no-print-directory check-reset-x CHECK_DIR=$(ECO_CHECKS) CHECK_NETLIST=$(ECO_NETLIST) \
		CHECK_RTL="$$(ls $(ECO_SOURCE)/rtl/*.v | tr '\n' ' ')"

# reset domains on the patched RTL's synthesis
eco-reset-domains: $(ECO_FLOW)/1_synth/$(DESIGN).v
	$(MAKE) --no-print-directory check-reset-domains CHECK_DIR=$(ECO_CHECKS) CHECK_NETLIST=$<

eco-checks: eco-equivalence eco-reset-x eco-reset-domains eco-layout-checks

# the patched bench, its long case and the unit bench of the counters with its mutants
eco-bench-checks: eco-sim-all eco-sim-long check-status-counters check-status-counters-mutants

# release 1.2's sign-off: the recorded run, then the release run
eco-signoff: $(ECO_NETLIST)
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	for run in run release; do \
		option=$$(if [ $$run = run ]; then echo --record; else echo --release; fi); \
		echo "signoff run $(ECO_CONFIG) $$option, log $(SIGNOFF_OUT)/eco_$$run.log"; \
		signoff run $(ECO_CONFIG) -j $(THREADS) $$option --out $(SIGNOFF_OUT)/eco_$$run > $(SIGNOFF_OUT)/eco_$$run.log 2>&1 \
			|| status=1; \
		grep -e '^PASS' -e '^FAIL' -e '^SIGNOFF' $(SIGNOFF_OUT)/eco_$$run.log \
			|| { echo "failed: no verdict in $(SIGNOFF_OUT)/eco_$$run.log"; status=1; }; \
	done; \
	exit $$status

# hand-off views from release 1.2's database
eco-handoff: $(ECO_NETLIST)
	$(MAKE) --no-print-directory handoff HANDOFF_DEF=$(ECO_FLOW)/9_eco/$(DESIGN).def \
		HANDOFF_GDS=$(ECO_FLOW)/10_gds/$(DESIGN).gds HANDOFF_CHAINS=$(ECO_FLOW)/4_place_global/scan_chains.txt \
		HANDOFF_HOLD_REPORT=$(ECO_CHECKS)/hold_report.txt

# the patched bench beside the frozen one, for CI
eco-ci: $(ECO_SOURCE)/patched.txt
	$(MAKE) --no-print-directory eco-sim-all ECO_SIM_CASES="$(filter-out $(call bench_run_cases,eco/design.json),$(ECO_SIM_CASES))"
	$(MAKE) --no-print-directory check-status-counters
	signoff run $(ECO_CONFIG) -j $(THREADS) --out $(ECO_BUILD)/signoff_bench --only lock,design,bench
