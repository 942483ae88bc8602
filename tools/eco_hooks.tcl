# Router hooks for the functional ECO

# Take a new netlist into a routed database
# laypnr's update_netlist gives every register, block and port the signal of the new netlist, keeps
# the gates that still serve (its solver proves nets equal), adds the missing ones near their loads
# and sweeps the gates left without loads. New gates are named eco followed by a number.
proc hook_take_netlist {file} {
    return [update_netlist $file]
}

# Place and route the cells and nets that edits changed
# laypnr's follow_edits places the changed cells legally, moving fillers but no fixed or dont_touch
# cell, and routes the changed nets; with detailed, it also routes them in detail and extracts. Its
# first call opens the incremental session, and it returns a dict of overflow, setup, hold and tns.
proc hook_follow_edits {detailed} {
    if {$detailed} {
        return [follow_edits -detailed]
    }
    return [follow_edits]
}
