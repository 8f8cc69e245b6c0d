# scan load, one capture pulse and unload, per clock domain and all together, in Poppy

CHECK_DIR ?= build/checks
LAYOUT_BUILD ?= $(or $(FLOW_BUILD),build/flow)
LAYOUT_THREADS ?= 4
LAYOUT_TIMEOUT ?= 1800
ROUTED_NETLIST ?= $(LAYOUT_BUILD)/9_eco/$(or $(DESIGN),unzha_rake).v
SCAN_CHAINS ?= $(LAYOUT_BUILD)/4_place_global/scan_chains.txt
# the stitched netlist of the global placement, the last that CI builds
STITCHED_NETLIST ?= $(LAYOUT_BUILD)/4_place_global/$(or $(DESIGN),unzha_rake).v
SCAN_CAPTURE_BENCH ?= tests/scan_capture/scan_capture_tb.sv
SCAN_CAPTURE_SEED ?= 1
# plusargs for a deliberate fault: +pulses=2, or +flip_chain=C +flip_position=P
SCAN_CAPTURE_ARGS ?=

SCAN_CAPTURE_KIT := $(PDK_ROOT)/sky130A/libs.ref
SCAN_CAPTURE_MODELS := \
	$(SCAN_CAPTURE_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
	$(SCAN_CAPTURE_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	$(SCAN_CAPTURE_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	$(SCAN_CAPTURE_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# $(1) is the netlist and $(2) the run folder. A run passes on exit 0 with its pass line, so a
# crash, a time-out or a generator that stops on a line of the chain file fails.
define scan_capture_run
	@rm -rf $(2)
	@mkdir -p $(2)
	@start=$$(date +%s.%N); \
	{ tclsh scripts/scan_capture_taps.tcl $(SCAN_CHAINS) $(1) $(2)/scan_capture_taps.svh \
		&& printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#1' -nospecify +incdir+$(2) $(SCAN_CAPTURE_MODELS) \
			$(1) $(SCAN_CAPTURE_BENCH) > $(2)/files.f \
		&& timeout $(LAYOUT_TIMEOUT) poppy sim --timescale 1ns/1ps --threads $(LAYOUT_THREADS) \
			--build-threads $(LAYOUT_THREADS) -f $(2)/files.f --top scan_capture_tb \
			--seed $(SCAN_CAPTURE_SEED) $(SCAN_CAPTURE_ARGS); } > $(2)/scan_capture.log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	grep -e '^[0-9]* chains' -e '^case' -e '^[0-9]* loads' -e 'flipped' -e 'capture pulses' $(2)/scan_capture.log | grep -v 'chain [0-9]*, [0-9]* bits unloaded, 0 wrong'; \
	if [ $$status -eq 0 ] && grep -q '^SCAN CAPTURE PASS' $(2)/scan_capture.log; then \
		echo "PASS scan capture of $(SCAN_CHAINS) on $(1), $$seconds s"; \
	else \
		grep -m 12 -e '^ERROR' -e 'rror:' -e '^SCAN CAPTURE FAIL' $(2)/scan_capture.log || tail -n 5 $(2)/scan_capture.log; \
		if [ $$status -eq 124 ]; then echo "timed out after $(LAYOUT_TIMEOUT) s"; fi; \
		echo "FAIL scan capture of $(SCAN_CHAINS) on $(1), exit $$status after $$seconds s, see $(2)/scan_capture.log"; false; \
	fi
endef

.PHONY: check-scan-capture check-scan-capture-placed

layout-checks: check-scan-capture
checks: check-scan-capture-placed

check-scan-capture: $(ROUTED_NETLIST) $(SCAN_CHAINS) scripts/scan_capture_taps.tcl $(SCAN_CAPTURE_BENCH)
	$(call scan_capture_run,$(ROUTED_NETLIST),$(CHECK_DIR)/scan_capture/routed)

check-scan-capture-placed: $(STITCHED_NETLIST) $(SCAN_CHAINS) scripts/scan_capture_taps.tcl $(SCAN_CAPTURE_BENCH)
	$(call scan_capture_run,$(STITCHED_NETLIST),$(CHECK_DIR)/scan_capture/placed)
