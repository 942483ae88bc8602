# Tile settings

set flow_design mac_tile
set flow_sdc constraints/mac_tile.sdc

# Libraries
set flow_vt_list {L R}
set flow_corners {ss ff}
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Floorplan
# The core is sized for the synthesized cells with their flops already at scan size.
set floorplan_utilization 0.54
set floorplan_aspect 1.0
set floorplan_margin 1.08
set floorplan_site asap7sc7p5t
set floorplan_tap TAPCELL_ASAP7_75t_L
set floorplan_tap_distance 25

# Pins
# South pins on M5 and east pins on M4, four tracks apart, starting 2 um from the south-east corner.
set pins_south_layer M5
set pins_east_layer M4
set pins_pitch 0.192
set pins_corner_offset 2.0
set pins_south {core_clk core_rst_n test_mode scan_en scan_in* scan_out* psum_valid psum_data* wt_valid wt_addr* wt_data*}
set pins_east {act_valid act_int13 act_hp8 wt_swap act_data*}

# Edge ring
# The top's wires run along the tile's edges and end on its pins, and an end of line on M4 or M5 keeps
# 48 nm ahead and 24 nm to each side free. Pins of 0.24 um and a ring of 0.5 um that holds no tile
# wire but those on the pins' own tracks keep the tile's shapes out of those keep-outs.
set pins_length 0.24
set edge_ring_depth 0.5
set edge_ring_layers {M2 M3 M4 M5 M6}
set edge_ring_clearance 0.072

# Routing layers
# Signals stay on M2 to M5, so that over the tile the top can route M6 between the supply straps.
set routing_signal M2-M5
set routing_clock M4-M5
set routing_top_layer M5

# Scan
set scan_chains 4
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Placement
# Row r of the tile is one slice, the slice r mod 4 of quadrant r / 4. Its registers are found by this
# regular expression, on names without the escapes of the netlist.
set place_slice_pattern {^g_quadrant\[%d\]\.u_quadrant\.g_slice\[%d\]\.u_slice\.}
set place_slice_rows 16
set place_density 0.60
set place_fence_density 0.70

# Spare cells
# Each group holds the cells of spare_cells, in RVT, and its tie cells. Groups stand among the placed
# logic on a grid of at most spare_pitch, whose size and reach the plan derives from the 25 um rule
# (Kamacite-NPU cluster plan, Spare cells). Boxes with fewer logic cells than spare_min_cells get no
# group of their own unless their cells are out of reach of every other group.
set spare_prefix spare_
set spare_cells {
    INVx1_ASAP7_75t_R 4 BUFx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2
    AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 XNOR2x1_ASAP7_75t_R 1
    SDFHx1_ASAP7_75t_R 2
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_loads 8
set spare_pitch 28.0
set spare_site_reach 21.0
set spare_min_cells 20
set spare_rows 3
set spare_keepout_margin 0.0

# Clock tree
# LVT buffers on M5, skew bounded at 2% of the period, and sink slew at SS held well under the 60 ps
# that the clock pins may see at TT.
set cts_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_clock_port core_clk
set cts_max_skew 20
set cts_max_slew 45
set cts_setup_margin 10
set cts_hold_margin 10

# The scan enable reaches all 2,551 flops, so its tree is held to 48 loads a net.
set cts_enable_fanout 48

# Global route
set grt_setup_margin 5

# Views
# The abstract keeps the tile's shapes exact within 1 um of its edges, which covers the pins and the
# edge ring, and closes each layer that the tile uses inside that.
set views_edge_detail 1.0

# Shared stages
# The route and final stages report the flow's own view, check the constraints, and report each
# sign-off mode. A route that leaves violations stops.
set flow_stage_settings {}
set flow_stage_views {}
set flow_report_modes {func constraints/mac_tile.sdc func shift constraints/mac_tile_shift.sdc shift}
set flow_stage_check 1
set flow_stage_hooks {}
set route_keep_violations 0
