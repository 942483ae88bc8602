# Signal wire counts for the floorplan checks

# Count the path segments of every signal wire, and those above a routing level
proc wire_segments_above {block top_level} {
    set above 0
    set total 0
    set paths [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$step ni $paths} continue
            incr total
            if {[[$decoder getLayer] getRoutingLevel] > $top_level} { incr above }
        }
    }
    return [list $above $total]
}
