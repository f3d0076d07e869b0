Power grids for the virus load
==============================

The first tile grid (M5, M6 and M7 straps all at 10.8 um) dropped 0.95% at typical and 1.06% at SS in the virus run
against the tile's 0.6% share, and the first top grid dropped 6.0% on VDD in the spine, where M6 straps, which run
east to west like M8, met M8 only where they happened to overlap.

The grids were rebuilt from the measured currents (the specification, 'Power grid', gives the derivation). The tile
now has M5 at 5.376 um, M6 at 8.064 um and M7 supply straps at 2.688 um. The top's spine uses M5 joined to M8 by a
via stack at every crossing, and M6 is gone from the spine. Each bump is given to sign-off as points every 4 um on
the M9 straps under its 16 um pad.

Static drop at SS, virus power, in % of 0.63 V, from the sign-off command's power and ir checks:

==========================  ===========  ===========  ===========  ===========  ========
level                       VDD before   VSS before   VDD after    VSS after    limit
==========================  ===========  ===========  ===========  ===========  ========
tile                        1.058        1.052        0.502        0.539        0.6
top, worst point            5.993        4.894        1.049        1.149        1.8
tile and top at 1.25 times  2.358        2.030        1.159        1.208        3.0
==========================  ===========  ===========  ===========  ===========  ========

The last row is ``scripts/ir_sum.py``, which scales both levels' drops to 1.25 times the virus power and adds them.
It was seen to fail on the old grids' runs, at a scale of 3.5 and on a missing folder. The new grid takes 63 more M5
and M6 tracks in the tile than the first one. The maps are doc/images/tile_ir_before.png, tile_ir_after.png,
top_ir_before.png and top_ir_after.png, drawn from the voltage files of these runs.

Not checked here: the figures were measured on the layouts routed with the new grids before the timing closure of
runs/006, which changed cells but not the grids; the whole sign-off runs that followed measure them again. The tile's
VSS margin is about 10%.
