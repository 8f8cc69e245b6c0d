# The low-power revision of unzha_rake: release 1.2's RTL (release 1.1's with the status counter
# patch) with the power measures of lp/rtl.patch, under the same top name, ports and outline, laid
# out by the release's stage scripts with the revision's settings read after the shared ones.

LP_BUILD ?= build/lp
LP_SOURCE := $(LP_BUILD)/source
LP_FLOW := $(LP_BUILD)/flow
LP_SETTINGS := flow/unzha_rake_lp.tcl
LP_CONFIG := signoff/unzha_rake_lp.toml
LP_PATCHES := $(wildcard lp/rtl.patch)
LP_RTL = $(sort $(wildcard $(LP_SOURCE)/rtl/*.v))

.PHONY: lp-source

lp-source: $(LP_SOURCE)/derived.txt

# release 1.2's source, the ECO's patched copy, with the revision's RTL changes; its model, bench
# and cases stay release 1.2's
$(LP_SOURCE)/derived.txt: $(ECO_SOURCE)/patched.txt $(LP_PATCHES)
	rm -rf $(LP_SOURCE)
	mkdir -p $(LP_SOURCE)
	cp -r $(foreach part,$(ECO_COPIED),$(ECO_SOURCE)/$(part)) $(LP_SOURCE)/
	for patch in $(LP_PATCHES); do \
		patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(LP_SOURCE) < $$patch > $(LP_SOURCE)/$$(basename $$patch).log 2>&1 \
			|| { cat $(LP_SOURCE)/$$(basename $$patch).log; echo "failed: $$patch does not apply"; exit 1; }; \
	done
	cat /dev/null $(foreach patch,$(LP_PATCHES),$(LP_SOURCE)/$(notdir $(patch)).log) > $@


# the sub-make of each stage of the revision: its build folder, RTL and settings
LP_SETTINGS_FILES := $(LP_SETTINGS) flow/unzha_rake_pins.tcl flow/release_outline.tcl flow/unzha_rake_lp_tree.tcl \
	flow/unzha_rake_lp_hold.tcl
LP_ARGS = DESIGN=unzha_rake FLOW_BUILD=$(LP_FLOW) NUM_FINGERS= THREADS=$(THREADS) \
	RTL_FILES="$$(ls $(LP_SOURCE)/rtl/*.v | tr '\n' ' ')" \
	FLOW_SETTINGS="$(FLOW_SETTINGS) flow/derivative.tcl flow/derivative_run.sh $(LP_SETTINGS_FILES)" \
	LAYPNR_RUN="flow/derivative_run.sh $(LAYPNR_RUN)" DERIVATIVE_SETTINGS=$(LP_SETTINGS) \
	FLOORPLAN_CHECK_RUN="flow/derivative_run.sh openroad -exit -no_splash -threads $(THREADS)"

.PHONY: lp-synth lp-flow lp-route-global lp-layout lp-run lp-signoff-runs lp-signoff lp-pictures lp-doc-pictures

# synthesis of the revision by the release's script, through the settings wrapper
lp-synth: $(LP_SOURCE)/derived.txt
	DERIVATIVE_SETTINGS=$(LP_SETTINGS) $(MAKE) --no-print-directory synth $(LP_ARGS) \
		GATESYN="flow/derivative_run.sh $(GATESYN)" GATESYN_VERSION="$(GATESYN_VERSION)"

lp-flow: lp-synth
	$(MAKE) --no-print-directory place-detail timing $(LP_ARGS)

lp-route-global: lp-synth
	$(MAKE) --no-print-directory route-global $(LP_ARGS)

lp-layout: lp-synth
	$(MAKE) --no-print-directory layout $(LP_ARGS)

# any target of the release's flow, made for the revision: make lp-run WHAT="route stage-reports"
lp-run: lp-synth
	$(MAKE) --no-print-directory $(WHAT) $(LP_ARGS)

# the revision's sign-off: the recorded run, then the release run
LP_SIGNOFF_OUT := $(LP_BUILD)/signoff

lp-signoff-runs:
	@mkdir -p $(LP_SIGNOFF_OUT)
	@status=0; \
	for run in run release; do \
		option=$$(if [ $$run = run ]; then echo --record; else echo --release; fi); \
		echo "signoff run $(LP_CONFIG) $$option, log $(LP_SIGNOFF_OUT)/$$run.log"; \
		signoff run $(LP_CONFIG) -j $(THREADS) $$option --out $(LP_SIGNOFF_OUT)/$$run > $(LP_SIGNOFF_OUT)/$$run.log 2>&1 \
			|| status=1; \
		grep -e '^PASS' -e '^FAIL' -e '^SIGNOFF' $(LP_SIGNOFF_OUT)/$$run.log \
			|| { echo "failed: no verdict in $(LP_SIGNOFF_OUT)/$$run.log"; status=1; }; \
	done; \
	exit $$status

# The revision's release from an empty build folder: its layout and pictures, the bench on its RTL,
# its sign-off runs, its own checks, its hand-off views, and the stage records of the releases.
# Every part runs even when an earlier one fails, and the target fails at the end if any part did.
lp-signoff:
	@status=0; \
	$(MAKE) --no-print-directory lp-layout lp-pictures || status=1; \
	$(MAKE) --no-print-directory -k lp-sim-all lp-sim-long || status=1; \
	$(MAKE) --no-print-directory lp-signoff-runs || status=1; \
	$(MAKE) --no-print-directory -k lp-checks || status=1; \
	$(MAKE) --no-print-directory lp-handoff || status=1; \
	$(MAKE) --no-print-directory release-records || status=1; \
	exit $$status

# floorplan, placement and routed layout pictures of the revision
lp-pictures: lp-synth
	$(MAKE) --no-print-directory pictures $(LP_FLOW)/layout.png $(LP_ARGS)

# the documents' pictures of the revision: floorplan, placement and routed layout, and the
# placement and routed layout by unit and by clock domain
LP_IMAGES := doc/images/lp

lp-doc-pictures: lp-synth
	$(MAKE) --no-print-directory doc-unit-pictures $(LP_ARGS) DOC_IMAGE_DIR=$(LP_IMAGES) UNIT_PICTURE_DIR=$(LP_FLOW)
	mkdir -p $(LP_IMAGES)
	for picture in floorplan:2_floorplan placement:4_place_global layout:9_eco; do \
		PICTURE_DEF=$(LP_FLOW)/$${picture#*:}/unzha_rake.def PICTURE_PNG=$(LP_IMAGES)/$${picture%%:*}.png PICTURE_WIDTH=900 \
			FLOW_BUILD=$(LP_FLOW) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl \
			> $(LP_FLOW)/doc_picture_$${picture%%:*}.log 2>&1 \
			|| { tail -n 20 $(LP_FLOW)/doc_picture_$${picture%%:*}.log; exit 1; }; \
	done
