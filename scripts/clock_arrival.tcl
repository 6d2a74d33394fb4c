proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A SPEF written with another divider needs it set in sta, while the layout
# tool takes it from the file.
proc read_parasitics {file args} {
  set channel [open $file]
  set divider /
  while {[gets $channel line] >= 0 && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  set own [expr {$divider ne "/" && [info commands sta::set_path_divider] ne ""}]
  if {$own} {
    sta::set_path_divider $divider
  }
  read_spef {*}$args $file
  if {$own} {
    sta::set_path_divider /
  }
}

proc name_of {object} {
  if {$object eq "" || $object eq "NULL"} {
    return ""
  }
  return [get_name $object]
}

# The latency of one register is the middle of the early and late arrival of
# its active edge, counted from the source edge that triggers it, as the
# port budgets' reference is measured.
proc latency {pin clock edge} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set found {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[string first "($clock $mark) " $line] != 0} {
      continue
    }
    if {![regexp {\) r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
      continue
    }
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
      if {$early ne "---" && $late ne "---"} {
        lappend found [expr {($early + $late) / 2.0}]
      }
    }
  }
  if {[llength $found] != 1} {
    error "[get_full_name $pin]: [llength $found] arrivals of $clock $edge, expected one"
  }
  set period [get_property [get_clocks $clock] period]
  set start [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
  return [expr {[lindex $found 0] - $start}]
}

proc summary {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  list $count {*}[lmap figure [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]] { format %.3f $figure }]
}

set corner [required CORNER]
if {$corner ni {slow fast}} {
  error "CORNER must be slow or fast, not $corner"
}
set tag [dict get {slow SS fast FF} $corner]
set side [string toupper $corner]
set kit [required PLATFORM_DIR]
set report [required ARRIVAL_REPORT]
set root [file dirname [file dirname [file normalize [info script]]]]
set clocks [setting ARRIVAL_CLOCKS {core_clk axi_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 rx_clk4 rx_clk5 rx_clk6 rx_clk7}]
set path_limit [setting ARRIVAL_PATH_LIMIT 5000]

if {[catch {
  # libraries
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty $kit/lib/NLDM/asap7sc7p5t_$name
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
    read_liberty $kit/lib/NLDM/$macro.lib
  }

  # flat block
  read_verilog [required CTS_LANE_NETLIST]
  read_verilog [required BISSAU_CTS_NETLIST]
  link_design bissau_cts
  read_parasitics [required BISSAU_CTS_SPEF_$side]
  set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == cts_lane" *] { get_full_name $cell }]]
  if {[llength $lanes] != 8} {
    error "[llength $lanes] instances of cts_lane, expected 8"
  }
  foreach lane $lanes {
    read_parasitics [required CTS_LANE_SPEF_$side] -path $lane
  }

  # every loaded net must carry parasitics
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set bare 0
  foreach line [split $annotation \n] {
    set pin [get_pins -quiet [string trim $line]]
    if {[llength $pin] != 1} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} {
      if {[incr bare] <= 10} {
        puts "no parasitics: [get_full_name $pin]"
      }
    }
  }
  if {$bare} {
    error "$bare loaded nets have no parasitics"
  }

  # The port delays' reference pins do not move any clock arrival, so the
  # constraints are read as before the tree, which spares the helper its
  # search of every register in the flat block.
  set ::clock_tree_built 0
  read_sdc $root/constraints/port_drivers.sdc
  read_sdc $root/constraints/bissau_cts_func.sdc
  set_propagated_clock [all_clocks]

  # register clock pins by clock, without macros and clock gates
  set sinks {}
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    foreach edge {rise fall} {
      foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
          continue
        }
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          if {[get_property $output is_clock]} {
            set gate 1
          }
        }
        if {!$gate} {
          dict set sinks $clock [get_full_name $cell] [list $pin $edge]
        }
      }
    }
  }

  # registers at the inner end of every port path that has a clocked port delay
  set found {}
  foreach port [get_ports *] {
    set port_name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    } elseif {$direction eq "output"} {
      set ends [find_timing_paths -to $port -path_delay max -group_path_count $path_limit \
        -endpoint_path_count $path_limit -unique_paths_to_endpoint]
      if {[llength $ends] >= $path_limit} {
        error "$port_name has $path_limit paths or more; raise ARRIVAL_PATH_LIMIT"
      }
    } else {
      continue
    }
    foreach end $ends {
      if {$direction eq "input"} {
        set port_clock [name_of [get_property $end startpoint_clock]]
        set clock [name_of [get_property $end endpoint_clock]]
        set pin [get_property $end endpoint]
      } else {
        set port_clock [name_of [get_property $end endpoint_clock]]
        set clock [name_of [get_property $end startpoint_clock]]
        set pin [get_property $end startpoint]
      }
      if {$port_clock eq "" || $clock eq "" || [get_property $pin is_port]} {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {![dict exists $sinks $clock $cell]} {
        continue
      }
      set ports [expr {[dict exists $found $clock $cell] ? [dict get $found $clock $cell] : {}}]
      dict set found $clock $cell [lappend ports $port_name]
    }
  }

  # figures in ps, whatever the libraries' time unit
  set ps [sta::time_sta_ui 1e-12]

  set table [open $report.part w]
  puts $table [join {scope clock corner registers mean_ps min_ps max_ps} \t]
  set listing [open $report.registers w]
  puts $listing [join {clock corner register latency_ps ports} \t]

  # port registers
  foreach clock $clocks {
    if {![dict exists $found $clock]} {
      error "no port register of $clock"
    }
    set values {}
    foreach cell [lsort -dictionary [dict keys [dict get $found $clock]]] {
      lassign [dict get $sinks $clock $cell] pin edge
      set value [expr {[latency $pin $clock $edge] / $ps}]
      lappend values $value
      set ports [lsort -unique -dictionary [dict get $found $clock $cell]]
      puts $listing [join [list $clock $corner [get_full_name $pin] [format %.3f $value] $ports] \t]
    }
    puts $table [join [list port $clock $corner {*}[summary $values]] \t]
  }

  # every register of the top's own clocks, which is the sign-off figure
  foreach clock {core_clk axi_clk} {
    set values {}
    dict for {cell entry} [dict get $sinks $clock] {
      if {[lindex [split $cell /] 0] in $lanes} {
        continue
      }
      lassign $entry pin edge
      lappend values [expr {[latency $pin $clock $edge] / $ps}]
    }
    puts $table [join [list top $clock $corner {*}[summary $values]] \t]
  }

  close $listing
  close $table
  file rename -force $report.part $report
} message]} {
  puts "error: $message"
  exit 2
}
