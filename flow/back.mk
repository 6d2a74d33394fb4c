include tools/back.mk

BACK_SETTINGS ?= flow/$(LEVEL)_back.tcl
SHIFT_SDC_FILE ?= constraints/$(LEVEL)_shift.sdc
# the top's hold at the fast corner in shift mode reads a few ps worse in
# sign-off's extraction than in the flow's, so the top ends on the eco stage
cts_lane_FINAL_STAGE := 8_finish
bissau_cts_FINAL_STAGE := 9_eco
FINAL_STAGE ?= $($(LEVEL)_FINAL_STAGE)
KLAYOUT ?= klayout
VIEW_CORNERS := slow fast typ
V := $(B)/views
BLOCK_GDS := $(foreach block,$(BLACK_BOXES),build/$(block)/final.gds)

export BACK_SETTINGS SHIFT_SDC_FILE BACK_HOOK FINAL_STAGE

.PHONY: cts route finish eco gds views routed_picture spare_picture

cts: $(B)/6_cts.odb
route: $(B)/7_route.odb
finish: $(B)/8_finish.odb
eco: $(B)/9_eco.odb
gds: $(B)/final.gds
views: $(V)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(V)/$(LEVEL)_$(corner).lib)
routed_picture: doc/images/$(LEVEL)_routed.png
spare_picture: doc/images/$(LEVEL)_spares.png

BACK_SCRIPTS := $(LAYOUT_SCRIPTS) flow/query.tcl $(SHIFT_SDC_FILE) $(BACK_SETTINGS) $(BACK_HOOK) flow/corners.tcl flow/modes.tcl flow/summary.tcl

$(B)/6_cts.sum: $(B)/5_place.odb FORCE
	$(call record_sum,$(B)/5_place.odb flow/cts.tcl flow/clock_balance.tcl $(BACK_SCRIPTS), threads $(THREADS))

$(B)/6_cts.odb: $(B)/6_cts.sum
	$(call run_layout,flow/cts.tcl,$(B)/logs/6_cts.log)

$(B)/7_route.sum: $(B)/6_cts.odb FORCE
	$(call record_sum,$(B)/6_cts.odb flow/route.tcl flow/spare_ties.tcl $(BACK_SCRIPTS), threads $(THREADS))

$(B)/7_route.odb: $(B)/7_route.sum
	$(call run_layout,flow/route.tcl,$(B)/logs/7_route.log)

$(B)/8_finish.sum: $(B)/7_route.odb FORCE
	$(call record_sum,$(B)/7_route.odb flow/finish.tcl $(BACK_SCRIPTS), threads $(THREADS))

$(B)/8_finish.odb: $(B)/8_finish.sum
	$(call run_layout,flow/finish.tcl,$(B)/logs/8_finish.log)

$(B)/9_eco.sum: $(B)/8_finish.odb FORCE
	$(call record_sum,$(B)/8_finish.odb flow/eco.tcl flow/clock_balance.tcl flow/spare_ties.tcl $(BACK_SCRIPTS), threads $(THREADS))

$(B)/9_eco.odb: $(B)/9_eco.sum
	$(call run_layout,flow/eco.tcl,$(B)/logs/9_eco.log)

# hand-off copies of the last stage, 8_finish or, after an eco, 9_eco
$(B)/final.def: $(B)/$(FINAL_STAGE).odb
	cp $(B)/$(FINAL_STAGE).def $@
	cp $(B)/$(FINAL_STAGE).v $(B)/final.v

# a hardened block's GDS comes from its own make gds
$(B)/final.gds: $(B)/final.def flow/gds.py $(BLOCK_GDS)
	BLOCK_GDS="$(BLOCK_GDS)" $(KLAYOUT) -zz -r flow/gds.py -rd def_path=$< -rd gds_path=$@ > $(B)/logs/gds.log 2>&1

# each corner's view in a session of its own, the abstract with the slow one
$(V)/$(LEVEL).lef $(V)/$(LEVEL)_slow.lib &: $(B)/$(FINAL_STAGE).odb flow/views.tcl
	VIEW_CORNER=slow $(call run_layout,flow/views.tcl,$(B)/logs/views_slow.log)

$(V)/$(LEVEL)_fast.lib $(V)/$(LEVEL)_typ.lib: $(V)/$(LEVEL)_%.lib: $(B)/$(FINAL_STAGE).odb flow/views.tcl
	VIEW_CORNER=$* $(call run_layout,flow/views.tcl,$(B)/logs/views_$*.log)

doc/images/$(LEVEL)_routed.png: $(B)/final.def flow/routed_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PICTURE_DEF=$< $(OPENROAD) -no_init -no_splash -exit flow/routed_picture.tcl > $(B)/logs/routed_picture.log 2>&1

doc/images/$(LEVEL)_spares.png: $(B)/final.def flow/spare_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PICTURE_DEF=$< PICTURE_HEIGHT=$(PICTURE_HEIGHT) $(OPENROAD) -no_init -no_splash -exit flow/spare_picture.tcl > $(B)/logs/spare_picture.log 2>&1
