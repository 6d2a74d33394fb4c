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
