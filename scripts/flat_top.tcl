source [file join [file dirname [info script]] flat_exceptions.tcl]

# The top's port delays are given against the mean clock arrival at its own
# registers, with each lane as its timing view, as sign-off times the top.
set references {}
foreach entry [sdc_commands $::env(TOP_SDC)] {
  if {[regexp {^set (\w+) \[at_mean_arrival\s} [lindex $entry 1] -> variable]} {
    dict set references $variable [lmap word [set ::$variable] {
      expr {[regexp {^_[0-9a-f]+_p_Pin$} $word] ? [get_full_name $word] : $word}
    }]
  }
}
set channel [open [file join $::env(REPORT_DIR) top_references_$::env(MODE)_$::env(CORNER).tcl] w]
puts $channel $references
close $channel
puts "top port references: $references"
