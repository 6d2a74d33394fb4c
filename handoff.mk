BUILD_ROOT ?= build
HANDOFF_DIR ?= $(BUILD_ROOT)/handoff
HANDOFF_LEVELS := cts_lane bissau_cts
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
# one set of views serves both speed grades, each with its own constraints
HANDOFF_GRADES := mission fast
grade_config_mission :=
grade_config_fast := _1250
PYTHON ?= python3
KLAYOUT ?= klayout

ifeq ($(cts_lane_FINAL_STAGE),)
$(error handoff.mk reads the final stages that flow/back.mk names, so it must be included after it)
endif

.PHONY: handoff

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/manifest.txt)

# The build folder and final stage that each level is packaged from, and the
# spare map of a metal-only change made on it, which the package then carries
# as LEVEL_spare_map.csv with a note of the masks it touches against
# HANDOFF_MASK_BASE_LEVEL. A base release has no map.
HANDOFF_BUILD_cts_lane ?= $(BUILD_ROOT)/cts_lane
HANDOFF_BUILD_bissau_cts ?= $(BUILD_ROOT)/bissau_cts
HANDOFF_STAGE_cts_lane ?= $(cts_lane_FINAL_STAGE)
HANDOFF_STAGE_bissau_cts ?= $(bissau_cts_FINAL_STAGE)
HANDOFF_SPARE_MAP_cts_lane ?=
HANDOFF_SPARE_MAP_bissau_cts ?=
# the layers that a metal-only change must leave as they are
HANDOFF_HELD_LAYERS := M4 M5 V3 V4
handoff_masks = $(if $(HANDOFF_SPARE_MAP_$(1)),$(HANDOFF_DIR)/$(1)/$(1)_masks.txt)

# A level's own files are named by their full path, so that make takes them as they
# stand and never starts a layout stage of the Makefile from here.
handoff_input = $(abspath $(HANDOFF_BUILD_$(1)))/$(2)
handoff_stage = $(HANDOFF_STAGE_$(1))
handoff_map = $(if $(HANDOFF_SPARE_MAP_$(1)),$(HANDOFF_DIR)/$(1)/$(1)_spare_map.csv)

handoff_files = $(1).gds $(1).lef $(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(1)_$(grade)_$(mode).sdc)) $(1)_spares.csv $(notdir $(call handoff_map,$(1)) $(call handoff_masks,$(1)))
handoff_checks = $(addprefix $(HANDOFF_DIR)/readback/$(1)_,views.txt gds.txt spares_netlist.txt spares_gds.txt \
  $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),constraints_$(grade)_$(mode).txt)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES), \
    timing_$(corner)_$(grade)_$(mode).txt))))

# macros inside a level: the kit's, and the hand-off views of its blocks, by their slow names
handoff_macro_lefs = $(foreach macro,$($(1)_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(foreach block,$($(1)_BLACK_BOXES),$(HANDOFF_DIR)/$(block)/$(block).lef)
handoff_macro_libs = $(foreach macro,$($(1)_MACROS),$(LIB_DIR)/$(macro).lib) \
  $(foreach block,$($(1)_BLACK_BOXES),$(HANDOFF_DIR)/$(block)/$(block)_slow.lib)
handoff_block_views = $(foreach block,$($(1)_BLACK_BOXES),$(HANDOFF_DIR)/$(block)/$(block)$(2))
handoff_black_boxes = $($(1)_MACROS) $(foreach block,$($(1)_BLACK_BOXES),$($(block)_MACROS))

# a view session: $(call handoff_write,LEVEL,CORNER)
handoff_write = SETTINGS=flow/$(1).tcl BACK_SETTINGS=flow/$(1)_back.tcl SDC_FILE=constraints/$(1)_func.sdc \
  BUILD_DIR=$(HANDOFF_BUILD_$(1)) FINAL_STAGE=$(call handoff_stage,$(1)) MACRO_LIBS="$(call handoff_macro_libs,$(1))" \
  HANDOFF_FOLDER=$(HANDOFF_DIR)/$(1) VIEW_CORNER=$(2) \
  $(call run_layout,flow/handoff_views.tcl,$(HANDOFF_DIR)/logs/$(1)_views_$(2).log)

# A read-back session: $(call handoff_read,LEVEL,CHECK,NAME,SETTINGS). Every warning
# or error up to the end of the reads marks a broken view. Those of the analysis
# after the reads stay in the log, since they concern the design, not its views.
# The level's manifest goes first, so that none is left beside a view that fails.
handoff_read = rm -f $@ $(HANDOFF_DIR)/$(1)/manifest.txt; \
  HANDOFF_LEVEL=$(1) HANDOFF_CHECK=$(2) HANDOFF_FOLDER=$(HANDOFF_DIR)/$(1) \
  HANDOFF_SCRATCH=$(HANDOFF_DIR)/readback HANDOFF_REPORT=$@ $(4) \
  HANDOFF_MACRO_LEFS="$(call handoff_macro_lefs,$(1))" HANDOFF_MACRO_LIBS="$(call handoff_macro_libs,$(1))" \
  $(call run_layout,flow/handoff_readback.tcl,$(HANDOFF_DIR)/logs/$(1)_$(3).log) \
  || { tail -n 5 $(HANDOFF_DIR)/logs/$(1)_$(3).log; exit 1; }; \
  if sed '/^handoff: every view read/q' $(HANDOFF_DIR)/logs/$(1)_$(3).log | grep -E '^\[(WARNING|ERROR)'; then \
    echo "handoff: $(HANDOFF_DIR)/logs/$(1)_$(3).log has the messages above"; exit 1; fi

define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(call handoff_input,$(1),final.gds) $(call handoff_input,$(1),$(call handoff_stage,$(1)).odb)
	@mkdir -p $$(@D)
	@test $$< -nt $$(word 2,$$^) || { echo "handoff: $$< is older than $$(word 2,$$^), so make gds LEVEL=$(1) first"; exit 1; }
	cp $$< $$@

# the spare list of make spare_report, which reads the final database
$(HANDOFF_DIR)/$(1)/$(1)_spares.csv: $(call handoff_input,$(1),reports/spare_list.csv) $(call handoff_input,$(1),$(call handoff_stage,$(1)).odb)
	@mkdir -p $$(@D)
	@test $$< -nt $$(word 2,$$^) || { echo "handoff: $$< is older than $$(word 2,$$^), so make spare_report LEVEL=$(1) first"; exit 1; }
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_spare_map.csv: $(HANDOFF_SPARE_MAP_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_masks.txt: $(HANDOFF_MASK_BASE_$(1)) $(call handoff_input,$(1),final.def) scripts/mask_note.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/mask_note.py $$< $$(word 2,$$^) --held $(HANDOFF_HELD_LAYERS) --out $$@ > /dev/null \
	  || { cat $$@; rm -f $$@; exit 1; }

$(HANDOFF_DIR)/$(1)/$(1).v: $(call handoff_input,$(1),$(call handoff_stage,$(1)).v)
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef): $(HANDOFF_DIR)/$(1)/$(1)_%.spef: \
    $(call handoff_input,$(1),$(call handoff_stage,$(1))_%.spef)
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(grade)_$(mode).sdc)): \
    signoff/$(1).toml signoff/$(1)_1250.toml scripts/handoff_sdc.py constraints/grades.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $$(@D)
	$(PYTHON) scripts/handoff_sdc.py signoff/$(1)$$(grade_config_$$(word 1,$$(subst _, ,$$(patsubst $(HANDOFF_DIR)/$(1)/$(1)_%.sdc,%,$$@)))).toml \
	  $$(word 2,$$(subst _, ,$$(patsubst $(HANDOFF_DIR)/$(1)/$(1)_%.sdc,%,$$@))) $$@

# views, each corner in a session of its own and the abstract with the slow one
$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1)_slow.lib &: $(call handoff_input,$(1),$(call handoff_stage,$(1)).odb) \
    $(call handoff_input,$(1),$(call handoff_stage,$(1))_slow.spef) flow/handoff_views.tcl constraints/$(1)_func.sdc \
    $(call handoff_block_views,$(1),_slow.lib)
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	$$(call handoff_write,$(1),slow)

$(HANDOFF_DIR)/$(1)/$(1)_typ.lib $(HANDOFF_DIR)/$(1)/$(1)_fast.lib: $(HANDOFF_DIR)/$(1)/$(1)_%.lib: \
    $(call handoff_input,$(1),$(call handoff_stage,$(1)).odb) $(call handoff_input,$(1),$(call handoff_stage,$(1))_%.spef) \
    flow/handoff_views.tcl constraints/$(1)_func.sdc $(call handoff_block_views,$(1),_%.lib)
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	$$(call handoff_write,$(1),$$*)

# read-back: abstract and timing views by the layout tool, the GDS by the reader of the merge
$(HANDOFF_DIR)/readback/$(1)_views.txt: $(HANDOFF_DIR)/$(1)/$(1).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib) flow/handoff_readback.tcl
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	$$(call handoff_read,$(1),views,readback_views)

$(HANDOFF_DIR)/readback/$(1)_gds.txt: $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef scripts/handoff_gds.py
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	@rm -f $$@ $(HANDOFF_DIR)/$(1)/manifest.txt
	$(KLAYOUT) -zz -r scripts/handoff_gds.py -rd gds_path=$$< -rd lef_path=$$(word 2,$$^) -rd level=$(1) \
	  -rd blocks="$($(1)_BLACK_BOXES)" -rd black_boxes="$(call handoff_black_boxes,$(1))" -rd report=$$@ \
	  > $(HANDOFF_DIR)/logs/$(1)_readback_gds.log 2>&1 || { tail -n 5 $(HANDOFF_DIR)/logs/$(1)_readback_gds.log; exit 1; }

# The spare list against the netlist by the layout tool, each spare at its
# place in the DEF that the GDS is written from, and against the GDS by the
# reader of the merge, which finds each spare by its instance name.
$(HANDOFF_DIR)/readback/$(1)_spares_netlist.txt: $(HANDOFF_DIR)/$(1)/$(1)_spares.csv $(HANDOFF_DIR)/$(1)/$(1).v \
    $(HANDOFF_DIR)/$(1)/$(1).lef $(call handoff_block_views,$(1),.lef) $(call handoff_input,$(1),final.def) \
    $(call handoff_map,$(1)) flow/handoff_readback.tcl
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	$$(call handoff_read,$(1),spares,readback_spares_netlist, \
	  HANDOFF_DEF=$(call handoff_input,$(1),final.def) HANDOFF_SPARE_MAP=$(call handoff_map,$(1)))

$(HANDOFF_DIR)/readback/$(1)_spares_gds.txt: $(HANDOFF_DIR)/$(1)/$(1)_spares.csv $(HANDOFF_DIR)/$(1)/$(1).gds \
    $(call handoff_map,$(1)) scripts/handoff_spares.py
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	@rm -f $$@ $(HANDOFF_DIR)/$(1)/manifest.txt
	$(KLAYOUT) -zz -r scripts/handoff_spares.py -rd spares_path=$$< -rd gds_path=$$(word 2,$$^) -rd level=$(1) \
	  -rd cell_lefs="$(CELL_LEFS)" -rd report=$$@ $(if $(call handoff_map,$(1)),-rd map_path=$(call handoff_map,$(1))) \
	  > $(HANDOFF_DIR)/logs/$(1)_readback_spares_gds.log 2>&1 || { tail -n 5 $(HANDOFF_DIR)/logs/$(1)_readback_spares_gds.log; exit 1; }

$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/readback/$(1)_constraints_$(grade)_$(mode).txt)): \
    $(HANDOFF_DIR)/readback/$(1)_constraints_%.txt: $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_%.sdc \
    $(call handoff_block_views,$(1),.lef) $(call handoff_block_views,$(1),_slow.lib) flow/handoff_readback.tcl
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	$$(call handoff_read,$(1),constraints,readback_constraints_$$*,HANDOFF_CONSTRAINTS=$$*)

$(HANDOFF_DIR)/$(1)/manifest.txt: $(addprefix $(HANDOFF_DIR)/$(1)/,$(call handoff_files,$(1))) \
    $(call handoff_checks,$(1)) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --level $(1) \
	  --database $(HANDOFF_BUILD_$(1))/$(call handoff_stage,$(1)).odb --readback $(call handoff_checks,$(1)) \
	  --out $$@ $(call handoff_files,$(1))
endef

# the netlist with each corner's parasitics, timed in each mode, a session each
define handoff_timing
$(HANDOFF_DIR)/readback/$(1)_timing_$(2)_$(3).txt: $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef \
    $(HANDOFF_DIR)/$(1)/$(1)_$(3).sdc $(call handoff_block_views,$(1),.lef) $(call handoff_block_views,$(1),_$(2).lib) \
    flow/handoff_readback.tcl
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	$$(call handoff_read,$(1),timing,readback_timing_$(2)_$(3),HANDOFF_CORNER=$(2) HANDOFF_CONSTRAINTS=$(3))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach grade,$(HANDOFF_GRADES), \
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_timing,$(level),$(corner),$(grade)_$(mode)))))))
