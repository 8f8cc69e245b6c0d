# hand-over report of the routed layout, in sta

# The layout's files, the extraction and the verdict come from checks2.mk.
ifndef LAYOUT_STA
$(error tools/handover.mk needs tools/checks2.mk included before it)
endif

HANDOVER_COMMIT ?= $(shell git rev-parse --short HEAD 2>/dev/null)
HANDOVER_REPORT ?= $(CHECK_DIR)/handover.rst

.PHONY: report-handover

layout-checks: report-handover

# the report from the lines of the hold sessions, which the hold report reads as well
report-handover: hold-paths $(ROUTED_NETLIST) $(PLACED_NETLIST) scripts/handover_units.tcl scripts/handover_report.tcl
	@rm -rf $(CHECK_DIR)/handover $(HANDOVER_REPORT)
	@mkdir -p $(CHECK_DIR)/handover
	@start=$$(date +%s.%N); \
	tclsh scripts/handover_report.tcl $(HANDOVER_REPORT) $(HOLD_SESSIONS) $(LAYOUT_BUILD) $(ROUTED_NETLIST) \
		$(PLACED_NETLIST) "$(HANDOVER_COMMIT)" "$(CORNER_SPEF_SOURCE)" "$(if $(ROUTED_SPEF),,$(CHECK_DIR)/parasitics)" \
		$(HOLD_SHARE_LIMIT) $(LAYOUT_LEFS) \
		> $(CHECK_DIR)/handover/report.log 2>&1; \
	status=$$?; \
	grep -e '^worst' -e '^hold buffers' -e '^shift' -e '^NOTE' $(CHECK_DIR)/handover/report.log; \
	$(call layout_verdict,$(CHECK_DIR)/handover/report.log,hand-over report $(HANDOVER_REPORT),HANDOVER REPORT PASS)
