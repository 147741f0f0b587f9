BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
CHECK_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 2

.PHONY: check-four-state check-scan-shift check-scan-shift-lane check-scan-shift-chip

# FOUR-STATE RESET
FOUR_STATE_RTL ?= rtl
FOUR_STATE_DIR := $(CHECK_DIR)/four_state
FOUR_STATE_SOURCES = $(FOUR_STATE_RTL)/bms_pkg.sv \
  $(filter-out %/bms_pkg.sv,$(sort $(wildcard $(FOUR_STATE_RTL)/*.sv))) \
  $(sort $(wildcard tb/models/*.sv)) tests/four_state_tb.sv

check-four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	@printf "%s\n" $(FOUR_STATE_SOURCES) > $(FOUR_STATE_DIR)/sources.f
	@start=$$(date +%s.%N); \
	poppy sim -f $(FOUR_STATE_DIR)/sources.f --top four_state_tb --cache $(FOUR_STATE_DIR)/cache \
	  --build-threads $(CHECK_THREADS) --threads $(CHECK_THREADS) > $(FOUR_STATE_DIR)/sim.log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -E "^unknown at" $(FOUR_STATE_DIR)/sim.log | head -5; \
	if [ $$status -eq 0 ] && grep -q "^FOUR-STATE PASS" $(FOUR_STATE_DIR)/sim.log \
	    && ! grep -q "FOUR-STATE FAIL" $(FOUR_STATE_DIR)/sim.log; then \
	  printf "four-state       pass %6.1f s  %s\n" $$seconds "$$(grep -h '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/sim.log)"; \
	else \
	  printf "four-state       FAIL %6.1f s  (%s)\n" $$seconds $(FOUR_STATE_DIR)/sim.log; exit 1; \
	fi

# SCAN SHIFT
# Cell models are written from the Liberty functions of all three flavours.
# Their flops switch 10 ps after the clock, so that a zero-delay clock tree
# cannot race the data. SCAN_CELL_MODELS=kit takes the kit's own RVT models,
# which switch at zero delay, and writes only the LVT and SLVT cells.
SCAN_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))))
SCAN_CELL_MODELS ?= liberty
SCAN_KIT_MODELS := $(if $(filter kit,$(SCAN_CELL_MODELS)),\
  $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)))
SCAN_FLAVOURS := $(if $(filter kit,$(SCAN_CELL_MODELS)),L SL,R L SL)
SCAN_LANE_NETLIST ?= $(BUILD)/bms_lane/place/bms_lane.v
SCAN_TOP_NETLIST ?= $(BUILD)/bms_top/place/bms_top.v
SCAN_MACRO_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv

# $(call scan_shift,name,top,netlists,other sources,clock,held ports,chains)
define scan_shift
	@mkdir -p $(CHECK_DIR)/scan_$(1)
	@for netlist in $(3); do test -f $$netlist || { echo "scan shift $(1): no netlist $$netlist"; exit 1; }; done
	@start=$$(date +%s.%N); \
	$(PYTHON_EXE) tests/scan_shift.py --top $(2) $(addprefix --netlist ,$(3)) $(addprefix --liberty ,$(SCAN_LIBS)) \
	  $(addprefix --flavour ,$(SCAN_FLAVOURS)) --clock $(5) $(addprefix --set ,$(6)) --chains $(7) --cells $(CHECK_DIR)/scan_$(1)/cells.v \
	  --bench $(CHECK_DIR)/scan_$(1)/scan_shift_tb.sv > $(CHECK_DIR)/scan_$(1)/chains.log 2>&1 \
	  || { tail -3 $(CHECK_DIR)/scan_$(1)/chains.log; echo "scan shift $(1): FAIL"; exit 1; }; \
	poppy sim $(3) $(4) $(SCAN_KIT_MODELS) $(CHECK_DIR)/scan_$(1)/cells.v $(CHECK_DIR)/scan_$(1)/scan_shift_tb.sv \
	  --top scan_shift_tb --timescale 1ns/1ps -nospecify --cache $(CHECK_DIR)/scan_$(1)/cache --build-threads $(CHECK_THREADS) --threads $(CHECK_THREADS) \
	  > $(CHECK_DIR)/scan_$(1)/sim.log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -E "^(mismatch|unknown) on" $(CHECK_DIR)/scan_$(1)/sim.log | head -5; \
	grep -E "^chain [0-9]+:" $(CHECK_DIR)/scan_$(1)/chains.log | sed 's/^/  /'; \
	if [ $$status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $(CHECK_DIR)/scan_$(1)/sim.log \
	    && ! grep -q "SCAN SHIFT FAIL" $(CHECK_DIR)/scan_$(1)/sim.log; then \
	  printf "scan shift %-5s pass %6.1f s  %s\n" $(1) $$seconds "$$(grep -h '^SCAN SHIFT PASS' $(CHECK_DIR)/scan_$(1)/sim.log)"; \
	else \
	  printf "scan shift %-5s FAIL %6.1f s  (%s)\n" $(1) $$seconds $(CHECK_DIR)/scan_$(1)/sim.log; exit 1; \
	fi
endef

check-scan-shift-lane:
	$(call scan_shift,lane,bms_lane,$(SCAN_LANE_NETLIST),,clk_core,scan_mode=1 scan_en=1,0-3)

# The chip run places the lane netlist in every lane, so all 36 chains shift
# from scan_clk with clk_core held low.
check-scan-shift-chip:
	$(call scan_shift,chip,bms_top,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST),$(SCAN_MACRO_MODELS),scan_clk,\
	  clk_core=0 scan_mode=1 scan_en=1,0-35)

check-scan-shift: check-scan-shift-lane check-scan-shift-chip
