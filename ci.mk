SIGNOFF ?= signoff
PYTHON ?= python3
CI_CHECKS ?= lock,design,bench,mutants,coverage
# the fast grade's configurations judge the same RTL with the same bench at
# 800 ps, so CI runs only their lock, design and bench checks
ci_checks_cts_lane_1250 := lock,design,bench
ci_checks_bissau_cts_1250 := lock,design,bench
LEVEL ?= cts_lane
CI_FILES ?= -f Makefile
CI_MAKE := $(MAKE) --no-print-directory $(CI_FILES)

# the lane is judged on its placed layout, the top on its synthesized netlist, as
# the variant whose pending row covers the scan bounds that match no path before
# the chains are stitched. make signoff judges the top's placed layout in full
early_input_cts_lane := build/cts_lane/5_place.def
early_input_bissau_cts := build/bissau_cts/1_synth.v
early_options_bissau_cts := -D variant=-synth

# chain, step, level and time limit in minutes. The steps of a chain run in
# order, each on what the one before built; the chains run side by side
CI_JOBS ?= 6
CI_STEPS := \
  units:ci-grades:all:2 \
  units:ci-unit:fast:20 \
  units:ci-unit:mission:20 \
  units:ci-deskew:fast:10 \
  units:ci-deskew:mission:10 \
  lane:ci-signoff:cts_lane:30 \
  top:ci-signoff:bissau_cts:30 \
  lane_fast:ci-signoff:cts_lane_1250:20 \
  top_fast:ci-signoff:bissau_cts_1250:20 \
  layout:ci-place:cts_lane:60 \
  layout:ci-equiv:cts_lane:30 \
  layout:ci-early:cts_lane:20 \
  layout:ci-floorplan:cts_lane:5 \
  layout:ci-early:bissau_cts:40

.PHONY: ci ci-grades ci-signoff ci-unit ci-deskew ci-early ci-floorplan ci-top-netlist

# each step runs in a make of its own level, without the settings that this make exports
ci:
	@JOBS=$(CI_JOBS) LOGS=$(abspath build/ci) STEP_MAKE="$(CI_MAKE)" \
	  PLAIN_MAKE="$(MAKE) --no-print-directory -f Makefile" PLAIN_TARGETS="ci-place ci-equiv" \
	  scripts/run_steps.sh $(CI_STEPS)

ci-signoff:
	$(SIGNOFF) run signoff/$(LEVEL).toml --only $(or $(ci_checks_$(LEVEL)),$(CI_CHECKS))

# the fast grade's design files and the configurations' budgets against constraints/grades.tcl
ci-grades:
	$(PYTHON) scripts/grade_files.py --check

# the unit benches of tests/unit, each with its own build folder; the step's
# level names the speed grade (mission or fast) whose core period they run at
UNIT_BENCHES := fft datapath link top_units delay_ram bitrev mutants

ci-unit:
	@mkdir -p build/unit/$(LEVEL)
	@for bench in $(UNIT_BENCHES); do \
	  echo "-- GRADE=$(LEVEL) tests/unit/run_$$bench.sh"; \
	  GRADE=$(LEVEL) BUILD_DIR=$(abspath build/unit/$(LEVEL)/$$bench) tests/unit/run_$$bench.sh \
	    > build/unit/$(LEVEL)/$$bench.log 2>&1 \
	    || { tail -n 20 build/unit/$(LEVEL)/$$bench.log; echo "ci-unit: $$bench failed"; exit 1; }; \
	  tail -n 1 build/unit/$(LEVEL)/$$bench.log; \
	done

# the deskew trials on the RTL, 20 resets each, at the grade the level names
ci-deskew:
	GRADE=$(LEVEL) BUILD_DIR=$(abspath build/deskew/$(LEVEL)) scripts/run_deskew.sh rtl

ci-early: $(if $(filter bissau_cts,$(LEVEL)),ci-top-netlist)
	@test -f $(early_input_$(LEVEL)) || { echo "ci-early: no $(early_input_$(LEVEL))"; exit 1; }
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $(early_input_$(LEVEL)) $(early_options_$(LEVEL)) \
	  --out build/signoff/$(LEVEL).early

# the top's synthesis reads the lane's timing view, which the flow makes from its placed layout
ci-top-netlist:
	$(MAKE) --no-print-directory -f Makefile synth LEVEL=bissau_cts

ci-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(LEVEL) build/$(LEVEL)/5_place.def

