# the ECO's changed points: the released synthesized netlist against the new one,
# register by register, in one sweep that lists every point that differs. The
# checker refuses paths through links, so it runs in the real build folder.
ECO_CHANGES_DIR = $(realpath $(ECO_B))/changes

# $(call eco_equivalence,OLD,NEW,LOG,POINTS), with POINTS as a path in the build folder
define eco_equivalence
	@printf '%s\n' \
	  "input_paths:" \
	  "  - $(1)" \
	  "  - $(2)" \
	  "verilog_design1_top: $(ECO_LEVEL)" \
	  "verilog_design2_top: $(ECO_LEVEL)" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(LIB_FILES) $(MACRO_LIBS)))]" \
	  "registers: paired" \
	  "mode: strict" \
	  "clock: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_CLOCKS)))]" \
	  "control_rule: off" \
	  "search: points" \
	  "max_reported_differences: 100000" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "report_json: report.json" > $(ECO_B)/changes/job.yaml
	cd $(ECO_CHANGES_DIR) && rm -f report.json && $(EQUIV_TOOL) --config job.yaml > $(3) 2>&1; \
	  status=$$?; tail -n 1 $(3); test -s report.json && [ $$status -le 2 ]
	python3 tools/eco_points.py $(ECO_B)/changes/report.json > $(4)
endef
