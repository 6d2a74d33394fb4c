SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
# --release for the release build, --record for the run that writes runs/signoff.csv
SIGNOFF_RUN_OPTIONS ?=

# make signoff builds both levels from a clean checkout and judges their
# layouts by the sign-off command and by the project's own checks. Every step
# runs and the tally decides. Releases 1.0 to 1.3 are built from their own
# commits (README).
SIGNOFF_STEPS := \
  layout:cts_lane \
  command:cts_lane \
  layout:bissau_cts \
  early:bissau_cts \
  ir_sources:cts_lane \
  command:bissau_cts \
  clock_arrival:all \
  power_window:all \
  tree_form:cts_lane \
  tree_form:bissau_cts \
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

.PHONY: signoff signoff-step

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

signoff-step:
ifeq ($(STEP),layout)
	$(MAKE) --no-print-directory views gds picture routed_picture LEVEL=$(LEVEL)
else ifeq ($(STEP),command)
	$(SIGNOFF) run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_OPTIONS)
else ifeq ($(STEP),early)
	$(SIGNOFF) run signoff/$(LEVEL).toml --early build/bissau_cts/5_place.def --out build/signoff/$(LEVEL).early_place
else ifeq ($(STEP),ir_sources)
	$(PYTHON) scripts/lane_ir_sources.py --check build/bissau_cts/3_power_grid.def build/cts_lane/3_power_grid.def signoff/cts_lane_common.toml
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
	BUILD_DIR=$(abspath build/deskew) scripts/run_deskew.sh rtl
	BUILD_DIR=$(abspath build/deskew) scripts/run_deskew.sh lane_netlist +trials=4
	BUILD_DIR=$(abspath build/deskew) scripts/run_deskew.sh top_netlist +trials=4
else ifeq ($(STEP),slvt)
	$(PYTHON) scripts/slvt_share.py build/$(LEVEL)/final.v
else ifeq ($(STEP),utilization)
	$(PYTHON) scripts/utilization.py build/$(LEVEL)/final.def $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --min 50 --max 60
else ifeq ($(STEP),spare_report)
	$(MAKE) --no-print-directory spare_report LEVEL=$(LEVEL)
else ifeq ($(STEP),clock_arrival)
	SIGNOFF_DIR=build/signoff $(PYTHON) scripts/clock_arrival.py --work build/clock_arrival --check runs/clock_arrival_1_3.csv
else ifeq ($(STEP),tree_form)
	scripts/tree_form.sh $(LEVEL) build/$(LEVEL) build/tree_form/$(LEVEL)
else ifeq ($(STEP),power_window)
	BUILD_DIR=$(abspath build/power_window) scripts/power_window.sh --check signoff/cts_lane.toml signoff/bissau_cts.toml
else
	@echo "signoff-step: no step $(STEP)"; exit 1
endif
