# VERSIONS
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)

# LIBRARIES
# Every flavour at SS, RVT first so that it gives the units.
SS_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))

# SYNTHESIS
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE_bms_lane ?= 0.12
SYNTH_LEAK_PRICE_bms_top ?= 0.12
SYNTH_SETTINGS = $(SYNTH_VERSION) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE_$(1)) $(THREADS)

# $(call synthesize,level,rtl,sdc,black boxes,macro libs,macro lefs)
define synthesize
	rm -rf $(BUILD)/$(1)/synth/stages
	SYNTH_TOP=$(1) SYNTH_OUT_DIR=$(BUILD)/$(1)/synth SYNTH_THREADS=$(THREADS) \
	SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_BLACKBOXES="$(4)" SYNTH_MACRO_LIBS="$(5)" \
	SYNTH_MACRO_LEFS="$(6)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE_$(1)) \
	  gatesyn tools/synth.tcl > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/synth/synth.log; false; }
	grep -E 'FLOW-04[0-2]' $(BUILD)/$(1)/synth/synth.log | cut -c1-200
	awk -f tools/cell_summary.awk $(BUILD)/$(1)/synth/cell_usage.rpt | tee $(BUILD)/$(1)/synth/summary.txt
endef

# $(call write_reference,level,rtl,black boxes,removed ports,macro libs)
define write_reference
	gatesyn ref --top $(1) $(addprefix --lib ,$(SS_LIBS) $(5)) $(addprefix --blackbox ,$(3)) \
	  $(addprefix --remove-port ,$(4)) --findings $(BUILD)/$(1)/synth/ref_findings.txt \
	  -o $(BUILD)/$(1)/synth/$(1)_ref.v $(2) > $(BUILD)/$(1)/synth/ref.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/synth/ref.log; false; }
endef

# LAYOUT
# A constraint that finds no object is only a warning to the timer, so the log
# is searched for them and the stage fails.
LAYOUT_SETTINGS = $(LAYOUT_VERSION) $(THREADS) $(FLOW_CHECKS)

# Commands and options that only this router knows, sourced by every layout
# session after its design is read.
export FLOW_TOOL_SETTINGS := tools/layout_settings.tcl

# $(call layout,script,log)
define layout
	laypnr -exit $(1) > $(2) 2>&1 || { grep -E '^\[ERROR|^Error|check failed' $(2) | head -20; tail -5 $(2); false; }
	! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(2)
endef

# EQUIVALENCE
# The checker refuses inputs in its working folder and paths through links, so
# it runs in the real folder with its inputs one level below.
# The control rule, which looks for pulses on clocks and resets, holds only
# for a design with one clock.
# A point left undecided is never a pass, so the report must also show the
# verdict and no open compare point.
# $(call check_equivalence,level,netlist,folder,clocks,removed port,macro libs)
define check_equivalence
	rm -rf $(3) && mkdir -p $(3)/in
	cp $(BUILD)/$(1)/synth/$(1)_ref.v $(3)/in/ref.v
	cp $(BUILD)/$(1)/synth/$(1)_ref.v.boxes $(3)/in/ref.v.boxes
	cp -r $(BUILD)/$(1)/synth/stages $(3)/in/stages
	perl -0pe 's/(module \w+ \([^;]*?)\b$(5),\s*/$$1/; s/,\s*$(5)\);/);/;' \
	  -e 's/^(\s*)output (\[\d+:\d+\] )?$(5);/$$1wire $$2$(5);/m' $(2) > $(3)/in/net.v
	sed -e 's|@TOP@|$(1)|g' -e "s|@CLOCKS@|$(4)|g" -e 's|@THREADS@|$(THREADS)|g' \
	  -e 's|@CONTROL_RULE@|$(if $(word 2,$(4)),off,on)|' \
	  -e "s|@LIBS@|$(foreach lib,$(SS_LIBS) $(6),'$(lib)',)|; s|,\]|]|" tools/equivalence_job.yaml > $(3)/job.yaml
	cd $$(realpath $(3)) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -20 eqcheck.log; false; }
	grep -q '"verdict":"EQUIVALENT"' $(3)/eqcheck.json && ! grep -q '"open":[1-9]' $(3)/eqcheck.json
	tail -3 $(3)/eqcheck.log
endef

# CHANGED REGISTERS OF AN ECO
# The released and the changed synthesized netlists are compared register by
# register. Only a verdict of not equivalent, with every difference listed and
# each a register's data input, gives the list.
# $(call changed_points,level,released netlist,changed netlist,folder,clocks,macro libs)
define changed_points
	rm -rf $(4) && mkdir -p $(4)/in
	cp $(2) $(4)/in/released.v
	cp $(3) $(4)/in/changed.v
	cp $(dir $(2))$(1)_ref.v.boxes $(4)/in/boxes.v
	sed -e 's|@TOP@|$(1)|g' -e "s|@CLOCKS@|$(5)|g" -e 's|@THREADS@|$(THREADS)|g' \
	  -e "s|@LIBS@|$(foreach lib,$(SS_LIBS) $(6),'$(lib)',)|; s|,\]|]|" tools/eco_points_job.yaml > $(4)/job.yaml
	cd $$(realpath $(4)) && { eqcheck --config job.yaml > eqcheck.log 2>&1; test $$? -eq 1; } \
	  || { tail -20 $(4)/eqcheck.log; echo "the netlists must differ, with a verdict"; false; }
	python3 -c 'import json, sys; \
	  report = json.load(open(sys.argv[1])); comparison = report["comparison"]; \
	  points = [item["candidate"] for item in comparison["differences"]]; \
	  assert report["verdict"] == "NOT-EQUIVALENT", report["verdict"]; \
	  assert not comparison["differences_truncated"], "the list of differences is cut short"; \
	  assert points and len(points) == comparison["differences_found"], "differences not all listed"; \
	  open(sys.argv[2], "w").write("".join(point + "\n" for point in points))' $(4)/eqcheck.json $(4)/points.txt
	grep -E 'Verdict|differ, with' $(4)/eqcheck.log | cut -c1-200
endef

