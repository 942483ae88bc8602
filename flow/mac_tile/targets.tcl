# Tile floorplan targets

# The specification's floorplan and scan targets
# Placement repair adds buffers and upsizes on top of the 54% that the core is sized for.
set check_utilization_target 0.54
set check_utilization_window {0.54 0.64}
set check_aspect_max 1.10
set check_pin_edges {bottom right}
set check_top_layer M6
set check_supply_layer M6

# The specification's limit on SLVT cells
set check_slvt_share_max 0.25
