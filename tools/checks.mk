CHECK_DIR ?= build/checks
CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 900
CLOCK_SWITCH_SEEDS ?= 1 2 3
RESET_X_SEED ?= 1
CHECK_NETLIST ?= $(or $(FLOW_BUILD),build/flow)/1_synth/$(or $(DESIGN),unzha_rake).v
CHECK_STA ?= sta

CHECK_KIT := $(PDK_ROOT)/sky130A/libs.ref
CHECK_CELLS := \
	$(CHECK_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
	$(CHECK_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
CHECK_SRAMS := \
	$(CHECK_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	$(CHECK_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
CHECK_RTL := $(sort $(wildcard rtl/*.v))
CLOCK_SWITCH_RTL ?= rtl/clock_switch.v rtl/clock_gate.v
RESET_X_BENCH ?= tests/reset_x/reset_x_tb.sv
CHECK_POPPY := timeout $(CHECK_TIMEOUT) poppy sim --timescale 1ns/1ps \
	--threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# A run passes only on exit 0 together with its own pass line, so a crash, a time-out or a
# run cut short fails. $(1) is the log, $(2) names the run, $(3) is the pass line.
define check_verdict
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	if [ $$status -eq 0 ] && grep -q '^$(3)' $(1); then \
		echo "PASS $(2), $$seconds s"; \
	else \
		grep -m 8 -e '^ERROR' -e '$(subst PASS,ERROR,$(3))' -e '$(subst PASS,FAIL,$(3))' $(1); \
		if [ $$status -eq 124 ]; then echo "timed out after $(CHECK_TIMEOUT) s"; fi; \
		echo "FAIL $(2), exit $$status after $$seconds s, see $(1)"; false; \
	fi
endef

.PHONY: checks check-clock-switch check-reset-x check-reset-x-rtl check-reset-x-netlist \
	check-reset-x-no-netlist check-reset-paths check-reset-domains check-reset-domains-self-test

checks: check-clock-switch check-reset-x check-reset-paths check-reset-domains check-reset-domains-self-test

# clock switch
$(CHECK_DIR)/clock_switch/files.f: $(CLOCK_SWITCH_RTL) tests/clock_switch/clock_switch_tb.sv tools/checks.mk
	mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#1' $(CHECK_CELLS) $(filter-out tools/checks.mk,$^) > $@

check-clock-switch: $(CHECK_DIR)/clock_switch/files.f
	@failed=0; \
	for seed in $(CLOCK_SWITCH_SEEDS); do \
		log=$(CHECK_DIR)/clock_switch/seed_$$seed.log; \
		start=$$(date +%s.%N); \
		$(CHECK_POPPY) -f $< --top clock_switch_tb --seed $$seed > $$log 2>&1; \
		status=$$?; \
		$(call check_verdict,$$log,clock switch with seed $$seed,CLOCK SWITCH PASS) || failed=1; \
	done; \
	test $$failed -eq 0

# four-state reset, on the RTL and on the netlist
$(CHECK_DIR)/reset_x/rtl.f: $(CHECK_RTL) $(RESET_X_BENCH) tools/checks.mk
	mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#1' $(CHECK_CELLS) $(CHECK_SRAMS) $(filter-out tools/checks.mk,$^) > $@

$(CHECK_DIR)/reset_x/netlist.f: $(CHECK_NETLIST) $(RESET_X_BENCH) tools/checks.mk
	mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#1' -nospecify $(CHECK_CELLS) $(CHECK_SRAMS) \
		$(filter-out tools/checks.mk,$^) > $@

check-reset-x: check-reset-x-rtl $(if $(wildcard $(CHECK_NETLIST)),check-reset-x-netlist,check-reset-x-no-netlist)

check-reset-x-rtl: $(CHECK_DIR)/reset_x/rtl.f
	@start=$$(date +%s.%N); \
	$(CHECK_POPPY) -f $< --top reset_x_tb --seed $(RESET_X_SEED) --cache $(CHECK_DIR)/reset_x/rtl_cache \
		> $(CHECK_DIR)/reset_x/rtl.log 2>&1; \
	status=$$?; \
	$(call check_verdict,$(CHECK_DIR)/reset_x/rtl.log,four-state reset on the RTL,RESET X PASS)

check-reset-x-netlist: $(CHECK_DIR)/reset_x/netlist.f
	@start=$$(date +%s.%N); \
	$(CHECK_POPPY) -f $< --top reset_x_tb --seed $(RESET_X_SEED) --cache $(CHECK_DIR)/reset_x/netlist_cache \
		> $(CHECK_DIR)/reset_x/netlist.log 2>&1; \
	status=$$?; \
	$(call check_verdict,$(CHECK_DIR)/reset_x/netlist.log,four-state reset on $(CHECK_NETLIST),RESET X PASS)

check-reset-x-no-netlist:
	@echo "SKIP four-state reset on the netlist: $(CHECK_NETLIST) does not exist yet"

# asynchronous resets against the output FIFO's RAM pins
check-reset-paths: $(CHECK_NETLIST) scripts/check_reset_paths.tcl
	@mkdir -p $(CHECK_DIR)/reset_paths
	@start=$$(date +%s.%N); \
	RESET_PATHS_NETLIST=$(CHECK_NETLIST) timeout $(CHECK_TIMEOUT) \
		$(CHECK_STA) -no_init -no_splash -exit scripts/check_reset_paths.tcl \
		> $(CHECK_DIR)/reset_paths/reset_paths.log 2>&1; \
	status=$$?; \
	grep -e '^RAM ' -e '^fan-in walk' -e '^timing paths' -e '^  step ' $(CHECK_DIR)/reset_paths/reset_paths.log; \
	$(call check_verdict,$(CHECK_DIR)/reset_paths/reset_paths.log,reset paths on $(CHECK_NETLIST),RESET PATHS PASS)

# registers cleared at once by another domain's reset pin, against the logic that reads them
RESET_DOMAINS_ALLOWED ?= tests/reset_domains/allowed.txt

check-reset-domains: $(CHECK_NETLIST) scripts/check_reset_domains.tcl $(RESET_DOMAINS_ALLOWED)
	@mkdir -p $(CHECK_DIR)/reset_domains
	@start=$$(date +%s.%N); \
	RESET_DOMAINS_NETLIST=$(CHECK_NETLIST) RESET_DOMAINS_ALLOWED=$(RESET_DOMAINS_ALLOWED) timeout $(CHECK_TIMEOUT) \
		$(CHECK_STA) -no_init -no_splash -exit scripts/check_reset_domains.tcl \
		> $(CHECK_DIR)/reset_domains/reset_domains.log 2>&1; \
	status=$$?; \
	grep -e '^registers: ' -e '^foreign: ' -e '^allowed: ' -e '^violation: ' -e '^summary: ' $(CHECK_DIR)/reset_domains/reset_domains.log; \
	$(call check_verdict,$(CHECK_DIR)/reset_domains/reset_domains.log,reset domains on $(CHECK_NETLIST),RESET DOMAINS PASS)

# The check on its own netlists: each good_ one must pass, each bad_ one fail, and each error_ one,
# like a netlist that does not exist, stop with an error. Every line a netlist gives as expected
# must be in its log, and a bad_ netlist must expect a violation, so that it fails for its own fault.
# A netlist's list of allowed reads, if any, is the file of its name ending in .allowed.
RESET_DOMAINS_TESTS := $(sort $(wildcard tests/reset_domains/*.v))
RESET_DOMAINS_SELF := $(CHECK_DIR)/reset_domains_self_test

check-reset-domains-self-test: scripts/check_reset_domains.tcl $(RESET_DOMAINS_TESTS) $(wildcard tests/reset_domains/*.allowed)
	@mkdir -p $(RESET_DOMAINS_SELF)
	@rm -f $(RESET_DOMAINS_SELF)/error_missing.v
	@test -n "$(filter tests/reset_domains/good_%,$(RESET_DOMAINS_TESTS))" \
		&& test -n "$(filter tests/reset_domains/bad_%,$(RESET_DOMAINS_TESTS))" \
		|| { echo "FAIL reset domains self-test: no good_ or no bad_ netlist in tests/reset_domains"; exit 1; }
	@failed=0; \
	for netlist in $(RESET_DOMAINS_TESTS) $(RESET_DOMAINS_SELF)/error_missing.v; do \
		name=$$(basename $$netlist .v); \
		case $$name in \
			good_*) expected=PASS; code=0 ;; \
			bad_*) expected=FAIL; code=1 ;; \
			error_*) expected=ERROR; code=2 ;; \
			*) echo "FAIL reset domains self-test: $$netlist has no good_, bad_ or error_ prefix"; failed=1; continue ;; \
		esac; \
		log=$(RESET_DOMAINS_SELF)/$$name.log; \
		start=$$(date +%s.%N); \
		allowed=$$(test -f $${netlist%.v}.allowed && echo $${netlist%.v}.allowed); \
		RESET_DOMAINS_NETLIST=$$netlist RESET_DOMAINS_ALLOWED=$$allowed DESIGN=$$name timeout 60 \
			$(CHECK_STA) -no_init -no_splash -exit scripts/check_reset_domains.tcl > $$log 2>&1; \
		status=$$?; \
		seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
		verdicts=$$(grep -c '^RESET DOMAINS ' $$log); \
		missing=$$(sed -n 's|^// expected: ||p' $$netlist 2>/dev/null | while IFS= read -r text; do \
			grep -qF -- "$$text" $$log || echo "$$text"; done); \
		if [ $$expected = FAIL ] && ! grep -q '^// expected: violation: ' $$netlist; then \
			missing="a line '// expected: violation: ...' in $$netlist"; \
		fi; \
		if [ $$status -eq $$code ] && [ $$verdicts -eq 1 ] && grep -q "^RESET DOMAINS $$expected: " $$log \
				&& [ -z "$$missing" ]; then \
			echo "PASS reset domains on $$name, $$expected as expected, $$seconds s"; \
			grep -e '^violation: ' -e '^RESET DOMAINS ERROR: ' $$log | sed 's/^/  /'; \
		else \
			grep -m 4 -e '^RESET DOMAINS ' -e '^Error' $$log; \
			if [ -n "$$missing" ]; then echo "missing from the log:"; echo "$$missing" | sed 's/^/  /'; fi; \
			echo "FAIL reset domains on $$name, exit $$status where $$expected (exit $$code) was expected, see $$log"; \
			failed=1; \
		fi; \
	done; \
	test $$failed -eq 0
