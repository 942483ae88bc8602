# Router hooks for the layout scripts

# Build the clock trees within a skew and a sink slew bound
# laypnr's tree builder trades skew for slack unless -max_skew bounds it, and -max_slew is its aim
# at the register clock pins. Both options are its own, so the layout scripts reach them through here.
proc hook_clock_tree {buffers root_buffer max_skew max_slew} {
    clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -max_skew $max_skew -max_slew $max_slew
}
