# the low-power revision's RTL against release 1.2's, by gatesyn and eqcheck

LP_EQUIVALENCE_RELEASE ?= build/lp_equivalence_release
LP_EQUIVALENCE_REVISION_RTL ?= $(LP_SOURCE)/rtl
LP_EQUIVALENCE_THREADS ?= 4
LP_EQUIVALENCE_BUDGET ?= 1200
LP_EQUIVALENCE_LIBS = $(KIT_LIBERTY) $(filter %.lib,$(VIEW_FILES))

# The revision gates the clock of every used SRAM port, and the macros are compared at their pins,
# so those clock pins differ from release 1.2's by design and are cut from both designs.
LP_EQUIVALENCE_CUTS := *.u_macro/clk0 u_output_fifo.u_ram.u_macro/clk1

.PHONY: lp-equivalence-release lp-equivalence-release-mutant lp-equivalence-release-deep-mutant

lp-equivalence-release: $(LP_EQUIVALENCE_RELEASE)/verdict.txt

# One proof, leaving the exit of eqcheck in status and that of the count in counted: $(1) is the
# design whose synthesis is the candidate and $(2) the one whose RTL is the golden.
define lp_equivalence_prove
	folder=$(LP_EQUIVALENCE_RELEASE)/$(1)_against_$(2); \
	rm -rf $$folder && mkdir -p $$folder/inputs || exit 1; \
	tclsh tools/lp_equivalence_job.tcl $$folder $(LP_EQUIVALENCE_THREADS) $(LP_EQUIVALENCE_BUDGET) \
		$(LP_EQUIVALENCE_RELEASE)/references/$(2).v $(LP_EQUIVALENCE_RELEASE)/synth/$(1)/netlist.v \
		"$(LP_EQUIVALENCE_CUTS)" $(LP_EQUIVALENCE_LIBS) > $$folder/job.txt 2>&1 \
		|| { cat $$folder/job.txt; exit 1; }; \
	(cd $$(realpath $$folder) && exec $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); \
	status=$$?; \
	tclsh tools/equivalence_points.tcl $$folder/report.json $$status > $$folder/points.txt 2>&1; \
	counted=$$?; \
	{ echo "$(1) synthesis against $(2) RTL"; cat $$folder/job.txt $$folder/points.txt; \
		grep -o 'Verdict: .*' $$folder/eqcheck.out || echo "no verdict in $$folder/eqcheck.out"; } > $$folder/verdict.txt; \
	cat $$folder/points.txt
endef

# Each RTL is synthesized with its registers and clock gates kept, and each synthesis is proved
# against the other design's RTL. Only exit 0 of both proofs, every compare point proven, passes.
$(LP_EQUIVALENCE_RELEASE)/verdict.txt: $(ECO_SOURCE)/patched.txt $(LP_SOURCE)/derived.txt \
		$(wildcard $(LP_EQUIVALENCE_REVISION_RTL)/*.v) $(filter %.lib,$(VIEW_FILES)) \
		tools/lp_equivalence_synth.tcl tools/lp_equivalence_job.tcl tools/equivalence_points.tcl
	rm -rf $(LP_EQUIVALENCE_RELEASE)
	mkdir -p $(LP_EQUIVALENCE_RELEASE)/references
	@set -e; \
	for design in release revision; do \
		if [ $$design = release ]; then sources="$(ECO_RTL)"; \
		else sources="$$(ls $(LP_EQUIVALENCE_REVISION_RTL)/*.v | tr '\n' ' ')"; fi; \
		echo "reference and synthesis of $$design"; \
		$(GATESYN) ref --top unzha_rake $(foreach lib,$(LP_EQUIVALENCE_LIBS),--lib $(lib)) \
			--findings $(LP_EQUIVALENCE_RELEASE)/references/$$design.findings \
			-o $(LP_EQUIVALENCE_RELEASE)/references/$$design.v $$sources \
			> $(LP_EQUIVALENCE_RELEASE)/references/$$design.log 2>&1 \
			|| { tail -n 20 $(LP_EQUIVALENCE_RELEASE)/references/$$design.log; exit 1; }; \
		mkdir -p $(LP_EQUIVALENCE_RELEASE)/synth/$$design; \
		$(GATESYN) tools/lp_equivalence_synth.tcl $(LP_EQUIVALENCE_RELEASE)/synth/$$design $(LP_EQUIVALENCE_THREADS) \
			$(LP_EQUIVALENCE_LIBS) $$sources > $(LP_EQUIVALENCE_RELEASE)/synth/$$design/synth.log 2>&1 \
			|| { tail -n 20 $(LP_EQUIVALENCE_RELEASE)/synth/$$design/synth.log; exit 1; }; \
		if grep -n 'SDC-002' $(LP_EQUIVALENCE_RELEASE)/synth/$$design/synth.log; then exit 1; fi; \
	done
	@failed=0; \
	for pair in revision:release release:revision; do \
		candidate=$${pair%:*}; golden=$${pair#*:}; \
		$(call lp_equivalence_prove,$${candidate},$${golden}); \
		if [ $$status -eq 0 ] && [ $$counted -eq 0 ]; then \
			echo "PASS $$candidate synthesis against $$golden RTL"; \
		else \
			grep -m 4 'diagnosis' $$folder/eqcheck.out | cut -c 1-240; \
			echo "FAIL $$candidate synthesis against $$golden RTL, eqcheck exit $$status, see $$folder/eqcheck.out"; \
			failed=1; \
		fi; \
	done; \
	test $$failed -eq 0
	cat $(LP_EQUIVALENCE_RELEASE)/*_against_*/verdict.txt > $@

# Self-tests: the same proofs on a copy of the revision with one change. $(1) names the copy, $(2)
# the file, $(3) the sed expression and $(4) what the proofs must give: "difference", when both
# must end with exit 1 and a difference, so that an undecided proof, a crash or a time-out counts
# as a miss, or "no pass", when the step must only fail.
define lp_equivalence_mutant
	rm -rf $(LP_EQUIVALENCE_RELEASE)_$(1)
	mkdir -p $(LP_EQUIVALENCE_RELEASE)_$(1)
	cp -r $(LP_EQUIVALENCE_REVISION_RTL) $(LP_EQUIVALENCE_RELEASE)_$(1)/rtl
	sed -i '$(3)' $(LP_EQUIVALENCE_RELEASE)_$(1)/rtl/$(2)
	! cmp -s $(LP_EQUIVALENCE_RELEASE)_$(1)/rtl/$(2) $(LP_EQUIVALENCE_REVISION_RTL)/$(2)
	@if $(MAKE) --no-print-directory lp-equivalence-release LP_EQUIVALENCE_RELEASE=$(LP_EQUIVALENCE_RELEASE)_$(1)/proof \
			LP_EQUIVALENCE_REVISION_RTL=$(LP_EQUIVALENCE_RELEASE)_$(1)/rtl; then \
		echo "MISSED $(1): both proofs passed"; exit 1; \
	fi; \
	missed=0; \
	for proof in revision_against_release release_against_revision; do \
		points=$(LP_EQUIVALENCE_RELEASE)_$(1)/proof/$$proof/points.txt; \
		if [ ! -s $$points ]; then echo "MISSED $(1) by $$proof: no result in $$points"; missed=1; \
		elif grep -q '^FAIL: eqcheck verdict NOT-EQUIVALENT, exit 1' $$points; then echo "CAUGHT $(1) by $$proof, a difference"; \
		elif [ "$(4)" = "no pass" ] && grep -q '^FAIL' $$points; then echo "FAILED $(1) in $$proof: $$(grep -m 1 '^FAIL' $$points)"; \
		else echo "MISSED $(1) by $$proof, see $$points"; missed=1; fi; \
	done; \
	test $$missed -eq 0
endef

# The revision's scan_out tied to 1 in one bit: an output that differs on every cycle, which both
# proofs must show as a difference.
lp-equivalence-release-mutant: $(LP_SOURCE)/derived.txt
	$(call lp_equivalence_mutant,scan_out,unzha_rake.v,s/assign scan_out = 8'\''h00;/assign scan_out = 8'\''h01;/,difference)

# The block power gate opened on every square, so that the power meter's reading changes after a
# block of squares: the step must fail. Its first run gave INCONCLUSIVE both ways
# (exit 2, no relation between the registers and no trace within the search), not a difference.
lp-equivalence-release-deep-mutant: $(LP_SOURCE)/derived.txt
	$(call lp_equivalence_mutant,block_power,power_meter.v,s/\.enable\( *\)((square_valid & square_closes) | ~rst_n)/.enable\1(square_valid | ~rst_n)/,no pass)
