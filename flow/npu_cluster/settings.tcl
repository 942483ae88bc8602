# Cluster top settings

set flow_design npu_cluster
set flow_sdc constraints/npu_cluster.sdc

# Libraries
# SLVT joins LVT and RVT for the vector engine's one-stage multipliers, within the specification's
# share of 25% of the cells.
set flow_vt_list {L R SL}
set flow_corners {ss ff}
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Macros
# The SRAMs have a typical view only, which serves both corners. The tile's views come from its own
# run, named by the make variables.
set macro_srams {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set macro_tile mac_tile
set macro_tile_lef $::env(TILE_LEF)
set macro_tile_libs [dict create ss $::env(TILE_LIB_SS) ff $::env(TILE_LIB_FF)]

# Floorplan
# The die side is 3 T + 2 x channel + band for a tile of side T. The core keeps 1.08 um (four rows)
# from the south and west edges for the pins, and 0.54 um (two rows, ten sites) from the north and
# east edges, which the tiles reach, so that the rails, straps and fillers end inside the die.
set floorplan_channel 10.0
# Macros move by up to one track after placement, so that their pins lie on the routing tracks, which
# the detailed router needs to reach them. The tiles are placed two M5 tracks (96 nm) closer than the
# channel, so that every channel stays within 10 um after the move.
set floorplan_channel_placed 9.904
set floorplan_track_layers {M4 M5}
set floorplan_tile_inset 0.3
set floorplan_tile_pin_band 0.1
set floorplan_tile_pin_clearance 0.072
set floorplan_band 40.0
set floorplan_margin 1.08
set floorplan_edge_margin 0.54
set floorplan_site asap7sc7p5t
set floorplan_tap TAPCELL_ASAP7_75t_L
set floorplan_tap_distance 25
set floorplan_row_halo 2.0
set floorplan_sram_gap 1.08
set floorplan_sram_order {fakeram_256x64 fakeram_256x64 fakeram_256x128 fakeram_256x128}
set floorplan_bank fakeregfile_128x64
set floorplan_bank_pair_gap 0.54

# Tiles
# Slots are named by column and row of the 3 x 3 array from the south-west corner. The hub is slot
# 1 1. Tile copies take the slots in the order of their sorted instance names.
set tile_slots {{0 0} {1 0} {2 0} {0 1} {2 1} {0 2} {1 2} {2 2}}

# Partial-sum banks
# Two rows of four banks fill the hub's north and south edges, as back-to-back pairs with their pins
# facing the gaps that hold the read-modify-write logic. Bank copies take the places in the order of
# their sorted instance names, so that bank t lands on the hub's side toward tile t.
set bank_places {{south 1} {south 2} {south 3} {south 0} {north 3} {north 0} {north 1} {north 2}}

# Pins
# South pins on M5, in the order given here and each bus in bit order. The core reset sits between
# dma_ld_ready and dma_st_valid, which its synchronizer's clear takes low as soon as the reset is
# asserted. West pins are on M6, which crosses the SRAM column, so they may lie beside the SRAMs as
# well as above them.
set pins_south_layer M5
set pins_west_layer M6
set pins_min_tracks 4
set pins_load {dma_ld_data* dma_ld_last dma_ld_valid dma_ld_ready}
set pins_clock {core_clk core_rst_n}
set pins_store {dma_st_valid dma_st_ready dma_st_last dma_st_data*}
# Every pin group keeps its place of release 1.2 (Integration notes, Outlines and pins). The pin placer
# moves a group within its span with every new netlist, so each span holds exactly its group.
set pins_load_span {19.908 69.524}
set pins_clock_span {128.196 128.468}
set pins_store_span {184.26 209.30}
set pins_apb {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr irq}
set pins_test {test_mode scan_en scan_in* scan_out*}
set pins_apb_span {228.532 249.868}
set pins_test_span {260.788 265.740}

# Routing layers
set routing_signal M2-M7
set routing_clock M4-M7
set routing_top_layer M7
set routing_supply_layers {M8 M9}

# Power grid
# Bump sites of the SoC lie over the cluster on a 25 um grid centred on the die. VDD takes the sites
# of even column and even row, VSS those of odd column and odd row, so each rail repeats every 50 um
# and the two rails are staggered by 25 um. Each bump has a 24 um pad, and its current enters the
# M9 straps of its rail under that pad.
set grid_bump_pitch 25.0
set grid_bump_pad 24.0
set grid_mesh_pitch 10.0
# M8 and M9 straps take 2.0 um, the widest that the technology LEF allows there. Those layers carry
# no signals, so the width costs no routing track.
set grid_mesh_width 2.0
# M7 straps repeat at the mesh's own pitch. At twice that pitch, the partial-sum banks' current ran
# up to 9 um sideways on the M6 straps to the nearest M7 strap, which was half of the hub's drop.
set grid_m7_pitch 10.0
set grid_m7_width 0.544
# South band
# The band's rails join M3 straps of 0.09 um, one of the widths that M3 allows, and go on to M5 at
# every twentieth rail of a net (10.8 um). At every tenth the stacks' M4 landings beside the strap
# columns still left 14 global-route edges over the reduced capacity on the flow's own placement.
set grid_band_strap_width 0.09
set grid_band_stack_step 20

# Scan
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_tile_chains 4
set scan_core_chains 8
set scan_apb_chain 8
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Placement
# Regions guide the top's own cells by instance name in the first global placement. The hub takes the
# read-modify-write units, the partial-sum schedule and the bank wrappers' ties, the feeders' last
# registers toward the tiles with their clock gates, and the tiles' reset registers. Every other unit
# of the top goes to the band.
set place_hub_patterns {
    {^g_rmw\[}
    {^u_psum_schedule\.}
    {^u_psum_bank_[0-9]+\.}
    {^u_(act|wt)_feeder\.(tile_|hub_|u_hub_gate)}
    {^tile_reset_n\[}
    {^u_vector\.u_reader\.}
}

# The vector engine's bank reader joins the hub, and its unpacker takes a strip of the south band
# right under the hub. Left to the band, both sat in the west band level with the hub, so the reader's
# 512-bit bank reads and the 128-bit words between the two crossed the channel between u_tile_0 and
# u_tile_3, which the pins of both tiles fill already. From the strip the words reach the hub on M7
# over the tile below it, and the unpacker's constants come along the band.
set place_drain_patterns {
    {^u_vector\.u_unpack\.}
}
set place_drain_height 12.0
# A target density of 0.70 keeps each unit compact in the band, so that the vector engine's operand
# registers, which the four lanes share, stay close to all of them. Targets from 0.55 to 0.70 met
# setup at placement on one netlist, with run-to-run spread of some 30 ps.
set place_density 0.70
# The routability pass swells cells where the estimated demand passes 0.75 of the tracks, the share
# that the global route may fill. The placer judges demand on the full tracks. At 0.9 the south band's
# horizontal layers were full to the global route's capacity from x = 85 to 130 um on three draws, and
# 4 to 7 gcell edges went over it; at 0.75 none did after the first route.
set place_routability_target 0.75
# The placer's seed draws another placement of the same inputs. The flow uses 1; make npu_cluster-draws
# runs other seeds through the global route, so that a change is judged over several placements.
set place_seed [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : 1}]

# The core reset synchronizer starts next to its pin before the timing-driven placement, so that the
# way from core_rst_n through its clear to dma_ld_ready and dma_st_valid stays short. The timer does
# not follow a flop's clear to its output, so only the placement keeps that way short.
set place_at_pins {{^u_core_reset_sync\.} core_rst_n}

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
set spare_site_reach 16.0
set spare_min_cells 20
# A site moves to the least crowded logic cell within spare_demand_shift um, judged by the mean demand of
# the gcells within spare_demand_window gcells of it in a trial route of the placed logic without the
# clock nets (fanout over spare_demand_fanout). The grid's reach, the shift and the 4.8 um by which
# legalization spread the largest group add up to under the check's 25 um, which the place stage
# checks on the legalized groups.
set spare_demand_shift 4.0
set spare_demand_window 2
set spare_demand_fanout 200
set spare_reach_limit 25.0
set spare_rows 3
# The channels are closed to the spares with a margin of 0.5 um, since the tiles moved onto the tracks
# by up to 48 nm and a fixed spare on a channel's edge would stay there.
set spare_keepout_margin 0.5

# Shared stages
# The route and final stages report the flow's view, then the functional and the shift mode as
# sign-off times them. A route that leaves violations keeps its database for an ECO on it, and for
# sign-off's routing check, which counts them again.
set flow_stage_settings {flow/npu_cluster/backend.tcl flow/npu_cluster/channels.tcl}
set flow_stage_views {flow/npu_cluster/views.tcl}
set flow_report_modes {func constraints/npu_cluster.sdc signoff shift constraints/npu_cluster_shift.sdc shift}
set flow_stage_check 0
set route_keep_violations 1

# ECO on the routed database
# The repair runs in the modes that the shared stages report, aims at the flow's usual margins, and
# keeps the router's noise cures off as every stage of the top does. After it, the channel step moves
# the cells that the repair left in the channels out again.
set flow_stage_hooks {hook_no_noise_cures}
set eco_setup_margin 5
set eco_hold_margin 5
set eco_reroute_rounds 2
set eco_level_steps {level_eco_channels}
