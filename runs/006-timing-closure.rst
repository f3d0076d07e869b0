Timing closure of both routed levels
====================================

The first routed runs missed hold on the tile's scan inputs and setup at the top, and the first sign-off of each
level showed why (runs/004 and runs/005). This run took both levels from placement to GDS again with the fixes below.

Causes and fixes
----------------

- The layout SDCs left the scan ports unconstrained, so no hold repair reached them. They now carry the same budgets
  as the other ports.
- In ``func`` and ``capture`` the top's lockup latches into the tiles' ``scan_in`` were timed as half-cycle paths at
  714 ps. Setup into SI pins is exempt within one clock, because SDFHx1 takes D while SE is low and both modes hold
  ``scan_en`` at 0 by case analysis. Hold is kept, and the two places where a chain passes between ``clk`` and
  ``axi_clk`` stay bounded.
- The shift-mode bounds on ``scan_en`` and the resets were written as 714 and 1428 ps, which also counted the
  port's external delay. They now follow the 10 ns shift period.
- Every tile port now gets a buffer (``buffer_ports`` on inputs and outputs), which the placement's sign-off aim had
  skipped on ports with a stated delay and driver.
- Tile skew was 59.3 ps at SS from clock gates whose late enables had been fixed with delay buffers. Gates that miss
  their enable now first take the SLVT gate, which reads the enable about 28 ps later.
- The ``axi_clk`` balance delay was on the port, so in shift mode, where ``scan_clk`` feeds both root muxes, the two
  trees differed by about 400 ps. The delay now sits after the root mux.
- At the top, the layout's crosstalk padding had added thousands of hold buffers on port inputs, which cost setup.
  It is turned off in the tool hooks; no limit asks for it.
- The record SRAMs are placed on the 2.16 um grid, where their M4 pins meet the tracks.

Results
-------

Routed, at the flow's final timing and by flat timing of both levels' netlists and parasitics
(``scripts/flat_timing.tcl``):

==============================  ===================  ===================
figure                          before               after
==============================  ===================  ===================
tile setup, SS                  +18.8 ps             +5.4 ps
tile hold, every mode           -55.9 ps (scan_in)   +8.2 ps (FF)
tile skew, SS                   59.3 ps              31.7 ps
tile unbuffered ports           119                  0
top setup, SS                   -141 ps              +10.4 ps
top flat setup, func, SS        -562 ps              +5.4 ps
top flat hold, func, FF         --                   +4.3 ps
top flat hold, shift            -507 ps              +15.7 ps (SS)
top insertion, skew (SS)        572 ps, 79 ps        577 ps, 90.5 ps
==============================  ===================  ===================

Setup margins are thin: the tile and the flat top are limited by paths inside the tile at +5.4 ps.

Correction (runs/009): the flat figures above were taken with the parasitics of ``u_tile_0`` alone. The script's
filter on the tile's module name missed the seven other copies, which linking renames, so they were timed without
wires. The flat rows are therefore not a measure of these layouts; runs/009 gives flat figures with every copy
annotated.
