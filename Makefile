PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD := build
PYTHON_EXE ?= python3
export PYTHON_EXE
THREADS := 8

include tools/tools.mk

export PLATFORM_DIR
export FLOW_DIR := $(CURDIR)/flow
export FLOW_THREADS := $(THREADS)
export FLOW_CHECKS ?= fatal

.PHONY: all FORCE
.DELETE_ON_ERROR:
all: top-place

# BUILDS
# Both builds read the patched sources (mk/sources.mk). VARIANT=h16 builds the derivative at 16
# hypotheses per pass in build/h16, with the generated package (mk/derivative.mk) and the same
# constraints and flow scripts; flow/h16 holds the settings in which its layout differs from the
# release's.
VARIANT ?=
ifneq ($(filter-out h16,$(VARIANT)),)
$(error VARIANT is empty for the release, or h16 for the derivative, not $(VARIANT))
endif
ifeq ($(VARIANT),h16)
override BUILD := build/h16
SOURCE_DIR := build/h16/src/
SOURCES_READY := build/h16/src/applied
export FLOW_VARIANT_DIR := $(CURDIR)/flow/h16
# The derivative's hand-off is its own routed top, timed by its sign-off and its flat timing.
HANDOFF_TOP_DIR := $(BUILD)/bms_top/final
HANDOFF_SIGNOFF_NAME := bms_top_h16
HANDOFF_TIMING_DIR := $(BUILD)/timing
# Its size is judged under keys of its own, and its lane against the requirements' estimate at 16.
TARGETS_OPTIONS := --suffix=-h16 --lane-estimate 24000
else
SOURCE_DIR := build/src/
SOURCES_READY := build/src/applied
endif
# The settings of a level: the release's, then the variant's, which take precedence.
CFG_bms_lane := flow/bms_lane.cfg.tcl $(if $(VARIANT),flow/$(VARIANT)/bms_lane.cfg.tcl)
CFG_bms_top := flow/bms_top.cfg.tcl $(if $(VARIANT),flow/$(VARIANT)/bms_top.cfg.tcl)

# SOURCES
RTL_PACKAGE := rtl/bms_pkg.sv
RTL_NAMES := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
RTL_ALL := $(addprefix $(SOURCE_DIR),$(RTL_NAMES))
RTL_bms_lane ?= $(RTL_ALL)
RTL_bms_top ?= $(RTL_ALL)
SDC_bms_lane ?= constraints/bms_lane.func.sdc
SDC_bms_top ?= constraints/bms_top.func.sdc

MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
LANE_CORNERS := SS TT FF
LANE_VIEWS := $(BUILD)/bms_lane/final/bms_lane.lef $(BUILD)/bms_lane/final/bms_lane_SS.lib
VIEWS_bms_lane :=
VIEWS_bms_top := $(MACRO_LEFS) $(MACRO_LIBS) $(LANE_VIEWS)

# The sign-off command writes each level's reports here, whichever build it judges.
SIGNOFF_DIR := build/signoff

# CLOCK GATE LIBRARIES
# Copies of the kit's sequential libraries whose clock gates pass the clock with scan enable held
# at 1, so that shift mode times the registers behind the gates (scripts/icg_liberty.py). Every
# timing session of the layout, the project's scripts and the hand-off reads them; synthesis reads
# the kit's files.
ICG_LIBERTY_DIR := $(BUILD)/liberty
ICG_KIT_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,$(LANE_CORNERS),\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_*.lib)))))
ICG_LIBS := $(addprefix $(ICG_LIBERTY_DIR)/,$(notdir $(ICG_KIT_LIBS)))
export ICG_LIBERTY_DIR := $(abspath $(ICG_LIBERTY_DIR))

define icg_liberty
$(BUILD)/liberty/$(notdir $(1)): $(1) scripts/icg_liberty.py
	@mkdir -p $$(@D)
	$(PYTHON_EXE) scripts/icg_liberty.py $$< $$@
endef
$(foreach lib,$(ICG_KIT_LIBS),$(eval $(call icg_liberty,$(lib))))

.PHONY: icg-liberty
icg-liberty: $(ICG_LIBS)
	@test $(words $(ICG_LIBS)) -eq 9 || { echo "expected 9 sequential libraries, found: $(ICG_KIT_LIBS)"; false; }

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on new content and never on a new date alone. A layout stage hashes
# only the sections of the settings that it reads.
SECTION_FILTER := FNR == 1 { keep = 0 } /^\# [A-Z][A-Z ]*$$/ { keep = index(sections, "|" substr($$0, 3) "|") > 0 } keep

define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; $(if $(3),awk -v sections='|$(4)|' '$(SECTION_FILTER)' $(3);) } \
	  | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# SYNTHESIS
$(BUILD)/bms_lane/synth/inputs.sha: $(SOURCES_READY) FORCE
	$(call content_stamp,$(RTL_bms_lane) $(SDC_bms_lane) tools/synth.tcl,$(call SYNTH_SETTINGS,bms_lane))

$(BUILD)/bms_lane/synth/bms_lane.v: $(BUILD)/bms_lane/synth/inputs.sha
	$(call synthesize,bms_lane,$(RTL_bms_lane),$(SDC_bms_lane),,,)
	$(call write_reference,bms_lane,$(RTL_bms_lane),,scan_out)

$(BUILD)/bms_top/synth/inputs.sha: $(SOURCES_READY) FORCE
	$(call content_stamp,$(RTL_bms_top) $(SDC_bms_top) tools/synth.tcl $(MACRO_LIBS),$(call SYNTH_SETTINGS,bms_top))

$(BUILD)/bms_top/synth/bms_top.v: $(BUILD)/bms_top/synth/inputs.sha
	$(call synthesize,bms_top,$(RTL_bms_top),$(SDC_bms_top),bms_lane,$(MACRO_LIBS),$(MACRO_LEFS))
	$(call write_reference,bms_top,$(RTL_bms_top),bms_lane,scan_out,$(MACRO_LIBS))

# LAYOUT STAGES
# $(1) level, $(2) stage, $(3) input of the stage, $(4) its scripts, $(5) its settings,
# $(6) its environment
define layout_stage
$(BUILD)/$(1)/$(2)/inputs.sha: $(3) $(VIEWS_$(1)) $(ICG_LIBS) FORCE
	$$(call content_stamp,$(3) $(VIEWS_$(1)) $(ICG_LIBS) $(SDC_$(1)) flow/open.tcl $(FLOW_TOOL_SETTINGS) $(4),$$(LAYOUT_SETTINGS) $(6),$(CFG_$(1)),$(5))

$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/$(2)/inputs.sha
	FLOW_LEVEL=$(1) FLOW_STAGE_DIR=$(BUILD)/$(1)/$(2) FLOW_INPUT=$(3) FLOW_SDC=$(SDC_$(1)) $(6) \
	FLOW_MACRO_VIEWS="$(VIEWS_$(1))" \
	  $$(call layout,$(firstword $(4)),$(BUILD)/$(1)/$(2)/$(2).log)
endef

FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/pins.tcl flow/macros.tcl
GLOBAL_SCRIPTS := flow/global.tcl flow/clock_roots.tcl flow/scan_stitch.tcl flow/checks.tcl
PLACE_SCRIPTS := flow/place.tcl flow/report.tcl

FLOORPLAN_SETTINGS := FLOORPLAN|MACRO PLACEMENT|PINS|ROUTING|TAPS
GLOBAL_SETTINGS := ROUTING|SCAN|PLACEMENT|CLOCK ROOTS
PLACE_SETTINGS := ROUTING|TAPS|REPAIR
CTS_SCRIPTS := flow/cts.tcl flow/report.tcl flow/report_corners.tcl
GROUTE_SCRIPTS := flow/groute.tcl flow/report.tcl flow/report_corners.tcl
ROUTE_SCRIPTS := flow/route.tcl flow/report.tcl flow/report_corners.tcl
ECO_SCRIPTS := flow/eco.tcl flow/report_corners.tcl constraints/bms_top.shift.sdc

CTS_SETTINGS := ROUTING|CLOCK TREE|REPAIR
GROUTE_SETTINGS := ROUTING|CLOCK TREE|REPAIR|GLOBAL ROUTE
ROUTE_SETTINGS := ROUTING|DETAILED ROUTE
ECO_SETTINGS := ROUTING|REPAIR|DETAILED ROUTE|ECO|FILL
FINAL_SETTINGS := TAPS|FILL

# From the tree on, repair times the slow and fast corners together.
CORNERS_ENV := FLOW_CORNERS="SS FF"
TREE_ENV := $(CORNERS_ENV) FLOW_CLOCK_TREE=1

# The routed lane meets hold, so only the top's final stage takes its ECO.
FINAL_INPUT_bms_lane := route
FINAL_INPUT_bms_top := eco

# The top's divided trees take a delayed scan clock before routing, so that
# shift meets hold across the trees.
GROUTE_INPUT_bms_lane := cts
GROUTE_INPUT_bms_top := shift
SHIFT_ENV := $(CORNERS_ENV) FLOW_CLOCK_TREE=1 FLOW_SDC=constraints/bms_top.shift.sdc
$(eval $(call layout_stage,bms_top,shift,$(BUILD)/bms_top/cts/bms_top.odb,flow/shift_clock.tcl constraints/bms_top.shift.sdc,ROUTING|SHIFT CLOCK,$(SHIFT_ENV)))

$(foreach level,bms_lane bms_top,\
  $(eval $(call layout_stage,$(level),floorplan,$(BUILD)/$(level)/synth/$(level).v,$(FLOORPLAN_SCRIPTS),$(FLOORPLAN_SETTINGS)))\
  $(eval $(call layout_stage,$(level),grid,$(BUILD)/$(level)/floorplan/$(level).odb,flow/grid.tcl,POWER GRID))\
  $(eval $(call layout_stage,$(level),scan,$(BUILD)/$(level)/grid/$(level).odb,flow/scan_swap.tcl,SCAN))\
  $(eval $(call layout_stage,$(level),global,$(BUILD)/$(level)/scan/$(level).odb,$(GLOBAL_SCRIPTS),$(GLOBAL_SETTINGS)))\
  $(eval $(call layout_stage,$(level),place,$(BUILD)/$(level)/global/$(level).odb,$(PLACE_SCRIPTS),$(PLACE_SETTINGS)))\
  $(eval $(call layout_stage,$(level),cts,$(BUILD)/$(level)/place/$(level).odb,$(CTS_SCRIPTS),$(CTS_SETTINGS),$(CORNERS_ENV)))\
  $(eval $(call layout_stage,$(level),groute,$(BUILD)/$(level)/$(GROUTE_INPUT_$(level))/$(level).odb,$(GROUTE_SCRIPTS),$(GROUTE_SETTINGS),$(TREE_ENV)))\
  $(eval $(call layout_stage,$(level),route,$(BUILD)/$(level)/groute/$(level).odb,$(ROUTE_SCRIPTS),$(ROUTE_SETTINGS),$(TREE_ENV)))\
  $(eval $(call layout_stage,$(level),eco,$(BUILD)/$(level)/route/$(level).odb,$(ECO_SCRIPTS),$(ECO_SETTINGS),$(TREE_ENV)))\
  $(eval $(call layout_stage,$(level),final,$(BUILD)/$(level)/$(FINAL_INPUT_$(level))/$(level).odb,flow/final.tcl,$(FINAL_SETTINGS),$(TREE_ENV))))

# FINAL LAYOUT
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_bms_lane :=
GDS_bms_top := $(BUILD)/bms_lane/final/bms_lane.gds
EMPTY_bms_lane :=
EMPTY_bms_top := fakeram_*

define final_layout
$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).odb scripts/merge_gds.py $(GDS_$(1))
	$$(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD)/$(1)/final/$(1).def --top $(1) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(CELL_LEFS) $(filter %.lef,$(VIEWS_$(1)))) \
	  $(addprefix --gds ,$(CELL_GDS) $(GDS_$(1))) $(addprefix --allow-empty ,$(EMPTY_$(1))) -o $$@.next > $(BUILD)/$(1)/final/gds.log 2>&1 \
	  || { tail -5 $(BUILD)/$(1)/final/gds.log; false; }
	mv $$@.next $$@

$(BUILD)/$(1)/final/$(1).png: $(BUILD)/$(1)/final/$(1).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_INPUT=$(BUILD)/$(1)/final/$(1).def \
	FLOW_MACRO_VIEWS="$(VIEWS_$(1))" FLOW_IMAGE=$$@ \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/$(1)/final/picture.log 2>&1 \
	  || { tail -5 $(BUILD)/$(1)/final/picture.log; false; }
endef
$(foreach level,bms_lane bms_top,$(eval $(call final_layout,$(level))))

# LANE VIEWS
# Written from the routed lane, one corner per session, from the constraints
# without their driving cells.
$(BUILD)/bms_lane/final/views.sha: $(BUILD)/bms_lane/final/bms_lane.odb $(ICG_LIBS) FORCE
	$(call content_stamp,$(BUILD)/bms_lane/final/bms_lane.odb $(ICG_LIBS) $(SDC_bms_lane) flow/open.tcl $(FLOW_TOOL_SETTINGS) flow/abstract.tcl,$(LAYOUT_SETTINGS),$(CFG_bms_lane),ROUTING)

$(BUILD)/bms_lane/final/bms_lane.views.sdc: $(BUILD)/bms_lane/final/views.sha
	grep -v set_driving_cell $(SDC_bms_lane) > $@

define lane_view
$(BUILD)/bms_lane/final/bms_lane_$(1).lib: $(BUILD)/bms_lane/final/bms_lane.views.sdc
	FLOW_LEVEL=bms_lane FLOW_STAGE_DIR=$(BUILD)/bms_lane/final FLOW_INPUT=$(BUILD)/bms_lane/final/bms_lane.odb \
	FLOW_SDC=$(BUILD)/bms_lane/final/bms_lane.views.sdc FLOW_CORNERS=$(1) FLOW_CLOCK_TREE=1 FLOW_MACRO_VIEWS= \
	  $$(call layout,flow/abstract.tcl,$(BUILD)/bms_lane/final/abstract_$(1).log)
endef
$(foreach corner,$(LANE_CORNERS),$(eval $(call lane_view,$(corner))))

$(BUILD)/bms_lane/final/bms_lane.lef: $(foreach corner,$(LANE_CORNERS),$(BUILD)/bms_lane/final/bms_lane_$(corner).lib)

# TOP VIEWS
# The same for the top, for chip integration, with each lane by its view of the corner.
TOP_VIEWS := $(BUILD)/bms_top/final/bms_top.lef $(foreach corner,$(LANE_CORNERS),$(BUILD)/bms_top/final/bms_top_$(corner).lib)
LANE_ALL_VIEWS := $(BUILD)/bms_lane/final/bms_lane.lef $(foreach corner,$(LANE_CORNERS),$(BUILD)/bms_lane/final/bms_lane_$(corner).lib)

$(BUILD)/bms_top/final/views.sha: $(BUILD)/bms_top/final/bms_top.odb $(LANE_ALL_VIEWS) $(ICG_LIBS) FORCE
	$(call content_stamp,$(BUILD)/bms_top/final/bms_top.odb $(LANE_ALL_VIEWS) $(ICG_LIBS) $(SDC_bms_top) flow/open.tcl $(FLOW_TOOL_SETTINGS) flow/abstract.tcl,$(LAYOUT_SETTINGS),$(CFG_bms_top),ROUTING)

$(BUILD)/bms_top/final/bms_top.views.sdc: $(BUILD)/bms_top/final/views.sha
	grep -v set_driving_cell $(SDC_bms_top) > $@

define top_view
$(BUILD)/bms_top/final/bms_top_$(1).lib: $(BUILD)/bms_top/final/bms_top.views.sdc
	FLOW_LEVEL=bms_top FLOW_STAGE_DIR=$(BUILD)/bms_top/final FLOW_INPUT=$(BUILD)/bms_top/final/bms_top.odb \
	FLOW_SDC=$(BUILD)/bms_top/final/bms_top.views.sdc FLOW_CORNERS=$(1) FLOW_CLOCK_TREE=1 FLOW_MACRO_VIEWS="$(VIEWS_bms_top)" \
	  $$(call layout,flow/abstract.tcl,$(BUILD)/bms_top/final/abstract_$(1).log)
endef
$(foreach corner,$(LANE_CORNERS),$(eval $(call top_view,$(corner))))

$(BUILD)/bms_top/final/bms_top.lef: $(foreach corner,$(LANE_CORNERS),$(BUILD)/bms_top/final/bms_top_$(corner).lib)

# HAND-OFF
# What chip integration takes: the merged GDS, the abstract and a timing view
# for each corner, the netlists with their parasitics, the constraints with
# their port references resolved, and the clock reports. Their timing is
# checked afresh against sign-off and the flat timing before the list of sums
# is written.
HANDOFF_DIR := $(BUILD)/handoff

$(foreach corner,$(LANE_CORNERS),$(BUILD)/bms_top/final/bms_top_$(corner).spef): $(BUILD)/bms_top/final/bms_top.lef
$(foreach corner,$(LANE_CORNERS),$(BUILD)/bms_lane/final/bms_lane_$(corner).spef): $(BUILD)/bms_lane/final/bms_lane.lef

include mk/handoff.mk

# EQUIVALENCE
# The lane, from its placed netlist in CI, or from its final one
LANE_EQUIVALENCE_STAGE ?= global
LANE_EQUIVALENCE_DIR := $(BUILD)/bms_lane/equivalence$(if $(filter-out global,$(LANE_EQUIVALENCE_STAGE)),_$(LANE_EQUIVALENCE_STAGE))
$(LANE_EQUIVALENCE_DIR)/inputs.sha: $(BUILD)/bms_lane/$(LANE_EQUIVALENCE_STAGE)/bms_lane.odb $(BUILD)/bms_lane/synth/bms_lane.v FORCE
	$(call content_stamp,$(BUILD)/bms_lane/$(LANE_EQUIVALENCE_STAGE)/bms_lane.v $(BUILD)/bms_lane/synth/bms_lane_ref.v tools/equivalence_job.yaml,$(EQUIV_VERSION))

$(LANE_EQUIVALENCE_DIR)/passed: $(LANE_EQUIVALENCE_DIR)/inputs.sha
	$(call check_equivalence,bms_lane,$(BUILD)/bms_lane/$(LANE_EQUIVALENCE_STAGE)/bms_lane.v,$(LANE_EQUIVALENCE_DIR)/run,'clk_core',scan_out)
	touch $@

# The top, from its final netlist, or in CI from its placed one
TOP_CLOCKS := 'clk_core', 'scan_clk'
TOP_EQUIVALENCE_STAGE ?= final
TOP_EQUIVALENCE_DIR := $(BUILD)/bms_top/equivalence_$(TOP_EQUIVALENCE_STAGE)
$(TOP_EQUIVALENCE_DIR)/inputs.sha: $(BUILD)/bms_top/$(TOP_EQUIVALENCE_STAGE)/bms_top.odb $(BUILD)/bms_top/synth/bms_top.v FORCE
	$(call content_stamp,$(BUILD)/bms_top/$(TOP_EQUIVALENCE_STAGE)/bms_top.v $(BUILD)/bms_top/synth/bms_top_ref.v tools/equivalence_job.yaml,$(EQUIV_VERSION))

$(TOP_EQUIVALENCE_DIR)/passed: $(TOP_EQUIVALENCE_DIR)/inputs.sha
	$(call check_equivalence,bms_top,$(BUILD)/bms_top/$(TOP_EQUIVALENCE_STAGE)/bms_top.v,$(TOP_EQUIVALENCE_DIR)/run,$(TOP_CLOCKS),scan_out,$(MACRO_LIBS))
	touch $@

# SHIFT MODE
# Each mode is timed in a session of its own, since the modes hold scan_mode
# and scan_en at opposite values.
define shift_report
$(BUILD)/$(1)/place/summary_shift.rpt: $(BUILD)/$(1)/place/$(1).odb constraints/$(1).shift.sdc flow/report_mode.tcl flow/report.tcl
	FLOW_LEVEL=$(1) FLOW_STAGE_DIR=$(BUILD)/$(1)/place FLOW_INPUT=$(BUILD)/$(1)/place/$(1).odb \
	FLOW_SDC=constraints/$(1).shift.sdc FLOW_MODE=shift FLOW_MACRO_VIEWS="$(VIEWS_$(1))" \
	  $$(call layout,flow/report_mode.tcl,$(BUILD)/$(1)/place/report_shift.log)
endef
$(foreach level,bms_lane bms_top,$(eval $(call shift_report,$(level))))

# CHECKS
define floorplan_check
$(BUILD)/$(1)/place/floorplan_check.txt: $(BUILD)/$(1)/place/$(1).odb scripts/check_floorplan.py $(CFG_$(1))
	python3 scripts/check_floorplan.py --def $(BUILD)/$(1)/place/$(1).def $(addprefix --settings ,$(CFG_$(1))) \
	  $(if $(VARIANT),--limits signoff/$(1)_$(VARIANT).limits.toml) --platform $(PLATFORM_DIR) $(VIEWS_$(1)) \
	  > $$@.next || { cat $$@.next; false; }
	mv $$@.next $$@
endef
$(foreach level,bms_lane bms_top,$(eval $(call floorplan_check,$(level))))

# TARGETS
.PHONY: lane-synth lane-floorplan lane-grid lane-scan lane-global lane-place lane-views lane-equivalence
.PHONY: lane-cts lane-groute lane-route lane-eco lane-final
.PHONY: top-synth top-floorplan top-grid top-scan top-global top-place ci-flow
.PHONY: top-cts top-shift top-groute top-route top-eco top-final
lane-synth: $(BUILD)/bms_lane/synth/bms_lane.v
lane-floorplan: $(BUILD)/bms_lane/floorplan/bms_lane.odb
lane-grid: $(BUILD)/bms_lane/grid/bms_lane.odb
lane-scan: $(BUILD)/bms_lane/scan/bms_lane.odb
lane-global: $(BUILD)/bms_lane/global/bms_lane.odb
lane-place: $(BUILD)/bms_lane/place/bms_lane.odb $(BUILD)/bms_lane/place/floorplan_check.txt \
  $(BUILD)/bms_lane/place/summary_shift.rpt
	cat $(BUILD)/bms_lane/place/summary.rpt $(BUILD)/bms_lane/place/summary_shift.rpt
lane-cts: $(BUILD)/bms_lane/cts/bms_lane.odb
	cat $(BUILD)/bms_lane/cts/summary.rpt $(BUILD)/bms_lane/cts/summary_corners.rpt
lane-groute: $(BUILD)/bms_lane/groute/bms_lane.odb
	cat $(BUILD)/bms_lane/groute/summary.rpt $(BUILD)/bms_lane/groute/summary_corners.rpt
lane-route: $(BUILD)/bms_lane/route/bms_lane.odb
	cat $(BUILD)/bms_lane/route/summary.rpt $(BUILD)/bms_lane/route/summary_corners.rpt
lane-eco: $(BUILD)/bms_lane/eco/bms_lane.odb
	cat $(BUILD)/bms_lane/eco/eco.rpt
lane-final: $(BUILD)/bms_lane/final/bms_lane.gds $(BUILD)/bms_lane/final/bms_lane.png lane-views
lane-views: $(LANE_VIEWS)
lane-equivalence: $(LANE_EQUIVALENCE_DIR)/passed
.PHONY: top-equivalence
top-equivalence: $(TOP_EQUIVALENCE_DIR)/passed
top-synth: $(BUILD)/bms_top/synth/bms_top.v
top-floorplan: $(BUILD)/bms_top/floorplan/bms_top.odb
top-grid: $(BUILD)/bms_top/grid/bms_top.odb
top-scan: $(BUILD)/bms_top/scan/bms_top.odb
top-global: $(BUILD)/bms_top/global/bms_top.odb
top-place: $(BUILD)/bms_top/place/bms_top.odb $(BUILD)/bms_top/place/floorplan_check.txt \
  $(BUILD)/bms_top/place/summary_shift.rpt
	cat $(BUILD)/bms_top/place/summary.rpt $(BUILD)/bms_top/place/summary_shift.rpt
top-cts: $(BUILD)/bms_top/cts/bms_top.odb
	cat $(BUILD)/bms_top/cts/summary.rpt $(BUILD)/bms_top/cts/summary_corners.rpt
top-shift: $(BUILD)/bms_top/shift/bms_top.odb
	grep '^shift clock' $(BUILD)/bms_top/shift/shift.log
top-groute: $(BUILD)/bms_top/groute/bms_top.odb
	cat $(BUILD)/bms_top/groute/summary.rpt $(BUILD)/bms_top/groute/summary_corners.rpt
top-route: $(BUILD)/bms_top/route/bms_top.odb
	cat $(BUILD)/bms_top/route/summary.rpt $(BUILD)/bms_top/route/summary_corners.rpt
top-eco: $(BUILD)/bms_top/eco/bms_top.odb
	cat $(BUILD)/bms_top/eco/eco.rpt
top-final: $(BUILD)/bms_top/final/bms_top.gds $(BUILD)/bms_top/final/bms_top.png

# The lane through global placement with its checks, then its last netlist
# proved against the RTL.
ci-flow: lane-global lane-equivalence

.PHONY: top-views handoff targets signoff
top-views: $(TOP_VIEWS)
handoff: $(HANDOFF_DIR)/SHA256SUMS
	cat $(HANDOFF_COMPARISON) $<

# The size, outline and threshold targets of both levels.
targets: lane-final top-final $(BUILD)/bms_lane/place/bms_lane.odb
	@mkdir -p $(BUILD)/checks
	@python3 scripts/check_targets.py --platform $(PLATFORM_DIR) --lane-placed $(BUILD)/bms_lane/place/bms_lane.def \
	  --lane $(BUILD)/bms_lane/final/bms_lane.def --top $(BUILD)/bms_top/final/bms_top.def \
	  $(addprefix --lef ,$(filter %.lef,$(VIEWS_bms_top))) $(TARGETS_OPTIONS) > $(BUILD)/checks/targets.txt; \
	  status=$$?; cat $(BUILD)/checks/targets.txt; exit $$status

# The cells of each level by the stage that added them.
STAGES_bms_lane := floorplan global place cts groute route
STAGES_bms_top := floorplan global place cts shift groute route eco
LEFS_bms_lane :=
LEFS_bms_top := $(filter %.lef,$(VIEWS_bms_top))

.PHONY: cell-account
cell-account: $(BUILD)/checks/cells_bms_lane.txt $(BUILD)/checks/cells_bms_top.txt
	cat $^

define cell_account
$(BUILD)/checks/cells_$(1).txt: $(foreach stage,$(STAGES_$(1)),$(BUILD)/$(1)/$(stage)/$(1).odb) scripts/cell_account.py
	@mkdir -p $$(@D)
	python3 scripts/cell_account.py --platform $(PLATFORM_DIR) $(addprefix --lef ,$(LEFS_$(1))) --title "$(1)" --units \
	  $(foreach stage,$(STAGES_$(1)),--stage $(stage)=$(BUILD)/$(1)/$(stage)/$(1).def) > $$@.next
	mv $$@.next $$@
endef
$(foreach level,bms_lane bms_top,$(eval $(call cell_account,$(level))))

# Everything from the RTL, the sign-off command on each level and the own checks.
signoff:
	scripts/signoff.sh

include mk/pictures.mk
include mk/sources.mk
include mk/derivative.mk
include tools/eco_variants.mk

# OWN TIMING CHECKS
# Included last, since it reads the final stage's input.
include mk/timing.mk
