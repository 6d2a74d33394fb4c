set_thread_count $::env(THREADS)
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# sheet and cut resistances from the kit's extraction values, a layer's per-um
# figure taken at its minimum width
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
while {[gets $rc_file line] >= 0} {
  if {[regexp {set_layer_rc -layer (\S+) -resistance (\S+)} $line -> layer kohm_per_um]} {
    set tech_layer [$tech findLayer $layer]
    $tech_layer setResistance [expr {$kohm_per_um * 1000.0 * [$tech_layer getWidth] / double([$tech getDbUnitsPerMicron])}]
  } elseif {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohm]} {
    [$tech findLayer $layer] setResistance [expr {$kohm * 1000.0}]
  }
}
close $rc_file
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance 0.401
}

# instance power from a workload's table; a hardened block draws its own run's total
set powers [dict create]
set table [open $::env(IR_POWER)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage total
  dict set powers $name $total
}
close $table
set block_watts [expr {$::env(IR_BLOCK_MW) / 1000.0}]
set placed 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] in $::env(IR_BLOCKS)} {
    set watts $block_watts
  } elseif {[dict exists $powers $name]} {
    set watts [dict get $powers $name]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  incr placed
}
puts "ir_estimate: power set on $placed placed instances"

set supply 0.7
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
}
# fed over the block's supply pins
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(IR_OUT)/$net.voltage.csv \
    -enable_em -em_outfile $::env(IR_OUT)/$net.current.csv
}
