# hand-over report of the routed layout, in sta

# The layout's files, the extraction and the verdict come from checks2.mk.
ifndef LAYOUT_STA
$(error tools/handover.mk needs tools/checks2.mk included before it)
endif

HANDOVER_COMMIT ?= $(shell git rev-parse --short HEAD 2>/dev/null)
HANDOVER_REPORT ?= $(CHECK_DIR)/handover.rst

.PHONY: report-handover

layout-checks: report-handover

# six sessions, at most LAYOUT_THREADS at once, then the report from their lines
report-handover: $(ROUTED_NETLIST) $(PLACED_NETLIST) $(CORNER_SPEFS) $(SCAN_CHAINS) $(FUNC_SDC) $(SHIFT_SDC) \
		scripts/clock_domains.tcl scripts/handover_units.tcl scripts/handover_paths.tcl scripts/handover_report.tcl
	@rm -rf $(CHECK_DIR)/handover $(HANDOVER_REPORT)
	@mkdir -p $(CHECK_DIR)/handover
	@start=$$(date +%s.%N); \
	export CHECK_VIEWS=$(LAYOUT_VIEWS) CHECK_NETLIST=$(ROUTED_NETLIST) \
		CHECK_CHAINS=$(SCAN_CHAINS) CHECK_DOMAINS=$(CHECK_DIR)/handover/clock_domains.txt CHECK_FUNC_SDC=$(FUNC_SDC); \
	CHECK_LIBERTY=$(LAYOUT_LIBERTY)tt_025C_1v80.lib $(LAYOUT_STA) scripts/clock_domains.tcl \
		> $(CHECK_DIR)/handover/clock_domains.log 2>&1 \
	&& for corner in $(LAYOUT_CORNERS); do for mode in func shift; do echo $$corner $$mode; done; done \
		| xargs -P $(LAYOUT_THREADS) -L 1 sh -c 'CHECK_CORNER=$$0 CHECK_MODE=$$1 CHECK_LIBERTY=$(LAYOUT_LIBERTY)$$0.lib \
			CHECK_SDC=$$(if [ $$1 = func ]; then echo $(FUNC_SDC); else echo $(SHIFT_SDC); fi) CHECK_SPEF=$(call corner_spef,$$0) \
			CHECK_OUT=$(CHECK_DIR)/handover/$$0_$$1.txt $(LAYOUT_STA) scripts/handover_paths.tcl \
			> $(CHECK_DIR)/handover/$$0_$$1.log 2>&1 || { echo "FAIL hand-over session $$0 $$1, see $(CHECK_DIR)/handover/$$0_$$1.log"; exit 1; }'; \
	sessions=$$?; \
	tclsh scripts/handover_report.tcl $(HANDOVER_REPORT) $(CHECK_DIR)/handover $(LAYOUT_BUILD) $(ROUTED_NETLIST) \
		$(PLACED_NETLIST) "$(HANDOVER_COMMIT)" "$(CORNER_SPEF_SOURCE)" "$(if $(ROUTED_SPEF),,$(CHECK_DIR)/parasitics)" \
		$(HOLD_SHARE_LIMIT) $(LAYOUT_LEFS) \
		> $(CHECK_DIR)/handover/report.log 2>&1; \
	status=$$?; \
	if [ $$sessions -ne 0 ]; then status=$$sessions; fi; \
	grep -e '^worst' -e '^hold buffers' -e '^shift' -e '^NOTE' $(CHECK_DIR)/handover/report.log; \
	$(call layout_verdict,$(CHECK_DIR)/handover/report.log,hand-over report $(HANDOVER_REPORT),HANDOVER REPORT PASS)
