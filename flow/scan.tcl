source $::env(SETTINGS)
source flow/platform.tcl
set_thread_count $::env(THREADS)

read_db $::env(BUILD_DIR)/3_power_grid.odb

# swap each flop for its scan twin and hang it on the scan enable
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    incr plain
    continue
  }
  # the twin has two more pins, so it takes the place of the flop
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name.scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {[$inst getRegion] ne "NULL"} {
    [$inst getRegion] addInst $scan_flop
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped, $plain other sequential cells"

write_db $::env(BUILD_DIR)/4_scan.odb
write_def $::env(BUILD_DIR)/4_scan.def
