# control mutants that sign-off's mutant run leaves alive on the revision, proved by eqcheck to
# change no output of their unit, each with the sed script of its mutant in tests/mutant_proofs

MUTANT_PROOFS_DIR ?= build/mutant_proofs
MUTANT_PROOFS_RTL ?= $(LP_SOURCE)/rtl
MUTANT_PROOFS_THREADS ?= 4
MUTANT_PROOFS_BUDGET ?= 900
MUTANT_PROOFS_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
MUTANT_PROOFS_EQUIVALENT := product_gate_step5
MUTANT_PROOFS_DIFFERENT := product_gate_step4

# The search finds no relation while the product is a real multiplier, since the proof needs the
# product to equal factor_a times factor_b in step 5. Both designs therefore take the
# concatenation of the factors as the product, which is one to one, and show the product register
# at a port. No control signal reads a product, and the mutant changes only the product gate, so
# equal product registers on every cycle mean equal (factor_a, factor_b) pairs loaded, and with the
# multiplier every register and output of the two designs is then equal.
MUTANT_PROOFS_ABSTRACTION := tests/mutant_proofs/product_abstraction.sed

.PHONY: check-mutant-proofs check-mutant-proofs-self-test

# The revision's RTL is read as make lp-source left it and never rebuilt from here, so a missing
# copy stops the target.
$(MUTANT_PROOFS_DIR)/reference/rtl/finger_weighting.v: $(MUTANT_PROOFS_ABSTRACTION) $(MUTANT_PROOFS_RTL)/finger_weighting.v
	mkdir -p $(@D)
	sed -f $< $(MUTANT_PROOFS_RTL)/finger_weighting.v > $@
	@changed=$$(diff $(MUTANT_PROOFS_RTL)/finger_weighting.v $@ | grep -c '^>'); \
	if [ $$changed -ne 5 ]; then echo "failed: $< changes $$changed lines, not five"; rm -f $@; exit 1; fi

$(MUTANT_PROOFS_DIR)/reference/finger_weighting.v: $(MUTANT_PROOFS_DIR)/reference/rtl/finger_weighting.v \
		$(MUTANT_PROOFS_RTL)/clock_gate.v
	mkdir -p $(@D)
	$(GATESYN) ref --top finger_weighting --lib $(KIT_LIBERTY) --findings $(@D)/finger_weighting.findings \
		-o $@ $^ > $(@D)/reference.log 2>&1 || { tail -n 20 $(@D)/reference.log; exit 1; }

# one changed line, or the script no longer applies, then the same abstraction as the reference
$(MUTANT_PROOFS_DIR)/%/rtl/finger_weighting.v: tests/mutant_proofs/%.sed $(MUTANT_PROOFS_ABSTRACTION) \
		$(MUTANT_PROOFS_RTL)/finger_weighting.v
	mkdir -p $(@D)
	sed -f $< $(MUTANT_PROOFS_RTL)/finger_weighting.v > $(@D)/mutant.v
	@changed=$$(diff $(MUTANT_PROOFS_RTL)/finger_weighting.v $(@D)/mutant.v | grep -c '^>'); \
	if [ $$changed -ne 1 ]; then echo "failed: $< changes $$changed lines, not one"; exit 1; fi
	sed -f $(MUTANT_PROOFS_ABSTRACTION) $(@D)/mutant.v > $@
	@changed=$$(diff $(@D)/mutant.v $@ | grep -c '^>'); \
	if [ $$changed -ne 5 ]; then echo "failed: $(MUTANT_PROOFS_ABSTRACTION) changes $$changed lines, not five"; rm -f $@; exit 1; fi

# One proof of the mutant $(1): its synthesis, registers and clock gates kept, against the reference
# of the unchanged RTL. It leaves the exit of eqcheck in status, that of the count in counted and
# the time in seconds.
# The registers are free from the reset on, because the mutant loads the product on a cycle where
# the RTL holds it. test_enable (scan_en) is held low, as in function. A scan_en raised in step 4
# opens the factor gate, and the mutant's extra load in step 5 then takes a new product, so scan
# shift and capture are not covered.
define mutant_proof
	folder=$(MUTANT_PROOFS_DIR)/$(1)/proof; \
	rm -rf $$folder && mkdir -p $$folder/inputs || exit 1; \
	start=$$(date +%s.%N); \
	cp $(MUTANT_PROOFS_DIR)/reference/finger_weighting.v $$folder/inputs/golden.v \
		&& cp $(MUTANT_PROOFS_DIR)/reference/finger_weighting.v.boxes $$folder/inputs/golden.v.boxes || exit 1; \
	$(GATESYN) -e "set_thread_count $(MUTANT_PROOFS_THREADS)" "read_liberty $(KIT_LIBERTY)" \
		$(foreach lef,$(MUTANT_PROOFS_LEF),"read_lef $(lef)") \
		"set_design_rules -same_polarity" "set_register_policy keep" "set_keep_registers" \
		"read_rtl -top finger_weighting $(MUTANT_PROOFS_DIR)/$(1)/rtl/finger_weighting.v $(MUTANT_PROOFS_RTL)/clock_gate.v" \
		"link_design" "set_dont_touch [get_cells -hierarchical *u_cell]" \
		"create_clock -name core_clk -period 11.837 [get_ports clk]" \
		"synthesize -stages $$folder/inputs/stages" "write_netlist -flat -paths $$folder/inputs/netlist.v" \
		> $$folder/synth.log 2>&1 || { tail -n 20 $$folder/synth.log; exit 1; }; \
	! grep -n 'SDC-002' $$folder/synth.log || exit 1; \
	{ \
		echo "input_paths:"; \
		echo "  - ['inputs/golden.v', 'inputs/golden.v.boxes']"; \
		echo "  - ['inputs/netlist.v', 'inputs/golden.v.boxes']"; \
		echo "verilog_design1_top: 'finger_weighting'"; \
		echo "verilog_design2_top: 'finger_weighting'"; \
		echo "liberty_files: ['$(KIT_LIBERTY)']"; \
		echo "mode: reset"; \
		echo "registers: free"; \
		echo "coarse_cells: true"; \
		echo "clock: ['clk']"; \
		echo "reset: {rst_n: 0}"; \
		echo "reset_cycles: 2"; \
		echo "constants: {test_enable: 0}"; \
		echo "hints: ['inputs/stages']"; \
		echo "budget_wall_s: $(MUTANT_PROOFS_BUDGET)"; \
		echo "threads: $(MUTANT_PROOFS_THREADS)"; \
		echo "report_json: report.json"; \
		echo "log_file: eqcheck.log"; \
	} > $$folder/job.yaml; \
	limit=$$(($(MUTANT_PROOFS_BUDGET) + 600)); \
	(cd $$(realpath $$folder) && exec timeout $$limit $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); \
	status=$$?; \
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	tclsh tools/equivalence_points.tcl $$folder/report.json $$status > $$folder/points.txt 2>&1; \
	counted=$$?; \
	cat $$folder/points.txt; \
	grep -o 'Verdict: .*' $$folder/eqcheck.out | cut -c 1-400 || echo "no verdict in $$folder/eqcheck.out"; \
	if [ $$status -eq 124 ]; then echo "timed out after $$limit s"; fi
endef

# Only exit 0 with every compare point proven passes, so no answer, a time-out or a crash fails.
check-mutant-proofs: $(MUTANT_PROOFS_DIR)/reference/finger_weighting.v \
		$(foreach mutant,$(MUTANT_PROOFS_EQUIVALENT),$(MUTANT_PROOFS_DIR)/$(mutant)/rtl/finger_weighting.v)
	@failed=0; \
	for mutant in $(MUTANT_PROOFS_EQUIVALENT); do \
		$(call mutant_proof,$$mutant); \
		if [ $$status -eq 0 ] && [ $$counted -eq 0 ]; then \
			echo "PASS $$mutant equivalent to the RTL, $$seconds s"; \
		else \
			grep -m 4 'diagnosis' $$folder/eqcheck.out | cut -c 1-240; \
			echo "FAIL $$mutant, eqcheck exit $$status after $$seconds s, see $$folder/eqcheck.out"; \
			failed=1; \
		fi; \
	done; \
	test $$failed -eq 0

# The same proof must end with exit 1 and a difference on a mutant that changes an output, so that
# a pass or no answer fails the self-test.
check-mutant-proofs-self-test: $(MUTANT_PROOFS_DIR)/reference/finger_weighting.v \
		$(foreach mutant,$(MUTANT_PROOFS_DIFFERENT),$(MUTANT_PROOFS_DIR)/$(mutant)/rtl/finger_weighting.v)
	@missed=0; \
	for mutant in $(MUTANT_PROOFS_DIFFERENT); do \
		$(call mutant_proof,$$mutant); \
		if [ $$status -eq 1 ] && grep -q '^FAIL: eqcheck verdict NOT-EQUIVALENT, exit 1' $$folder/points.txt \
				&& grep -q ' differences [1-9]' $$folder/points.txt \
				&& grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $$folder/eqcheck.out; then \
			grep -m 2 -e 'Found difference for' -e 'diagnosis' $$folder/eqcheck.out | cut -c 1-240; \
			echo "CAUGHT $$mutant, a difference after $$seconds s"; \
		else \
			echo "MISSED $$mutant, eqcheck exit $$status after $$seconds s, see $$folder/eqcheck.out"; \
			missed=1; \
		fi; \
	done; \
	test $$missed -eq 0
