# ECO: REVISION 2 ON THE RELEASED TOP
# The release's sources stay as they are. The change is a patch that is applied
# to a copy of them, and its logic is brought into the routed top of the
# release, whose database is the start of every ECO stage.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/rev2.patch
ECO_COPIED := rtl tb model tests designs
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_NAMES))
ECO_START := $(BUILD)/bms_top/final/bms_top.odb

# PATCHED SOURCES
$(ECO_SRC)/inputs.sha: FORCE
	$(call content_stamp,$(ECO_PATCH) scripts/eco_design.py $(sort $(shell find $(ECO_COPIED) -type f ! -path "*/__pycache__/*" ! -path "*/.pytest_cache/*")))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/source && mkdir -p $(ECO_SRC)/source
	tar -cf - --exclude=__pycache__ --exclude=.pytest_cache $(ECO_COPIED) | tar -xf - -C $(ECO_SRC)/source
	patch -d $(ECO_SRC)/source -p1 --batch --no-backup-if-mismatch < $(ECO_PATCH)
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_COPIED))
	mv $(addprefix $(ECO_SRC)/source/,$(ECO_COPIED)) $(ECO_SRC)/
	$(PYTHON_EXE) scripts/eco_design.py --source-dir $(ECO_SRC) --design $(ECO_SRC)/designs/bms_top.json \
	  -o $(ECO_BUILD)/bms_top_eco.json
	touch $@

# SYNTHESIS
# The release's synthesis settings, on the patched RTL.
$(ECO_BUILD)/bms_top/synth/inputs.sha: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$(ECO_RTL) $(SDC_bms_top) tools/synth.tcl $(MACRO_LIBS),$(call SYNTH_SETTINGS,bms_top))

$(ECO_BUILD)/bms_top/synth/bms_top.v: private BUILD := $(ECO_BUILD)
$(ECO_BUILD)/bms_top/synth/bms_top.v: $(ECO_BUILD)/bms_top/synth/inputs.sha
	$(call synthesize,bms_top,$(ECO_RTL),$(SDC_bms_top),bms_lane,$(MACRO_LIBS),$(MACRO_LEFS))
	$(call write_reference,bms_top,$(ECO_RTL),bms_lane,scan_out,$(MACRO_LIBS))

# CHANGED REGISTERS
$(ECO_BUILD)/bms_top/points/points.txt: $(ECO_BUILD)/bms_top/synth/bms_top.v $(BUILD)/bms_top/synth/bms_top.v tools/eco_points_job.yaml
	$(call changed_points,bms_top,$(BUILD)/bms_top/synth/bms_top.v,$(ECO_BUILD)/bms_top/synth/bms_top.v,$(@D),$(TOP_CLOCKS),$(MACRO_LIBS))

# LOGIC PATCH
# The new fan-in of the changed registers, as cells and nets to add to the
# routed database.
ECO_LEFS := $(CELL_LEFS) $(filter %.lef,$(VIEWS_bms_top))
ECO_PATCH_DIR := $(ECO_BUILD)/bms_top/patch

$(ECO_PATCH_DIR)/patch.txt: $(ECO_BUILD)/bms_top/points/points.txt $(ECO_START) scripts/eco_netlist.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/eco_netlist.py $(addprefix --lef ,$(ECO_LEFS)) --released $(BUILD)/bms_top/synth/bms_top.v \
	  --changed $(ECO_BUILD)/bms_top/synth/bms_top.v --points $< --routed $(BUILD)/bms_top/final/bms_top.v \
	  --patch $@.next --report $(@D)/patch.rpt
	mv $@.next $@
	cat $(@D)/patch.rpt

.PHONY: eco-src eco-synth eco-patch
eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO_BUILD)/bms_top/synth/bms_top.v
eco-patch: $(ECO_PATCH_DIR)/patch.txt

# LAYOUT
# The patch is applied to the routed top of the release: new cells in free
# sites, dead gates removed, the touched nets routed again, and fill.
ECO_STAGE := $(ECO_BUILD)/bms_top/eco
ECO_SCRIPTS := flow/eco_logic.tcl scripts/def_nets.py flow/report_corners.tcl eco/release_thin_hold.txt

$(ECO_STAGE)/inputs.sha: $(ECO_PATCH_DIR)/patch.txt $(ECO_START) $(VIEWS_bms_top) $(ICG_LIBS) FORCE
	$(call content_stamp,$(ECO_PATCH_DIR)/patch.txt $(ECO_START) $(VIEWS_bms_top) $(ICG_LIBS) $(SDC_bms_top) \
	  flow/open.tcl $(FLOW_TOOL_SETTINGS) $(ECO_SCRIPTS),$(LAYOUT_SETTINGS) $(TREE_ENV),flow/bms_top.cfg.tcl,ROUTING|TAPS|DETAILED ROUTE|ECO|FUNCTIONAL ECO|FILL)

$(ECO_STAGE)/bms_top.odb: $(ECO_STAGE)/inputs.sha
	FLOW_LEVEL=bms_top FLOW_STAGE_DIR=$(ECO_STAGE) FLOW_INPUT=$(ECO_START) FLOW_SDC=$(SDC_bms_top) \
	FLOW_ECO_PATCH=$(ECO_PATCH_DIR)/patch.txt $(TREE_ENV) FLOW_MACRO_VIEWS="$(VIEWS_bms_top)" \
	  $(call layout,flow/eco_logic.tcl,$(ECO_STAGE)/eco.log)

.PHONY: eco-layout
eco-layout: $(ECO_STAGE)/bms_top.odb
	cat $(ECO_STAGE)/eco.rpt $(ECO_STAGE)/summary_corners.rpt

# GDS AND VIEWS
$(ECO_STAGE)/bms_top.gds: $(ECO_STAGE)/bms_top.odb scripts/merge_gds.py $(GDS_bms_top)
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_STAGE)/bms_top.def --top bms_top \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(CELL_LEFS) $(filter %.lef,$(VIEWS_bms_top))) \
	  $(addprefix --gds ,$(CELL_GDS) $(GDS_bms_top)) $(addprefix --allow-empty ,$(EMPTY_bms_top)) -o $@.next \
	  > $(ECO_STAGE)/gds.log 2>&1 || { tail -5 $(ECO_STAGE)/gds.log; false; }
	mv $@.next $@

$(ECO_STAGE)/bms_top.views.sdc: $(ECO_STAGE)/bms_top.odb
	grep -v set_driving_cell $(SDC_bms_top) > $@

define eco_view
$(ECO_STAGE)/bms_top_$(1).lib: $(ECO_STAGE)/bms_top.views.sdc $(LANE_ALL_VIEWS) flow/abstract.tcl
	FLOW_LEVEL=bms_top FLOW_STAGE_DIR=$(ECO_STAGE) FLOW_INPUT=$(ECO_STAGE)/bms_top.odb \
	FLOW_SDC=$(ECO_STAGE)/bms_top.views.sdc FLOW_CORNERS=$(1) FLOW_CLOCK_TREE=1 FLOW_MACRO_VIEWS="$(VIEWS_bms_top)" \
	  $$(call layout,flow/abstract.tcl,$(ECO_STAGE)/abstract_$(1).log)
endef
$(foreach corner,$(LANE_CORNERS),$(eval $(call eco_view,$(corner))))

ECO_VIEWS := $(foreach corner,$(LANE_CORNERS),$(ECO_STAGE)/bms_top_$(corner).lib)
$(ECO_STAGE)/bms_top.lef: $(ECO_VIEWS)
$(foreach corner,$(LANE_CORNERS),$(ECO_STAGE)/bms_top_$(corner).spef): $(ECO_STAGE)/bms_top.lef

# EQUIVALENCE
# The ECO's netlist against the patched RTL, every point decided.
ECO_EQUIVALENCE_DIR := $(ECO_BUILD)/bms_top/equivalence
$(ECO_EQUIVALENCE_DIR)/inputs.sha: $(ECO_STAGE)/bms_top.odb $(ECO_BUILD)/bms_top/synth/bms_top.v FORCE
	$(call content_stamp,$(ECO_STAGE)/bms_top.v $(ECO_BUILD)/bms_top/synth/bms_top_ref.v tools/equivalence_job.yaml,$(EQUIV_VERSION))

$(ECO_EQUIVALENCE_DIR)/passed: private BUILD := $(ECO_BUILD)
$(ECO_EQUIVALENCE_DIR)/passed: $(ECO_EQUIVALENCE_DIR)/inputs.sha
	$(call check_equivalence,bms_top,$(ECO_STAGE)/bms_top.v,$(ECO_EQUIVALENCE_DIR)/run,$(TOP_CLOCKS),scan_out,$(MACRO_LIBS))
	touch $@

.PHONY: eco eco-equivalence eco-views
eco: $(ECO_STAGE)/bms_top.gds eco-views
	cat $(ECO_STAGE)/eco.rpt $(ECO_STAGE)/summary_corners.rpt
eco-views: $(ECO_STAGE)/bms_top.lef
eco-equivalence: $(ECO_EQUIVALENCE_DIR)/passed

# OWN CHECKS OF THE ECO TOP
# The floorplan and the targets are checked on the ECO's final layout, fill aside.
$(ECO_BUILD)/checks/floorplan_check.txt: $(ECO_STAGE)/bms_top.odb scripts/check_floorplan.py flow/bms_top.cfg.tcl
	@mkdir -p $(@D)
	python3 scripts/check_floorplan.py --def $(ECO_STAGE)/bms_top.def --settings flow/bms_top.cfg.tcl \
	  --platform $(PLATFORM_DIR) $(VIEWS_bms_top) > $@.next || { cat $@.next; false; }
	mv $@.next $@

# Every released net that the ECO did not route again keeps its connections and wiring as
# release 1.1 routed them.
$(ECO_BUILD)/checks/wires.txt: $(ECO_STAGE)/bms_top.odb scripts/def_nets.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/def_nets.py compare --rerouted $(ECO_STAGE)/rerouted.txt \
	  $(BUILD)/bms_top/final/bms_top.def $(ECO_STAGE)/bms_top.def > $@.next || { cat $@.next; false; }
	mv $@.next $@

.PHONY: eco-floorplan eco-targets eco-wires
eco-floorplan: $(ECO_BUILD)/checks/floorplan_check.txt
	cat $<
eco-wires: $(ECO_BUILD)/checks/wires.txt
	cat $<

eco-targets: lane-final $(ECO_STAGE)/bms_top.odb $(BUILD)/bms_lane/place/bms_lane.odb
	@mkdir -p $(ECO_BUILD)/checks
	@python3 scripts/check_targets.py --platform $(PLATFORM_DIR) --lane-placed $(BUILD)/bms_lane/place/bms_lane.def \
	  --lane $(BUILD)/bms_lane/final/bms_lane.def --top $(ECO_STAGE)/bms_top.def \
	  $(addprefix --lef ,$(filter %.lef,$(VIEWS_bms_top))) > $(ECO_BUILD)/checks/targets.txt; \
	  status=$$?; cat $(ECO_BUILD)/checks/targets.txt; exit $$status

# HOLD GUARD LIST
# The release's thinnest hold ends, from the sign-off of release 1.1 (run r12), for the ECO's
# hold guard. The list is committed; this target writes it again from that sign-off's tables.
.PHONY: eco-thin-hold
eco-thin-hold:
	$(PYTHON_EXE) scripts/eco_thin_hold.py --window 0.0025 --run r12 -o eco/release_thin_hold.txt \
	  $(BUILD)/signoff/bms_top/timing/func/FF/sta.tsv $(BUILD)/signoff/bms_top/timing/shift/FF/sta.tsv

# FROZEN LAYOUT
# The released cells that the ECO removed or resized, as exceptions of its sign-off. The file is
# committed, and sign-off fails on any change that it does not list and on a name that it lists
# and the layout does not change.
.PHONY: eco-frozen
eco-frozen: $(ECO_STAGE)/bms_top.odb scripts/eco_frozen.py
	$(PYTHON_EXE) scripts/eco_frozen.py --removed $(ECO_STAGE)/removed.txt --resized $(ECO_STAGE)/resized.txt \
	  -o signoff/bms_top_eco.frozen.toml

# PICTURE OF THE ECO'S TOP
# Drawn as the release's pictures are (mk/pictures.mk), from the ECO's final DEF, with the cells
# that the ECO added (those of its DEF that the release's lacks, fill aside) in a colour of their own.
$(PICTURE_DIR)/eco_cells.txt: $(ECO_STAGE)/bms_top.def $(BUILD)/bms_top/final/bms_top.def mk/eco.mk
	@mkdir -p $(@D)
	for def in $(filter %.def,$^); do awk '/^COMPONENTS /{on=1; next} /^END COMPONENTS/{on=0} on && $$1 == "-" && $$3 !~ /^(FILLER|TAPCELL|DECAP)/ {print $$2}' $$def \
	  | sort > $@.$$(basename $$(dirname $$def)); done
	comm -23 $@.eco $@.final > $@.next
	test -s $@.next || { echo "no cell of the ECO found"; false; }
	mv $@.next $@
	wc -l < $@

doc/images/bms_top_eco_routed.png: $(ECO_STAGE)/bms_top.def $(PICTURE_DIR)/eco_cells.txt flow/picture_views.tcl mk/pictures.mk
	@mkdir -p $(PICTURE_DIR)
	rm -f $(PICTURE_DIR)/bms_top_eco_routed.png $(PICTURE_DIR)/bms_top_eco_routed.small.png
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_INPUT=$(ECO_STAGE)/bms_top.def \
	FLOW_HIGHLIGHT=$(PICTURE_DIR)/eco_cells.txt \
	FLOW_MACRO_VIEWS="$(VIEWS_bms_top)" FLOW_PICTURE=top FLOW_IMAGE=$(PICTURE_DIR)/bms_top_eco_routed.png FLOW_IMAGE_WIDTH=1600 \
	  openroad -no_init -exit flow/picture_views.tcl > $(PICTURE_DIR)/bms_top_eco_routed.log 2>&1 \
	  || { tail -5 $(PICTURE_DIR)/bms_top_eco_routed.log; false; }
	$(PICTURE_TOOL) $(PICTURE_DIR)/bms_top_eco_routed.png -strip -define png:exclude-chunks=date,time -colors $(PICTURE_COLOURS) \
	  PNG8:$(PICTURE_DIR)/bms_top_eco_routed.small.png
	@size=$$(wc -c < $(PICTURE_DIR)/bms_top_eco_routed.small.png); \
	  if [ $$size -gt 400000 ]; then echo "bms_top_eco_routed.png: $$size bytes, over 400000"; exit 1; fi
	cp $(PICTURE_DIR)/bms_top_eco_routed.small.png $@

.PHONY: eco-picture
eco-picture: doc/images/bms_top_eco_routed.png
