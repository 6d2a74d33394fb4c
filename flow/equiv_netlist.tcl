source $::env(SETTINGS)
source flow/platform.tcl

read_db $::env(BUILD_DIR)/5_place.odb

# the rtl ties the scan outputs low, so the comparison leaves them out
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIV_NETLIST)
