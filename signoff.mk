SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
# --release for the release build, --record for the run that writes runs/signoff.csv
SIGNOFF_RUN_OPTIONS ?=

# Release 1.3 is release 1.2 with the self-relink change made on the lane's
# spare pool (eco.mk). make signoff builds both levels of 1.2 from a clean
# checkout, applies the change, and judges the changed layouts by the sign-off
# command and by the project's own checks. make signoff-1.2 judges the
# layouts of 1.2 with their own configurations. Every step runs and the tally
# decides. Releases 1.0 and 1.1 are built from their own commits (README).
SIGNOFF_STEPS := \
  layout:cts_lane \
  layout:bissau_cts \
  eco_layout:cts_lane \
  eco_layout:bissau_cts \
  eco_map_check:cts_lane \
  eco_top_held:bissau_cts \
  eco_masks:cts_lane \
  command:cts_lane_eco \
  early:bissau_cts \
  ir_sources:cts_lane \
  command:bissau_cts_eco \
  eco_scan_shift:cts_lane \
  eco_scan_shift:bissau_cts \
  eco_timing_checks:all \
  eco_gray_report:cts_lane \
  eco_reset_check:all \
  eco_deskew:all \
  eco_slvt:cts_lane \
  eco_slvt:bissau_cts \
  eco_utilization:cts_lane \
  eco_spare_report:cts_lane \
  eco_spare_report:bissau_cts

SIGNOFF_STEPS_1_2 := \
  layout:cts_lane \
  command:cts_lane \
  layout:bissau_cts \
  early:bissau_cts \
  ir_sources:cts_lane \
  command:bissau_cts \
  scan_shift:cts_lane \
  scan_shift:bissau_cts \
  timing_checks:all \
  gray_report:cts_lane \
  reset_check:all \
  deskew:all \
  slvt:cts_lane \
  slvt:bissau_cts \
  utilization:cts_lane \
  spare_report:cts_lane \
  spare_report:bissau_cts

.PHONY: signoff signoff-1.2 signoff-step

define run_signoff_steps
	@passed=0; failed=0; \
	for step in $(1); do \
	  echo "== $$step"; \
	  if env -u SETTINGS -u SDC_FILE -u SHIFT_SDC_FILE -u BACK_SETTINGS -u FINAL_STAGE \
	    $(MAKE) --no-print-directory signoff-step STEP=$${step%%:*} LEVEL=$${step#*:}; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

signoff:
	$(call run_signoff_steps,$(SIGNOFF_STEPS))

signoff-1.2:
	$(call run_signoff_steps,$(SIGNOFF_STEPS_1_2))

# the changed layouts and the patched sources
ECO_LANE := build/cts_lane_eco
ECO_TOP := build/bissau_cts_eco
eco_build_dir = $(if $(filter bissau_cts,$(1)),$(ECO_TOP),$(ECO_LANE))
eco_block_netlists = $(if $(filter bissau_cts,$(1)),$(ECO_LANE)/final.v)
# the flat timing and clock checks read the changed lane, and the top's own
# netlist and parasitics of 1.2, which the change does not touch
ECO_TIMING_ENV := CTS_LANE_NETLIST=$(ECO_LANE)/final.v \
  $(foreach corner,slow fast typ,CTS_LANE_SPEF_$(shell echo $(corner) | tr a-z A-Z)=$(ECO_LANE)/final_$(corner).spef \
    CTS_LANE_VIEW_$(shell echo $(corner) | tr a-z A-Z)=$(ECO_LANE)/views/cts_lane_$(corner).lib) \
  BISSAU_CTS_NETLIST=$(ECO_TOP)/final.v \
  $(foreach corner,slow fast typ,BISSAU_CTS_SPEF_$(shell echo $(corner) | tr a-z A-Z)=$(ECO_TOP)/final_$(corner).spef) \
  TIMING_WORK=build/timing_eco

signoff-step:
ifeq ($(STEP),layout)
	$(MAKE) --no-print-directory views gds picture routed_picture LEVEL=$(LEVEL)
else ifeq ($(STEP),command)
	$(SIGNOFF) run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_OPTIONS)
else ifeq ($(STEP),early)
	$(SIGNOFF) run signoff/$(LEVEL).toml --early build/bissau_cts/5_place.def --out build/signoff/$(LEVEL).early_place
else ifeq ($(STEP),ir_sources)
	$(PYTHON) scripts/lane_ir_sources.py --check build/bissau_cts/3_power_grid.def build/cts_lane/3_power_grid.def signoff/cts_lane.toml
else ifeq ($(STEP),scan_shift)
	BUILD_DIR=build/$(LEVEL) scripts/scan_shift.sh build/$(LEVEL)/final.v \
	  $(foreach block,$($(LEVEL)_BLACK_BOXES),build/$(block)/final.v)
else ifeq ($(STEP),timing_checks)
	scripts/timing_checks.sh clock flat
else ifeq ($(STEP),gray_report)
	scripts/gray_report.sh build/$(LEVEL)
else ifeq ($(STEP),reset_check)
	BUILD_DIR=build/reset scripts/reset_check.sh
else ifeq ($(STEP),deskew)
	BUILD_DIR=build/deskew scripts/run_deskew.sh all
else ifeq ($(STEP),slvt)
	$(PYTHON) scripts/slvt_share.py build/$(LEVEL)/final.v
else ifeq ($(STEP),utilization)
	$(PYTHON) scripts/utilization.py build/$(LEVEL)/final.def $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --min 50 --max 60
else ifeq ($(STEP),spare_report)
	$(MAKE) --no-print-directory spare_report LEVEL=$(LEVEL)
else ifeq ($(STEP),eco_layout)
# the change's rules take the lane's libraries, so they run with the lane's
# settings, and none of this level's exported ones
	env -u SETTINGS -u SDC_FILE -u SHIFT_SDC_FILE -u BACK_SETTINGS -u FINAL_STAGE -u RTL_DIR \
	  $(MAKE) --no-print-directory $(if $(filter bissau_cts,$(LEVEL)),eco_top,eco_lane eco_picture) LEVEL=cts_lane
else ifeq ($(STEP),eco_map_check)
	$(MAKE) --no-print-directory eco_map_check LEVEL=cts_lane
else ifeq ($(STEP),eco_masks)
	$(PYTHON) scripts/mask_note.py build/cts_lane/final.def $(ECO_LANE)/final.def --held M4 M5 V3 V4 \
	  --out $(ECO_LANE)/reports/masks.txt
else ifeq ($(STEP),eco_top_held)
	cmp build/bissau_cts/final.def $(ECO_TOP)/final.def && cmp build/bissau_cts/final.v $(ECO_TOP)/final.v \
	  && echo "eco_top_held: the top's layout and netlist equal those of release 1.2"
else ifeq ($(STEP),eco_scan_shift)
	BUILD_DIR=$(call eco_build_dir,$(LEVEL)) scripts/scan_shift.sh $(call eco_build_dir,$(LEVEL))/final.v \
	  $(call eco_block_netlists,$(LEVEL))
else ifeq ($(STEP),eco_timing_checks)
	$(ECO_TIMING_ENV) scripts/timing_checks.sh clock flat
else ifeq ($(STEP),eco_gray_report)
	GRAY_STAGE=9_eco GRAY_WORK=build/gray_eco scripts/gray_report.sh $(ECO_LANE)
else ifeq ($(STEP),eco_reset_check)
	$(MAKE) --no-print-directory eco_src
	BUILD_DIR=build/reset_eco RTL_DIR=$(ECO_SRC)/rtl scripts/reset_check.sh
else ifeq ($(STEP),eco_deskew)
	$(MAKE) --no-print-directory eco_src
	BUILD_DIR=$(abspath build/deskew_eco) LANE_NETLIST=$(abspath $(ECO_LANE)/final.v) TOP_NETLIST=$(abspath $(ECO_TOP)/final.v) \
	  $(ECO_SRC)/scripts/run_deskew.sh rtl
	BUILD_DIR=$(abspath build/deskew_eco) LANE_NETLIST=$(abspath $(ECO_LANE)/final.v) TOP_NETLIST=$(abspath $(ECO_TOP)/final.v) \
	  $(ECO_SRC)/scripts/run_deskew.sh lane_netlist +trials=4
	BUILD_DIR=$(abspath build/deskew_eco) LANE_NETLIST=$(abspath $(ECO_LANE)/final.v) TOP_NETLIST=$(abspath $(ECO_TOP)/final.v) \
	  $(ECO_SRC)/scripts/run_deskew.sh top_netlist +trials=4
else ifeq ($(STEP),eco_slvt)
	$(PYTHON) scripts/slvt_share.py $(call eco_build_dir,$(LEVEL))/final.v
else ifeq ($(STEP),eco_utilization)
	$(PYTHON) scripts/utilization.py $(ECO_LANE)/final.def $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --min 50 --max 60
else ifeq ($(STEP),eco_spare_report)
ifeq ($(LEVEL),bissau_cts)
	$(MAKE) --no-print-directory spare_report LEVEL=bissau_cts SPARE_BUILD=$(ECO_TOP) SPARE_STAGE=9_eco
else
	$(MAKE) --no-print-directory eco_spare_report
endif
else
	@echo "signoff-step: no step $(STEP)"; exit 1
endif
