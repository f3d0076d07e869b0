First synthesis
===============

The first synthesis of the complete tile RTL, with 64 samples a stamp, at the slow corner gave 49,669 cells with
10,742 registers (7,407 um2), against a plan of about 38,000. Most of the excess was in the depth reduction: a 64-sample
maximum tree, a 64-sample minimum tree at one level a stage, and 64 x 24 bits of pipeline registers after every level.

The tile RTL was then changed in three ways that give bit-identical results (the specification, 'Test tile', lists
them): the farthest sample is found once a primitive from the signs of the depth slopes, the nearest covered sample of
each pixel is selected from an order that is the same in every pixel, and the minimum tree runs over 16 pixel minima.
Per-primitive offsets were folded into the edge and depth constants at the first cell.

=======================  ===========  ===========  ==========  =====
run                      cells        registers    area (um2)  SLVT
=======================  ===========  ===========  ==========  =====
first tile synthesis     49,669       10,742       7,407       --
tile after the changes   37,500       7,052        5,642       11%
=======================  ===========  ===========  ==========  =====

The top's own logic came to 15,183 cells with the tiles and SRAMs as boxes (4,681 registers), half of the plan's
30,000. Nothing was added to reach the planned size.

Stamp size
----------

``SAMPLES_PER_STAMP`` stays at 64. At 37,500 cells the tile is within 2% of its planned 38,000, and 32 samples would
halve throughput to 256 sample tests a cycle, below the 511.86 that the specification requires.
