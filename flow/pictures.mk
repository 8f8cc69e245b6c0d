# placement pictures coloured by unit and by clock domain, each with its table beside it

UNIT_PICTURE_DIR ?= $(FLOW_BUILD)
DOC_IMAGE_DIR ?= doc/images
# the layout run named in the captions, such as full4
PICTURE_RUN ?=
UNIT_PICTURE_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(VIEW_FILES))

.PHONY: unit-pictures doc-unit-pictures

# $(1) is the DEF, $(2) the output prefix, $(3) the stage named in the titles, $(4) the width and $(5) the log
define unit_pictures
	mkdir -p $(sort $(dir $(2)) $(dir $(5)))
	$(PYTHON_EXE) flow/picture_units.py --def $(1) --out $(2) --stage "$(3)" --width $(4) --run "$(PICTURE_RUN)" \
		$(foreach lef,$(UNIT_PICTURE_LEFS),--lef $(lef)) > $(5) 2>&1 \
		|| { tail -n 20 $(5); echo "failed: unit pictures of $(1), see $(5)"; exit 1; }
	tail -n 2 $(5)
endef

unit-pictures: $(UNIT_PICTURE_DIR)/placement_units.png $(UNIT_PICTURE_DIR)/routed_units.png

$(foreach map,units domains,$(UNIT_PICTURE_DIR)/placement_$(map).png $(UNIT_PICTURE_DIR)/placement_$(map).txt) &: \
		$(PLACE_GLOBAL_DIR)/$(DESIGN).def flow/picture_units.py
	$(call unit_pictures,$<,$(UNIT_PICTURE_DIR)/placement,global placement,1600,$(UNIT_PICTURE_DIR)/placement_pictures.log)

$(foreach map,units domains,$(UNIT_PICTURE_DIR)/routed_$(map).png $(UNIT_PICTURE_DIR)/routed_$(map).txt) &: \
		$(FINAL_DIR)/$(DESIGN).def flow/picture_units.py
	$(call unit_pictures,$<,$(UNIT_PICTURE_DIR)/routed,routed layout,1600,$(UNIT_PICTURE_DIR)/routed_pictures.log)

# the documents' copies, from the global placement and the routed layout
doc-unit-pictures: $(DOC_IMAGE_DIR)/routed_units.png $(DOC_IMAGE_DIR)/placement_units.png

$(foreach map,units domains,$(DOC_IMAGE_DIR)/placement_$(map).png $(DOC_IMAGE_DIR)/placement_$(map).txt) &: \
		$(PLACE_GLOBAL_DIR)/$(DESIGN).def flow/picture_units.py
	$(call unit_pictures,$<,$(DOC_IMAGE_DIR)/placement,global placement,900,$(UNIT_PICTURE_DIR)/doc_placement_pictures.log)

$(foreach map,units domains,$(DOC_IMAGE_DIR)/routed_$(map).png $(DOC_IMAGE_DIR)/routed_$(map).txt) &: \
		$(FINAL_DIR)/$(DESIGN).def flow/picture_units.py
	$(call unit_pictures,$<,$(DOC_IMAGE_DIR)/routed,routed layout,900,$(UNIT_PICTURE_DIR)/doc_pictures.log)
