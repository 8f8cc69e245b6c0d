# the comb gate of the CIC on the free clock, proved by eqcheck against release 1.0, where it sat
# behind the CIC gate

CHECK_DIR ?= build/checks
CHECK_THREADS ?= 2
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
CIC_GATE_DIR = $(CHECK_DIR)/cic_gate
CIC_GATE_REFERENCE ?= 35bc981
CIC_GATE_BUDGET ?= 900

CIC_GATE_UNITS := rtl/front_decimator.v rtl/cic_decimator.v
CIC_GATE_SHARED := rtl/clock_gate.v rtl/halfband_filter.v
CIC_GATE_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CIC_GATE_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
CIC_GATE_MUTANTS := or_enable own_enable

# The proofs read release 1.0's RTL from the repository's history, so they are run on the change
# and kept out of the checks, which must also run in a checkout without history.
.PHONY: check-cic-gate check-cic-gate-mutants


# sources of each design
$(CIC_GATE_DIR)/sources/reference/cic_decimator.v: FORCE
	mkdir -p $(@D)
	for file in $(CIC_GATE_UNITS); do git show $(CIC_GATE_REFERENCE):$$file > $(@D)/$$(basename $$file) || exit 1; done

$(CIC_GATE_DIR)/sources/current/cic_decimator.v: $(CIC_GATE_UNITS)
	mkdir -p $(@D)
	cp $(CIC_GATE_UNITS) $(@D)

# wrong combinations: the enables ORed, and the comb gate with its own enable alone
$(CIC_GATE_DIR)/sources/or_enable/cic_decimator.v: $(CIC_GATE_UNITS)
	mkdir -p $(@D)
	cp $(CIC_GATE_UNITS) $(@D)
	sed -i 's/clk_enable & (comb_load/clk_enable | (comb_load/' $@
	! cmp -s $@ rtl/cic_decimator.v

$(CIC_GATE_DIR)/sources/own_enable/cic_decimator.v: $(CIC_GATE_UNITS)
	mkdir -p $(@D)
	cp $(CIC_GATE_UNITS) $(@D)
	sed -i 's/clk_enable & (comb_load | comb_step | ~rst_n)/comb_load | comb_step | ~rst_n/' $@
	! cmp -s $@ rtl/cic_decimator.v

# One proof, leaving the exit of eqcheck in status: $(1) names it, $(2) holds the sources of the
# golden RTL and $(3) those synthesized as the candidate. The registers are free (mode replace),
# because the latch of a moved clock gate holds another enable. test_enable stays free, so the
# shift mode is proved too.
define cic_gate_prove
	folder=$(CIC_GATE_DIR)/$(1); \
	rm -rf $$folder && mkdir -p $$folder/inputs || exit 1; \
	$(GATESYN) ref --top front_decimator --lib $(CIC_GATE_LIBERTY) --findings $$folder/inputs/golden.findings \
		-o $$folder/inputs/golden.v $(CIC_GATE_DIR)/sources/$(2)/*.v $(CIC_GATE_SHARED) \
		> $$folder/reference.log 2>&1 || { tail -n 20 $$folder/reference.log; exit 1; }; \
	$(GATESYN) tools/cic_gate_synth.tcl $$folder/inputs $(CHECK_THREADS) $(CIC_GATE_LIBERTY) $(CIC_GATE_LEF) \
		$(CIC_GATE_DIR)/sources/$(3)/*.v $(CIC_GATE_SHARED) > $$folder/synth.log 2>&1 \
		|| { tail -n 20 $$folder/synth.log; exit 1; }; \
	! grep -n 'SDC-002' $$folder/synth.log || exit 1; \
	{ \
		echo "input_paths:"; \
		echo "  - ['inputs/golden.v', 'inputs/golden.v.boxes']"; \
		echo "  - ['inputs/netlist.v', 'inputs/golden.v.boxes']"; \
		echo "verilog_design1_top: 'front_decimator'"; \
		echo "verilog_design2_top: 'front_decimator'"; \
		echo "liberty_files: ['$(CIC_GATE_LIBERTY)']"; \
		echo "mode: replace"; \
		echo "coarse_cells: true"; \
		echo "clock: ['clk']"; \
		echo "hints: ['inputs/stages']"; \
		echo "budget_wall_s: $(CIC_GATE_BUDGET)"; \
		echo "threads: $(CHECK_THREADS)"; \
		echo "report_json: report.json"; \
		echo "log_file: eqcheck.log"; \
	} > $$folder/job.yaml; \
	(cd $$(realpath $$folder) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); \
	status=$$?; \
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	grep -o 'Verdict: .*' $$folder/eqcheck.out | cut -c 1-160
endef

# each design's netlist against the other's RTL; only exit 0 with its verdict passes
check-cic-gate: $(CIC_GATE_DIR)/sources/reference/cic_decimator.v $(CIC_GATE_DIR)/sources/current/cic_decimator.v
	@failed=0; \
	for pair in current:reference reference:current; do \
		candidate=$${pair%:*}; golden=$${pair#*:}; \
		start=$$(date +%s.%N); \
		$(call cic_gate_prove,$${candidate}_against_$$golden,$$golden,$$candidate); \
		if [ $$status -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' $$folder/eqcheck.out; then \
			echo "PASS $$candidate netlist against $$golden RTL, $$seconds s"; \
		else \
			grep -m 4 'diagnosis' $$folder/eqcheck.out | cut -c 1-240; \
			echo "FAIL $$candidate netlist against $$golden RTL, exit $$status after $$seconds s, see $$folder/eqcheck.out"; \
			failed=1; \
		fi; \
	done; \
	test $$failed -eq 0

# A mutant is caught only when eqcheck ends with exit 1 and says so, so an undecided proof, a crash
# or a time-out counts as a miss.
check-cic-gate-mutants: $(CIC_GATE_DIR)/sources/reference/cic_decimator.v \
		$(foreach mutant,$(CIC_GATE_MUTANTS),$(CIC_GATE_DIR)/sources/$(mutant)/cic_decimator.v)
	@missed=0; \
	for mutant in $(CIC_GATE_MUTANTS); do \
		start=$$(date +%s.%N); \
		$(call cic_gate_prove,$$mutant,reference,$$mutant); \
		if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $$folder/eqcheck.out; then \
			grep -m 2 'diagnosis' $$folder/eqcheck.out | cut -c 1-240; \
			echo "CAUGHT $$mutant, $$seconds s"; \
		else \
			echo "MISSED $$mutant, exit $$status after $$seconds s, see $$folder/eqcheck.out"; \
			missed=$$((missed + 1)); \
		fi; \
	done; \
	echo "$$missed of $(words $(CIC_GATE_MUTANTS)) mutants missed"; \
	test $$missed -eq 0
