source $::env(SETTINGS)
source $::env(BACK_SETTINGS)

# one corner a session, or every view would take the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set corners [list $corner]
source flow/corners.tcl
set_thread_count $::env(THREADS)

read_db $::env(BUILD_DIR)/$::env(FINAL_STAGE).odb
set ::clock_tree_built 1
set views_only 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/$::env(FINAL_STAGE)_$corner.spef

set views $::env(BUILD_DIR)/views
file mkdir $views
write_timing_model -scene $corner -library_name ${design_top}_$corner $views/${design_top}_$corner.lib

# the top routes above the block only, so every layer the block uses is closed
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design_top.lef
}
