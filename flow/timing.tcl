# the block's views are written without the drivers of its ports
if {[info exists ::env(PORT_DRIVERS_SDC)] && $::env(PORT_DRIVERS_SDC) ne "" && ![info exists views_only]} {
  read_sdc $::env(PORT_DRIVERS_SDC)
}
set budgets [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$budgets} {
  source flow/port_budgets.tcl
  budget_begin {max slow min fast}
}
read_sdc $::env(SDC_FILE)
if {$budgets} {
  budget_end
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
