# PICTURES
# Figures of the documents, drawn from the final DEFs as they stand, so that a
# picture never starts a layout run. Rebuild the layout first.
PICTURE_DIR ?= $(BUILD)/pictures
PICTURE_TOOL ?= magick
PICTURE_COLOURS := 64

# $(1) picture, $(2) level, $(3) view, $(4) width in pixels, $(5) largest size in bytes, and for
# another build $(6) its DEF and $(7) its macro views
# A routed layout compresses poorly, so each picture is cut to a palette of
# 64 colours, and one over its size fails. The picture carries no date or
# time, so that a run that draws the same layout leaves the file unchanged.
define picture
doc/images/$(1).png: $(or $(6),$(BUILD)/$(2)/final/$(2).def) flow/picture_views.tcl mk/pictures.mk
	@mkdir -p $(PICTURE_DIR)
	rm -f $(PICTURE_DIR)/$(1).png $(PICTURE_DIR)/$(1).small.png
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_INPUT=$(or $(6),$(BUILD)/$(2)/final/$(2).def) \
	FLOW_MACRO_VIEWS="$(or $(7),$(VIEWS_$(2)))" FLOW_PICTURE=$(3) FLOW_IMAGE=$(PICTURE_DIR)/$(1).png FLOW_IMAGE_WIDTH=$(4) \
	  openroad -no_init -exit flow/picture_views.tcl > $(PICTURE_DIR)/$(1).log 2>&1 \
	  || { tail -5 $(PICTURE_DIR)/$(1).log; false; }
	$(PICTURE_TOOL) $(PICTURE_DIR)/$(1).png -strip -define png:exclude-chunks=date,time -colors $(PICTURE_COLOURS) \
	  PNG8:$(PICTURE_DIR)/$(1).small.png
	@size=$$$$(wc -c < $(PICTURE_DIR)/$(1).small.png); \
	  if [ $$$$size -gt $(5) ]; then echo "$(1).png: $$$$size bytes, over $(5)"; exit 1; fi
	cp $(PICTURE_DIR)/$(1).small.png $$@
endef
$(eval $(call picture,bms_lane_routed,bms_lane,lane,1000,400000))
$(eval $(call picture,bms_top_routed,bms_top,top,1600,400000))
$(eval $(call picture,bms_top_spine,bms_top,spine,2400,600000))

.PHONY: pictures
pictures: doc/images/bms_lane_routed.png doc/images/bms_top_routed.png doc/images/bms_top_spine.png \
  doc/images/bms_top_h16_routed.png
