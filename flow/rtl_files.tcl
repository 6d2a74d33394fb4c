# usage: tclsh flow/rtl_files.tcl RTL_DIR TOP [BLACK_BOX ...]
# prints the sources below TOP, package first, one a line

lassign $argv rtl_dir top
set black_boxes [lrange $argv 2 end]

set modules {}
foreach path [lsort [glob -directory $rtl_dir *.sv]] {
  lappend modules [file rootname [file tail $path]]
}

proc children {rtl_dir module modules} {
  set handle [open [file join $rtl_dir $module.sv]]
  set text [read $handle]
  close $handle
  regsub -all {//[^\n]*} $text {} text
  regsub -all {/\*.*?\*/} $text {} text
  set found {}
  foreach {match name} [regexp -all -inline {(?:^|[^\w.$])([A-Za-z_]\w*)\s*(?:#\s*\(|[A-Za-z_]\w*\s*[\[(])} $text] {
    if {$name ne $module && $name in $modules && $name ni $found} {
      lappend found $name
    }
  }
  return $found
}

if {$top ni $modules} {
  puts stderr "rtl_files: no $rtl_dir/$top.sv"
  exit 1
}

set order {}
set pending [list $top]
while {[llength $pending] > 0} {
  set module [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$module in $order} {
    continue
  }
  lappend order $module
  if {$module in $black_boxes} {
    continue
  }
  lappend pending {*}[children $rtl_dir $module $modules]
}

# packages are imported by name, not instantiated
foreach module $modules {
  if {[string match *_pkg $module]} {
    puts [file join $rtl_dir $module.sv]
  }
}
foreach module [lreverse $order] {
  puts [file join $rtl_dir $module.sv]
}
