# Cluster top power grid

# Join the supply pins of cells, SRAMs and tiles
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Line the mesh up with the bump sites
# The sites lie on a grid of grid_bump_pitch centred on the die, and the first site's column holds a
# VDD bump. One M9 strap of a rail runs under the middle of each of its bumps, since the rails' bumps
# are 2.5 mesh pitches apart. M8 repeats the pattern across, and M7 repeats that of M9. The
# generator's offset places a strap's centre line.
set bump_first [expr {$die / 2 - $grid_bump_pitch * (floor(($die / 2 - $grid_bump_pitch / 2) / $grid_bump_pitch) + 0.5)}]
set mesh_offset [expr {fmod($bump_first - $floorplan_margin + 10 * $grid_mesh_pitch, $grid_mesh_pitch)}]
set mesh_spacing [expr {$grid_mesh_pitch / 2 - $grid_mesh_width}]
set m7_offset [expr {fmod($bump_first - $floorplan_margin + 10 * $grid_m7_pitch, $grid_m7_pitch)}]
set m7_spacing [expr {$grid_mesh_pitch / 2 - $grid_m7_width}]
puts [format "pdn: first bump site at %.3f um, first M8 and M9 straps centred at %.3f um" $bump_first [expr {$floorplan_margin + $mesh_offset}]]

# Rails, the top's own M5 and M6 straps, and the M7 to M9 mesh
# The M5 and M6 straps repeat those of the tile, at 5.4 um. The M9 straps are the cluster's supply pins.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $grid_m7_width -spacing $m7_spacing -pitch $grid_m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $grid_mesh_width -spacing $mesh_spacing -pitch $grid_mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $grid_mesh_width -spacing $mesh_spacing -pitch $grid_mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Keep the cuts of V6 and V8 apart
# V6 cuts (32 nm) need 45 nm between them, which the generator's default arrays break at 34 nm, so
# they go at a 78 nm pitch. V8 cuts (40 nm) go at 114 nm, well clear of the 57 nm spacing of the
# technology LEF.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Drop the M7 straps onto the tiles' M6 pins
define_pdn_grid -macro -name tiles -cells $macro_tile -voltage_domains CORE -halo 0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# Join the SRAMs' M4 pins to the M5 straps over them
define_pdn_grid -macro -name srams -cells $macro_srams -voltage_domains CORE -halo $floorplan_row_halo
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
