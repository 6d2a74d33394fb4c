source $::env(SETTINGS)
source $::env(BACK_SETTINGS)

# one corner a session, or every view would take the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set corners [list $corner]
source flow/corners.tcl
set_thread_count $::env(THREADS)

read_db $::env(BUILD_DIR)/$::env(FINAL_STAGE).odb
set ::clock_tree_built 1

# without the port drivers, whose cell on a clock port would count into every arc
set views_only 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/$::env(FINAL_STAGE)_$corner.spef

set folder $::env(HANDOFF_FOLDER)
write_timing_model -scene $corner -library_name ${design_top}_$corner $folder/${design_top}_$corner.lib

# the next level routes above the block only, so every layer that it uses is closed
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design_top.lef
}
