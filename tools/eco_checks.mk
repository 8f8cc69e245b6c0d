# status counters of release 1.2: a unit testbench of the patched configuration decoder and stream
# arbiter in Poppy, mutants of the changed lines, and eqcheck proofs of the mutants that cannot be
# told apart

CHECK_DIR ?= build/checks
CHECK_THREADS ?= 2
GATESYN ?= gatesyn
EQCHECK ?= eqcheck

STATUS_DIR = $(CHECK_DIR)/status_counters
STATUS_TESTS := eco/tests/status_counters
STATUS_RTL ?= $(ECO_SOURCE)/rtl/config_decoder.v $(ECO_SOURCE)/rtl/stream_arbiter.v
STATUS_UNIT := $(STATUS_TESTS)/status_counters_unit.v
STATUS_BENCH := $(STATUS_TESTS)/status_counters_tb.sv
STATUS_SEEDS ?= 1 2 3 4 5 6
STATUS_TIMEOUT ?= 60
STATUS_PROOF_BUDGET ?= 600

# each run is a scenario and its seed
STATUS_RUNS := saturation:1 core_reset:1 $(addprefix traffic:,$(STATUS_SEEDS))
STATUS_SIM := timeout $(STATUS_TIMEOUT) poppy sim --timescale 1ns/1ps \
	--threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --top status_counters_tb

STATUS_MUTANTS := $(patsubst $(STATUS_TESTS)/mutants/%.sed,%,$(sort $(wildcard $(STATUS_TESTS)/mutants/*.sed)))
STATUS_EQUIVALENT := $(STATUS_TESTS)/equivalent.txt
STATUS_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
STATUS_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

.PHONY: check-status-counters check-status-counters-mutants

$(STATUS_DIR)/files.f: $(ECO_SOURCE)/patched.txt $(STATUS_RTL) $(STATUS_UNIT) $(STATUS_BENCH) tools/eco_checks.mk
	mkdir -p $(@D)
	printf '%s\n' $(STATUS_RTL) $(STATUS_UNIT) $(STATUS_BENCH) > $@

# $(1) is the file list and $(2) the folder of the logs. Each run leaves its log, its exit in status
# and its time in seconds.
define status_run
	scenario=$${run%:*}; seed=$${run#*:}; \
	log=$(2)/$${scenario}_$$seed.log; \
	start=$$(date +%s.%N); \
	$(STATUS_SIM) -f $(1) --cache $(2)/cache --seed $$seed +scenario=$$scenario > $$log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}')
endef

# A run passes only on exit 0 with its pass line, so a crash, a time-out or a run cut short fails.
check-status-counters: $(STATUS_DIR)/files.f
	@failed=0; \
	for run in $(STATUS_RUNS); do \
		$(call status_run,$<,$(STATUS_DIR)); \
		grep -e '^after ' -e ' replies carried ' -e ' events against ' $$log; \
		if [ $$status -eq 0 ] && grep -q '^STATUS COUNTERS PASS' $$log && ! grep -q '^ERROR' $$log; then \
			echo "PASS status counters $$scenario with seed $$seed, $$seconds s"; \
		else \
			grep -m 8 -e '^ERROR' -e '^FATAL' -e '^STATUS COUNTERS FAIL' $$log; \
			if [ $$status -eq 124 ]; then echo "timed out after $(STATUS_TIMEOUT) s"; fi; \
			echo "FAIL status counters $$scenario with seed $$seed, exit $$status after $$seconds s, see $$log"; \
			failed=1; \
		fi; \
	done; \
	test $$failed -eq 0

# Proof that a mutant leaves every output of the block unchanged from the core reset on: the
# patched RTL is the reference and the mutant's netlist the candidate, with the registers free.
# $(1) is the mutant's folder, which holds its sources; the proof leaves its exit in status.
define status_prove
	proof=$(1)/proof; \
	rm -rf $$proof && mkdir -p $$proof/inputs; \
	$(GATESYN) ref --top status_counters_boundary --lib $(STATUS_LIBERTY) --findings $$proof/inputs/golden.findings \
		-o $$proof/inputs/golden.v $(ECO_SOURCE)/rtl/config_decoder.v $(ECO_SOURCE)/rtl/stream_arbiter.v \
		$(STATUS_UNIT) $(STATUS_TESTS)/status_counters_boundary.v > $$proof/reference.log 2>&1 \
	&& $(GATESYN) --top status_counters_boundary --lib $(STATUS_LIBERTY) --lef $(STATUS_LEF) --same-polarity \
		--period 11837 --threads $(CHECK_THREADS) --stages $$proof/inputs/stages -o $$proof/inputs/netlist.v \
		$(1)/config_decoder.v $(1)/stream_arbiter.v $(STATUS_UNIT) $(STATUS_TESTS)/status_counters_boundary.v \
		> $$proof/synth.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then \
		{ \
			echo "input_paths:"; \
			echo "  - ['inputs/golden.v', 'inputs/golden.v.boxes']"; \
			echo "  - ['inputs/netlist.v', 'inputs/golden.v.boxes']"; \
			echo "verilog_design1_top: 'status_counters_boundary'"; \
			echo "verilog_design2_top: 'status_counters_boundary'"; \
			echo "liberty_files: ['$(STATUS_LIBERTY)']"; \
			echo "mode: reset"; \
			echo "coarse_cells: true"; \
			echo "clock: ['clk']"; \
			echo "reset: {rst_n: 0}"; \
			echo "reset_cycles: 2"; \
			echo "hints: ['inputs/stages']"; \
			echo "budget_wall_s: $(STATUS_PROOF_BUDGET)"; \
			echo "threads: $(CHECK_THREADS)"; \
			echo "report_json: report.json"; \
			echo "log_file: eqcheck.log"; \
		} > $$proof/job.yaml; \
		(cd $$(realpath $$proof) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); \
		status=$$?; \
		tclsh tools/equivalence_points.tcl $$proof/report.json $$status > $$proof/points.txt 2>&1 || status=1; \
	else \
		tail -n 5 $$proof/reference.log $$proof/synth.log; \
	fi
endef

# Each mutant goes through every run. It is killed by a run that ends with exit 1, the fail line and
# an error; a script that changes nothing, a crash or a time-out kills nothing. A mutant that no
# run kills must be listed as equivalent, with a proof that passes with every compare point
# proven, and a listed mutant that a run kills fails the target, since the list would be wrong.
check-status-counters-mutants: $(STATUS_DIR)/files.f
	@test -f $(STATUS_EQUIVALENT) || { echo "FAIL status counter mutants: $(STATUS_EQUIVALENT) is missing"; exit 1; }
	@failed=0; killed=0; proved=0; \
	for mutant in $(STATUS_MUTANTS); do \
		case $$mutant in decoder_*) unit=config_decoder.v ;; *) unit=stream_arbiter.v ;; esac; \
		dir=$(STATUS_DIR)/mutants/$$mutant; \
		rm -rf $$dir && mkdir -p $$dir; \
		cp $(ECO_SOURCE)/rtl/config_decoder.v $(ECO_SOURCE)/rtl/stream_arbiter.v $$dir/; \
		sed -f $(STATUS_TESTS)/mutants/$$mutant.sed $(ECO_SOURCE)/rtl/$$unit > $$dir/$$unit; \
		sed -e "s|^$(ECO_SOURCE)/rtl/|$$dir/|" $< > $$dir/files.f; \
		if cmp -s $(ECO_SOURCE)/rtl/$$unit $$dir/$$unit || [ $$(grep -c "^$$dir/" $$dir/files.f) -ne 2 ]; then \
			echo "FAIL mutant $$mutant does not apply to $(ECO_SOURCE)/rtl/$$unit"; failed=1; continue; \
		fi; \
		killers=""; first=""; \
		for run in $(STATUS_RUNS); do \
			$(call status_run,$$dir/files.f,$$dir); \
			if [ $$status -eq 1 ] && grep -q '^STATUS COUNTERS FAIL' $$log && grep -q '^ERROR' $$log; then \
				killers="$$killers $$scenario:$$seed"; \
				if [ -z "$$first" ]; then first=$$log; fi; \
			fi; \
		done; \
		listed=$$(grep -c "^$$mutant:" $(STATUS_EQUIVALENT)); \
		if [ -n "$$killers" ] && [ $$listed -eq 0 ]; then \
			killed=$$((killed + 1)); \
			echo "KILLED $$mutant by$$killers:$$(grep -m 1 '^ERROR' $$first | sed 's/^ERROR: [^ ]* cycle [0-9]*://')"; \
		elif [ -n "$$killers" ]; then \
			echo "FAIL mutant $$mutant is listed as equivalent in $(STATUS_EQUIVALENT), but$$killers killed it"; \
			failed=1; \
		elif [ $$listed -eq 0 ]; then \
			echo "FAIL mutant $$mutant survived every run and is not listed as equivalent, see $$dir"; \
			failed=1; \
		else \
			start=$$(date +%s.%N); \
			$(call status_prove,$$dir); \
			seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
			if [ $$status -eq 0 ] && grep -q '^equivalent, every compare point proven' $$dir/proof/points.txt; then \
				proved=$$((proved + 1)); \
				echo "EQUIVALENT $$mutant, survived every run, proved in $$seconds s: $$(sed -n 2p $$dir/proof/points.txt)"; \
			else \
				cat $$dir/proof/points.txt 2>/dev/null; \
				grep -m 2 -e 'Verdict' -e 'diagnosis' $$dir/proof/eqcheck.out 2>/dev/null | cut -c 1-240; \
				echo "FAIL mutant $$mutant survived every run and its proof did not pass (exit $$status), see $$dir/proof"; \
				failed=1; \
			fi; \
		fi; \
	done; \
	echo "$$killed of $(words $(STATUS_MUTANTS)) mutants killed, $$proved proved equivalent"; \
	if [ $$failed -eq 0 ]; then echo "PASS status counter mutants"; else echo "FAIL status counter mutants"; false; fi
