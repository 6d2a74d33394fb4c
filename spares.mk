.PHONY: spare_report spare_faults

# SPARE_DB=FILE reads another database, such as a corrupted test copy. Its
# report and log then go to a folder beside it (x.odb gives x_spares), so that
# the level's own report is kept. SPARE_MAP=FILE names the spare map of a
# metal-only change, whose spares are judged against it and left out of the
# spare list.
SPARE_DB ?=
SPARE_MAP ?=
SPARE_BUILD ?= $(B)
SPARE_STAGE ?= $(FINAL_STAGE)
spare_input := $(or $(SPARE_DB),$(SPARE_BUILD)/$(SPARE_STAGE).odb)
# only the level's own final database is brought up to date first
spare_own := $(if $(SPARE_DB),,$(filter $(B)/$(FINAL_STAGE).odb,$(SPARE_BUILD)/$(SPARE_STAGE).odb))
spare_reports := $(if $(SPARE_DB),$(basename $(SPARE_DB))_spares,$(SPARE_BUILD)/reports)
spare_log := $(if $(SPARE_DB),$(spare_reports),$(SPARE_BUILD)/logs)/spare_report.log

spare_report: $(spare_own)
	@mkdir -p $(spare_reports) $(dir $(spare_log))
	@rm -f $(spare_reports)/spare_report.txt $(spare_reports)/spare_list.csv
	@SPARE_DB=$(spare_input) SPARE_REPORTS=$(spare_reports) SPARE_MAP=$(SPARE_MAP) \
	  $(call run_layout,flow/spare_report.tcl,$(spare_log)); \
	status=$$?; \
	if [ -f $(spare_reports)/spare_report.txt ]; then \
	  sed -n '/^summary$$/,$$p' $(spare_reports)/spare_report.txt; \
	else \
	  echo "SPARES FAIL: no report, see $(spare_log)"; status=1; \
	fi; \
	exit $$status

# Failure test of the spare report on copies of the lane's final database,
# written to SPARE_FAULT_DIR: the database as built and the hand-wired copy
# with its map must pass, and every other case must fail.
SPARE_FAULT_DIR ?= $(B)/spare_faults
SPARE_FAULT_BASE ?= build/cts_lane/$(cts_lane_FINAL_STAGE).odb
SPARE_FAULTS := untied placed missing_kind clock loaded slvt touchable tie_leak scan tie_swap moved tie_m4 no_spares
SPARE_MAP_FAULTS := map_other_net map_unused map_missing map_unparsed map_header
SPARE_WIRED_FAULTS := pool_tie_swap used_moved used_dont_touch used_no_load

spare_faults:
	@mkdir -p $(SPARE_FAULT_DIR)
	@ln -sfn $(abspath $(SPARE_FAULT_BASE)) $(SPARE_FAULT_DIR)/base.odb
	@passed=0; failed=0; folder=$(SPARE_FAULT_DIR); \
	copy() { \
	  rm -f $$folder/$$2.odb $$folder/$$2.csv $$folder/$$2_map.csv; \
	  SPARE_FAULT=$$2 SPARE_FAULT_DB=$(SPARE_FAULT_BASE) SPARE_FAULT_DIR=$$folder \
	    $(call run_layout,tests/cases/$$1.tcl,$$folder/$$2.log) && return 0; \
	  failed=$$((failed + 1)); echo "FAIL $$2: no copy written, see $$folder/$$2.log"; return 1; \
	}; \
	judge() { \
	  rm -f $$folder/$$1.txt; \
	  $(MAKE) --no-print-directory spare_report LEVEL=cts_lane SPARE_DB=$$2 SPARE_MAP=$$3 > $$folder/$$1.out 2>&1; \
	  if [ $$? -eq 0 ]; then verdict=pass; else verdict=fail; fi; \
	  cp $${2%.odb}_spares/spare_report.txt $$folder/$$1.txt 2>/dev/null; \
	  if [ $$verdict = $$4 ]; then passed=$$((passed + 1)); echo "PASS $$1: $$verdict as expected"; \
	  else failed=$$((failed + 1)); echo "FAIL $$1: $$verdict, expected $$4"; fi; \
	  grep -E '^(FAIL|SPARES FAIL)' $$folder/$$1.out | grep -v '^SPARES' | head -n 3 | cut -c 1-300 | sed 's/^/  /'; \
	}; \
	judge base $$folder/base.odb "" pass; \
	for fault in $(SPARE_FAULTS); do \
	  copy spare_faults $$fault && judge $$fault $$folder/$$fault.odb "" fail; \
	done; \
	copy spare_map_faults wired; \
	judge wired $$folder/wired.odb $$folder/wired_map.csv pass; \
	judge wired_without_map $$folder/wired.odb "" fail; \
	judge map_absent $$folder/wired.odb $$folder/absent_map.csv fail; \
	for fault in $(SPARE_MAP_FAULTS); do \
	  copy spare_map_faults $$fault && judge $$fault $$folder/wired.odb $$folder/$$fault.csv fail; \
	done; \
	for fault in $(SPARE_WIRED_FAULTS); do \
	  copy spare_map_faults $$fault && judge $$fault $$folder/$$fault.odb $$folder/wired_map.csv fail; \
	done; \
	echo "spare_faults: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
