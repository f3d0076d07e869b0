# euphorbia_hiz grid, first version
# Kept to draw the IR maps before the hot-spot fixes (make ir-run GRID=first); the layout is built
# with flow/euphorbia_hiz/grid.tcl. The spine has M5 and M6 straps 10.8 um apart, and M6, which
# runs east to west like M8, meets M8 only where the two happen to overlap. The SRAMs take their
# supply from those M5 straps alone.

# Rails and straps of the spine and channels
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.0

# Vias
# V6, V7 and V8 cuts get wider pitches than the generator's defaults, which break the kit's via spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles, joined from M8 to their M7 supply pins
define_pdn_grid -name tiles -macro -cells hiz_tile -voltage_domains CORE -halo 0
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch 0.078

# SRAMs, joined from M5 to their M4 supply pins
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_256x32} -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid srams -layers {M4 M5}
