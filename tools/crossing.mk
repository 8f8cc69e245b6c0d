# output FIFO crossing under random synchronizer delays and in directed reset scenarios, in Poppy,
# and in Verilator on request

CHECK_DIR ?= build/checks
CHECK_THREADS ?= 2
CROSSING_DIR = $(CHECK_DIR)/output_fifo_crossing
CROSSING_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
CROSSING_FIRST_WRITE_SEEDS ?= 1 2 3
CROSSING_BROKEN_SEED ?= 1
CROSSING_RUN_US ?= 5000
CROSSING_TIMEOUT ?= 100

CROSSING_KIT := $(PDK_ROOT)/sky130A/libs.ref
CROSSING_SOURCES := \
	$(CROSSING_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
	$(CROSSING_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	$(CROSSING_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	rtl/output_fifo.v rtl/reset_sync.v rtl/sram_512x32.v rtl/axis_output.v \
	tests/output_fifo_crossing/sync_2ff.sv \
	tests/output_fifo_crossing/output_fifo_crossing_tb.sv
CROSSING_SIM := timeout $(CROSSING_TIMEOUT) poppy sim --timescale 1ns/1ps \
	--threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --top output_fifo_crossing_tb
CROSSING_POPPY := $(CROSSING_SIM) -f $(CROSSING_DIR)/files.f +run_us=$(CROSSING_RUN_US)

CROSSING_SCENARIOS := fab_fast fab_slow core_resets
CROSSING_SCENARIO_SEEDS ?= 1 2 3
CROSSING_MUTANT_SEED ?= 1

# Mutants of rtl/output_fifo.v, each a sed script in tests/output_fifo_crossing, with the scenario
# that must reject it and a part of the error that it must report there.
CROSSING_MUTANTS := fab_clear_two_stages fab_ready_unobserved free_in_core_clear free_in_hold
CROSSING_SCENARIO_fab_clear_two_stages := fab_fast
CROSSING_ERROR_fab_clear_two_stages := the fab side took published
CROSSING_SCENARIO_fab_ready_unobserved := fab_slow
CROSSING_ERROR_fab_ready_unobserved := more than the FIFO holds
CROSSING_SCENARIO_free_in_core_clear := core_resets
CROSSING_ERROR_free_in_core_clear := before the core clear has ended
CROSSING_SCENARIO_free_in_hold := core_resets
CROSSING_ERROR_free_in_hold := before the core clear has ended

# A run passes only on exit 0 together with its pass line, so a crash, a time-out or a run cut
# short fails. $(1) is the log and $(2) names the run.
define crossing_verdict
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	if [ $$status -eq 0 ] && grep -q '^OUTPUT FIFO CROSSING PASS' $(1); then \
		echo "PASS $(2), $$seconds s"; \
	else \
		grep -m 8 -e '^ERROR' -e '%Error' -e '^OUTPUT FIFO CROSSING FAIL' $(1); \
		if [ $$status -eq 124 ]; then echo "timed out after $(CROSSING_TIMEOUT) s"; fi; \
		echo "FAIL $(2), exit $$status after $$seconds s, see $(1)"; false; \
	fi
endef

# $(1) names the runs, $(2) is the seed list, $(3) the log prefix, $(4) extra options
define crossing_runs
	@failed=0; \
	for seed in $(2); do \
		log=$(CROSSING_DIR)/$(3)_$$seed.log; \
		start=$$(date +%s.%N); \
		$(CROSSING_POPPY) --cache $(CROSSING_DIR)/cache_$(3) --seed $$seed $(4) > $$log 2>&1; \
		status=$$?; \
		grep -e '^core_clk' -e 'packets started' $$log; \
		$(call crossing_verdict,$$log,$(1) with seed $$seed) || failed=1; \
	done; \
	test $$failed -eq 0
endef

.PHONY: check-output-fifo-crossing check-output-fifo-first-write check-output-fifo-crossing-broken \
	check-output-fifo-crossing-verilator check-output-fifo-resets check-output-fifo-mutants

checks: check-output-fifo-crossing check-output-fifo-first-write check-output-fifo-resets check-output-fifo-mutants

$(CROSSING_DIR)/files.f: $(CROSSING_SOURCES) tools/crossing.mk
	mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#1' $(CROSSING_SOURCES) > $@

# the writer keeps the stream arbiter's two cycles from its decision to the first word
check-output-fifo-crossing: $(CROSSING_DIR)/files.f
	$(call crossing_runs,output FIFO crossing,$(CROSSING_SEEDS),seed,+write_latency=2)

# a writer whose first word follows its decision by one cycle, also in the first cycle after a
# core reset ends
check-output-fifo-first-write: $(CROSSING_DIR)/files.f
	$(call crossing_runs,output FIFO first write after a core reset,$(CROSSING_FIRST_WRITE_SEEDS),first_write,+write_latency=1)

# Broken crossings that the check must reject, so this target is expected to fail: the read
# pointer crossing in binary, and every synchronizer replaced by a wire.
check-output-fifo-crossing-broken: $(CROSSING_DIR)/files.f
	@failed=0; \
	for variant in CROSSING_BINARY_POINTER CROSSING_NO_SYNC; do \
		log=$(CROSSING_DIR)/broken_$$variant.log; \
		start=$$(date +%s.%N); \
		$(CROSSING_POPPY) --cache $(CROSSING_DIR)/cache_$$variant -D$$variant --seed $(CROSSING_BROKEN_SEED) \
			> $$log 2>&1; \
		status=$$?; \
		$(call crossing_verdict,$$log,output FIFO crossing with $$variant and seed $(CROSSING_BROKEN_SEED)) || failed=1; \
	done; \
	test $$failed -eq 0

# directed resets on the RTL: short fab resets at chosen clock phases with fab_clk at 12 and 40 ns,
# and core resets alone, in a packet, under back-pressure and overlapping fab resets
check-output-fifo-resets: $(CROSSING_DIR)/files.f
	@failed=0; \
	for scenario in $(CROSSING_SCENARIOS); do \
		for seed in $(CROSSING_SCENARIO_SEEDS); do \
			log=$(CROSSING_DIR)/$${scenario}_$$seed.log; \
			start=$$(date +%s.%N); \
			$(CROSSING_POPPY) --cache $(CROSSING_DIR)/cache_scenarios --seed $$seed +scenario=$$scenario > $$log 2>&1; \
			status=$$?; \
			grep -e 'resets placed' $$log; \
			$(call crossing_verdict,$$log,output FIFO scenario $$scenario with seed $$seed) || failed=1; \
		done; \
	done; \
	test $$failed -eq 0

# $(1) names the mutant. It survives unless its own scenario ends with exit 1, the fail line and
# its error, so a mutant that no longer applies, a crash or a time-out counts as a survivor.
define crossing_mutant
	dir=$(CROSSING_DIR)/mutant_$(1); \
	mkdir -p $$dir; \
	sed "s|^rtl/output_fifo.v$$|$$dir/output_fifo.v|" $(CROSSING_DIR)/files.f > $$dir/files.f; \
	if ! sed -f tests/output_fifo_crossing/mutant_$(1).sed rtl/output_fifo.v > $$dir/output_fifo.v \
		|| cmp -s rtl/output_fifo.v $$dir/output_fifo.v || ! grep -q "^$$dir/output_fifo.v$$" $$dir/files.f; then \
		echo "FAIL mutant $(1) survived: it does not apply to rtl/output_fifo.v"; failed=1; \
	else \
		own_status=none; \
		for scenario in $(CROSSING_SCENARIOS); do \
			log=$$dir/$$scenario.log; \
			start=$$(date +%s.%N); \
			$(CROSSING_SIM) -f $$dir/files.f --cache $$dir/cache --seed $(CROSSING_MUTANT_SEED) \
				+scenario=$$scenario > $$log 2>&1; \
			status=$$?; \
			if [ $$scenario = $(CROSSING_SCENARIO_$(1)) ]; then own_status=$$status; fi; \
			echo "mutant $(1) in $$scenario: exit $$status, $$(grep -c '^ERROR' $$log) errors reported, $$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}') s"; \
		done; \
		log=$$dir/$(CROSSING_SCENARIO_$(1)).log; \
		if [ $$own_status = 1 ] && grep -q '^OUTPUT FIFO CROSSING FAIL' $$log \
			&& grep -q '^ERROR: .*$(CROSSING_ERROR_$(1))' $$log; then \
			echo "KILLED mutant $(1) in $(CROSSING_SCENARIO_$(1)):$$(grep -m 1 '^ERROR: .*$(CROSSING_ERROR_$(1))' $$log | sed 's/^ERROR: [^ ]*//')"; \
		else \
			grep -m 4 -e '^ERROR' -e '%Error' -e '^OUTPUT FIFO CROSSING' $$log; \
			echo "FAIL mutant $(1) survived $(CROSSING_SCENARIO_$(1)) with exit $$own_status, where exit 1, the fail line and the error '$(CROSSING_ERROR_$(1))' kill it, see $$log"; \
			failed=1; \
		fi; \
	fi;
endef

# passes only when every mutant is killed
check-output-fifo-mutants: $(CROSSING_DIR)/files.f
	@failed=0; \
	$(foreach mutant,$(CROSSING_MUTANTS),$(call crossing_mutant,$(mutant))) \
	if [ $$failed -eq 0 ]; then echo "PASS output FIFO mutants, $(words $(CROSSING_MUTANTS)) of $(words $(CROSSING_MUTANTS)) killed"; \
	else echo "FAIL output FIFO mutants, not every one killed"; false; fi

# the same testbench in Verilator, which stops at the first error unless the limit is raised
$(CROSSING_DIR)/verilator/Voutput_fifo_crossing_tb: $(CROSSING_SOURCES) tools/crossing.mk
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL '-DUNIT_DELAY=#1' \
		-j $(CHECK_THREADS) --top output_fifo_crossing_tb -Mdir $(@D) -o $(@F) \
		$(CROSSING_SOURCES) > $(@D)/build.log 2>&1 \
		|| { tail -n 20 $(@D)/build.log; exit 1; }

check-output-fifo-crossing-verilator: $(CROSSING_DIR)/verilator/Voutput_fifo_crossing_tb
	@failed=0; \
	for seed in $(CROSSING_SEEDS); do \
		log=$(CROSSING_DIR)/verilator_$$seed.log; \
		start=$$(date +%s.%N); \
		timeout $(CROSSING_TIMEOUT) $< +verilator+seed+$$seed +verilator+error+limit+1000 \
			+write_latency=2 +run_us=$(CROSSING_RUN_US) > $$log.full 2>&1; \
		status=$$?; \
		grep -v -e ' Reading output_fifo_crossing_tb' -e ' Writing output_fifo_crossing_tb' $$log.full > $$log; \
		rm -f $$log.full; \
		$(call crossing_verdict,$$log,output FIFO crossing in Verilator with seed $$seed) || failed=1; \
	done; \
	test $$failed -eq 0
