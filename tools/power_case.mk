# Power of a routed layout on one case of the locked bench, from Poppy's activity on the routed
# netlist, for cases that sign-off's power check does not run (the GSM case). The instance table
# comes from scripts/power_instances.tcl at the typical corner with the hand-off's typical SPEF,
# and the report from scripts/power_report.py. The same steps on the workload case set the
# method beside sign-off's figure.

POWER_CASE ?= gsm
POWER_CASE_THREADS ?= 4
POWER_CASE_TIMEOUT ?= 1800
POWER_CASE_MODELS = $(filter-out rtl/% tb/%,$(SIM_SOURCES))

LP_POWER_CASE_DIR = $(LP_BUILD)/power_case/$(POWER_CASE)
ECO_POWER_CASE_DIR = $(ECO_BUILD)/power_case/$(POWER_CASE)

.PHONY: lp-power-case eco-power-case

# $(1) folder, $(2) routed netlist, $(3) routed DEF, $(4) typical SPEF, $(5) flow folder with the
# SRAM views, $(6) bench, $(7) case folder, $(8) title
define power_case
	@for input in $(2) $(3) $(4) $(6) $(7)/$(POWER_CASE)/script.txt; do \
		test -f $$input || { echo "failed: no $$input for the power of case $(POWER_CASE)"; exit 1; }; \
	done
	rm -rf $(1)
	mkdir -p $(1)
	printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#1' $(POWER_CASE_MODELS) $(2) $(6) > $(1)/files.f
	timeout $(POWER_CASE_TIMEOUT) poppy sim -f $(1)/files.f --top unzha_rake_tb --timescale 1ns/1ps -nospecify \
		--threads $(POWER_CASE_THREADS) --build-threads $(POWER_CASE_THREADS) --cache $(1)/poppy \
		--two-state=random:1 --two-state-module unzha_rake -vcd $(1)/activity.vcd \
		+case=$(POWER_CASE) +cases=$(7) +period_ns=$(SIM_CORE_PERIOD) > $(1)/sim.log 2> $(1)/sim.err \
		|| { tail -n 5 $(1)/sim.log $(1)/sim.err; echo "failed: case $(POWER_CASE) on $(2), see $(1)/sim.log"; exit 1; }
	$(call SIM_VERDICT,$(1)/sim.log) \
		|| { echo "failed: no BENCH PASS for case $(POWER_CASE) on $(2), see $(1)/sim.log"; exit 1; }
	$(MAKE) --no-print-directory power-instances FLOW_BUILD=$(5) POWER_DB=$(3) POWER_SPEF=$(4) \
		POWER_ACTIVITY=$(1)/activity.vcd POWER_SCOPE=unzha_rake_tb/dut POWER_INSTANCES_OUT=$(1)/instances.tsv
	rm -f $(1)/activity.vcd
	$(MAKE) --no-print-directory power-report POWER_TABLE=$(1)/instances.tsv POWER_NETLIST=$(2) \
		POWER_REPORT_DIR=$(1)/report POWER_TITLE="$(8)"
endef

# release 1.4's routed layout, after make lp-layout lp-handoff
lp-power-case: $(LP_SOURCE)/derived.txt
	$(call power_case,$(LP_POWER_CASE_DIR),$(LP_ROUTED_NETLIST),$(LP_ROUTED_DEF),$(LP_HANDOFF)/unzha_rake_tt_025C_1v80.spef,$(LP_FLOW),$(LP_SOURCE)/tb/unzha_rake_tb.sv,$(LP_SOURCE)/tests/cases,Release 1.4 power on case $(POWER_CASE))

# release 1.2's routed layout, after make eco-layout eco-handoff
eco-power-case: $(ECO_SOURCE)/patched.txt
	$(call power_case,$(ECO_POWER_CASE_DIR),$(ECO_NETLIST),$(ECO_FLOW)/9_eco/$(DESIGN).def,$(HANDOFF_DIR)/$(DESIGN)_tt_025C_1v80.spef,$(FLOW_BUILD),$(ECO_SOURCE)/tb/unzha_rake_tb.sv,$(ECO_SOURCE)/tests/cases,Release 1.2 power on case $(POWER_CASE))
