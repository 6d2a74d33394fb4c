# the shift mode is timed beside the functional one at every corner, so that
# repairs also see the scan paths and the scan clock's own tree. its scenes come
# first, because the port budgets of its constraints count from their clock arrivals
set_mode shift
foreach corner $corners {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
}
read_sdc $::env(PORT_DRIVERS_SDC)
if {$budgets} {
  budget_begin {max shift_slow min shift_fast}
}
read_sdc $::env(SHIFT_SDC_FILE)
if {$budgets} {
  budget_end
}
set_propagated_clock [all_clocks]
set_mode func
