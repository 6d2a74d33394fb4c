# Speed grades of the block: one layout of each level, built to the fast
# grade's constraints and judged at both grades. This table is the only place
# that holds a grade's periods, uncertainties and port budgets: every SDC
# sources it, and scripts/grade_files.py writes the design files' clocks from
# it and checks the configurations' budgets against it.
#
# The grade is chosen by GRADE, a Tcl variable (sign-off's mode vars) or an
# environment variable (the flow's make), and is either 'mission' (core_clk
# at 1.0625 GHz) or 'fast' (1.25 GHz). An SDC read with neither set stops.
#
# Times in ps. Maximum (setup) port budgets keep the mission's share of their
# clock's period, rounded up (architecture, "Faster speed grade (release
# 1.5)"); minimum budgets, the scan tester's 4 ns and the 700 ps bounds of
# crossings do not move with the period.
#
# key                 mission     fast      what
set grade_table {
  core_period         941.176     800       core_clk
  axi_period          1882.353    1600      axi_clk, core_clk divided by two
  rx_period           3764.706    3200      rx_clkN, a quarter of core_clk
  scan_period         10000       10000     scan_clk at the top
  lane_scan_period    9411.765    8000      scan_clk in the lane's shift mode, ten core periods
  core_setup_unc      28          24        3% of the period
  axi_setup_unc       56          48
  rx_setup_unc        113         96
  scan_setup_unc      300         300
  hold_unc            8           8
  rx_data_max         1320        1122      top: lanes, against rx_clkN at the pin
  rx_data_min         200         200
  sysref_max          470         400
  axi_port_max        1030        876       in and out
  seq_max             420         357
  ro_max              470         400       in and out
  cd_max              510         434       in and out
  lane_core_port_max  420         357       lane: the top's share of a core_clk port path
  lane_rx_data_max    1380        1182      lane: rx_data_max and 60 ps of the top's buffer and wire
  lane_rx_data_min    150         150       lane: rx_data_min less 50 ps of the top's rx_clk buffer and wire
  window_start_cycles 9164        9164      power window start in core cycles (scripts/power_window.sh)
}

proc grade_value {key} {
  global grade_table
  if {[info exists ::GRADE]} {
    set grade $::GRADE
  } elseif {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
  } else {
    error "grades: GRADE is not set (mission or fast)"
  }
  set column [lsearch -exact {mission fast} $grade]
  if {$column < 0} {
    error "grades: unknown grade '$grade' (mission or fast)"
  }
  foreach line [split $grade_table \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq $key} {
      return [lindex $words [expr {$column + 1}]]
    }
  }
  error "grades: no key '$key'"
}
