# The low-power revision's RTL under release 1.2's bench and cases, which the revision copies
# unchanged, so every case must pass as it does on release 1.2.

LP_SIM_DIR ?= $(LP_BUILD)/sim
LP_CASES_DIR := $(LP_SOURCE)/tests/cases
LP_LONG_CASES := status_saturation
LP_ALL_CASES = $(patsubst $(LP_CASES_DIR)/%/script.txt,%,$(wildcard $(LP_CASES_DIR)/*/script.txt))
LP_SIM_CASES ?= $(filter-out $(LP_LONG_CASES),$(LP_ALL_CASES))
LP_SIM_SOURCES = $(filter-out rtl/% tb/%,$(SIM_SOURCES)) $(LP_RTL) $(LP_SOURCE)/tb/unzha_rake_tb.sv

.PHONY: lp-sim lp-sim-all lp-sim-long lp-sim-verilator

# the list is written after the patch, since the revision's RTL is known only then
$(LP_SIM_DIR)/files.f: $(LP_SOURCE)/derived.txt tools/lp_sim.mk
	mkdir -p $(LP_SIM_DIR)
	printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#1' $(LP_SIM_SOURCES) > $@

lp-sim: $(LP_SIM_DIR)/files.f
	@test -f $(LP_CASES_DIR)/$(CASE)/script.txt || { echo "no case $(CASE) in $(LP_CASES_DIR)"; exit 1; }
	@start=$$(date +%s.%N); \
	poppy sim -f $(LP_SIM_DIR)/files.f --top unzha_rake_tb --timescale 1ns/1ps \
		--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(LP_SIM_DIR)/poppy \
		+case=$(CASE) +cases=$(LP_CASES_DIR) +period_ns=$(SIM_CORE_PERIOD) \
		> $(LP_SIM_DIR)/$(CASE).poppy.log 2> $(LP_SIM_DIR)/$(CASE).poppy.err; \
	status=$$?; \
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.2f", $$2 - $$1}'); \
	if [ $$status -eq 0 ] && $(call SIM_VERDICT,$(LP_SIM_DIR)/$(CASE).poppy.log); then \
		echo "PASS $(CASE) $$seconds s"; \
	else \
		grep -m 5 'ERROR' $(LP_SIM_DIR)/$(CASE).poppy.log; grep -m 5 'rror' $(LP_SIM_DIR)/$(CASE).poppy.err; \
		echo "FAIL $(CASE) $$seconds s, see $(LP_SIM_DIR)/$(CASE).poppy.log"; exit 1; \
	fi

lp-sim-all: $(LP_SIM_DIR)/files.f
	@failed=0; \
	for name in $(LP_SIM_CASES); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lp-sim CASE=$$name || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(LP_SIM_CASES)) cases failed"; \
	test -n "$(LP_SIM_CASES)" && test $$failed -eq 0

lp-sim-long: $(LP_SIM_DIR)/files.f
	@failed=0; \
	for name in $(LP_LONG_CASES); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lp-sim CASE=$$name || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(LP_LONG_CASES)) long cases failed"; \
	test $$failed -eq 0

# sign-off's simulator, on the short cases
$(LP_SIM_DIR)/verilator/Vunzha_rake_tb: $(LP_SOURCE)/derived.txt tools/lp_sim.mk
	mkdir -p $(LP_SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL '-DUNIT_DELAY=#1' \
		-j $(SIM_THREADS) --top unzha_rake_tb -Mdir $(LP_SIM_DIR)/verilator -o Vunzha_rake_tb \
		$(LP_SIM_SOURCES) > $(LP_SIM_DIR)/verilator/build.log 2>&1 \
		|| { tail -n 20 $(LP_SIM_DIR)/verilator/build.log; exit 1; }

lp-sim-verilator: $(LP_SIM_DIR)/verilator/Vunzha_rake_tb
	@failed=0; \
	for name in $(LP_SIM_CASES); do \
		log=$(LP_SIM_DIR)/$$name.verilator.log; \
		start=$$(date +%s.%N); \
		$(LP_SIM_DIR)/verilator/Vunzha_rake_tb +case=$$name +cases=$(LP_CASES_DIR) +period_ns=$(SIM_CORE_PERIOD) > $$log 2>&1; \
		status=$$?; \
		seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.2f", $$2 - $$1}'); \
		if [ $$status -eq 0 ] && $(call SIM_VERDICT,$$log); then \
			echo "PASS $$name $$seconds s"; \
		else \
			grep -m 5 'ERROR\|rror' $$log; \
			echo "FAIL $$name $$seconds s, see $$log"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$failed of $(words $(LP_SIM_CASES)) cases failed"; \
	test $$failed -eq 0

# the locked bench on the revision's RTL, as sign-off runs it, then in Poppy the cases that its
# twelve runs leave out (the long status_saturation aside)
.PHONY: lp-ci lp-sim-outside

lp-ci: $(LP_SOURCE)/derived.txt
	signoff run $(LP_CONFIG) -j $(THREADS) --out $(LP_BUILD)/signoff_bench --only lock,design,bench
	$(MAKE) --no-print-directory lp-sim-outside
	$(MAKE) --no-print-directory check-survivors-lp check-mutant-proofs check-mutant-proofs-self-test

# a make of its own, so that the case list is read once the source is written
lp-sim-outside: $(LP_SOURCE)/derived.txt
	$(MAKE) --no-print-directory lp-sim-all \
		LP_SIM_CASES="$(filter-out $(call bench_run_cases,lp/design.json) $(LP_LONG_CASES),$(LP_ALL_CASES))"
