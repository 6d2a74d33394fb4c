SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
# --release for the release build, --record for the run that writes runs/signoff.csv
SIGNOFF_RUN_OPTIONS ?=
# the netlist forms of the deskew simulation take hours, so they run beside
# the sign-off runs and the deskew step waits for them
DESKEW_NETLISTS := $(abspath build/deskew_netlists)
DESKEW_WAIT_MINUTES ?= 300
# at the mission's grade the top's own cells and SRAMs take at most this
# much of the block's 354.81 mW (architecture, "Faster speed grade (release 1.5)")
TOP_OWN_MW := 26.0

# make signoff builds both levels from a clean checkout and judges their
# layouts by the sign-off command at both speed grades and by the project's own
# checks, those that depend on the period at both grades. Every step runs and
# the tally decides. Releases 1.0 to 1.4 are built from their own commits
# (README).
SIGNOFF_STEPS := \
  grades:all \
  layout:cts_lane \
  layout:bissau_cts \
  deskew_start:all \
  command:cts_lane \
  command:cts_lane_1250 \
  early:bissau_cts \
  ir_sources:cts_lane \
  command:bissau_cts \
  command:bissau_cts_1250 \
  power_breakdown:bissau_cts \
  clock_arrival:all \
  power_window:all \
  tree_form:cts_lane \
  tree_form:bissau_cts \
  scan_shift:cts_lane \
  scan_shift:bissau_cts \
  unit:mission \
  unit:fast \
  timing_checks:mission \
  timing_checks:fast \
  gray_report:cts_lane \
  reset_check:mission \
  reset_check:fast \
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
	for grade in mission fast; do \
	  GRADE=$$grade scripts/scan_shift.sh -w build/$(LEVEL)/scan_shift_$$grade \
	    -o build/$(LEVEL)/reports/scan_shift_$$grade.txt build/$(LEVEL)/final.v \
	    $(foreach block,$($(LEVEL)_BLACK_BOXES),build/$(block)/final.v) || exit 1; \
	done
else ifeq ($(STEP),unit)
	$(MAKE) --no-print-directory ci-unit LEVEL=$(LEVEL)
else ifeq ($(STEP),timing_checks)
	GRADE=$(LEVEL) SIGNOFF_DIR=build/signoff scripts/timing_checks.sh $(if $(filter mission,$(LEVEL)),clock) flat window
else ifeq ($(STEP),gray_report)
	scripts/gray_report.sh build/$(LEVEL)
else ifeq ($(STEP),reset_check)
	GRADE=$(LEVEL) BUILD_DIR=build/reset/$(LEVEL) scripts/reset_check.sh
else ifeq ($(STEP),grades)
	$(PYTHON) scripts/grade_files.py --check
else ifeq ($(STEP),deskew_start)
	@rm -rf $(DESKEW_NETLISTS) && mkdir -p $(DESKEW_NETLISTS)
	@for view in lane_netlist top_netlist; do \
	  setsid sh -c 'GRADE=fast BUILD_DIR=$(DESKEW_NETLISTS) scripts/run_deskew.sh '$$view' +trials=4 \
	    > $(DESKEW_NETLISTS)/'$$view'.log 2>&1; echo $$? > $(DESKEW_NETLISTS)/'$$view'.rc' < /dev/null & \
	  echo "deskew: $$view started in the background, $(DESKEW_NETLISTS)/$$view.log"; \
	done
else ifeq ($(STEP),deskew)
	GRADE=mission BUILD_DIR=$(abspath build/deskew_mission) scripts/run_deskew.sh rtl
	GRADE=fast BUILD_DIR=$(abspath build/deskew_fast) scripts/run_deskew.sh rtl
	@waited=0; for view in lane_netlist top_netlist; do \
	  while [ ! -f $(DESKEW_NETLISTS)/$$view.rc ] && [ $$waited -lt $(DESKEW_WAIT_MINUTES) ]; do \
	    sleep 60; waited=$$((waited + 1)); \
	  done; \
	done; \
	status=0; for view in lane_netlist top_netlist; do \
	  if [ ! -f $(DESKEW_NETLISTS)/$$view.rc ]; then \
	    echo "deskew: $$view gave no result within $(DESKEW_WAIT_MINUTES) minutes"; status=1; \
	  else \
	    tail -n 1 $(DESKEW_NETLISTS)/$$view.log; \
	    [ "$$(cat $(DESKEW_NETLISTS)/$$view.rc)" = 0 ] || { echo "deskew: $$view failed"; status=1; }; \
	  fi; \
	done; exit $$status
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
	GRADE=mission BUILD_DIR=$(abspath build/power_window_mission) scripts/power_window.sh --check signoff/cts_lane.toml signoff/bissau_cts.toml
	GRADE=fast BUILD_DIR=$(abspath build/power_window_fast) scripts/power_window.sh --check signoff/cts_lane_1250.toml signoff/bissau_cts_1250.toml
else ifeq ($(STEP),power_breakdown)
	@mkdir -p build/power_breakdown
	$(PYTHON) scripts/power_breakdown.py build/signoff/bissau_cts --config signoff/bissau_cts.toml \
	  --out build/power_breakdown/bissau_cts --own-max $(TOP_OWN_MW)
else
	@echo "signoff-step: no step $(STEP)"; exit 1
endif
