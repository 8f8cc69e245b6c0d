# checks of the routed design, in Poppy, OpenROAD and sta

CHECK_DIR ?= build/checks
LAYOUT_BUILD ?= $(or $(FLOW_BUILD),build/flow)
LAYOUT_THREADS ?= 4
LAYOUT_TIMEOUT ?= 1800

ROUTED_NETLIST ?= $(LAYOUT_BUILD)/9_eco/$(or $(DESIGN),unzha_rake).v
ROUTED_DEF ?= $(LAYOUT_BUILD)/9_eco/$(or $(DESIGN),unzha_rake).def
PLACED_NETLIST ?= $(LAYOUT_BUILD)/5_place_detail/$(or $(DESIGN),unzha_rake).v
FLOORPLAN_DEF ?= $(LAYOUT_BUILD)/2_floorplan/$(or $(DESIGN),unzha_rake).def
SCAN_CHAINS ?= $(LAYOUT_BUILD)/4_place_global/scan_chains.txt
LAYOUT_VIEWS ?= $(LAYOUT_BUILD)/views
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
SCAN_SHIFT_BENCH ?= tests/scan_shift/scan_shift_tb.sv
# A SPEF given here is read as it is, else the routed DEF is extracted.
ROUTED_SPEF ?=

SCAN_SEED ?= 1
SCAN_BALANCE ?= 2
HOLD_SHARE_LIMIT ?= 8
CLOCK_LIMITS ?= core_clk 4.0 0.6 mod_clk 3.0 0.5 fab_clk 3.5 0.6
UTILIZATION_TARGET ?= 45
UTILIZATION_TOLERANCE ?= 1

LAYOUT_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
LAYOUT_KIT := $(PDK_ROOT)/sky130A/libs.ref
LAYOUT_LIBERTY := $(LAYOUT_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__
LAYOUT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(sort $(wildcard $(LAYOUT_VIEWS)/*.lef))
LAYOUT_STA := timeout $(LAYOUT_TIMEOUT) sta -no_init -no_splash -exit
SCAN_FILES := \
	$(LAYOUT_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
	$(LAYOUT_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	$(LAYOUT_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	$(LAYOUT_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# $(1) is the log, $(2) names the check and $(3) is its pass line. Exit 0 alone does not pass.
define layout_verdict
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	if [ $$status -eq 0 ] && grep -q '^$(3)' $(1); then \
		echo "PASS $(2), $$seconds s"; \
	else \
		grep -m 12 -e '^ERROR' -e '^FAIL' -e '^Error' -e 'over' $(1); \
		if [ $$status -eq 124 ]; then echo "timed out after $(LAYOUT_TIMEOUT) s"; fi; \
		echo "FAIL $(2), exit $$status after $$seconds s, see $(1)"; false; \
	fi
endef

.PHONY: layout-checks check-scan-shift hold-paths report-hold report-clocks report-utilization

layout-checks: check-scan-shift report-hold report-clocks report-utilization

# scan shift through every chain
check-scan-shift: $(ROUTED_NETLIST) $(SCAN_CHAINS) scripts/scan_taps.tcl $(SCAN_SHIFT_BENCH)
	@mkdir -p $(CHECK_DIR)/scan_shift
	@start=$$(date +%s.%N); \
	{ tclsh scripts/scan_taps.tcl $(SCAN_CHAINS) $(CHECK_DIR)/scan_shift/scan_taps.svh \
		&& printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#1' -nospecify +incdir+$(CHECK_DIR)/scan_shift $(SCAN_FILES) \
			$(ROUTED_NETLIST) $(SCAN_SHIFT_BENCH) > $(CHECK_DIR)/scan_shift/files.f \
		&& timeout $(LAYOUT_TIMEOUT) poppy sim --timescale 1ns/1ps --threads $(LAYOUT_THREADS) \
			--build-threads $(LAYOUT_THREADS) -f $(CHECK_DIR)/scan_shift/files.f --top scan_shift_tb \
			--seed $(SCAN_SEED) +balance=$(SCAN_BALANCE); } > $(CHECK_DIR)/scan_shift/scan_shift.log 2>&1; \
	status=$$?; \
	grep -e '^chain' -e '^[0-9]* chains' $(CHECK_DIR)/scan_shift/scan_shift.log; \
	$(call layout_verdict,$(CHECK_DIR)/scan_shift/scan_shift.log,scan shift of $(SCAN_CHAINS) on $(ROUTED_NETLIST),SCAN SHIFT PASS)

# parasitics of the routed DEF at one corner, with the RC rules of the ECO stage
CORNER_SPEF_SOURCE = $(if $(ROUTED_SPEF),read from $(ROUTED_SPEF) at every corner,extracted by OpenROAD from $(ROUTED_DEF) at each corner)
corner_spef = $(or $(ROUTED_SPEF),$(CHECK_DIR)/parasitics/$(or $(DESIGN),unzha_rake)_$(1).spef)
CORNER_SPEFS = $(sort $(foreach corner,$(LAYOUT_CORNERS),$(call corner_spef,$(corner))))

$(CHECK_DIR)/parasitics/$(or $(DESIGN),unzha_rake)_%.spef: $(ROUTED_DEF) scripts/handover_parasitics.tcl flow/settings.tcl
	@mkdir -p $(@D)
	@rm -f $@ $(@:.spef=.rules)
	@FLOW_BUILD=$(LAYOUT_BUILD) EXTRACT_CORNER=$* EXTRACT_DEF=$(ROUTED_DEF) EXTRACT_SPEF=$@ EXTRACT_VIEWS=$(LAYOUT_VIEWS) \
		timeout $(LAYOUT_TIMEOUT) openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit scripts/handover_parasitics.tcl \
		> $(@D)/extract_$*.log 2>&1 && grep -q '^EXTRACT DONE' $(@D)/extract_$*.log \
		|| { rm -f $@ $(@:.spef=.rules); tail -n 20 $(@D)/extract_$*.log; echo "FAIL extraction at $*, see $(@D)/extract_$*.log"; exit 1; }

# The rules of each corner are read from the record that its extraction left, and a missing record
# fails the report. A kit file is named under $PDK_ROOT, as on any machine.
define corner_rules
	for corner in $(LAYOUT_CORNERS); do \
		if [ -n "$(ROUTED_SPEF)" ]; then rules="not known, the SPEF was given"; \
		else rules=$$($(if $(PDK_ROOT),sed 's|^$(PDK_ROOT)/|$$PDK_ROOT/|',cat) $(CHECK_DIR)/parasitics/$(or $(DESIGN),unzha_rake)_$$corner.rules 2>/dev/null); fi; \
		if [ -z "$$rules" ]; then rules="FAIL no record of the RC rules"; status=1; fi; \
		printf 'RC rules at %-13s %s\n' $$corner "$$rules"; \
	done
endef

# hold paths at every corner in both modes, at most LAYOUT_THREADS sessions at once
# The hold report and the hand-over report both read these sessions, so they group the paths alike.
# Both reports are removed first, so that a failed session leaves neither behind.
HOLD_SESSIONS = $(CHECK_DIR)/hold

hold-paths: $(ROUTED_NETLIST) $(CORNER_SPEFS) $(SCAN_CHAINS) $(FUNC_SDC) $(SHIFT_SDC) scripts/clock_domains.tcl \
		scripts/handover_units.tcl scripts/handover_paths.tcl
	@rm -rf $(HOLD_SESSIONS) $(CHECK_DIR)/hold_report.txt $(HANDOVER_REPORT)
	@mkdir -p $(HOLD_SESSIONS)
	@export CHECK_VIEWS=$(LAYOUT_VIEWS) CHECK_NETLIST=$(ROUTED_NETLIST) \
		CHECK_CHAINS=$(SCAN_CHAINS) CHECK_DOMAINS=$(HOLD_SESSIONS)/clock_domains.txt CHECK_FUNC_SDC=$(FUNC_SDC); \
	CHECK_LIBERTY=$(LAYOUT_LIBERTY)tt_025C_1v80.lib $(LAYOUT_STA) scripts/clock_domains.tcl \
		> $(HOLD_SESSIONS)/clock_domains.log 2>&1 \
		|| { echo "FAIL clock pins by tree, see $(HOLD_SESSIONS)/clock_domains.log"; exit 1; }; \
	for corner in $(LAYOUT_CORNERS); do for mode in func shift; do echo $$corner $$mode; done; done \
		| xargs -P $(LAYOUT_THREADS) -L 1 sh -c 'CHECK_CORNER=$$0 CHECK_MODE=$$1 CHECK_LIBERTY=$(LAYOUT_LIBERTY)$$0.lib \
			CHECK_SDC=$$(if [ $$1 = func ]; then echo $(FUNC_SDC); else echo $(SHIFT_SDC); fi) CHECK_SPEF=$(call corner_spef,$$0) \
			CHECK_OUT=$(HOLD_SESSIONS)/$$0_$$1.txt $(LAYOUT_STA) scripts/handover_paths.tcl \
			> $(HOLD_SESSIONS)/$$0_$$1.log 2>&1 || { echo "FAIL hold session $$0 $$1, see $(HOLD_SESSIONS)/$$0_$$1.log"; exit 1; }'

# hold report of the hand-off, from the sessions above
report-hold: hold-paths $(ROUTED_NETLIST) $(PLACED_NETLIST) scripts/handover_units.tcl scripts/hold_report.tcl
	@start=$$(date +%s.%N); \
	tclsh scripts/hold_report.tcl $(CHECK_DIR)/hold_report.txt $(HOLD_SESSIONS) "$(CORNER_SPEF_SOURCE)" \
		"$(if $(ROUTED_SPEF),,$(CHECK_DIR)/parasitics)" $(ROUTED_NETLIST) $(PLACED_NETLIST) $(HOLD_SHARE_LIMIT) $(LAYOUT_LEFS) \
		> $(HOLD_SESSIONS)/report.log 2>&1; \
	status=$$?; \
	sed -n '/^RC rules/p; /^corner/,/^$$/p; /^share/p' $(CHECK_DIR)/hold_report.txt; \
	$(call layout_verdict,$(CHECK_DIR)/hold_report.txt,hold report on $(ROUTED_NETLIST),HOLD REPORT PASS)

# insertion delay and skew of the functional trees at every corner
report-clocks: $(ROUTED_NETLIST) $(CORNER_SPEFS) scripts/clock_report.tcl
	@rm -rf $(CHECK_DIR)/clocks
	@mkdir -p $(CHECK_DIR)/clocks
	@start=$$(date +%s.%N); \
	export CHECK_VIEWS=$(LAYOUT_VIEWS) CHECK_NETLIST=$(ROUTED_NETLIST) CHECK_SDC=$(FUNC_SDC) \
		CHECK_CLOCK_LIMITS="$(CLOCK_LIMITS)"; \
	for corner in $(LAYOUT_CORNERS); do echo $$corner; done \
		| xargs -P $(LAYOUT_THREADS) -L 1 sh -c 'CHECK_CORNER=$$0 CHECK_LIBERTY=$(LAYOUT_LIBERTY)$$0.lib \
			CHECK_SPEF=$(call corner_spef,$$0) CHECK_OUT=$(CHECK_DIR)/clocks/$$0.txt $(LAYOUT_STA) scripts/clock_report.tcl \
			> $(CHECK_DIR)/clocks/$$0.log 2>&1 || { echo "FAIL clock session $$0, see $(CHECK_DIR)/clocks/$$0.log"; exit 1; }'; \
	status=$$?; \
	report=$(CHECK_DIR)/clock_report.txt; \
	{ echo "Clock trees of $(ROUTED_NETLIST), functional mode, parasitics $(CORNER_SPEF_SOURCE)"; \
	  $(corner_rules); \
	  echo "late arrival of the rising edge at each sink, derated, in ns"; echo; \
	  printf '%-13s %-9s %6s %6s %8s %8s %8s %8s %10s %7s\n' corner clock sinks srams earliest mean latest skew limit verdict; \
	  for corner in $(LAYOUT_CORNERS); do cat $(CHECK_DIR)/clocks/$$corner.txt 2>/dev/null || echo "FAIL no result for $$corner"; done; \
	} > $$report; \
	passed=$$(grep -c '^CLOCKS PASS' $$report); \
	if [ $$status -eq 0 ] && [ $$passed -eq $(words $(LAYOUT_CORNERS)) ]; then echo "CLOCK REPORT PASS" >> $$report; \
	else echo "CLOCK REPORT FAIL" >> $$report; status=1; fi; \
	grep -v '^    ' $$report; \
	$(call layout_verdict,$$report,clock report on $(ROUTED_NETLIST),CLOCK REPORT PASS)

# utilization at the floorplan and after routing
report-utilization: $(FLOORPLAN_DEF) $(ROUTED_DEF) scripts/utilization.tcl
	@mkdir -p $(CHECK_DIR)
	@start=$$(date +%s.%N); \
	timeout $(LAYOUT_TIMEOUT) tclsh scripts/utilization.tcl $(CHECK_DIR)/utilization.txt $(FLOORPLAN_DEF) $(ROUTED_DEF) \
		$(UTILIZATION_TARGET) $(UTILIZATION_TOLERANCE) $(LAYOUT_LEFS) > $(CHECK_DIR)/utilization.log 2>&1; \
	status=$$?; \
	cat $(CHECK_DIR)/utilization.txt 2>/dev/null; \
	$(call layout_verdict,$(CHECK_DIR)/utilization.txt,utilization of $(FLOORPLAN_DEF) and $(ROUTED_DEF),UTILIZATION PASS)

# the worst setup paths at ss in the functional mode, for the run records
report-worst-paths: $(ROUTED_NETLIST) $(call corner_spef,ss_100C_1v60) scripts/worst_paths.tcl
	CHECK_VIEWS=$(LAYOUT_VIEWS) CHECK_NETLIST=$(ROUTED_NETLIST) CHECK_SDC=$(FUNC_SDC) \
		CHECK_LIBERTY=$(LAYOUT_LIBERTY)ss_100C_1v60.lib CHECK_SPEF=$(call corner_spef,ss_100C_1v60) \
		CHECK_OUT=$(CHECK_DIR)/worst_paths.txt $(LAYOUT_STA) scripts/worst_paths.tcl > $(CHECK_DIR)/worst_paths.log 2>&1 \
		|| { tail -n 20 $(CHECK_DIR)/worst_paths.log; echo "failed: worst paths, see $(CHECK_DIR)/worst_paths.log"; exit 1; }
	cat $(CHECK_DIR)/worst_paths.txt
