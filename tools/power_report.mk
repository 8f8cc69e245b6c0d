# power by unit and class from sign-off's per-instance power table, and two such reports compared

POWER_TABLE ?= build/signoff/$(DESIGN)/power/instances.tsv
POWER_NETLIST ?= build/signoff/$(DESIGN)/layout/final.v
POWER_REPORT_DIR ?= build/power_report
POWER_TITLE ?= $(DESIGN) power by unit and class
# the limits give each SRAM macro 5.0 mW beyond its Liberty power
POWER_MACRO_MW ?= 5.0
POWER_BEFORE ?=
POWER_AFTER ?=
POWER_COMPARE_OUT ?= build/power_compare.txt
POWER_DB ?= $(FINAL_DIR)/$(DESIGN).def
POWER_SDC ?= constraints/func.sdc
POWER_ACTIVITY ?= none
POWER_SCOPE ?=
POWER_SPEF ?=
POWER_INSTANCES_OUT ?= $(POWER_REPORT_DIR)/instances.tsv
POWER_TESTS := tests/power_report
POWER_CHECK_DIR ?= build/power_report/check

.PHONY: power-report power-compare check-power-report power-instances

power-report:
	python3 scripts/power_report.py --instances $(POWER_TABLE) --netlist $(POWER_NETLIST) \
		--out $(POWER_REPORT_DIR) --title "$(POWER_TITLE)" --macro-mw $(POWER_MACRO_MW)

power-compare:
	@test -n "$(POWER_BEFORE)" && test -n "$(POWER_AFTER)" \
		|| { echo "failed: POWER_BEFORE and POWER_AFTER must each name a power_classes.tsv"; exit 1; }
	mkdir -p $(dir $(POWER_COMPARE_OUT))
	python3 scripts/power_compare.py --before $(POWER_BEFORE) --after $(POWER_AFTER) --out $(POWER_COMPARE_OUT)

# the same instance table from a layout database at the typical corner, for a layout that sign-off
# has not run
power-instances:
	mkdir -p $(dir $(POWER_INSTANCES_OUT))
	POWER_DB=$(POWER_DB) POWER_SDC=$(POWER_SDC) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SCOPE=$(POWER_SCOPE) \
		POWER_SPEF=$(POWER_SPEF) POWER_OUT=$(POWER_INSTANCES_OUT) \
		openroad -exit -no_splash -threads $(THREADS) scripts/power_instances.tcl > $(POWER_INSTANCES_OUT:.tsv=.log) 2>&1 \
		&& grep -q '^POWER INSTANCES DONE' $(POWER_INSTANCES_OUT:.tsv=.log) \
		|| { tail -n 5 $(POWER_INSTANCES_OUT:.tsv=.log); echo "failed: instance power, see $(POWER_INSTANCES_OUT:.tsv=.log)"; exit 1; }

# The sample's class sums are compared with hand-computed ones and a few lines of its report are
# looked for. Then every bad input in failures.txt, of the report or of the comparison, must fail
# with its own message.
check-power-report:
	@rm -rf $(POWER_CHECK_DIR)
	@mkdir -p $(POWER_CHECK_DIR)
	@status=0; \
	dir=$(POWER_CHECK_DIR); \
	if python3 scripts/power_report.py --instances $(POWER_TESTS)/instances.tsv --netlist $(POWER_TESTS)/netlist.v \
			--out $$dir/sample > $$dir/sample.log 2>&1 \
		&& python3 scripts/power_compare.py --before $(POWER_TESTS)/expected_classes.tsv \
			--after $$dir/sample/power_classes.tsv --out $$dir/sample_compare.txt --max-difference 1e-8 \
			> $$dir/sample_compare.log 2>&1; then \
		echo "PASS sample class sums equal the hand-computed ones"; \
	else \
		cat $$dir/sample.log $$dir/sample_compare.log 2>/dev/null; \
		echo "FAIL sample class sums, see $$dir"; status=1; \
	fi; \
	if [ -f $$dir/sample/power_report.txt ]; then \
		tr -s ' ' < $$dir/sample/power_report.txt | sed 's/^ //' > $$dir/sample_squeezed.txt; \
		while IFS= read -r line; do \
			if grep -qxF "$$line" $$dir/sample_squeezed.txt; then echo "PASS report line: $$line"; \
			else echo "FAIL report line missing: $$line"; status=1; fi; \
		done < $(POWER_TESTS)/report_lines.txt; \
	else \
		echo "FAIL no sample report to read"; status=1; \
	fi; \
	cases=0; \
	while IFS='|' read -r kind first second expected; do \
		cases=$$((cases + 1)); \
		log=$$dir/bad_$$cases.log; \
		if [ $$kind = report ]; then \
			python3 scripts/power_report.py --instances $(POWER_TESTS)/$$first --netlist $(POWER_TESTS)/$$second \
				--out $$dir/bad_$$cases > $$log 2>&1; \
		else \
			python3 scripts/power_compare.py --before $(POWER_TESTS)/$$first --after $(POWER_TESTS)/$$second \
				--out $$dir/bad_$$cases.txt --max-difference 1e-8 > $$log 2>&1; \
		fi; \
		result=$$?; \
		if [ $$result -eq 0 ]; then echo "FAIL $$kind on $$first and $$second passed"; status=1; \
		elif grep -qF "$$expected" $$log; then echo "PASS $$kind rejects $$first with $$second: $$expected"; \
		else tail -n 3 $$log; echo "FAIL $$kind on $$first and $$second, exit $$result without: $$expected"; status=1; fi; \
	done < $(POWER_TESTS)/failures.txt; \
	[ $$cases -gt 0 ] || { echo "FAIL no bad inputs were run"; status=1; }; \
	exit $$status

# hold buffers counted by the pin that each of their chains ends on
HOLD_NETLIST ?= $(FINAL_DIR)/$(DESIGN).v
HOLD_LOADS_OUT ?= build/hold_loads.txt

.PHONY: hold-loads check-hold-loads

hold-loads:
	mkdir -p $(dir $(HOLD_LOADS_OUT))
	python3 scripts/hold_loads.py --netlist $(HOLD_NETLIST) --out $(HOLD_LOADS_OUT)

# the sample netlist's one hold buffer ends on a D pin, and a netlist with an unknown pin stops it
check-hold-loads:
	@mkdir -p $(POWER_CHECK_DIR)
	@python3 scripts/hold_loads.py --netlist $(POWER_TESTS)/netlist.v --out $(POWER_CHECK_DIR)/hold_loads.txt > /dev/null \
		&& grep -q '^data input (D)  *1  *1$$' $(POWER_CHECK_DIR)/hold_loads.txt \
		&& echo "PASS hold loads of the sample: one buffer on a D pin" \
		|| { echo "FAIL hold loads of the sample, see $(POWER_CHECK_DIR)/hold_loads.txt"; exit 1; }
	@if python3 scripts/hold_loads.py --netlist $(POWER_TESTS)/unknown_pin.v --out $(POWER_CHECK_DIR)/hold_loads_bad.txt \
		> $(POWER_CHECK_DIR)/hold_loads_bad.log 2>&1; then \
		echo "FAIL hold loads accepted $(POWER_TESTS)/unknown_pin.v"; exit 1; \
	else \
		echo "PASS hold loads rejects unknown_pin.v: $$(head -n 1 $(POWER_CHECK_DIR)/hold_loads_bad.log)"; \
	fi
