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

# Write a hardened block's abstract with its shapes exact only near its edges
# Without growth of shapes, laypnr's abstract of the tile held 570,000 rectangles, and sign-off's
# routing check of the top then ran for over half an hour on one window where it had taken a minute.
# Its -edge_detail keeps the shapes within the given distance of the edges as they are and closes the
# rest of each layer that the block uses. The option is the router's own.
proc hook_write_abstract {file edge_detail} {
    write_abstract_lef -bloat_factor 0 -edge_detail $edge_detail $file
}

# Repair timing on a routed database
# laypnr's repair_routed_timing repairs on extracted wires, routes the changed nets again, extracts
# again and undoes a round that lost. The command is the router's own.
proc hook_repair_routed {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}

# Mend the markers that a routed database still has, and return how many are left
proc hook_finish_route {} {
    return [finish_route]
}

# Repair setup on the cells of the failing paths alone
# Before detailed routing, laypnr's repair_timing opens with a pass that sizes every cell of the design
# together, threshold swaps included, also on paths that meet. When its later passes are taken back,
# that pass stands. -few_cells keeps to the steps that change a few cells of the failing paths, each
# timed. The option is the router's own.
proc hook_repair_failing_setup {setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -few_cells
}
