# the block's views are written without the drivers of its ports
if {[info exists ::env(PORT_DRIVERS_SDC)] && $::env(PORT_DRIVERS_SDC) ne "" && ![info exists views_only]} {
  read_sdc $::env(PORT_DRIVERS_SDC)
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
