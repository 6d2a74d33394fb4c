LEVEL ?= cts_lane
THREADS ?= 8
# the layout is built to the fast grade's constraints and judged at both
# (constraints/grades.tcl)
GRADE ?= fast
RTL_DIR ?= rtl
SETTINGS ?= flow/$(LEVEL).tcl
SDC_FILE ?= constraints/$(LEVEL)_func.sdc
PORT_DRIVERS_SDC ?= $(wildcard constraints/port_drivers.sdc)
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
OPENROAD ?= openroad

BUILD_DIR := build/$(LEVEL)
B := $(BUILD_DIR)

# kit, slow corner
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS := LVT RVT SLVT
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
LIB_FILES := $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# DFFHQx4 and the falling-edge flops have no scan twin, and scan flops come in by the scan step
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

# levels
cts_lane_MACROS := fakeregfile_128x64 fakeregfile_64x64
cts_lane_BLACK_BOXES :=
bissau_cts_MACROS := fakeram_256x64
bissau_cts_BLACK_BOXES := cts_lane
BLACK_BOXES := $($(LEVEL)_BLACK_BOXES)
# a hardened block is read from the views of its finished layout
BLOCK_LEFS := $(foreach block,$(BLACK_BOXES),build/$(block)/views/$(block).lef)
BLOCK_LIBS := $(foreach block,$(BLACK_BOXES),build/$(block)/views/$(block)_slow.lib)
MACRO_LEFS := $(foreach macro,$($(LEVEL)_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(BLOCK_LEFS)
MACRO_LIBS := $(foreach macro,$($(LEVEL)_MACROS),$(LIB_DIR)/$(macro).lib) $(BLOCK_LIBS)
KEEP_MODULES := cts_sync cts_reset_sync cts_clock_gate cts_clock_mux
cts_lane_PICTURE_HEIGHT := 600
bissau_cts_PICTURE_HEIGHT := 300
PICTURE_HEIGHT ?= $($(LEVEL)_PICTURE_HEIGHT)

include tools/tools.mk

export GRADE LEVEL THREADS SETTINGS SDC_FILE PORT_DRIVERS_SDC PLATFORM_DIR BUILD_DIR
export DESIGN_TOP := $(LEVEL)
export TECH_LEF CELL_LEFS LIB_FILES MACRO_LEFS MACRO_LIBS DONT_USE_CELLS BLACK_BOXES KEEP_MODULES SYNTH_EFFORT
export SDC_HELPER_DIR := /opt/signoff
export RTL_LIST := $(B)/rtl.f
export RESULTS_DIR := $(B)
export REPORTS_DIR := $(B)/reports
export OUTPUT_NETLIST := $(B)/1_synth.v

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.PHONY: synth floorplan power_grid scan place ci-place picture abstract ir_estimate clean FORCE

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
power_grid: $(B)/3_power_grid.odb
scan: $(B)/4_scan.odb
place: $(B)/5_place.odb
abstract: $(B)/$(LEVEL).lef
picture: doc/images/$(LEVEL)_placed.png

ci-place: $(B)/5_place.odb
	$(call run_layout,flow/check_place.tcl,$(B)/logs/check_place.log)
	@cat $(B)/reports/check_place.txt

# Each stage is redone when the checksum of its inputs changes. A checksum file is
# rewritten only then, so a touched but unchanged input costs nothing.
define record_sum
	@mkdir -p $(@D) $(B)/logs $(B)/reports
	@{ sha256sum $(1); echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

LAYOUT_SCRIPTS := flow/platform.tcl flow/query.tcl flow/timing.tcl flow/port_budgets.tcl $(SETTINGS) $(SDC_FILE) $(PORT_DRIVERS_SDC) constraints/grades.tcl

$(B)/rtl.f: FORCE
	@mkdir -p $(@D)
	@tclsh flow/rtl_files.tcl $(RTL_DIR) $(LEVEL) $(BLACK_BOXES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(B)/1_synth.sum: $(B)/rtl.f $(BLOCK_LIBS) FORCE
	$(call record_sum,$$(cat $(B)/rtl.f) $(B)/rtl.f tools/synth.tcl $(SDC_FILE) $(PORT_DRIVERS_SDC) constraints/grades.tcl $(BLOCK_LIBS), \
	  grade $(GRADE) $(LIB_FILES) $(MACRO_LIBS) $(DONT_USE_CELLS) $(KEEP_MODULES) $(SYNTH_EFFORT))

$(B)/1_synth.v: $(B)/1_synth.sum
	$(call run_synth,$(B)/logs/1_synth.log)

$(B)/2_floorplan.sum: $(B)/1_synth.v $(BLOCK_LEFS) FORCE
	$(call record_sum,$(B)/1_synth.v flow/floorplan.tcl $(LAYOUT_SCRIPTS) $(BLOCK_LEFS) $(BLOCK_LIBS), threads $(THREADS))

$(B)/2_floorplan.odb: $(B)/2_floorplan.sum
	$(call run_layout,flow/floorplan.tcl,$(B)/logs/2_floorplan.log)

$(B)/3_power_grid.sum: $(B)/2_floorplan.odb FORCE
	$(call record_sum,$(B)/2_floorplan.odb flow/power_grid.tcl $(LAYOUT_SCRIPTS), threads $(THREADS))

$(B)/3_power_grid.odb: $(B)/3_power_grid.sum
	$(call run_layout,flow/power_grid.tcl,$(B)/logs/3_power_grid.log)

$(B)/4_scan.sum: $(B)/3_power_grid.odb FORCE
	$(call record_sum,$(B)/3_power_grid.odb flow/scan.tcl $(LAYOUT_SCRIPTS), threads $(THREADS))

$(B)/4_scan.odb: $(B)/4_scan.sum
	$(call run_layout,flow/scan.tcl,$(B)/logs/4_scan.log)

$(B)/5_place.sum: $(B)/4_scan.odb FORCE
	$(call record_sum,$(B)/4_scan.odb flow/place.tcl flow/pins.tcl flow/scan_stitch.tcl flow/spares.tcl $(LAYOUT_SCRIPTS), threads $(THREADS))

$(B)/5_place.odb: $(B)/5_place.sum
	$(call run_layout,flow/place.tcl,$(B)/logs/5_place.log)

$(B)/6_abstract.sum: $(B)/5_place.odb FORCE
	$(call record_sum,$(B)/5_place.odb flow/abstract.tcl $(LAYOUT_SCRIPTS))

$(B)/$(LEVEL).lef: $(B)/6_abstract.sum
	$(call run_layout,flow/abstract.tcl,$(B)/logs/6_abstract.log)

# a hardened block is brought up to date by its own make, with none of this
# level's settings, since make passes its variables down
$(BLOCK_LEFS) $(BLOCK_LIBS) &: FORCE
	$(MAKE) --no-print-directory views gds LEVEL=$(notdir $(patsubst %/,%,$(dir $(@D)))) \
	  SETTINGS=flow/$(notdir $(patsubst %/,%,$(dir $(@D)))).tcl \
	  SDC_FILE=constraints/$(notdir $(patsubst %/,%,$(dir $(@D))))_func.sdc \
	  SHIFT_SDC_FILE=constraints/$(notdir $(patsubst %/,%,$(dir $(@D))))_shift.sdc \
	  BACK_SETTINGS=flow/$(notdir $(patsubst %/,%,$(dir $(@D))))_back.tcl \
	  FINAL_STAGE=$($(notdir $(patsubst %/,%,$(dir $(@D))))_FINAL_STAGE)

doc/images/$(LEVEL)_placed.png: $(B)/5_place.odb flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PICTURE_HEIGHT=$(PICTURE_HEIGHT) $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(B)/logs/picture.log 2>&1

# static drop of the grid stage, with the macros' and blocks' power from an
# earlier workload run. The open OpenROAD runs it, since it spreads a block's
# current over its pins as sign-off does (tools/README.rst)
IR_POWER ?= build/signoff/$(LEVEL)/power/instances.tsv
IR_BLOCK_MW ?= 39.8

ir_estimate: $(B)/3_power_grid.odb
	@mkdir -p $(B)/ir_estimate
	IR_DEF=$(B)/3_power_grid.def IR_POWER=$(IR_POWER) IR_BLOCK_MW=$(IR_BLOCK_MW) IR_BLOCKS="$(BLACK_BOXES)" \
	  IR_OUT=$(B)/ir_estimate $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/ir_estimate.tcl \
	  > $(B)/logs/ir_estimate.log 2>&1
	@grep -E "^(Net|Percentage drop)" $(B)/logs/ir_estimate.log

clean:
	rm -rf $(B)

-include ci.mk

include flow/back.mk
include spares.mk
-include signoff.mk
include handoff.mk
