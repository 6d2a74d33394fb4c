# release 1.1: the late-lane ECO on the released layouts of release 1.0.
# The frozen RTL, benches and scripts stay as they are. The ECO's changes
# are patches that are applied to a copy of the tree in build/eco/src.
ECO_NAME := late_lane
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_TREE := rtl tb tests scripts model designs constraints
ECO_SRC := build/eco/src

.PHONY: eco_src

# the copy is renewed only where a file's content changes
eco_src:
	@rm -rf build/eco/src.new
	@mkdir -p build/eco/src.new
	@cp -r $(ECO_TREE) build/eco/src.new/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d build/eco/src.new < $$patch || { echo "eco_src: $$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(ECO_SRC)
	@rsync -a --checksum --delete build/eco/src.new/ $(ECO_SRC)/
	@rm -rf build/eco/src.new
	@echo "eco_src: $(ECO_SRC) from $(ECO_PATCHES)"

# the lane's ECO. It starts from the released lane in build/cts_lane, which
# `make views gds LEVEL=cts_lane` keeps current; those files are read by
# checksum only, so that no target here rebuilds the released lane.
ECO_LEVEL := cts_lane
ECO_BASE := build/$(ECO_LEVEL)
ECO_B := build/$(ECO_LEVEL)_eco
ECO_V := $(ECO_B)/views
ECO_SDC := $(ECO_SRC)/constraints/$(ECO_LEVEL)_func.sdc
ECO_SHIFT_SDC := $(ECO_SRC)/constraints/$(ECO_LEVEL)_shift.sdc
ECO_PORT_DRIVERS_SDC := $(ECO_SRC)/constraints/port_drivers.sdc
ECO_BASE_FILES := $(addprefix $(ECO_BASE)/,8_finish.odb 1_synth.v synth_registers.tsv final.def)
ECO_SETTINGS := flow/$(ECO_LEVEL).tcl flow/$(ECO_LEVEL)_back.tcl
ECO_SCRIPTS := flow/platform.tcl flow/query.tcl flow/timing.tcl flow/corners.tcl flow/modes.tcl \
  flow/summary.tcl $(ECO_SETTINGS) $(BACK_HOOK)

include tools/eco.mk

# the stages' environment: the released lane's settings, the ECO's constraints
# and build folder
ECO_ENV = LEVEL=$(ECO_LEVEL) DESIGN_TOP=$(ECO_LEVEL) BUILD_DIR=$(ECO_B) RESULTS_DIR=$(ECO_B) \
  REPORTS_DIR=$(ECO_B)/reports SETTINGS=flow/$(ECO_LEVEL).tcl BACK_SETTINGS=flow/$(ECO_LEVEL)_back.tcl \
  SDC_FILE=$(ECO_SDC) SHIFT_SDC_FILE=$(ECO_SHIFT_SDC) PORT_DRIVERS_SDC=$(ECO_PORT_DRIVERS_SDC) \
  ECO_BASE=$(ECO_BASE) FINAL_STAGE=9_eco

.PHONY: eco_lane eco_synth eco_changes eco_patch eco_place eco_route eco_finish eco_views eco_gds

eco_lane: $(ECO_B)/final.gds $(ECO_V)/$(ECO_LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_V)/$(ECO_LEVEL)_$(corner).lib)
eco_synth: $(ECO_B)/1_synth.v

define eco_sum
	@mkdir -p $(@D) $(ECO_B)/logs $(ECO_B)/reports
	@{ sha256sum $(1); echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(ECO_B)/rtl.f: FORCE
	@test -d $(ECO_SRC)/rtl || { echo "eco: no $(ECO_SRC), run make eco_src"; exit 1; }
	@mkdir -p $(@D)
	@tclsh flow/rtl_files.tcl $(ECO_SRC)/rtl $(ECO_LEVEL) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# synthesis of the patched RTL with the released script and settings
$(ECO_B)/1_synth.sum: $(ECO_B)/rtl.f FORCE
	$(call eco_sum,$$(cat $(ECO_B)/rtl.f) $(ECO_B)/rtl.f tools/synth.tcl $(ECO_SDC) $(ECO_PORT_DRIVERS_SDC), \
	  $(LIB_FILES) $(MACRO_LIBS) $(DONT_USE_CELLS) $(KEEP_MODULES) $(SYNTH_EFFORT))

$(ECO_B)/1_synth.v: $(ECO_B)/1_synth.sum
	RTL_LIST=$(ECO_B)/rtl.f RESULTS_DIR=$(ECO_B) REPORTS_DIR=$(ECO_B)/reports OUTPUT_NETLIST=$@ \
	  SDC_FILE=$(ECO_SDC) PORT_DRIVERS_SDC=$(ECO_PORT_DRIVERS_SDC) DESIGN_TOP=$(ECO_LEVEL) \
	  $(call run_synth,$(ECO_B)/logs/1_synth.log)
