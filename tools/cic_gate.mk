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

# The CIC gate's hold in UMTS, by simulation of the front decimator alone. Two copies switch to
# GSM at different cycles with the reset released and must then give the same outputs. The run
# reads only the working RTL, so it stands among the checks.
CIC_GATE_ENABLE_SEED ?= 1
CIC_GATE_ENABLE_TIMEOUT ?= 300
CIC_GATE_ENABLE_BENCH := tests/cic_gate/cic_gate_enable_tb.sv
CIC_GATE_ENABLE_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
CIC_GATE_ENABLE_MUTANTS := enable_open enable_shut

.PHONY: check-cic-gate-enable check-cic-gate-enable-mutants

checks: check-cic-gate-enable check-cic-gate-enable-mutants

# the CIC gate always open, and always shut
$(CIC_GATE_DIR)/sources/enable_open/cic_decimator.v: $(CIC_GATE_UNITS)
	mkdir -p $(@D)
	cp $(CIC_GATE_UNITS) $(@D)
	sed -i "s/\.enable\( *\)(cic_enable)/.enable\1(1'b1)/" $(@D)/front_decimator.v
	! cmp -s $(@D)/front_decimator.v rtl/front_decimator.v

$(CIC_GATE_DIR)/sources/enable_shut/cic_decimator.v: $(CIC_GATE_UNITS)
	mkdir -p $(@D)
	cp $(CIC_GATE_UNITS) $(@D)
	sed -i "s/\.enable\( *\)(cic_enable)/.enable\1(1'b0)/" $(@D)/front_decimator.v
	! cmp -s $(@D)/front_decimator.v rtl/front_decimator.v

# One run of the bench on the sources in $(1), leaving the simulator's exit in status.
define cic_gate_enable_run
	folder=$(CIC_GATE_DIR)/enable/$(1); \
	rm -rf $$folder && mkdir -p $$folder || exit 1; \
	printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#1' $(CIC_GATE_ENABLE_CELLS) \
		$(CIC_GATE_DIR)/sources/$(1)/front_decimator.v $(CIC_GATE_DIR)/sources/$(1)/cic_decimator.v \
		$(CIC_GATE_SHARED) $(CIC_GATE_ENABLE_BENCH) > $$folder/files.f; \
	timeout $(CIC_GATE_ENABLE_TIMEOUT) poppy sim --timescale 1ns/1ps --threads $(CHECK_THREADS) \
		--build-threads $(CHECK_THREADS) -f $$folder/files.f --top cic_gate_enable_tb \
		--seed $(CIC_GATE_ENABLE_SEED) --cache $(CIC_GATE_DIR)/enable/cache > $$folder/sim.log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	grep '^switches at' $$folder/sim.log
endef

# only exit 0 with the pass line passes
check-cic-gate-enable: $(CIC_GATE_DIR)/sources/current/cic_decimator.v $(CIC_GATE_ENABLE_BENCH)
	@start=$$(date +%s.%N); \
	$(call cic_gate_enable_run,current); \
	if [ $$status -eq 0 ] && grep -q '^CIC GATE ENABLE PASS' $$folder/sim.log; then \
		echo "PASS CIC gate hold in UMTS, $$seconds s"; \
	else \
		grep -m 4 -e '^ERROR' -e 'rror:' $$folder/sim.log | cut -c 1-240; \
		if [ $$status -eq 124 ]; then echo "timed out after $(CIC_GATE_ENABLE_TIMEOUT) s"; fi; \
		echo "FAIL CIC gate hold in UMTS, exit $$status after $$seconds s, see $$folder/sim.log"; false; \
	fi

# A mutant is caught only when the bench ends with exit 1 and its own fail line, so a crash, a
# time-out or a compile error counts as a miss.
check-cic-gate-enable-mutants: $(CIC_GATE_ENABLE_BENCH) \
		$(foreach mutant,$(CIC_GATE_ENABLE_MUTANTS),$(CIC_GATE_DIR)/sources/$(mutant)/cic_decimator.v)
	@missed=0; \
	for mutant in $(CIC_GATE_ENABLE_MUTANTS); do \
		start=$$(date +%s.%N); \
		$(call cic_gate_enable_run,$$mutant); \
		if [ $$status -eq 1 ] && grep -q '^CIC GATE ENABLE FAIL' $$folder/sim.log; then \
			grep -m 2 '^ERROR' $$folder/sim.log | cut -c 1-240; \
			echo "CAUGHT $$mutant, $$seconds s"; \
		else \
			echo "MISSED $$mutant, exit $$status after $$seconds s, see $$folder/sim.log"; \
			missed=$$((missed + 1)); \
		fi; \
	done; \
	echo "$$missed of $(words $(CIC_GATE_ENABLE_MUTANTS)) mutants missed"; \
	test $$missed -eq 0
