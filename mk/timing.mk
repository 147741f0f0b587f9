# FLAT TIMING
TIMING_DIR ?= $(BUILD)/timing
TIMING_LANE_DIR ?= $(BUILD)/bms_lane/final
TIMING_TOP_DIR ?= $(BUILD)/bms_top/final
TIMING_TOP_SPEF ?= $(BUILD)/bms_top/$(FINAL_INPUT_bms_top)/bms_top.spef
TIMING_MODES := func shift
TIMING_CORNERS := SS FF

# A flat session holds about 4 GB, so run no more than two at once (make -j2).
TIMING_THREADS ?= 2

TIMING_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TIMING_LANE_DIR=$(TIMING_LANE_DIR) TIMING_TOP_DIR=$(TIMING_TOP_DIR) \
  TIMING_TOP_SPEF=$(TIMING_TOP_SPEF) TIMING_REPORT_DIR=$(TIMING_DIR)

# Missing inputs are left to the scripts, which name them and fail.
timing_inputs = $(wildcard $(TIMING_LANE_DIR)/bms_lane.v $(TIMING_LANE_DIR)/bms_lane_$(1).spef \
  $(TIMING_TOP_DIR)/bms_top.v $(TIMING_TOP_SPEF))

# CLOCK TREE
define clock_report
$(TIMING_DIR)/clock_$(1).rpt: scripts/clock_report.tcl constraints/bms_top.func.sdc $(call timing_inputs,$(1)) $(ICG_LIBS)
	@mkdir -p $$(@D)
	$(TIMING_ENV) TIMING_CORNER=$(1) \
	  sta -no_init -no_splash -threads $(TIMING_THREADS) -exit scripts/clock_report.tcl > $(TIMING_DIR)/clock_$(1).log 2>&1 \
	  || { grep -v '^Warning' $(TIMING_DIR)/clock_$(1).log | tail -50; false; }
	cat $$@
endef
$(foreach corner,$(TIMING_CORNERS),$(eval $(call clock_report,$(corner))))

# MODES AND CORNERS
define flat_timing
$(TIMING_DIR)/summary_$(1)_$(2).rpt: scripts/flat_timing.tcl constraints/bms_top.$(1).sdc $(call timing_inputs,$(2)) $(ICG_LIBS)
	@mkdir -p $$(@D)
	$(TIMING_ENV) TIMING_MODE=$(1) TIMING_CORNER=$(2) \
	  sta -no_init -no_splash -threads $(TIMING_THREADS) -exit scripts/flat_timing.tcl > $(TIMING_DIR)/flat_$(1)_$(2).log 2>&1 \
	  || { grep -v '^Warning' $(TIMING_DIR)/flat_$(1)_$(2).log | tail -20; false; }
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call flat_timing,$(mode),$(corner)))))

# TARGETS
.PHONY: clock-report flat-timing
clock-report: $(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/clock_$(corner).rpt)

flat-timing: $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/summary_$(mode)_$(corner).rpt))
	cat $^
