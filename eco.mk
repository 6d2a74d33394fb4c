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
ECO_BASE_FILES := $(addprefix $(ECO_BASE)/,1_synth.v synth_registers.tsv 8_finish.odb final.def)
ECO_SETTINGS := flow/$(ECO_LEVEL).tcl flow/$(ECO_LEVEL)_back.tcl
ECO_SCRIPTS := flow/platform.tcl flow/query.tcl flow/timing.tcl flow/corners.tcl flow/modes.tcl \
  flow/summary.tcl $(ECO_SETTINGS) $(BACK_HOOK)

include tools/eco.mk

# the stages' environment: the released lane's settings, the ECO's constraints
# and build folder
ECO_ENV = LEVEL=$(ECO_LEVEL) DESIGN_TOP=$(ECO_LEVEL) BUILD_DIR=$(ECO_B) RESULTS_DIR=$(ECO_B) \
  REPORTS_DIR=$(ECO_B)/reports SETTINGS=flow/$(ECO_LEVEL).tcl BACK_SETTINGS=flow/$(ECO_LEVEL)_back.tcl \
  SDC_FILE=$(ECO_SDC) SHIFT_SDC_FILE=$(ECO_SHIFT_SDC) PORT_DRIVERS_SDC=$(ECO_PORT_DRIVERS_SDC) \
  ECO_BASE=$(ECO_BASE) ECO_CONES=$(ECO_CONES) FINAL_STAGE=9_eco

.PHONY: eco_lane eco_synth eco_changes eco_patch eco_route eco_finish eco_views eco_gds eco_except

eco_lane: $(ECO_B)/final.gds $(ECO_V)/$(ECO_LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_V)/$(ECO_LEVEL)_$(corner).lib)
eco_synth: $(ECO_B)/1_synth.v

define eco_sum
	@mkdir -p $(@D) $(ECO_B)/logs $(ECO_B)/reports
	@{ sha256sum $(1); echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(ECO_B)/rtl.f: eco_src FORCE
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

# changed points and their cones in the new netlist
ECO_CONES := $(ECO_B)/changes/cones.tcl
ECO_CONES_OPTIONS = --top $(ECO_LEVEL) --new $(ECO_B)/1_synth.v --old-registers $(ECO_BASE)/synth_registers.tsv \
  --new-registers $(ECO_B)/synth_registers.tsv --lef $(CELL_LEFS) $(MACRO_LEFS)

$(ECO_B)/changes.sum: $(ECO_B)/1_synth.v FORCE
	@for file in $(ECO_BASE_FILES); do \
	  test -f $$file || { echo "eco: no $$file; make views gds LEVEL=$(ECO_LEVEL) builds the released lane"; exit 1; }; \
	done
	$(call eco_sum,$(ECO_B)/1_synth.v $(ECO_B)/synth_registers.tsv $(ECO_BASE)/1_synth.v $(ECO_BASE)/synth_registers.tsv \
	  scripts/eco_cones.py tools/eco.mk tools/eco_points.py, $(LIB_FILES) $(MACRO_LIBS) $(EQUIV_CLOCKS) threads $(THREADS))

$(ECO_CONES): $(ECO_B)/changes.sum
	@mkdir -p $(ECO_B)/changes/in
	python3 scripts/eco_cones.py cut $(ECO_CONES_OPTIONS) --old $(ECO_BASE)/1_synth.v \
	  --out-old $(ECO_B)/changes/in/released.v --out-new $(ECO_B)/changes/in/patched.v
	$(call eco_equivalence,in/released.v,in/patched.v,$(realpath $(ECO_B))/logs/changes.log,$(ECO_B)/changes/points.txt)
	python3 scripts/eco_cones.py cones $(ECO_CONES_OPTIONS) --points $(ECO_B)/changes/points.txt \
	  --out $@ --summary $(ECO_B)/changes/cones.json

eco_changes: $(ECO_CONES)

# the cones copied into the released layout, new cells placed
$(ECO_B)/9_1_patch.sum: $(ECO_CONES) FORCE
	$(call eco_sum,$(ECO_CONES) $(ECO_BASE)/8_finish.odb flow/eco_patch.tcl $(ECO_SCRIPTS), threads $(THREADS))

$(ECO_B)/9_1_patch.odb: $(ECO_B)/9_1_patch.sum
	$(ECO_ENV) $(call run_layout,flow/eco_patch.tcl,$(ECO_B)/logs/9_1_patch.log)

eco_patch: $(ECO_B)/9_1_patch.odb

# the changed nets routed again
$(ECO_B)/9_2_route.sum: $(ECO_B)/9_1_patch.odb FORCE
	$(call eco_sum,$(ECO_B)/9_1_patch.def $(ECO_B)/9_1_patch_nets.txt flow/eco_route.tcl scripts/eco_splice.py $(ECO_SCRIPTS), \
	  threads $(THREADS))

$(ECO_B)/9_2_route.def: $(ECO_B)/9_2_route.sum
	$(ECO_ENV) $(call run_layout,flow/eco_route.tcl,$(ECO_B)/logs/9_2_route.log)
	python3 scripts/eco_splice.py --patched $(ECO_B)/9_1_patch.def --routed $(ECO_B)/9_2_scratch.def \
	  --nets $(ECO_B)/9_2_route_nets.txt --out $@

eco_route: $(ECO_B)/9_2_route.def

# checks, chain lengths, hand-off netlist and parasitics of the three corners
$(ECO_B)/9_eco.sum: $(ECO_B)/9_2_route.def FORCE
	$(call eco_sum,$(ECO_B)/9_2_route.def $(ECO_CONES) flow/eco_finish.tcl $(ECO_SCRIPTS) $(ECO_SDC) $(ECO_SHIFT_SDC) $(ECO_PORT_DRIVERS_SDC), \
	  threads $(THREADS))

$(ECO_B)/9_eco.odb: $(ECO_B)/9_eco.sum
	$(ECO_ENV) $(call run_layout,flow/eco_finish.tcl,$(ECO_B)/logs/9_eco.log)

eco_finish: $(ECO_B)/9_eco.odb

# hand-off copies, GDS and views, as for the released lane
$(ECO_B)/final.def: $(ECO_B)/9_eco.odb
	cp $(ECO_B)/9_eco.def $@
	cp $(ECO_B)/9_eco.v $(ECO_B)/final.v
	for corner in $(VIEW_CORNERS); do cp $(ECO_B)/9_eco_$$corner.spef $(ECO_B)/final_$$corner.spef; done

$(ECO_B)/final.gds: $(ECO_B)/final.def flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_path=$< -rd gds_path=$@ > $(ECO_B)/logs/gds.log 2>&1

$(ECO_V)/$(ECO_LEVEL).lef $(ECO_V)/$(ECO_LEVEL)_slow.lib &: $(ECO_B)/9_eco.odb flow/views.tcl
	$(ECO_ENV) VIEW_CORNER=slow $(call run_layout,flow/views.tcl,$(ECO_B)/logs/views_slow.log)

$(ECO_V)/$(ECO_LEVEL)_fast.lib $(ECO_V)/$(ECO_LEVEL)_typ.lib: $(ECO_V)/$(ECO_LEVEL)_%.lib: $(ECO_B)/9_eco.odb flow/views.tcl
	$(ECO_ENV) VIEW_CORNER=$* $(call run_layout,flow/views.tcl,$(ECO_B)/logs/views_$*.log)

eco_gds: $(ECO_B)/final.gds
eco_views: $(ECO_V)/$(ECO_LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_V)/$(ECO_LEVEL)_$(corner).lib)

# the [frozen] exceptions of the lane's sign-off configuration, from this build
eco_except: $(ECO_B)/9_eco.odb
	python3 scripts/eco_except.py --build $(ECO_B) --base $(ECO_BASE) --config signoff/$(ECO_LEVEL)_eco.toml

# the released lane's own checks on the ECO'd netlist and layout
.PHONY: eco_scan_shift eco_gray_report

eco_scan_shift: $(ECO_B)/final.def
	BUILD_DIR=$(ECO_B) scripts/scan_shift.sh $(ECO_B)/final.v

eco_gray_report: $(ECO_B)/9_eco.odb
	GRAY_STAGE=9_eco GRAY_WORK=$(ECO_B)/gray scripts/gray_report.sh $(ECO_B)

# the top of release 1.0 around the ECO'd lane. The lane keeps its ports, so
# the top's released database is timed again with the ECO'd lane's views and,
# with no miss, written as it stands; its parasitics and stitch log are those
# of 1.0, and the GDS is merged again with the ECO'd lane
ECO_TOP := build/bissau_cts_eco
ECO_TOP_FROM := build/bissau_cts
ECO_TOP_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(ECO_V)/$(ECO_LEVEL).lef
ECO_TOP_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(ECO_V)/$(ECO_LEVEL)_slow.lib
ECO_TOP_ENV = LEVEL=bissau_cts DESIGN_TOP=bissau_cts BUILD_DIR=$(ECO_TOP) RESULTS_DIR=$(ECO_TOP) \
  REPORTS_DIR=$(ECO_TOP)/reports SETTINGS=flow/bissau_cts.tcl BACK_SETTINGS=flow/bissau_cts_back.tcl \
  SDC_FILE=constraints/bissau_cts_func.sdc SHIFT_SDC_FILE=constraints/bissau_cts_shift.sdc \
  MACRO_LEFS="$(ECO_TOP_LEFS)" MACRO_LIBS="$(ECO_TOP_LIBS)" ECO_TOP_FROM=$(ECO_TOP_FROM) FINAL_STAGE=9_eco

.PHONY: eco_top

eco_top: $(ECO_TOP)/final.gds

$(ECO_TOP)/9_eco.sum: $(ECO_V)/$(ECO_LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_V)/$(ECO_LEVEL)_$(corner).lib) FORCE
	@for file in $(ECO_TOP_FROM)/9_eco.odb $(ECO_TOP_FROM)/final.def; do \
	  test -f $$file || { echo "eco: no $$file; make views gds LEVEL=bissau_cts builds the released top"; exit 1; }; \
	done
	$(call eco_sum,$(ECO_TOP_FROM)/9_eco.odb $(foreach corner,$(VIEW_CORNERS),$(ECO_TOP_FROM)/9_eco_$(corner).spef \
	  $(ECO_V)/$(ECO_LEVEL)_$(corner).lib) $(ECO_V)/$(ECO_LEVEL).lef flow/eco_top.tcl flow/bissau_cts.tcl flow/bissau_cts_back.tcl \
	  constraints/bissau_cts_func.sdc constraints/bissau_cts_shift.sdc $(ECO_SCRIPTS), threads $(THREADS))

$(ECO_TOP)/9_eco.odb: $(ECO_TOP)/9_eco.sum
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	$(PYTHON) scripts/eco_same_pins.py build/$(ECO_LEVEL)/views/$(ECO_LEVEL).lef $(ECO_V)/$(ECO_LEVEL).lef
	$(ECO_TOP_ENV) $(call run_layout,flow/eco_top.tcl,$(ECO_TOP)/logs/9_eco.log)

$(ECO_TOP)/final.def: $(ECO_TOP)/9_eco.odb
	cp $(ECO_TOP)/9_eco.v $(ECO_TOP)/final.v
	for corner in $(VIEW_CORNERS); do cp $(ECO_TOP_FROM)/9_eco_$$corner.spef $(ECO_TOP)/final_$$corner.spef; done
	cp $(ECO_TOP_FROM)/logs/5_place.log $(ECO_TOP)/logs/5_place.log
	cp $(ECO_TOP)/9_eco.def $@

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def flow/gds.py $(ECO_B)/final.gds
	MACRO_LEFS="$(ECO_TOP_LEFS)" BLOCK_GDS="$(ECO_B)/final.gds" \
	  $(KLAYOUT) -zz -r flow/gds.py -rd def_path=$< -rd gds_path=$@ > $(ECO_TOP)/logs/gds.log 2>&1

# the ECO'd lane with the ECO's cells highlighted
ECO_PICTURE_CELLS := eco_* u_link.boundary_count* u_link.release_phase* u_link.release_seen* \
  u_link.relink_wait* u_link.u_elastic_buffer.decided* u_link.u_elastic_buffer.missed*

.PHONY: eco_picture

eco_picture: doc/images/cts_lane_eco.png

doc/images/cts_lane_eco.png: $(ECO_B)/final.def flow/eco_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PICTURE_DEF=$< PICTURE_HIGHLIGHT="$(ECO_PICTURE_CELLS)" \
	  MACRO_LEFS="$(foreach macro,$(cts_lane_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco_picture.tcl > $(ECO_B)/logs/eco_picture.log 2>&1
