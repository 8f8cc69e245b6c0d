# unit benches in Poppy for control mutants that the chip bench leaves alive, each with the sed
# script of its mutant beside it

SURVIVORS_DIR ?= build/survivors
SURVIVORS_RTL ?= rtl
SURVIVORS_THREADS ?= 2
SURVIVORS_TIMEOUT ?= 120
SURVIVORS_MUTANT_SEED ?= 1
FAB_CLEAR_SEEDS ?= 1 2 3
FILTER_MODE_SEEDS ?= 1 2 3
FINGER_DELAY_CHANGE_SEEDS ?= 1 2 3 4

# The revision's output FIFO and its RAM wrapper have a test_enable input, which the output FIFO
# bench ties low when the RTL has it.
SURVIVORS_DEFINES ?= $(if $(shell grep -s -l '^ *input  *wire  *test_enable' $(SURVIVORS_RTL)/output_fifo.v),-DOUTPUT_FIFO_TEST_ENABLE)

SURVIVORS_KIT := $(PDK_ROOT)/sky130A/libs.ref
SURVIVORS_CELLS := \
	$(SURVIVORS_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
	$(SURVIVORS_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SURVIVORS_SIM := timeout $(SURVIVORS_TIMEOUT) poppy sim --timescale 1ns/1ps \
	--threads $(SURVIVORS_THREADS) --build-threads $(SURVIVORS_THREADS)

FINGER_MUTANT_TARGETS := check-finger-delay-change-mutant-restart check-finger-delay-change-mutant-drop \
	check-finger-delay-change-mutant-continue check-finger-delay-change-mutant-deferred \
	check-finger-delay-change-mutant-coincident

# The third survivor, m_axis_tready stuck at 0 in axis_output's in_ready, only leaves a cycle
# between words on m_axis. The interface fixes no word rate there, so it has no bench.
SURVIVORS_TARGETS := check-output-fifo-fab-clear check-output-fifo-fab-clear-mutant \
	check-channel-filter-mode check-channel-filter-mode-mutant \
	check-finger-delay-change $(FINGER_MUTANT_TARGETS)

.PHONY: check-survivors check-survivors-lp check-finger-delay-change-mutants $(SURVIVORS_TARGETS)

# short fab resets against the output FIFO's room
FAB_CLEAR_SOURCES := $(SURVIVORS_CELLS) \
	$(SURVIVORS_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	$(addprefix $(SURVIVORS_RTL)/,output_fifo.v reset_sync.v sync_2ff.v sram_512x32.v clock_gate.v) \
	tests/output_fifo_fab_clear/output_fifo_fab_clear_tb.sv

$(SURVIVORS_DIR)/output_fifo_fab_clear/files.f: $(FAB_CLEAR_SOURCES) tools/unit_mutants.mk
	mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#1' $(SURVIVORS_DEFINES) $(FAB_CLEAR_SOURCES) > $@

# UMTS and GSM streams into the sample FIFO and channel filter, with mode changes under mod_rst_n
FILTER_MODE_SOURCES := $(SURVIVORS_CELLS) \
	$(addprefix $(SURVIVORS_RTL)/,async_fifo.v sync_2ff.v reset_sync.v clock_gate.v channel_filter.v \
		halfband_filter.v fir_filter.v power_meter.v) \
	tests/channel_filter_mode/channel_filter_mode_tb.sv

$(SURVIVORS_DIR)/channel_filter_mode/files.f: $(FILTER_MODE_SOURCES) tools/unit_mutants.mk
	mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#1' $(SURVIVORS_DEFINES) $(FILTER_MODE_SOURCES) > $@

# one finger through held delay changes, frame starts and a drop, against a reference of its ports
FINGER_DELAY_CHANGE_SOURCES := $(SURVIVORS_CELLS) \
	$(SURVIVORS_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	$(addprefix $(SURVIVORS_RTL)/,finger.v finger_weighting.v finger_accumulator.v finger_pilot.v \
		gold_generator.v sram_256x32.v clock_gate.v) \
	tests/finger_delay_change/finger_delay_change_tb.sv

$(SURVIVORS_DIR)/finger_delay_change/files.f: $(FINGER_DELAY_CHANGE_SOURCES) tools/unit_mutants.mk
	mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#1' $(SURVIVORS_DEFINES) $(FINGER_DELAY_CHANGE_SOURCES) > $@

# One run, leaving its exit in status and its time in seconds. $(1) is the file list, $(2) the
# top, $(3) the log and $(4) the seed.
define survivor_run
	start=$$(date +%s.%N); \
	$(SURVIVORS_SIM) -f $(1) --top $(2) --cache $$(dirname $(1))/cache --seed $(4) > $(3) 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}')
endef

# A run passes only on exit 0 with its pass line, so a crash, a time-out or a run cut short
# fails. $(1) is the bench's folder, $(2) its top, $(3) its verdict line without PASS or FAIL,
# $(4) its seeds and $(5) the pattern of its summary lines.
define survivor_bench
	@failed=0; \
	for seed in $(4); do \
		log=$(SURVIVORS_DIR)/$(1)/seed_$$seed.log; \
		$(call survivor_run,$(SURVIVORS_DIR)/$(1)/files.f,$(2),$$log,$$seed); \
		grep -e '$(5)' $$log; \
		if [ $$status -eq 0 ] && grep -q '^$(3) PASS' $$log; then \
			echo "PASS $(1) with seed $$seed, $$seconds s"; \
		else \
			grep -m 8 -e '^ERROR' -e '%Error' -e '^$(3) FAIL' $$log; \
			if [ $$status -eq 124 ]; then echo "timed out after $(SURVIVORS_TIMEOUT) s"; fi; \
			echo "FAIL $(1) with seed $$seed, exit $$status after $$seconds s, see $$log"; \
			failed=1; \
		fi; \
	done; \
	test $$failed -eq 0
endef

# The mutant is killed only when its run ends with exit 1, the fail line and its own error, so a
# script that no longer applies, a crash or a time-out leaves it alive. $(1) to $(3) are as above,
# $(4) is the mutated unit, $(5) the mutant and $(6) a part of the error that it must report.
define survivor_mutant
	@dir=$(SURVIVORS_DIR)/$(1)/mutant_$(5); \
	copy=$$dir/$(notdir $(4)); \
	mkdir -p $$dir; \
	sed "s|^$(4)$$|$$copy|" $(SURVIVORS_DIR)/$(1)/files.f > $$dir/files.f; \
	if ! sed -f tests/$(1)/mutant_$(5).sed $(4) > $$copy || cmp -s $(4) $$copy \
		|| ! grep -q "^$$copy$$" $$dir/files.f; then \
		echo "FAIL mutant $(5) survived: its script does not apply to $(4)"; exit 1; \
	fi; \
	diff $(4) $$copy | sed -n 's/^> *//p' | sed 's/^/mutated line: /'; \
	log=$$dir/seed_$(SURVIVORS_MUTANT_SEED).log; \
	$(call survivor_run,$$dir/files.f,$(2),$$log,$(SURVIVORS_MUTANT_SEED)); \
	if [ $$status -eq 1 ] && grep -q '^$(3) FAIL' $$log && grep -q '^ERROR: .*$(6)' $$log; then \
		grep -m 2 '^ERROR: .*$(6)' $$log | sed 's/^ERROR: [^ ]* /error: /'; \
		grep -m 1 '^$(3) FAIL' $$log; \
		echo "PASS mutant $(5) killed by $(1) with seed $(SURVIVORS_MUTANT_SEED), exit 1 after $$seconds s"; \
	else \
		grep -m 4 -e '^ERROR' -e '%Error' -e '^$(3)' $$log; \
		if [ $$status -eq 124 ]; then echo "timed out after $(SURVIVORS_TIMEOUT) s"; fi; \
		echo "FAIL mutant $(5) survived $(1) with exit $$status, where exit 1, the fail line and the error '$(6)' kill it, see $$log"; \
		exit 1; \
	fi
endef

# summary lines and the error that kills each mutant, kept in variables for their commas
FAB_CLEAR_SUMMARY := fab resets, \|packets formed\|core cycles with room
FAB_CLEAR_ERROR := after fab_rst_n fell, before the output FIFO
FILTER_MODE_SUMMARY := ^stream \|^[0-9]* entries,
FILTER_MODE_ERROR := is lost, the FIFO is full
FINGER_SUMMARY := ^[0-9]* chips,\|^[0-9]* held writes,\|^[0-9]* loads,
FINGER_RESTART_ERROR := finger state is running where waiting is expected
FINGER_DROP_ERROR := is offered by a disabled finger
FINGER_INDEX_ERROR := index [0-9]* where
FINGER_DEFERRED_ERROR := is expected after a deferred start
FINGER_COINCIDENT_ERROR := is expected after a start on the cycle of the last accept

check-output-fifo-fab-clear: $(SURVIVORS_DIR)/output_fifo_fab_clear/files.f
	$(call survivor_bench,output_fifo_fab_clear,output_fifo_fab_clear_tb,OUTPUT FIFO FAB CLEAR,$(FAB_CLEAR_SEEDS),$(FAB_CLEAR_SUMMARY))

check-output-fifo-fab-clear-mutant: $(SURVIVORS_DIR)/output_fifo_fab_clear/files.f
	$(call survivor_mutant,output_fifo_fab_clear,output_fifo_fab_clear_tb,OUTPUT FIFO FAB CLEAR,$(SURVIVORS_RTL)/output_fifo.v,observed_inverted,$(FAB_CLEAR_ERROR))

check-channel-filter-mode: $(SURVIVORS_DIR)/channel_filter_mode/files.f
	$(call survivor_bench,channel_filter_mode,channel_filter_mode_tb,CHANNEL FILTER MODE,$(FILTER_MODE_SEEDS),$(FILTER_MODE_SUMMARY))

check-channel-filter-mode-mutant: $(SURVIVORS_DIR)/channel_filter_mode/files.f
	$(call survivor_mutant,channel_filter_mode,channel_filter_mode_tb,CHANNEL FILTER MODE,$(SURVIVORS_RTL)/channel_filter.v,odd_entry_every_entry,$(FILTER_MODE_ERROR))

check-finger-delay-change: $(SURVIVORS_DIR)/finger_delay_change/files.f
	$(call survivor_bench,finger_delay_change,finger_delay_change_tb,FINGER DELAY CHANGE,$(FINGER_DELAY_CHANGE_SEEDS),$(FINGER_SUMMARY))

check-finger-delay-change-mutant-restart: $(SURVIVORS_DIR)/finger_delay_change/files.f
	$(call survivor_mutant,finger_delay_change,finger_delay_change_tb,FINGER DELAY CHANGE,$(SURVIVORS_RTL)/finger.v,restart_compare_inverted,$(FINGER_RESTART_ERROR))

check-finger-delay-change-mutant-drop: $(SURVIVORS_DIR)/finger_delay_change/files.f
	$(call survivor_mutant,finger_delay_change,finger_delay_change_tb,FINGER DELAY CHANGE,$(SURVIVORS_RTL)/finger_weighting.v,remaining_kept_on_drop,$(FINGER_DROP_ERROR))

check-finger-delay-change-mutant-continue: $(SURVIVORS_DIR)/finger_delay_change/files.f
	$(call survivor_mutant,finger_delay_change,finger_delay_change_tb,FINGER DELAY CHANGE,$(SURVIVORS_RTL)/finger.v,continue_frame_never,$(FINGER_INDEX_ERROR))

check-finger-delay-change-mutant-deferred: $(SURVIVORS_DIR)/finger_delay_change/files.f
	$(call survivor_mutant,finger_delay_change,finger_delay_change_tb,FINGER DELAY CHANGE,$(SURVIVORS_RTL)/finger.v,deferred_frame_kept,$(FINGER_DEFERRED_ERROR))

check-finger-delay-change-mutant-coincident: $(SURVIVORS_DIR)/finger_delay_change/files.f
	$(call survivor_mutant,finger_delay_change,finger_delay_change_tb,FINGER DELAY CHANGE,$(SURVIVORS_RTL)/finger.v,coincident_start_deferred,$(FINGER_COINCIDENT_ERROR))

check-finger-delay-change-mutants:
	@failed=""; \
	for target in $(FINGER_MUTANT_TARGETS); do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	test -z "$$failed" || { echo "FAIL finger mutants:$$failed"; false; }

# every bench and mutant, each run even when one before it fails
check-survivors:
	@failed=""; \
	for target in $(SURVIVORS_TARGETS); do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -z "$$failed" ]; then \
		echo "PASS survivors on $(SURVIVORS_RTL), $(words $(SURVIVORS_TARGETS)) of $(words $(SURVIVORS_TARGETS)) checks"; \
	else \
		echo "FAIL survivors on $(SURVIVORS_RTL):$$failed"; false; \
	fi

# The same benches and mutants on the low-power revision's RTL, which is only read here: a missing
# copy fails rather than being made, since other runs may be reading it.
SURVIVORS_LP_DIR ?= build/survivors_lp

check-survivors-lp:
	@test -f $(LP_SOURCE)/derived.txt || { echo "FAIL survivors on the revision: no $(LP_SOURCE)/rtl, see make lp-source"; exit 1; }
	@$(MAKE) --no-print-directory check-survivors SURVIVORS_RTL=$(LP_SOURCE)/rtl SURVIVORS_DIR=$(SURVIVORS_LP_DIR)

checks: check-survivors
