# FLAT TIMING
# The top with the lanes of its own build.
TIMING_DIR ?= $(BUILD)/timing
TIMING_LANE_DIR ?= $(BUILD)/bms_lane/final
TIMING_TOP_DIR ?= $(BUILD)/bms_top/final
TIMING_TOP_SPEF ?= $(BUILD)/bms_top/$(FINAL_INPUT_bms_top)/bms_top.spef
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
  $(eval $(call clock_report,$(corner),$(TIMING_DIR),$(TIMING_TOP_DIR),$(TIMING_TOP_SPEF))))
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
  $(eval $(call flat_timing,$(mode),$(corner),$(TIMING_DIR),$(TIMING_TOP_DIR),$(TIMING_TOP_SPEF)))))

# TARGETS
.PHONY: clock-report flat-timing
clock-report: $(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/clock_$(corner).rpt)

flat-timing: $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/summary_$(mode)_$(corner).rpt))
	cat $^

