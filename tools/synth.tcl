set_thread_count $env(THREADS)

# libraries
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}
foreach lef [concat $env(TECH_LEF) $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
set_dont_use $env(DONT_USE_CELLS)

# sources
set handle [open $env(RTL_LIST)]
set sources [split [string trim [read $handle]] \n]
close $handle
foreach box $env(BLACK_BOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $env(DESIGN_TOP) -ignore_assertions {*}$sources

# registers stay as written, so the rtl check can pair them, and each stores its own value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# wrappers that the constraints name by instance
set used_modules [lmap source $sources {file rootname [file tail $source]}]
set_keep_hierarchy -ports [lmap module $env(KEEP_MODULES) {
  expr {$module in $used_modules ? $module : [continue]}
}]

if {$env(PORT_DRIVERS_SDC) ne ""} {
  read_sdc $env(PORT_DRIVERS_SDC)
}
read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SDC_FILE)

# paths between registers are built 5% longer than the constraints' own derate, since
# placement gave back that much on the adders that synthesis had built as ripple chains
set_layout_estimate -figures {derate 0.05}

synthesize -effort $env(SYNTH_EFFORT) -stages $env(RESULTS_DIR)/synth_stages

report_results > $env(REPORTS_DIR)/synth_results.txt
report_estimate > $env(REPORTS_DIR)/synth_estimate.txt
report_cell_usage -flat > $env(REPORTS_DIR)/synth_cells.txt
report_checks -path_count 20 > $env(REPORTS_DIR)/synth_paths.txt
write_register_record $env(RESULTS_DIR)/synth_registers.tsv
write_netlist $env(OUTPUT_NETLIST)
