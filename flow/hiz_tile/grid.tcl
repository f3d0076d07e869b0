# hiz_tile grid

# Rails
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
# Each M5 and M6 pair stands on tracks and blocks nine of them. The pitches are whole numbers of
# tracks (112 on M5, 126 on M6). M7 carries no signal in the tile, so its straps are dense.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset [track_offset M5 1.0]
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 8.064 -offset [track_offset M6 1.0]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 2.688 -offset 2.0

# Vias
# V6 cuts get a wider pitch than the generator's default, which breaks the kit's via spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
