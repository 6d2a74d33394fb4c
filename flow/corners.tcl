# each corner reads the slow corner's files under its own name; the register
# files have a typical view only, which serves every corner
if {![info exists corners]} {
  set corners {slow fast}
}
set corner_names {slow {_SS_ _slow.lib} fast {_FF_ _fast.lib} typ {_TT_ _typ.lib}}

define_corners {*}$corners
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  foreach corner $corners {
    lassign [dict get $corner_names $corner] kit_tag block_tag
    set path [string map [list _SS_ $kit_tag _slow.lib $block_tag] $lib]
    read_liberty -corner $corner $path
    dict lappend corner_libraries $corner $path
  }
}

# The technology LEF gives the cut layers no resistance, and extraction then
# takes every via as a short. Sign-off sets each cut to the kit's extraction
# value (setRC.tcl, in kohm), so the flow does the same before it extracts.
proc set_cut_resistances {} {
  set tech [ord::get_db_tech]
  set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set count 0
  while {[gets $rc_file line] >= 0} {
    if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohm]} {
      [$tech findLayer $layer] setResistance [expr {$kohm * 1000.0}]
      incr count
    }
  }
  close $rc_file
  if {$count == 0} {
    error "no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
  }
}
