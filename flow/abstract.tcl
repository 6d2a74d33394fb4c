source $::env(SETTINGS)
source flow/platform.tcl
set_thread_count $::env(THREADS)

read_db $::env(BUILD_DIR)/5_place.odb
set views_only 1
source flow/timing.tcl
estimate_parasitics -placement

# the top routes above the block only, so every layer the block uses is closed
write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$design_top.lef
write_timing_model -library_name ${design_top}_slow $::env(BUILD_DIR)/${design_top}_slow.lib
