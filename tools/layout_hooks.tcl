# Router hooks for the layout scripts

# Build the clock trees within a skew and a sink slew bound
# laypnr's tree builder trades skew for slack unless -max_skew bounds it, and -max_slew is its aim
# at the register clock pins. Both options are its own, so the layout scripts reach them through here.
proc hook_clock_tree {buffers root_buffer max_skew max_slew} {
    clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -max_skew $max_skew -max_slew $max_slew
}

# Leave nets over the tiles to the slew limits alone
# Without a sign-off aim, laypnr's repair_design still buffers every net into or over a hardened block
# for edges that neighbours could throw (RSZ-9972), which no limit of the specification asks for. On the
# cluster top that added 16,408 buffers at global route and overflowed the channels.
proc hook_no_noise_cures {} {
    set_signoff_parts -noise_cures 0
}
