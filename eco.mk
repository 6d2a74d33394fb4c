# Release 1.3: the self-relink change, made in the metal layers alone on the
# spare pool of the release 1.2 lane. The RTL, benches and scripts of 1.2 stay
# as they are; the change's RTL and test changes are patches that are applied
# to a copy of the tree in build/eco/src.
ECO_NAME := self_relink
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

ECO_LEVEL := cts_lane
ECO_BASE := build/$(ECO_LEVEL)
ECO_B := build/$(ECO_LEVEL)_eco
ECO_V := $(ECO_B)/views
ECO_SDC := constraints/$(ECO_LEVEL)_func.sdc
ECO_SHIFT_SDC := constraints/$(ECO_LEVEL)_shift.sdc
ECO_PORT_DRIVERS_SDC := constraints/port_drivers.sdc

define eco_sum
	@mkdir -p $(@D) $(ECO_B)/logs $(ECO_B)/reports
	@{ sha256sum $(1); echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: eco_synth

eco_synth: $(ECO_B)/1_synth.v

$(ECO_B)/rtl.f: eco_src FORCE
	@mkdir -p $(@D)
	@tclsh flow/rtl_files.tcl $(ECO_SRC)/rtl $(ECO_LEVEL) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# synthesis of the patched RTL with the script and settings of 1.2: the
# reference of the sign-off equivalence check
$(ECO_B)/1_synth.sum: $(ECO_B)/rtl.f FORCE
	$(call eco_sum,$$(cat $(ECO_B)/rtl.f) $(ECO_B)/rtl.f tools/synth.tcl $(ECO_SDC) $(ECO_PORT_DRIVERS_SDC), \
	  $(LIB_FILES) $(MACRO_LIBS) $(DONT_USE_CELLS) $(KEEP_MODULES) $(SYNTH_EFFORT))

$(ECO_B)/1_synth.v: $(ECO_B)/1_synth.sum
	RTL_LIST=$(ECO_B)/rtl.f RESULTS_DIR=$(ECO_B) REPORTS_DIR=$(ECO_B)/reports OUTPUT_NETLIST=$@ \
	  SDC_FILE=$(ECO_SDC) PORT_DRIVERS_SDC=$(ECO_PORT_DRIVERS_SDC) DESIGN_TOP=$(ECO_LEVEL) \
	  $(call run_synth,$(ECO_B)/logs/1_synth.log)

# the change mapped onto the lane's spares. The map is committed; this target
# writes it again from the 1.2 layout, and the stage stops if they differ
ECO_CHANGE := eco/$(ECO_NAME)/change.txt
ECO_MAP := eco/$(ECO_NAME)/spare_map.csv
ECO_MOVES := eco/$(ECO_NAME)/rewired.csv
ECO_NETS := eco/$(ECO_NAME)/nets.csv
ECO_BASE_STAGE := $(cts_lane_FINAL_STAGE)
ECO_REGION := 0 0 1 0.28
ECO_MAP_OPTIONS = --change $(ECO_CHANGE) --def $(ECO_BASE)/final.def --region "$(ECO_REGION)" \
  --lef $(CELL_LEFS) $(foreach macro,$(cts_lane_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: eco_map eco_map_check eco_lane eco_spares eco_route eco_finish eco_gds eco_views

eco_map:
	python3 scripts/eco_map.py $(ECO_MAP_OPTIONS) --map $(ECO_MAP) --moves $(ECO_MOVES) --nets $(ECO_NETS)

# The 1.2 lane is read by checksum only, so that no rule here rebuilds it
# with the settings of another level.
$(ECO_B)/map.sum: FORCE
	@test -f $(ECO_BASE)/final.def || { echo "eco: no $(ECO_BASE)/final.def; make views gds LEVEL=$(ECO_LEVEL) builds the 1.2 lane"; exit 1; }
	$(call eco_sum,$(ECO_BASE)/final.def $(ECO_CHANGE) scripts/eco_map.py $(ECO_MAP) $(ECO_MOVES) $(ECO_NETS))

$(ECO_B)/map/spare_map.csv: $(ECO_B)/map.sum
	@mkdir -p $(@D)
	python3 scripts/eco_map.py $(ECO_MAP_OPTIONS) --map $@.new --moves $(@D)/rewired.csv --nets $(@D)/nets.csv
	cmp $@.new $(ECO_MAP) && cmp $(@D)/rewired.csv $(ECO_MOVES) && cmp $(@D)/nets.csv $(ECO_NETS) \
	  || { echo "eco: the committed map differs from what scripts/eco_map.py writes from the 1.2 layout"; exit 1; }
	mv $@.new $@

eco_map_check: $(ECO_B)/map/spare_map.csv

# the stages' environment: the lane's settings and constraints of 1.2
ECO_ENV = LEVEL=$(ECO_LEVEL) DESIGN_TOP=$(ECO_LEVEL) BUILD_DIR=$(ECO_B) RESULTS_DIR=$(ECO_B) \
  REPORTS_DIR=$(ECO_B)/reports SETTINGS=flow/$(ECO_LEVEL).tcl BACK_SETTINGS=flow/$(ECO_LEVEL)_back.tcl \
  SDC_FILE=$(ECO_SDC) SHIFT_SDC_FILE=$(ECO_SHIFT_SDC) PORT_DRIVERS_SDC=$(ECO_PORT_DRIVERS_SDC) \
  ECO_BASE=$(ECO_BASE) ECO_BASE_STAGE=$(ECO_BASE_STAGE) ECO_MAP=$(ECO_MAP) ECO_MOVES=$(ECO_MOVES) FINAL_STAGE=9_eco
ECO_SCRIPTS := flow/platform.tcl flow/query.tcl flow/timing.tcl flow/port_budgets.tcl flow/corners.tcl flow/modes.tcl \
  flow/summary.tcl flow/$(ECO_LEVEL).tcl flow/$(ECO_LEVEL)_back.tcl $(BACK_HOOK) $(ECO_SDC) $(ECO_SHIFT_SDC) $(ECO_PORT_DRIVERS_SDC)

eco_lane: $(ECO_B)/1_synth.v $(ECO_B)/final.gds $(ECO_V)/$(ECO_LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_V)/$(ECO_LEVEL)_$(corner).lib)

# spares joined to the design's nets on the routed 1.2 lane
$(ECO_B)/9_1_spares.sum: $(ECO_B)/map/spare_map.csv FORCE
	@for file in $(ECO_BASE)/$(ECO_BASE_STAGE).odb $(ECO_BASE)/final.def; do \
	  test -f $$file || { echo "eco: no $$file; make views gds LEVEL=$(ECO_LEVEL) builds the 1.2 lane"; exit 1; }; \
	done
	$(call eco_sum,$(ECO_BASE)/$(ECO_BASE_STAGE).odb $(ECO_MAP) $(ECO_MOVES) flow/eco_spares.tcl $(ECO_SCRIPTS), threads $(THREADS))

$(ECO_B)/9_1_spares.odb: $(ECO_B)/9_1_spares.sum
	$(ECO_ENV) $(call run_layout,flow/eco_spares.tcl,$(ECO_B)/logs/9_1_spares.log)

eco_spares: $(ECO_B)/9_1_spares.odb

# the new wires, on M2 and M3 with every other wire held
$(ECO_B)/9_2_route.sum: $(ECO_B)/9_1_spares.odb FORCE
	$(call eco_sum,$(ECO_B)/9_1_spares.def $(ECO_B)/9_1_spares_nets.txt flow/eco_route.tcl scripts/eco_splice.py $(ECO_SCRIPTS), \
	  threads $(THREADS))

$(ECO_B)/9_2_route.def: $(ECO_B)/9_2_route.sum
	$(ECO_ENV) $(call run_layout,flow/eco_route.tcl,$(ECO_B)/logs/9_2_route.log)
	python3 scripts/eco_splice.py --patched $(ECO_B)/9_1_spares.def --routed $(ECO_B)/9_2_scratch.def \
	  --nets $(ECO_B)/9_2_route_nets.txt --out $@

eco_route: $(ECO_B)/9_2_route.def

# checks, extraction and reports
$(ECO_B)/9_eco.sum: $(ECO_B)/9_2_route.def FORCE
	$(call eco_sum,$(ECO_B)/9_2_route.def flow/eco_finish.tcl $(ECO_SCRIPTS), threads $(THREADS))

$(ECO_B)/9_eco.odb: $(ECO_B)/9_eco.sum
	$(ECO_ENV) $(call run_layout,flow/eco_finish.tcl,$(ECO_B)/logs/9_eco.log)

eco_finish: $(ECO_B)/9_eco.odb

# hand-off copies, GDS and views, as for the 1.2 lane. The chains are those of
# 1.2, so the scan shift check takes the stitch log of 1.2
$(ECO_B)/final.def: $(ECO_B)/9_eco.odb
	cp $(ECO_B)/9_eco.def $@
	cp $(ECO_B)/9_eco.v $(ECO_B)/final.v
	for corner in $(VIEW_CORNERS); do cp $(ECO_B)/9_eco_$$corner.spef $(ECO_B)/final_$$corner.spef; done
	cp $(ECO_BASE)/logs/5_place.log $(ECO_B)/logs/5_place.log

$(ECO_B)/final.gds: $(ECO_B)/final.def flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_path=$< -rd gds_path=$@ > $(ECO_B)/logs/gds.log 2>&1

$(ECO_V)/$(ECO_LEVEL).lef $(ECO_V)/$(ECO_LEVEL)_slow.lib &: $(ECO_B)/9_eco.odb flow/views.tcl
	$(ECO_ENV) VIEW_CORNER=slow $(call run_layout,flow/views.tcl,$(ECO_B)/logs/views_slow.log)

$(ECO_V)/$(ECO_LEVEL)_fast.lib $(ECO_V)/$(ECO_LEVEL)_typ.lib: $(ECO_V)/$(ECO_LEVEL)_%.lib: $(ECO_B)/9_eco.odb flow/views.tcl
	$(ECO_ENV) VIEW_CORNER=$* $(call run_layout,flow/views.tcl,$(ECO_B)/logs/views_$*.log)

eco_gds: $(ECO_B)/final.gds
eco_views: $(ECO_V)/$(ECO_LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_V)/$(ECO_LEVEL)_$(corner).lib)

# The top of 1.2 around the changed lane. The lane keeps its ports and pins,
# so the top's database is timed again with the changed lane's views and,
# with no miss, written as it stands; its parasitics and stitch log are those
# of 1.2, and the GDS is merged again with the changed lane
ECO_TOP := build/bissau_cts_eco
ECO_TOP_FROM := build/bissau_cts
ECO_TOP_STAGE := $(bissau_cts_FINAL_STAGE)
ECO_TOP_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(ECO_V)/$(ECO_LEVEL).lef
ECO_TOP_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(ECO_V)/$(ECO_LEVEL)_slow.lib
ECO_TOP_ENV = LEVEL=bissau_cts DESIGN_TOP=bissau_cts BUILD_DIR=$(ECO_TOP) RESULTS_DIR=$(ECO_TOP) \
  REPORTS_DIR=$(ECO_TOP)/reports SETTINGS=flow/bissau_cts.tcl BACK_SETTINGS=flow/bissau_cts_back.tcl \
  SDC_FILE=constraints/bissau_cts_func.sdc SHIFT_SDC_FILE=constraints/bissau_cts_shift.sdc \
  MACRO_LEFS="$(ECO_TOP_LEFS)" MACRO_LIBS="$(ECO_TOP_LIBS)" ECO_TOP_FROM=$(ECO_TOP_FROM) FINAL_STAGE=9_eco

.PHONY: eco_top eco_picture

eco_top: $(ECO_TOP)/final.gds

$(ECO_TOP)/9_eco.sum: $(ECO_V)/$(ECO_LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_V)/$(ECO_LEVEL)_$(corner).lib) FORCE
	@for file in $(ECO_TOP_FROM)/$(ECO_TOP_STAGE).odb $(ECO_TOP_FROM)/final.def; do \
	  test -f $$file || { echo "eco: no $$file; make views gds LEVEL=bissau_cts builds the 1.2 top"; exit 1; }; \
	done
	$(call eco_sum,$(ECO_TOP_FROM)/$(ECO_TOP_STAGE).odb $(foreach corner,$(VIEW_CORNERS),$(ECO_TOP_FROM)/$(ECO_TOP_STAGE)_$(corner).spef \
	  $(ECO_V)/$(ECO_LEVEL)_$(corner).lib) $(ECO_V)/$(ECO_LEVEL).lef flow/eco_top.tcl flow/bissau_cts.tcl flow/bissau_cts_back.tcl \
	  constraints/bissau_cts_func.sdc constraints/bissau_cts_shift.sdc $(ECO_SCRIPTS), threads $(THREADS))

$(ECO_TOP)/9_eco.odb: $(ECO_TOP)/9_eco.sum
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	$(PYTHON) scripts/eco_same_pins.py $(ECO_BASE)/views/$(ECO_LEVEL).lef $(ECO_V)/$(ECO_LEVEL).lef
	$(ECO_TOP_ENV) $(call run_layout,flow/eco_top.tcl,$(ECO_TOP)/logs/9_eco.log)

$(ECO_TOP)/final.def: $(ECO_TOP)/9_eco.odb
	cp $(ECO_TOP)/9_eco.v $(ECO_TOP)/final.v
	for corner in $(VIEW_CORNERS); do \
	  cp $(ECO_TOP_FROM)/$(ECO_TOP_STAGE)_$$corner.spef $(ECO_TOP)/final_$$corner.spef; \
	  cp $(ECO_TOP_FROM)/$(ECO_TOP_STAGE)_$$corner.spef $(ECO_TOP)/9_eco_$$corner.spef; \
	done
	cp $(ECO_TOP_FROM)/logs/5_place.log $(ECO_TOP)/logs/5_place.log
	cp $(ECO_TOP)/9_eco.def $@

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def flow/gds.py $(ECO_B)/final.gds
	MACRO_LEFS="$(ECO_TOP_LEFS)" BLOCK_GDS="$(ECO_B)/final.gds" \
	  $(KLAYOUT) -zz -r flow/gds.py -rd def_path=$< -rd gds_path=$@ > $(ECO_TOP)/logs/gds.log 2>&1

# the changed lane with the spares used and the new wires highlighted, whole
# and around the link region's change
ECO_PICTURE_CELLS = $(shell sed -n 's/^\(spare_[^,]*\),.*/\1/p' $(ECO_MAP) | sort -u)
ECO_PICTURE_NETS = $(shell sed -n 's/^\([^#,][^,]*\),\(tap\|cut\|new\|tie\),.*/\1/p' $(ECO_NETS))
ECO_PICTURE_AREA := 2 12 22 40

eco_picture: doc/images/cts_lane_eco.png doc/images/cts_lane_eco_zoom.png

doc/images/cts_lane_eco.png doc/images/cts_lane_eco_zoom.png &: $(ECO_B)/final.def flow/eco_picture.tcl $(ECO_MAP) $(ECO_NETS)
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE=doc/images/cts_lane_eco.png PICTURE_DEF=$< PICTURE_HIGHLIGHT="$(ECO_PICTURE_CELLS)" \
	  PICTURE_NETS="$(ECO_PICTURE_NETS)" MACRO_LEFS="$(foreach macro,$(cts_lane_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco_picture.tcl > $(ECO_B)/logs/eco_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE=doc/images/cts_lane_eco_zoom.png PICTURE_DEF=$< PICTURE_HIGHLIGHT="$(ECO_PICTURE_CELLS)" \
	  PICTURE_NETS="$(ECO_PICTURE_NETS)" PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	  MACRO_LEFS="$(foreach macro,$(cts_lane_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco_picture.tcl > $(ECO_B)/logs/eco_picture_zoom.log 2>&1

# the changed lane's own checks
.PHONY: eco_scan_shift eco_gray_report

eco_scan_shift: $(ECO_B)/final.def
	BUILD_DIR=$(ECO_B) scripts/scan_shift.sh $(ECO_B)/final.v

eco_gray_report: $(ECO_B)/9_eco.odb
	GRAY_STAGE=9_eco GRAY_WORK=$(ECO_B)/gray scripts/gray_report.sh $(ECO_B)
