First placement
===============

Both levels were placed at full size from the committed files, with scan flops swapped in, 5% OCV and the 21 ps setup
uncertainty, and timed at SS in each mode with the mode's SDC and placement parasitics.

The tile outline was derived from the synthesized area: 5,642 um2 of cells and 514 um2 more for 7,052 scan flops, with
16% growth to routing, need 10,501 um2 at 68% utilization. The core is 102.4 x 102.6 um and the die 103.5 x 103.7 um,
an aspect ratio of 1.002. Placement filled 62.4% of the rows.

The top die is 475.6 x 330.5 um, against about 490 x 310 um in the plan, with 11.9 um channels and a 95 um spine.
The clock pin is on the south edge in the channel between tiles 5 and 6, 385 um from the farthest tile clock pin.

==============  ========  ===========  ========  ===========
level           mode      WNS (ps)     TNS (ps)  SLVT
==============  ========  ===========  ========  ===========
hiz_tile        func      +19.5        0         20.7%
hiz_tile        capture   +19.5        0
euphorbia_hiz   func      +11.9        0
euphorbia_hiz   capture   +13.2        0
==============  ========  ===========  ========  ===========

Both levels are within the 36 ps allowed at placement. An earlier top placement, on an earlier RTL and the placed
tile's views, read -3.3 ps in func and -2.0 ps in capture.

Worst paths
-----------

- hiz_tile: ``rec_valid`` to the queue's entry count (+19.5 ps), the walker's edge coefficient to the pixel offsets
  (+20.6 ps), the pixel depth to the pixel minimum (+21.1 ps).
- euphorbia_hiz: the core reset synchronizer to ``disp_valid`` and ``bin_ready`` (+11.9 ps). The reset that forces the
  port outputs low runs from the west end of the spine to the east edge.

SLVT
----

Timing repair with SLVT free took the tile to 29% SLVT, over the 25% limit. Repair now runs with SLVT barred and then
swaps threshold only on the worst paths, which leaves 20.7%.
