ECO_SIM_DIR ?= $(ECO_BUILD)/sim
ECO_CASES_DIR := $(ECO_SOURCE)/tests/cases
ECO_LONG_CASES := status_saturation
ECO_ALL_CASES = $(patsubst $(ECO_CASES_DIR)/%/script.txt,%,$(wildcard $(ECO_CASES_DIR)/*/script.txt))
ECO_SIM_CASES ?= $(filter-out $(ECO_LONG_CASES),$(ECO_ALL_CASES))
ECO_SIM_SOURCES = $(filter-out rtl/% tb/%,$(SIM_SOURCES)) $(ECO_RTL) $(ECO_SOURCE)/tb/unzha_rake_tb.sv

.PHONY: eco-sim eco-sim-all eco-sim-long eco-sim-verilator

# the list is written after the patches, since the patched RTL is known only then
$(ECO_SIM_DIR)/files.f: $(ECO_SOURCE)/patched.txt tools/eco_sim.mk
	mkdir -p $(ECO_SIM_DIR)
	printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#1' $(ECO_SIM_SOURCES) > $@

eco-sim: $(ECO_SIM_DIR)/files.f
	@test -f $(ECO_CASES_DIR)/$(CASE)/script.txt || { echo "no case $(CASE) in $(ECO_CASES_DIR)"; exit 1; }
	@start=$$(date +%s.%N); \
	poppy sim -f $(ECO_SIM_DIR)/files.f --top unzha_rake_tb --timescale 1ns/1ps \
		--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(ECO_SIM_DIR)/poppy \
		+case=$(CASE) +cases=$(ECO_CASES_DIR) +period_ns=$(SIM_CORE_PERIOD) \
		> $(ECO_SIM_DIR)/$(CASE).poppy.log 2> $(ECO_SIM_DIR)/$(CASE).poppy.err; \
	status=$$?; \
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.2f", $$2 - $$1}'); \
	if [ $$status -eq 0 ] && $(call SIM_VERDICT,$(ECO_SIM_DIR)/$(CASE).poppy.log); then \
		echo "PASS $(CASE) $$seconds s"; \
	else \
		grep -m 5 'ERROR' $(ECO_SIM_DIR)/$(CASE).poppy.log; grep -m 5 'rror' $(ECO_SIM_DIR)/$(CASE).poppy.err; \
		echo "FAIL $(CASE) $$seconds s, see $(ECO_SIM_DIR)/$(CASE).poppy.log"; exit 1; \
	fi

eco-sim-all: $(ECO_SIM_DIR)/files.f
	@failed=0; \
	for name in $(ECO_SIM_CASES); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-sim CASE=$$name || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(ECO_SIM_CASES)) cases failed"; \
	test -n "$(ECO_SIM_CASES)" && test $$failed -eq 0

eco-sim-long: $(ECO_SIM_DIR)/files.f
	@failed=0; \
	for name in $(ECO_LONG_CASES); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-sim CASE=$$name || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(ECO_LONG_CASES)) long cases failed"; \
	test $$failed -eq 0

# sign-off's simulator, on the short cases
$(ECO_SIM_DIR)/verilator/Vunzha_rake_tb: $(ECO_SOURCE)/patched.txt tools/eco_sim.mk
	mkdir -p $(ECO_SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL '-DUNIT_DELAY=#1' \
		-j $(SIM_THREADS) --top unzha_rake_tb -Mdir $(ECO_SIM_DIR)/verilator -o Vunzha_rake_tb \
		$(ECO_SIM_SOURCES) > $(ECO_SIM_DIR)/verilator/build.log 2>&1 \
		|| { tail -n 20 $(ECO_SIM_DIR)/verilator/build.log; exit 1; }

eco-sim-verilator: $(ECO_SIM_DIR)/verilator/Vunzha_rake_tb
	@failed=0; \
	for name in $(ECO_SIM_CASES); do \
		log=$(ECO_SIM_DIR)/$$name.verilator.log; \
		start=$$(date +%s.%N); \
		$(ECO_SIM_DIR)/verilator/Vunzha_rake_tb +case=$$name +cases=$(ECO_CASES_DIR) +period_ns=$(SIM_CORE_PERIOD) > $$log 2>&1; \
		status=$$?; \
		seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.2f", $$2 - $$1}'); \
		if [ $$status -eq 0 ] && $(call SIM_VERDICT,$$log); then \
			echo "PASS $$name $$seconds s"; \
		else \
			grep -m 5 'ERROR\|rror' $$log; \
			echo "FAIL $$name $$seconds s, see $$log"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$failed of $(words $(ECO_SIM_CASES)) cases failed"; \
	test $$failed -eq 0
