# PATCHED SOURCES
# The frozen sources stay as they are. Both builds read a copy of them with the revision 2 patch
# and the repair patch applied in that order, the derivative's with its sizing package generated
# at 16 hypotheses per pass. Each copy comes with the design descriptions of both levels, their
# paths moved into it.
SOURCE_PATCHES := eco/rev2.patch eco/repair.patch
SOURCE_COPIED := rtl tb model tests designs
SOURCE_FILES = $(sort $(shell find $(SOURCE_COPIED) -type f ! -path "*/__pycache__/*" ! -path "*/.pytest_cache/*"))

# $(1) build folder, $(2) hypotheses of a generated package (empty keeps the release's), $(3) suffix
# of the design descriptions
define patched_sources
$(1)/src/inputs.sha: FORCE
	$$(call content_stamp,$(SOURCE_PATCHES) scripts/derivative_package.py scripts/eco_design.py $$(SOURCE_FILES),$(2))

$(1)/src/applied: $(1)/src/inputs.sha
	rm -rf $(1)/src/source && mkdir -p $(1)/src/source
	tar -cf - --exclude=__pycache__ --exclude=.pytest_cache $(SOURCE_COPIED) | tar -xf - -C $(1)/src/source
	$(foreach patch,$(SOURCE_PATCHES),patch -d $(1)/src/source -p1 --batch --no-backup-if-mismatch < $(patch) &&) true
	$(if $(2),$(PYTHON_EXE) scripts/derivative_package.py $(1)/src/source/rtl/bms_pkg.sv --hypotheses $(2) \
	  -o $(1)/src/source/bms_pkg.sv && mv $(1)/src/source/bms_pkg.sv $(1)/src/source/rtl/bms_pkg.sv)
	rm -rf $(addprefix $(1)/src/,$(SOURCE_COPIED))
	mv $(addprefix $(1)/src/source/,$(SOURCE_COPIED)) $(1)/src/
	$(foreach level,bms_lane bms_top,$(PYTHON_EXE) scripts/eco_design.py --source-dir $(1)/src \
	  --design $(1)/src/designs/$(level).json -o $(1)/$(level)$(3).json &&) true
	touch $$@

# The bench's vectors are written by the reference model. The patched copy's model writes them
# again in the copy, and they must equal the committed ones.
$(1)/vectors/passed: $(1)/src/applied
	@mkdir -p $$(@D)
	cd $(1)/src && $(PYTHON_EXE) tests/gen_cases.py > $(CURDIR)/$$(@D)/gen_cases.log
	$(if $(2),grep -q '^HYPOTHESES = $(2)$$$$' $(1)/src/model/bms_model.py)
	diff -r -q $(1)/src/tests/cases tests/cases
	@echo "vectors: the patched model writes the committed vectors"
	touch $$@
endef

RELEASE_BUILD := build
RELEASE_SRC := $(RELEASE_BUILD)/src
$(eval $(call patched_sources,$(RELEASE_BUILD),,))

.PHONY: sources vectors
sources: $(RELEASE_SRC)/applied
vectors: $(RELEASE_BUILD)/vectors/passed
