# The four-finger derivative, unzha_rake_f4: release 1.2's RTL (release 1.1's with the status counter
# patch) with NUM_FINGERS = 4 and its top named unzha_rake_f4, laid out in its own outline by the
# release's stage scripts. Each stage runs through flow/derivative.tcl, which reads the derivative's
# settings after the shared ones, so that no file of the release's stage records changes.

F4_DESIGN := unzha_rake_f4
F4_BUILD ?= build/f4
F4_SOURCE := $(F4_BUILD)/source
F4_FLOW := $(F4_BUILD)/flow
F4_SETTINGS := flow/unzha_rake_f4.tcl
F4_CONFIG := signoff/unzha_rake_f4.toml
F4_PATCHES := $(wildcard f4/rtl.patch f4/model.patch f4/bench.patch)
F4_RTL = $(sort $(wildcard $(F4_SOURCE)/rtl/*.v))

# the sub-make of each derivative stage: its design, build folder, RTL and settings
F4_ARGS = DESIGN=$(F4_DESIGN) FLOW_BUILD=$(F4_FLOW) NUM_FINGERS= THREADS=$(THREADS) \
	RTL_FILES="$$(ls $(F4_SOURCE)/rtl/*.v | tr '\n' ' ')" \
	FLOW_SETTINGS="$(FLOW_SETTINGS) flow/derivative.tcl flow/derivative_run.sh $(F4_SETTINGS) flow/unzha_rake_f4_pins.tcl flow/release_outline.tcl" \
	LAYPNR_RUN="flow/derivative_run.sh $(LAYPNR_RUN)" DERIVATIVE_SETTINGS=$(F4_SETTINGS) \
	FLOORPLAN_CHECK_RUN="flow/derivative_run.sh openroad -exit -no_splash -threads $(THREADS)"

.PHONY: f4-source f4-synth f4-flow f4-route-global f4-layout f4-run f4-signoff-runs f4-signoff f4-pictures f4-doc-pictures f4-bench-checks

f4-source: $(F4_SOURCE)/derived.txt

# release 1.2's source (the ECO's patched copy), the top renamed and given four fingers, and the
# derivative's model and bench changes
$(F4_SOURCE)/derived.txt: $(ECO_SOURCE)/patched.txt $(F4_PATCHES)
	rm -rf $(F4_SOURCE)
	mkdir -p $(F4_SOURCE)
	cp -r $(foreach part,$(ECO_COPIED),$(ECO_SOURCE)/$(part)) $(F4_SOURCE)/
	mv $(F4_SOURCE)/rtl/unzha_rake.v $(F4_SOURCE)/rtl/$(F4_DESIGN).v
	for patch in $(F4_PATCHES); do \
		patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(F4_SOURCE) < $$patch > $(F4_SOURCE)/$$(basename $$patch).log 2>&1 \
			|| { cat $(F4_SOURCE)/$$(basename $$patch).log; echo "failed: $$patch does not apply"; exit 1; }; \
	done
	cat $(F4_SOURCE)/*.patch.log > $@

# synthesis of the derivative by the release's script, through the settings wrapper
f4-synth: $(F4_SOURCE)/derived.txt
	DERIVATIVE_SETTINGS=$(F4_SETTINGS) $(MAKE) --no-print-directory synth $(F4_ARGS) \
		GATESYN="flow/derivative_run.sh $(GATESYN)" GATESYN_VERSION="$(GATESYN_VERSION)"

f4-flow: f4-synth
	$(MAKE) --no-print-directory place-detail timing $(F4_ARGS)

f4-route-global: f4-synth
	$(MAKE) --no-print-directory route-global $(F4_ARGS)

f4-layout: f4-synth
	$(MAKE) --no-print-directory layout $(F4_ARGS)

# any target of the release's flow, made for the derivative: make f4-run WHAT="route stage-reports"
f4-run: f4-synth
	$(MAKE) --no-print-directory $(WHAT) $(F4_ARGS)

# the derivative's sign-off: the recorded run, then the release run
F4_SIGNOFF_OUT := $(F4_BUILD)/signoff

f4-signoff-runs:
	@mkdir -p $(F4_SIGNOFF_OUT)
	@status=0; \
	for run in run release; do \
		option=$$(if [ $$run = run ]; then echo --record; else echo --release; fi); \
		echo "signoff run $(F4_CONFIG) $$option, log $(F4_SIGNOFF_OUT)/$$run.log"; \
		signoff run $(F4_CONFIG) -j $(THREADS) $$option --out $(F4_SIGNOFF_OUT)/$$run > $(F4_SIGNOFF_OUT)/$$run.log 2>&1 \
			|| status=1; \
		grep -e '^PASS' -e '^FAIL' -e '^SIGNOFF' $(F4_SIGNOFF_OUT)/$$run.log \
			|| { echo "failed: no verdict in $(F4_SIGNOFF_OUT)/$$run.log"; status=1; }; \
	done; \
	exit $$status

# The derivative's release from an empty build folder: its layout and pictures, its sign-off runs,
# its own checks and bench, its hand-off views, and release 1.2's stage records. Every part runs
# even when an earlier one fails, and the target fails at the end if any part did.
f4-signoff:
	@status=0; \
	$(MAKE) --no-print-directory f4-layout f4-pictures || status=1; \
	$(MAKE) --no-print-directory f4-cases || status=1; \
	$(MAKE) --no-print-directory f4-signoff-runs || status=1; \
	$(MAKE) --no-print-directory -k f4-checks f4-bench-checks || status=1; \
	$(MAKE) --no-print-directory f4-handoff || status=1; \
	$(MAKE) --no-print-directory release-records || status=1; \
	exit $$status

# floorplan, placement and routed layout pictures of the derivative
f4-pictures: f4-synth
	$(MAKE) --no-print-directory pictures $(F4_FLOW)/layout.png $(F4_ARGS)

# the documents' pictures of the derivative: floorplan, placement and routed layout, and the
# placement and routed layout by unit and by clock domain
F4_IMAGES := doc/images/f4

f4-doc-pictures: f4-synth
	$(MAKE) --no-print-directory doc-unit-pictures $(F4_ARGS) DOC_IMAGE_DIR=$(F4_IMAGES) UNIT_PICTURE_DIR=$(F4_FLOW)
	mkdir -p $(F4_IMAGES)
	for picture in floorplan:2_floorplan placement:4_place_global layout:9_eco; do \
		PICTURE_DEF=$(F4_FLOW)/$${picture#*:}/$(F4_DESIGN).def PICTURE_PNG=$(F4_IMAGES)/$${picture%%:*}.png PICTURE_WIDTH=900 \
			FLOW_BUILD=$(F4_FLOW) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl \
			> $(F4_FLOW)/doc_picture_$${picture%%:*}.log 2>&1 \
			|| { tail -n 20 $(F4_FLOW)/doc_picture_$${picture%%:*}.log; exit 1; }; \
	done

# the four-finger bench, short and long cases
f4-bench-checks: f4-sim-all f4-sim-long
