# bounds on the tree that OpenROAD's tree builder has no options for. without
# -max_skew, laypnr's tree builder spends skew on setup and can pass the lane's budget
set clock_tree_options [list -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew]
