# euphorbia_hiz grid

# Rails
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Spine and channel straps
# The spine has no M6 straps, because M6 and M8 both run east to west. M5 reaches M8 through a
# via stack at every crossing, and a VSS strap on M6 would block each VDD stack it passes over.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.032 -offset [track_offset M5 1.0]

# Bump straps
# Both nets alternate every 3.2 um on M8 and M9, so that a 16 um bump pad anywhere on the
# 50 um array covers two or three straps of its own net.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.0

# Vias
# V5 to V8 cuts get wider pitches than the generator's defaults, which break the kit's via spacing.
# The M5-to-M8 stacks hold at most seven rows of cuts: with a row for every 78 nm of a 1.6 um M8
# strap, the stack's M6 pads grew to 1.5 um, past the 640 nm that M6 may be wide, and its V7 cuts
# outnumbered the V6 cuts whose M7 pads had to enclose them (sign-off DRC, M6.W.2 and V7.M7.EN.1).
# Seven rows give 0.5 um pads, and the same rows on V5, V6 and V7.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles, joined from M8 to their M7 supply pins
# The halo ends the spine's M5 straps short of the tile pins, where the router found no way past
# their ends. The placement halo leaves no cell there.
define_pdn_grid -name tiles -macro -cells hiz_tile -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch 0.078

# Record SRAMs, joined from the spine's M5 straps, which run across them, to their M4 supply pins
define_pdn_grid -name records -macro -cells fakeram_256x128 -voltage_domains CORE -halo 0
add_pdn_connect -grid records -layers {M4 M5}

# Mask SRAMs, with denser straps of their own
# Each draws as much as a record SRAM on a quarter of its area.
define_pdn_grid -name masks -macro -cells fakeram7_256x32 -voltage_domains CORE -halo 0
add_pdn_stripe -grid masks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.688 -offset 1.02
add_pdn_connect -grid masks -layers {M4 M5}
add_pdn_connect -grid masks -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
