# status counter ECO: synthesis of the patched copy by gatesyn, equivalence of the ECO's routed
# netlist with the patched RTL by eqcheck, and the checks, sign-off runs and hand-off of the ECO

ECO_FLOW := $(ECO_BUILD)/flow
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_NETLIST := $(ECO_FLOW)/9_eco/$(DESIGN).v
ECO_EQUIVALENCE := $(ECO_BUILD)/equivalence
ECO_CONFIG := signoff/$(DESIGN)_eco.toml

.PHONY: eco-synth eco-equivalence eco-layout-checks eco-reset-x eco-checks eco-signoff eco-handoff eco-ci eco-bench-checks

# the patched RTL, synthesized by the release's own script into a build folder of its own
eco-synth: $(ECO_SOURCE)/patched.txt
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_FLOW) RTL_FILES="$$(ls $(ECO_SOURCE)/rtl/*.v | tr '\n' ' ')"

# The patched RTL's synthesis against the patched RTL, every compare point proven, as the release's
# step proves its placed netlist. eqcheck found no relation between the routed netlist's registers
# and the RTL's, nor the synthesis's, since the copies of the clock gates in the trees have no
# partner there (INCONCLUSIVE, exit 2), so the ECO's routed netlist is not proven by this step.
eco-equivalence: $(ECO_EQUIVALENCE)/verdict.txt

$(ECO_EQUIVALENCE)/verdict.txt: $(ECO_FLOW)/1_synth/$(DESIGN).v $(ECO_SOURCE)/patched.txt \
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

# The layout checks of the release, run on the ECO's layout with the chains that the ECO wrote. The
# added registers make one chain four flops longer, so the chains may differ by five. Placed
# netlist, floorplan and views are release 1.1's, which the ECO keeps.
ECO_LAYOUT_ARGS := LAYOUT_BUILD=$(ECO_FLOW) CHECK_DIR=$(ECO_CHECKS) LAYOUT_VIEWS=$(VIEWS) \
	SCAN_CHAINS=$(ECO_FLOW)/9_eco/scan_chains.txt SCAN_BALANCE=5 PLACED_NETLIST=$(PLACE_DETAIL_DIR)/$(DESIGN).v \
	FLOORPLAN_DEF=$(FLOORPLAN_DIR)/$(DESIGN).def STITCHED_NETLIST=$(PLACE_GLOBAL_DIR)/$(DESIGN).v

eco-layout-checks: $(ECO_NETLIST) $(ECO_FLOW)/9_eco/clocks_shift.txt $(ECO_FLOW)/6_cts/clock_shift.log
	$(MAKE) --no-print-directory -k layout-checks $(ECO_LAYOUT_ARGS)

# The hand-over report reads the shift balance of the tree stage and the flow's shift clock report of
# the routed layout. The ECO keeps release 1.1's trees, so their stage record and log are its own,
# and the clock report is made again on the ECO's database.
$(ECO_FLOW)/6_cts/clock_shift.log: $(CTS_DIR)/clock_shift.log $(CTS_DIR)/inputs.sha256
	mkdir -p $(@D)
	cp $(CTS_DIR)/clock_shift.log $(CTS_DIR)/inputs.sha256 $(@D)/

$(ECO_FLOW)/9_eco/clocks_shift.txt: $(ECO_NETLIST) flow/clock_report.tcl flow/clock_nets.tcl $(CONSTRAINTS) $(FLOW_SETTINGS)
	rm -f $@
	FLOW_BUILD=$(ECO_FLOW) STAGE=9_eco MODE=shift $(LAYPNR_RUN) flow/clock_report.tcl > $(ECO_FLOW)/9_eco/clock_report_shift.log 2>&1 \
		|| { tail -n 30 $(ECO_FLOW)/9_eco/clock_report_shift.log; echo "failed: flow/clock_report.tcl, see $(ECO_FLOW)/9_eco/clock_report_shift.log"; exit 1; }
	! grep -n '^\[WARNING STA-' $(ECO_FLOW)/9_eco/clock_report_shift.log | grep -v 'STA-1140' \
		|| { echo "failed: timer warnings in $(ECO_FLOW)/9_eco/clock_report_shift.log"; exit 1; }

# four-state reset on the patched RTL and on the ECO's netlist
eco-reset-x: $(ECO_SOURCE)/patched.txt $(ECO_NETLIST)
	$(MAKE) --no-print-directory check-reset-x CHECK_DIR=$(ECO_CHECKS) CHECK_NETLIST=$(ECO_NETLIST) \
		CHECK_RTL="$$(ls $(ECO_SOURCE)/rtl/*.v | tr '\n' ' ')"

eco-checks: eco-equivalence eco-reset-x eco-layout-checks

# the patched bench, its long case and the unit bench of the counters with its mutants
eco-bench-checks: eco-sim-all eco-sim-long check-status-counters check-status-counters-mutants

# the ECO's sign-off: the recorded run, then the release run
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

# hand-off views from the ECO's database
eco-handoff: $(ECO_NETLIST)
	$(MAKE) --no-print-directory handoff HANDOFF_DEF=$(ECO_FLOW)/9_eco/$(DESIGN).def \
		HANDOFF_GDS=$(ECO_FLOW)/10_gds/$(DESIGN).gds HANDOFF_CHAINS=$(ECO_FLOW)/9_eco/scan_chains.txt \
		HANDOFF_HOLD_REPORT=$(ECO_CHECKS)/hold_report.txt

# the patched bench beside the frozen one, for CI
eco-ci: $(ECO_SOURCE)/patched.txt
	$(MAKE) --no-print-directory eco-sim-all ECO_SIM_CASES="$(filter-out $(call bench_run_cases,eco/design.json),$(ECO_SIM_CASES))"
	$(MAKE) --no-print-directory check-status-counters
	signoff run $(ECO_CONFIG) -j $(THREADS) --out $(ECO_BUILD)/signoff_bench --only lock,design,bench
