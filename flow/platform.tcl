set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_cell_pattern TIE*
if {![info exists lockup_latch]} {
  set lockup_latch DLLx1_ASAP7_75t_R
}
set port_buffer BUFx3_ASAP7_75t_L
set manufacturing_grid 0.001

# plain flops and the scan flops that replace them
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

proc scan_twin {master_name} {
  global scan_twins
  if {![regexp {^(\w+?)(_ASAP7_75t_\w+)$} $master_name -> base flavour]} {
    return ""
  }
  if {![dict exists $scan_twins $base]} {
    return ""
  }
  return [dict get $scan_twins $base]$flavour
}

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
