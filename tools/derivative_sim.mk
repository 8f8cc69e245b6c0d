# The four-finger bench: the derivative's patched model writes its own cases into its source copy,
# over the three-finger cases copied there, and poppy runs them against unzha_rake_f4. Smoke is
# written by hand and comes from the derivative's bench patch.

F4_SIM_DIR ?= $(F4_BUILD)/sim
F4_CASES_DIR := $(F4_SOURCE)/tests/cases
F4_CASES_STAMP := $(F4_SOURCE)/cases.txt
F4_LONG_CASES := status_saturation
F4_ALL_CASES = $(patsubst $(F4_CASES_DIR)/%/script.txt,%,$(wildcard $(F4_CASES_DIR)/*/script.txt))
F4_SIM_CASES ?= $(filter-out $(F4_LONG_CASES),$(F4_ALL_CASES))
F4_SIM_SOURCES = $(filter-out rtl/% tb/%,$(SIM_SOURCES)) $(F4_RTL) $(F4_SOURCE)/tb/unzha_rake_tb.sv

.PHONY: f4-cases f4-sim f4-sim-all f4-sim-long f4-sim-verilator f4-ci

f4-cases: $(F4_CASES_STAMP)

$(F4_CASES_STAMP): $(F4_SOURCE)/derived.txt
	rm -f $@
	cd $(F4_SOURCE) && python3 model/generate_cases.py --fingers 4 > cases.log 2>&1 \
		|| { tail -n 20 cases.log; echo "failed: four-finger cases, see $(F4_SOURCE)/cases.log"; exit 1; }
	cp $(F4_SOURCE)/cases.log $@

$(F4_SIM_DIR)/files.f: $(F4_SOURCE)/derived.txt tools/derivative_sim.mk
	mkdir -p $(F4_SIM_DIR)
	printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#1' $(F4_SIM_SOURCES) > $@

f4-sim: $(F4_SIM_DIR)/files.f $(F4_CASES_STAMP)
	@test -f $(F4_CASES_DIR)/$(CASE)/script.txt || { echo "no case $(CASE) in $(F4_CASES_DIR)"; exit 1; }
	@start=$$(date +%s.%N); \
	poppy sim -f $(F4_SIM_DIR)/files.f --top unzha_rake_tb --timescale 1ns/1ps \
		--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(F4_SIM_DIR)/poppy \
		+case=$(CASE) +cases=$(F4_CASES_DIR) +period_ns=$(SIM_CORE_PERIOD) \
		> $(F4_SIM_DIR)/$(CASE).poppy.log 2> $(F4_SIM_DIR)/$(CASE).poppy.err; \
	status=$$?; \
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.2f", $$2 - $$1}'); \
	if [ $$status -eq 0 ] && $(call SIM_VERDICT,$(F4_SIM_DIR)/$(CASE).poppy.log); then \
		echo "PASS $(CASE) $$seconds s"; \
	else \
		grep -m 5 'ERROR' $(F4_SIM_DIR)/$(CASE).poppy.log; grep -m 5 'rror' $(F4_SIM_DIR)/$(CASE).poppy.err; \
		echo "FAIL $(CASE) $$seconds s, see $(F4_SIM_DIR)/$(CASE).poppy.log"; exit 1; \
	fi

# the list is read in a make of its own, once the cases are there
f4-sim-all: $(F4_SIM_DIR)/files.f $(F4_CASES_STAMP)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) f4-sim-cases F4_RUN_CASES=short

f4-sim-long: $(F4_SIM_DIR)/files.f $(F4_CASES_STAMP)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) f4-sim-cases F4_RUN_CASES=long

F4_RUN_LIST = $(if $(filter long,$(F4_RUN_CASES)),$(F4_LONG_CASES),$(F4_SIM_CASES))

.PHONY: f4-sim-cases

f4-sim-cases:
	@failed=0; \
	for name in $(F4_RUN_LIST); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) f4-sim CASE=$$name || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(F4_RUN_LIST)) $(F4_RUN_CASES) four-finger cases failed"; \
	test -n "$(F4_RUN_LIST)" && test $$failed -eq 0

# sign-off's simulator, on the short cases
$(F4_SIM_DIR)/verilator/Vunzha_rake_tb: $(F4_SOURCE)/derived.txt tools/derivative_sim.mk
	mkdir -p $(F4_SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL '-DUNIT_DELAY=#1' \
		-j $(SIM_THREADS) --top unzha_rake_tb -Mdir $(F4_SIM_DIR)/verilator -o Vunzha_rake_tb \
		$(F4_SIM_SOURCES) > $(F4_SIM_DIR)/verilator/build.log 2>&1 \
		|| { tail -n 20 $(F4_SIM_DIR)/verilator/build.log; exit 1; }

f4-sim-verilator: $(F4_SIM_DIR)/verilator/Vunzha_rake_tb $(F4_CASES_STAMP)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) f4-verilator-cases

.PHONY: f4-verilator-cases

f4-verilator-cases:
	@failed=0; \
	for name in $(F4_SIM_CASES); do \
		log=$(F4_SIM_DIR)/$$name.verilator.log; \
		start=$$(date +%s.%N); \
		$(F4_SIM_DIR)/verilator/Vunzha_rake_tb +case=$$name +cases=$(F4_CASES_DIR) +period_ns=$(SIM_CORE_PERIOD) > $$log 2>&1; \
		status=$$?; \
		seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.2f", $$2 - $$1}'); \
		if [ $$status -eq 0 ] && $(call SIM_VERDICT,$$log); then \
			echo "PASS $$name $$seconds s"; \
		else \
			grep -m 5 'ERROR\|rror' $$log; \
			echo "FAIL $$name $$seconds s, see $$log"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$failed of $(words $(F4_SIM_CASES)) four-finger cases failed"; \
	test -n "$(F4_SIM_CASES)" && test $$failed -eq 0

# The four-finger bench beside the release's, for CI: sign-off's 12 runs of it in Verilator. The
# simulator's run of every case, the long ones included, is part of make f4-signoff, and took make ci
# past its 20 minutes.
f4-ci: f4-source
	$(MAKE) --no-print-directory f4-cases
	signoff run $(F4_CONFIG) -j $(THREADS) --out $(F4_BUILD)/signoff_bench --only lock,design,bench
