# the counter change as an ECO on release 1.1's routed database, run by laypnr

ECO_BUILD ?= build/eco
ECO_FLOW := $(ECO_BUILD)/flow
ECO_LAYOUT_DIR := $(ECO_FLOW)/9_eco
ECO_GDS_DIR := $(ECO_FLOW)/10_gds
ECO_START := $(FLOW_BUILD)/9_eco/$(DESIGN).odb
ECO_RELEASED_NETLIST := $(FLOW_BUILD)/1_synth/$(DESIGN).v
ECO_START_NETLIST := $(FLOW_BUILD)/9_eco/$(DESIGN).v
ECO_CHANGED_NETLIST := $(ECO_FLOW)/1_synth/$(DESIGN).v
ECO_START_CHAINS := $(FLOW_BUILD)/4_place_global/scan_chains.txt
# registers that the RTL change rewrites or adds; any other difference fails the comparison
ECO_REGISTERS ?= u_config_decoder.error_count[*] u_stream_arbiter.dropped[*] u_config_decoder.read_sequence[*] \
	u_config_decoder.reply_data[24] u_config_decoder.reply_data[25] u_config_decoder.reply_data[26] \
	u_config_decoder.reply_data[27]
ECO_PREFIX := eco_counters_

.PHONY: eco-layout

eco-layout: $(ECO_LAYOUT_DIR)/$(DESIGN).odb $(ECO_LAYOUT_DIR)/scan_chains.txt $(ECO_LAYOUT_DIR)/markers.txt $(ECO_GDS_DIR)/$(DESIGN).gds

$(ECO_LAYOUT_DIR)/inputs.sha256: FORCE
	@scripts/stage_inputs.sh $@ "$(LAYPNR_VERSION) THREADS=$(THREADS) $(ECO_REGISTERS)" \
		$(ECO_START) $(ECO_START_NETLIST) $(ECO_RELEASED_NETLIST) $(ECO_CHANGED_NETLIST) $(ECO_START_CHAINS) \
		$(VIEW_FILES) $(CONSTRAINTS) \
		$(FLOW_SETTINGS) flow/eco_counters.tcl scripts/eco_cone.py

$(ECO_LAYOUT_DIR)/$(DESIGN).odb: $(ECO_LAYOUT_DIR)/inputs.sha256
	rm -f $@ $(ECO_LAYOUT_DIR)/changes.txt $(ECO_LAYOUT_DIR)/cone.txt
	python3 scripts/eco_cone.py --frozen $(ECO_RELEASED_NETLIST) --patched $(ECO_CHANGED_NETLIST) --layout $(ECO_START_NETLIST) \
		--lib $(KIT_LIBERTY) $(foreach lib,$(filter %.lib,$(VIEW_FILES)),--lib $(lib)) \
		$(foreach register,$(ECO_REGISTERS),--expect '$(register)') --prefix $(ECO_PREFIX) \
		--changes $(ECO_LAYOUT_DIR)/changes.txt --cone $(ECO_LAYOUT_DIR)/cone.txt
	$(call laypnr_run,flow/eco_counters.tcl,$(ECO_LAYOUT_DIR)/eco_counters.log)

$(ECO_LAYOUT_DIR)/$(DESIGN).odb: export ECO_FLOW := $(ECO_FLOW)

$(ECO_LAYOUT_DIR)/$(DESIGN).def $(ECO_LAYOUT_DIR)/$(DESIGN).v $(ECO_LAYOUT_DIR)/scan_chains.txt: $(ECO_LAYOUT_DIR)/$(DESIGN).odb

$(ECO_LAYOUT_DIR)/markers.txt: $(ECO_LAYOUT_DIR)/$(DESIGN).odb
	rm -f $@
	test -f $(ECO_LAYOUT_DIR)/drc.rpt
	echo "router markers $$(grep -c 'violation type' $(ECO_LAYOUT_DIR)/drc.rpt)" > $@
	grep -q '^router markers 0$$' $@ || { cat $@; echo "failed: router markers in $(ECO_LAYOUT_DIR)/drc.rpt"; exit 1; }

# the same merge as the release's GDS
$(ECO_GDS_DIR)/$(DESIGN).gds: $(ECO_LAYOUT_DIR)/$(DESIGN).odb flow/gds_merge.py $(VIEW_FILES)
	mkdir -p $(ECO_GDS_DIR)
	rm -f $@
	$(PYTHON_EXE) flow/gds_merge.py --def $(ECO_LAYOUT_DIR)/$(DESIGN).def --out $@ --tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
		$(foreach lef,$(filter %.lef,$(VIEW_FILES)),--lef $(lef)) \
		$(foreach gds,$(GDS_CELLS),--gds $(gds)) > $(ECO_GDS_DIR)/gds_merge.log 2>&1 \
		|| { tail -n 20 $(ECO_GDS_DIR)/gds_merge.log; echo "failed: GDS merge, see $(ECO_GDS_DIR)/gds_merge.log"; exit 1; }
