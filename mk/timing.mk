# FLAT TIMING
# The release's top and the top that the revision 2 ECO left are timed alike, each with the
# lanes of the release.
TIMING_DIR ?= $(BUILD)/timing
TIMING_LANE_DIR ?= $(BUILD)/bms_lane/final
TIMING_TOP_DIR ?= $(BUILD)/bms_top/final
TIMING_TOP_SPEF ?= $(BUILD)/bms_top/$(FINAL_INPUT_bms_top)/bms_top.spef
ECO_TIMING_DIR := $(BUILD)/timing_eco
ECO_TIMING_TOP_DIR := $(BUILD)/eco/bms_top/eco
TIMING_MODES := func shift
TIMING_CORNERS := SS FF

# A flat session holds about 4 GB, so run no more than two at once (make -j2).
TIMING_THREADS ?= 2

# $(1) report folder, $(2) top folder, $(3) top SPEF
timing_env = PLATFORM_DIR=$(PLATFORM_DIR) TIMING_LANE_DIR=$(TIMING_LANE_DIR) TIMING_TOP_DIR=$(2) \
  TIMING_TOP_SPEF=$(3) TIMING_REPORT_DIR=$(1)

# Missing inputs are left to the scripts, which name them and fail.
# $(1) corner, $(2) top folder, $(3) top SPEF
timing_inputs = $(wildcard $(TIMING_LANE_DIR)/bms_lane.v $(TIMING_LANE_DIR)/bms_lane_$(1).spef \
  $(2)/bms_top.v $(3))

# CLOCK TREE
# $(1) corner, $(2) report folder, $(3) top folder, $(4) top SPEF
define clock_report
$(2)/clock_$(1).rpt: scripts/clock_report.tcl constraints/bms_top.func.sdc $(call timing_inputs,$(1),$(3),$(4)) $(ICG_LIBS)
	@mkdir -p $$(@D)
	$(call timing_env,$(2),$(3),$(4)) TIMING_CORNER=$(1) \
	  sta -no_init -no_splash -threads $(TIMING_THREADS) -exit scripts/clock_report.tcl > $(2)/clock_$(1).log 2>&1 \
	  || { grep -v '^Warning' $(2)/clock_$(1).log | tail -50; false; }
	cat $$@
endef

# MODES AND CORNERS
# $(1) mode, $(2) corner, $(3) report folder, $(4) top folder, $(5) top SPEF
define flat_timing
$(3)/summary_$(1)_$(2).rpt: scripts/flat_timing.tcl constraints/bms_top.$(1).sdc $(call timing_inputs,$(2),$(4),$(5)) $(ICG_LIBS)
	@mkdir -p $$(@D)
	$(call timing_env,$(3),$(4),$(5)) TIMING_MODE=$(1) TIMING_CORNER=$(2) \
	  sta -no_init -no_splash -threads $(TIMING_THREADS) -exit scripts/flat_timing.tcl > $(3)/flat_$(1)_$(2).log 2>&1 \
	  || { grep -v '^Warning' $(3)/flat_$(1)_$(2).log | tail -20; false; }
endef

$(foreach corner,$(TIMING_CORNERS),\
  $(eval $(call clock_report,$(corner),$(TIMING_DIR),$(TIMING_TOP_DIR),$(TIMING_TOP_SPEF)))\
  $(eval $(call clock_report,$(corner),$(ECO_TIMING_DIR),$(ECO_TIMING_TOP_DIR),$(ECO_TIMING_TOP_DIR)/bms_top.spef)))
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
  $(eval $(call flat_timing,$(mode),$(corner),$(TIMING_DIR),$(TIMING_TOP_DIR),$(TIMING_TOP_SPEF)))\
  $(eval $(call flat_timing,$(mode),$(corner),$(ECO_TIMING_DIR),$(ECO_TIMING_TOP_DIR),$(ECO_TIMING_TOP_DIR)/bms_top.spef))))

# TARGETS
.PHONY: clock-report flat-timing eco-clock-report eco-flat-timing
clock-report: $(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/clock_$(corner).rpt)
eco-clock-report: $(foreach corner,$(TIMING_CORNERS),$(ECO_TIMING_DIR)/clock_$(corner).rpt)

flat-timing: $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/summary_$(mode)_$(corner).rpt))
	cat $^

eco-flat-timing: $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(ECO_TIMING_DIR)/summary_$(mode)_$(corner).rpt))
	cat $^
