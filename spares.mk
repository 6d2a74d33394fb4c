.PHONY: spare_report

# SPARE_DB=FILE reads another database, such as a corrupted test copy. Its
# report and log then go to a folder beside it (x.odb gives x_spares), so that
# the level's own report is kept
SPARE_DB ?=
spare_input := $(or $(SPARE_DB),$(B)/$(FINAL_STAGE).odb)
spare_reports := $(if $(SPARE_DB),$(basename $(SPARE_DB))_spares,$(B)/reports)
spare_log := $(if $(SPARE_DB),$(spare_reports),$(B)/logs)/spare_report.log

spare_report: $(if $(SPARE_DB),,$(B)/$(FINAL_STAGE).odb)
	@mkdir -p $(spare_reports) $(dir $(spare_log))
	@rm -f $(spare_reports)/spare_report.txt $(spare_reports)/spare_list.csv
	@SPARE_DB=$(spare_input) SPARE_REPORTS=$(spare_reports) $(call run_layout,flow/spare_report.tcl,$(spare_log)); \
	status=$$?; \
	if [ -f $(spare_reports)/spare_report.txt ]; then \
	  sed -n '/^summary$$/,$$p' $(spare_reports)/spare_report.txt; \
	else \
	  echo "SPARES FAIL: no report, see $(spare_log)"; status=1; \
	fi; \
	exit $$status
