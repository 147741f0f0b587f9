# HAND-OFF CONSTRAINTS
# Each mode's constraints with every port reference resolved to a register pin, so that they read
# without the sign-off helper. The register nearest the mean arrival differs between SS and FF,
# so each corner has a file of its own.
# The hand-off is that of the build's routed top, timed by its sign-off and its own flat timing.
HANDOFF_TOP_DIR ?= $(BUILD)/bms_top/final
HANDOFF_SIGNOFF_NAME ?= bms_top
HANDOFF_TIMING_DIR ?= $(BUILD)/timing
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS FF
HANDOFF_VIEWS := top flat
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sdc/bms_top.$(mode).$(corner).sdc))

# The parasitics are those of sign-off's own extraction, which the chip owner's timing should
# match; the router's extraction gives up to 19 ps otherwise on the worst shift path.
HANDOFF_EXTRACTION := $(SIGNOFF_DIR)
HANDOFF_SPEFS := $(foreach level,bms_top bms_lane,$(foreach corner,$(LANE_CORNERS),$(HANDOFF_WORK)/spef/$(level)_$(corner).spef))

SIGNOFF_NAME_bms_top := $(HANDOFF_SIGNOFF_NAME)
SIGNOFF_NAME_bms_lane := bms_lane$(if $(VARIANT),_$(VARIANT))

define handoff_spef
$(HANDOFF_WORK)/spef/$(1)_$(2).spef: $(HANDOFF_EXTRACTION)/$(SIGNOFF_NAME_$(1))/parasitics/$(2).spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,bms_top bms_lane,$(foreach corner,$(LANE_CORNERS),$(eval $(call handoff_spef,$(level),$(corner)))))

define handoff_sdc
$(HANDOFF_WORK)/sdc/bms_top.$(1).$(2).sdc: scripts/handoff_sdc.tcl constraints/bms_top.$(1).sdc $(HANDOFF_TOP_DIR)/bms_top.v \
  $(HANDOFF_WORK)/spef/bms_top_$(2).spef $(BUILD)/bms_lane/final/bms_lane.lef $(BUILD)/bms_lane/final/bms_lane_$(2).lib $(ICG_LIBS)
	@mkdir -p $$(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_TOP_DIR=$(HANDOFF_TOP_DIR) \
	HANDOFF_SPEF=$(HANDOFF_WORK)/spef/bms_top_$(2).spef \
	HANDOFF_LANE_DIR=$(BUILD)/bms_lane/final HANDOFF_SDC=$$@ \
	  openroad -no_init -no_splash -threads 1 -exit scripts/handoff_sdc.tcl > $$(@D)/sdc_$(1)_$(2).log 2>&1 \
	  || { grep -E '^Error|^\[ERROR' $$(@D)/sdc_$(1)_$(2).log | tail -20; false; }
	grep '^reference' $$(@D)/sdc_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# COLLECTION
# The clock reports come from the top's flat timing.
HANDOFF_TOP_VIEWS := $(HANDOFF_TOP_DIR)/bms_top.lef $(foreach corner,$(LANE_CORNERS),$(HANDOFF_TOP_DIR)/bms_top_$(corner).lib)
HANDOFF_FILES := $(HANDOFF_TOP_DIR)/bms_top.gds $(HANDOFF_TOP_VIEWS) $(LANE_ALL_VIEWS) \
  $(HANDOFF_TOP_DIR)/bms_top.v $(BUILD)/bms_lane/final/bms_lane.v \
  $(HANDOFF_SPEFS) \
  $(HANDOFF_SDCS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TIMING_DIR)/clock_$(corner).rpt) $(ICG_LIBS)

$(HANDOFF_WORK)/collected: $(HANDOFF_FILES)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR) $(@D)
	cp $^ $(HANDOFF_DIR)/
	touch $@

# CHECK SESSIONS
# Each mode, corner and view is timed in a fresh session that runs in a copy of the hand-off and
# reads nothing else but the kit's cell and SRAM libraries; its sequential cells come from the
# hand-off's corrected copies, and the trace must show them read. A file trace of the session proves that,
# and that the helper was not even looked for. The top view reads the lanes by their Liberty
# views as sign-off does, the flat view by their netlists and SPEF as the flat timing does. A flat
# session holds about 4 GB, so run no more than two at once (make -j2).
HANDOFF_COPY := $(HANDOFF_WORK)/check/handoff
HANDOFF_LIBRARIES := $(PLATFORM_DIR)/lib/NLDM

$(HANDOFF_WORK)/check/copied: $(HANDOFF_WORK)/collected scripts/handoff_timing.tcl
	rm -rf $(@D)
	mkdir -p $(HANDOFF_COPY)
	cp -l $(HANDOFF_DIR)/* $(HANDOFF_COPY)/ 2>/dev/null || cp $(HANDOFF_DIR)/* $(HANDOFF_COPY)/
	cp scripts/handoff_timing.tcl $(HANDOFF_COPY)/
	touch $@

define handoff_check
$(HANDOFF_COPY)/reports/summary_$(1)_$(2)_$(3).rpt: $(HANDOFF_WORK)/check/copied scripts/handoff_check.py
	cd $(HANDOFF_COPY) && PLATFORM_DIR=$(PLATFORM_DIR) ICG_LIBERTY_DIR=. HANDOFF_VIEW=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	HANDOFF_REPORT_DIR=reports strace -f -qq --seccomp-bpf -e trace=open,openat,openat2 -o ../files_$(1)_$(2)_$(3).trace \
	  sta -no_init -no_splash -threads 1 -exit handoff_timing.tcl > ../check_$(1)_$(2)_$(3).log 2>&1 \
	  || { grep -v '^Warning' ../check_$(1)_$(2)_$(3).log | tail -20; false; }
	$(PYTHON_EXE) scripts/handoff_check.py files $(HANDOFF_WORK)/check/files_$(1)_$(2)_$(3).trace \
	  --root $(HANDOFF_COPY) --library $(HANDOFF_LIBRARIES) --forbid /opt/signoff $(CURDIR) $(BUILD) \
	  --expect bms_top.v bms_top_$(3).spef bms_top.$(2).$(3).sdc $(foreach lib,$(ICG_LIBS),$(if $(findstring _$(3)_nldm_,$(lib)),$(notdir $(lib))))
endef
$(foreach view,$(HANDOFF_VIEWS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_check,$(view),$(mode),$(corner))))))

# COMPARISON
# Every slack figure of the top view is held to sign-off's within 2 ps, a quarter of a percent of
# the core period and less than any one cell's delay, so a changed port delay or a lost exception
# on a worst path shows. On r09 with sign-off's extraction, func matched exactly and shift came
# within 1.8 ps. The flat view is printed beside the project's flat timing, which reads
# the router's extraction, and is not held to it. The constraints each session read are held to
# those resolved with the helper line for line, which also shows a change off the worst paths.
HANDOFF_TOLERANCE := 2.0
HANDOFF_SIGNOFF_REPORT ?= $(SIGNOFF_DIR)/$(HANDOFF_SIGNOFF_NAME)/report.json
HANDOFF_COMPARISON := $(HANDOFF_DIR)/timing_comparison.txt
HANDOFF_SUMMARIES := $(foreach view,$(HANDOFF_VIEWS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_COPY)/reports/summary_$(view)_$(mode)_$(corner).rpt)))
HANDOFF_FLAT := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TIMING_DIR)/summary_$(mode)_$(corner).rpt))

# The sign-off report must name the present layout and constraints among its inputs.
HANDOFF_SIGNOFF_INPUTS := $(HANDOFF_TOP_DIR)/bms_top.def $(LANE_ALL_VIEWS) constraints/bms_top.func.sdc \
  constraints/bms_top.shift.sdc

$(HANDOFF_COMPARISON): $(HANDOFF_SUMMARIES) $(HANDOFF_FLAT) $(wildcard $(HANDOFF_SIGNOFF_REPORT)) scripts/handoff_check.py
	$(PYTHON_EXE) scripts/handoff_check.py compare --signoff $(HANDOFF_SIGNOFF_REPORT) --inputs $(HANDOFF_SIGNOFF_INPUTS) \
	  --flat-dir $(HANDOFF_TIMING_DIR) --check-dir $(HANDOFF_COPY)/reports --sdc-dir $(HANDOFF_WORK)/sdc \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --tolerance $(HANDOFF_TOLERANCE) --output $@.next > /dev/null
	mv $@.next $@

# The list of sums is written only once the comparison passes.
$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_COMPARISON)
	cat $<
	grep -q '^verdict: PASS' $< || { echo "The hand-off timing comparison failed, so $@ is not written."; false; }
	cd $(HANDOFF_DIR) && sha256sum $(sort $(notdir $(HANDOFF_FILES) $(HANDOFF_COMPARISON))) > SHA256SUMS.next
	mv $@.next $@

# CLOCK REPORT FOR A RUN RECORD
# Both corners in one text file, e.g. make clock-report-text CLOCK_REPORT_TEXT=runs/clock_report.txt RUN_NAME=r10
# The release's own reports come with CLOCK_TIMING_DIR=build/timing and CLOCK_TOP_DIR=build/bms_top/final.
CLOCK_TIMING_DIR ?= $(HANDOFF_TIMING_DIR)
CLOCK_TOP_DIR ?= $(HANDOFF_TOP_DIR)
CLOCK_REPORTS = $(foreach corner,$(HANDOFF_CORNERS),$(CLOCK_TIMING_DIR)/clock_$(corner).rpt)
LAYOUT_DEFS = $(CLOCK_TOP_DIR)/bms_top.def $(BUILD)/bms_lane/final/bms_lane.def

.PHONY: clock-report-text
clock-report-text: $(CLOCK_REPORTS)
	@test -n "$(CLOCK_REPORT_TEXT)" -a -n "$(RUN_NAME)" \
	  || { echo "clock-report-text needs CLOCK_REPORT_TEXT=PATH and RUN_NAME=NAME"; false; }
	@{ printf 'Generated by make clock-report-text with scripts/clock_report.tcl from the routed layout of %s' '$(RUN_NAME)'; \
	  for def in $(LAYOUT_DEFS); do printf ', %s sha256 %s' $$(basename $$def) $$(sha256sum $$def | cut -c1-12); done; echo; \
	  for report in $(CLOCK_REPORTS); do echo; cat $$report; done; } > $(CLOCK_REPORT_TEXT).next
	@mv $(CLOCK_REPORT_TEXT).next $(CLOCK_REPORT_TEXT)
	@echo "wrote $(CLOCK_REPORT_TEXT)"
