SIM_DIR ?= build/sim
SIM_THREADS ?= 3
SIM_CORE_PERIOD ?= 11.837
CASE ?= smoke
SIM_CASES ?= $(patsubst tests/cases/%/script.txt,%,$(wildcard tests/cases/*/script.txt))

SIM_KIT := $(PDK_ROOT)/sky130A/libs.ref
SIM_SOURCES := \
	$(SIM_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
	$(SIM_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	$(SIM_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	$(SIM_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	$(sort $(wildcard rtl/*.v)) \
	tb/unzha_rake_tb.sv

# a run passes on its last line of output, leaving out the closing lines of Verilator ("- ...")
SIM_VERDICT = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)

.PHONY: sim sim-all sim-verilator

$(SIM_DIR)/files.f: $(SIM_SOURCES) tools/sim.mk
	mkdir -p $(SIM_DIR)
	printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#1' $(SIM_SOURCES) > $@

sim: $(SIM_DIR)/files.f
	@test -f tests/cases/$(CASE)/script.txt || { echo "no case $(CASE)"; exit 1; }
	@start=$$(date +%s.%N); \
	poppy sim -f $(SIM_DIR)/files.f --top unzha_rake_tb --timescale 1ns/1ps \
		--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy \
		+case=$(CASE) +period_ns=$(SIM_CORE_PERIOD) > $(SIM_DIR)/$(CASE).poppy.log 2> $(SIM_DIR)/$(CASE).poppy.err; \
	status=$$?; \
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.2f", $$2 - $$1}'); \
	if [ $$status -eq 0 ] && $(call SIM_VERDICT,$(SIM_DIR)/$(CASE).poppy.log); then \
		echo "PASS $(CASE) $$seconds s"; \
	else \
		grep -m 5 'ERROR' $(SIM_DIR)/$(CASE).poppy.log; grep -m 5 'rror' $(SIM_DIR)/$(CASE).poppy.err; \
		echo "FAIL $(CASE) $$seconds s, see $(SIM_DIR)/$(CASE).poppy.log"; exit 1; \
	fi

sim-all: $(SIM_DIR)/files.f
	@failed=0; \
	for name in $(SIM_CASES); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim CASE=$$name || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(SIM_CASES)) cases failed"; \
	test $$failed -eq 0

$(SIM_DIR)/verilator/Vunzha_rake_tb: $(SIM_SOURCES) tools/sim.mk
	mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL '-DUNIT_DELAY=#1' \
		-j $(SIM_THREADS) --top unzha_rake_tb -Mdir $(SIM_DIR)/verilator -o Vunzha_rake_tb \
		$(SIM_SOURCES) > $(SIM_DIR)/verilator/build.log 2>&1 \
		|| { tail -n 20 $(SIM_DIR)/verilator/build.log; exit 1; }

sim-verilator: $(SIM_DIR)/verilator/Vunzha_rake_tb
	@failed=0; \
	for name in $(SIM_CASES); do \
		log=$(SIM_DIR)/$$name.verilator.log; \
		start=$$(date +%s.%N); \
		$(SIM_DIR)/verilator/Vunzha_rake_tb +case=$$name +period_ns=$(SIM_CORE_PERIOD) > $$log 2>&1; \
		status=$$?; \
		seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.2f", $$2 - $$1}'); \
		if [ $$status -eq 0 ] && $(call SIM_VERDICT,$$log); then \
			echo "PASS $$name $$seconds s"; \
		else \
			grep -m 5 'ERROR\|rror' $$log; \
			echo "FAIL $$name $$seconds s, see $$log"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$failed of $(words $(SIM_CASES)) cases failed"; \
	test $$failed -eq 0
