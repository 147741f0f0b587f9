# DERIVATIVE AT 16 HYPOTHESES PER PASS
# The derivative reads the patched sources with its sizing package generated with HYPOTHESES = 16
# (mk/sources.mk), and is laid out in build/h16 by the same Makefile with VARIANT=h16 (make
# h16-TARGET runs TARGET there).
H16_BUILD := build/h16
H16_SRC := $(H16_BUILD)/src
H16_HYPOTHESES := 16

# SOURCES AND VECTORS
$(eval $(call patched_sources,$(H16_BUILD),$(H16_HYPOTHESES),_h16))

.PHONY: h16-sources h16-vectors
h16-sources: $(H16_SRC)/applied
h16-vectors: $(H16_BUILD)/vectors/passed

# PICTURE
# A small one of the derivative's routed top, drawn as the release's.
H16_TOP_VIEWS := $(MACRO_LEFS) $(MACRO_LIBS) $(H16_BUILD)/bms_lane/final/bms_lane.lef $(H16_BUILD)/bms_lane/final/bms_lane_SS.lib
$(eval $(call picture,bms_top_h16_routed,bms_top,top,1000,250000,$(H16_BUILD)/bms_top/final/bms_top.def,$(H16_TOP_VIEWS)))

# LAYOUT AND CHECKS
# Any other target of this Makefile, for the derivative.
h16-%: FORCE
	$(MAKE) VARIANT=h16 $*
