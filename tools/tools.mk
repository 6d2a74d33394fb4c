SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

SYNTH_EFFORT ?= medium

# the simulator command for the test scripts, which take -f, --top and plusargs
SIM ?= $(SIM_TOOL) sim --threads 2
export SIM

# synthesis of one level: $(call run_synth,LOG)
run_synth = $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1

# one layout stage: $(call run_layout,SCRIPT,LOG)
run_layout = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

tool_versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) -version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version

# equivalence of the placed netlist with the rtl, scan held off. The checker refuses
# paths through links, so it runs in the real build folder with its inputs one below.
EQUIV_DIR = $(realpath $(B))/equiv
comma := ,
space := $(subst ,, )
EQUIV_CLOCKS ?= core_clk rx_clk scan_clk
EQUIV_BUDGET_S ?= 1500

.PHONY: equiv ci-equiv

ci-equiv: equiv

equiv: $(B)/5_place.odb
	@mkdir -p $(B)/equiv/in
	EQUIV_NETLIST=$(B)/equiv/in/netlist.v $(call run_layout,flow/equiv_netlist.tcl,$(B)/logs/equiv_netlist.log)
	$(SYNTH_TOOL) ref --top $(LEVEL) $(addprefix --lib ,$(LIB_FILES) $(MACRO_LIBS)) \
	  $(addprefix --blackbox ,$(BLACK_BOXES)) --remove-port scan_out --ignore-assertions \
	  --findings $(B)/equiv/in/findings.txt -o $(B)/equiv/in/reference.v $$(cat $(B)/rtl.f) > $(B)/logs/equiv_reference.log 2>&1
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: $(LEVEL)" \
	  "verilog_design2_top: $(LEVEL)" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(LIB_FILES) $(MACRO_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_CLOCKS)))]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: [$(realpath $(B))/synth_stages]" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "report_json: report.json" > $(B)/equiv/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > $(realpath $(B))/logs/equiv.log 2>&1; \
	  status=$$?; tail -n 5 $(realpath $(B))/logs/equiv.log; exit $$status
