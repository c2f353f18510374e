# the tree builder trades skew for slack unless it is bounded, and the port
# registers must stay within 30 ps of the mean arrival
dict set tool_options clock_tree_synthesis {-max_skew 25}


# the SRAMs' clock buffers join the tree after it is built, so its branches
# are evened out again around them
dict set tool_steps balance_clock_tree {repair_clock_tree -max_skew 25 -no_timing}
