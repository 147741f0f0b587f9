# DERIVATIVE AT 16 HYPOTHESES PER PASS
# The release's sources stay as they are. The derivative reads a copy of them with the revision 2
# patch applied and its sizing package generated with HYPOTHESES = 16, and is laid out in
# build/h16 by the same Makefile with VARIANT=h16 (make h16-TARGET runs TARGET there).
H16_BUILD := build/h16
H16_SRC := $(H16_BUILD)/src
H16_HYPOTHESES := 16
H16_COPIED := rtl tb model tests designs

# SOURCES
$(H16_SRC)/inputs.sha: FORCE
	$(call content_stamp,eco/rev2.patch scripts/derivative_package.py scripts/eco_design.py \
	  $(sort $(shell find $(H16_COPIED) -type f ! -path "*/__pycache__/*" ! -path "*/.pytest_cache/*")),$(H16_HYPOTHESES))

$(H16_SRC)/applied: $(H16_SRC)/inputs.sha
	rm -rf $(H16_SRC)/source && mkdir -p $(H16_SRC)/source
	tar -cf - --exclude=__pycache__ --exclude=.pytest_cache $(H16_COPIED) | tar -xf - -C $(H16_SRC)/source
	patch -d $(H16_SRC)/source -p1 --batch --no-backup-if-mismatch < eco/rev2.patch
	$(PYTHON_EXE) scripts/derivative_package.py $(H16_SRC)/source/rtl/bms_pkg.sv --hypotheses $(H16_HYPOTHESES) \
	  -o $(H16_SRC)/source/bms_pkg.sv
	mv $(H16_SRC)/source/bms_pkg.sv $(H16_SRC)/source/rtl/bms_pkg.sv
	rm -rf $(addprefix $(H16_SRC)/,$(H16_COPIED))
	mv $(addprefix $(H16_SRC)/source/,$(H16_COPIED)) $(H16_SRC)/
	$(foreach level,bms_lane bms_top,$(PYTHON_EXE) scripts/eco_design.py --source-dir $(H16_SRC) \
	  --design $(H16_SRC)/designs/$(level).json -o $(H16_BUILD)/$(level)_h16.json &&) true
	touch $@

# VECTORS
# The bench's vectors are written by the reference model at its default of 16 hypotheses. The
# patched copy's model writes them again in the copy, and they must equal the committed ones.
$(H16_BUILD)/vectors/passed: $(H16_SRC)/applied
	@mkdir -p $(@D)
	cd $(H16_SRC) && $(PYTHON_EXE) tests/gen_cases.py > $(CURDIR)/$(@D)/gen_cases.log
	grep -q '^HYPOTHESES = $(H16_HYPOTHESES)$$' $(H16_SRC)/model/bms_model.py
	diff -r -q $(H16_SRC)/tests/cases tests/cases
	@echo "vectors: the patched model at $(H16_HYPOTHESES) hypotheses writes the committed vectors"
	touch $@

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
