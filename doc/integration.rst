euphorbia-hiz integration notes
===============================

These notes are for the chip integrator. They give what the chip must provide and meet at the boundary of
``euphorbia_hiz``, and which hand-off files serve which step. Figures come from the whole sign-off runs of runs/010
(layouts of commit b371e67) unless a line names another source. The ports, link protocols, registers and reset
behaviour are specified in the interface guide; the function, clocking and test modes in the specification.

Outline
-------

=====================  ==================================================================================
item                   value
=====================  ==================================================================================
die                    465.26 x 324.00 um (150,745 um2), origin at the lower left corner
core                   inset 0.27 um on every side
routing                signals on M1 to M7; M8 and M9 carry power only
blocks inside          eight ``hiz_tile`` (100.76 x 100.98 um each) in two rows of four around a 95 um spine
                       of six 256x128 and two 256x32 SRAMs
cells                  31,017 placed at the top, 312,893 logic cells over both levels
=====================  ==================================================================================

The block uses M1 to M9 over its whole die, M8 and M9 for its own supply straps, so the chip routes no wire across
it.

Pin map
-------

==========  =====================  ===============================================================================
edge        layers                 ports
==========  =====================  ===============================================================================
west        M4 (281), M6 (186)     ``bin_*``, ``s_axi_*``, ``axi_clk``, ``scan_clk``, ``rst_n``, ``axi_rst_n``,
                                   ``test_mode``, ``scan_en``, ``capture_sel``, ``scan_in[15:0]``, ``scan_out[15:0]``
east        M4 (41), M6 (25)       ``disp_valid``, ``disp_ready``, ``disp_data[63:0]``
south       M5 (1)                 ``clk`` at x = 232.476 um, the mouth of the channel between tiles 1 and 2
==========  =====================  ===============================================================================

Exact pin shapes are in the LEF abstract. ``axi_clk`` sits on the west edge at y = 141.66 um on M4 and ``scan_clk`` at
y = 142.54 um on M6. The supply pins are the M9 straps (see Power hookup).

Clocks
------

=============  ========  =================================================================================
clock          period    what the chip provides
=============  ========  =================================================================================
``clk``        714 ps    the core clock, 1.4006 GHz, into the south pin
``axi_clk``    1428 ps   ``clk`` divided by two outside the block, with its rising edges on every other rising
                         edge of ``clk``. The block is timed with the two in phase at their pins. An offset
                         between them there must fit within the clock uncertainty of 21 ps for setup and 8 ps
                         for hold
``scan_clk``   10 ns     shift clock, asynchronous to both; only used with ``test_mode`` and ``scan_en`` high
=============  ========  =================================================================================

Insertion delay and skew, measured from the block's clock pin (``scripts/clock_report.tcl`` on the routed layouts,
and sign-off's mean arrival, which the port budgets count from):

==========================================  ===============  ===============  ===============
figure                                      SS               TT               FF
==========================================  ===============  ===============  ===============
mean arrival at the ``clk`` registers       453.6 ps         340.0 ps         275.5 ps
mean arrival at the ``axi_clk`` registers   448.0 ps         329.9 ps         260.5 ps
latest register, both levels (insertion)    538.1 ps         400.3 ps         322.8 ps
skew across both levels                     68.7 ps          50.5 ps          43.6 ps
==========================================  ===============  ===============  ===============

The requirements cap the insertion delay at 646 ps from the top's root, because the binner and the shader dispatch
are balanced to it. Balance the binner's and the dispatch's clocks to the mean arrival above (453.6 ps at SS for
``clk``): the port budgets below count from it.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers of that clock (the column above), at each
corner: an input delay of 320 ps on ``clk`` means that the data may arrive up to 320 ps after the clock edge reaches
the block's registers on average. The chip must meet the complement: its own launch and wire delay to the pin within
the budget, and hold with no negative delay.

===================================  ==========  ==========  ===================================================
ports                                max         min         clock
===================================  ==========  ==========  ===================================================
``bin_valid``, ``bin_data``          320 ps in   0           ``clk``
``bin_ready``                        320 ps out  0           ``clk``
``disp_ready``                       360 ps in   0           ``clk``
``disp_valid``, ``disp_data``        360 ps out  0           ``clk``
``s_axi_*`` inputs and outputs       570 ps      0           ``axi_clk``
``capture_sel``                      360 ps in   no hold     ``clk``; bounded to 1,428 ps, static in a capture
``scan_in``, ``scan_out``            360 ps      0           ``clk`` in func and capture
``scan_en``, ``scan_in``,            1,000 ps    0           ``scan_clk`` in shift, against its mean arrival
``scan_out``
every functional port in shift       1,000 ps    0           ``scan_clk``: they hold still while it runs
``rst_n``, ``axi_rst_n``             1,428 ps    no hold     asynchronous, bounded to two ``clk`` periods in func
                                                             (10 ns in shift); each enters a reset synchronizer
===================================  ==========  ==========  ===================================================

The drivers are taken as ``BUFx4_ASAP7_75t_R`` and each output drives 4 fF. The block meets these budgets in every
mode at SS, TT and FF with +23.8 ps of setup and +8.3 ps of hold at its worst (runs/010). The constraints of each
mode are ``constraints/euphorbia_hiz/func.sdc``, ``shift.sdc`` and ``capture.sdc``; they find the reference
register with the sign-off installation's helper, and the hand-off SDC names it instead (see Hand-off files).

Resets
------

``rst_n`` (core) and ``axi_rst_n`` (AXI4-Lite) are asynchronous, active low, and may be asserted in any order and
alone, for any width. Assertion and release both pass a synchronizer, so a reset acts two edges after the first edge
that samples it low, lasts at least two edges, and ends three edges after it rises. A pulse that spans no rising edge
changes nothing. Reset of one domain leaves the other running. After ``rst_n`` rises, ``bin_ready`` rises within nine
``clk`` edges, once the tiles' registered reset has ended; after ``axi_rst_n`` rises the AXI4-Lite ready outputs rise
three ``axi_clk`` edges later. A neighbour that shares a reset raises its valid only after the first edge that samples
the reset high. Release 1.0 needs each reset low across two rising edges and releases one edge earlier. The interface guide (Resets) gives
what every port shows. A chip that releases both together needs no order between them.

Test
----

==========  ===============  ===========  ======================================================================
mode        ``test_mode``    ``scan_en``  clocks
==========  ===============  ===========  ======================================================================
func        0                0            ``clk``, ``axi_clk``; ``capture_sel`` 0
shift       1                1            ``scan_clk``, 10 ns; both root muxes pass it to every flop
capture     1                0            two pulses of ``clk`` (``capture_sel`` = 0) or ``axi_clk`` (1)
==========  ===============  ===========  ======================================================================

Entry: raise ``test_mode`` while ``scan_en`` is low (this closes both clock gates), then raise ``scan_en``. In test
mode both reset synchronizers are bypassed, so the tester drives the resets directly and holds them through every
shift and capture. A capture: stop ``scan_clk`` low, lower ``scan_en``, keep ``capture_sel`` steady; each capture
controller synchronizes the fall and counts 16 ``clk`` cycles (8 of ``axi_clk``), then gives exactly two pulses on the
selected clock. Keep both functional clocks running through the capture, then raise ``scan_en`` and restart
``scan_clk``. Paths between ``clk`` and ``axi_clk`` are not tested at speed.

Scan chains: 16, from ``scan_in[k]`` to ``scan_out[k]``, each shifting one bit per rising edge of ``scan_clk``. Chain
``2k`` threads 302 or 303 of the top's flops and then chain ``k`` of tiles 0 to 3; chain ``2k + 1`` a share of the
top's flops and chain ``k`` of tiles 4 to 7. A tile chain holds 881 or 882 flops. With the lockup latches (``DLLx1``)
where a chain leaves a clock-tree branch or enters a tile, each top chain holds 3,830 to 3,967 cells, so a load takes
3,967 ``scan_clk`` cycles. The kit's ``SDFHx1`` has only QN, so each chain inverts at every flop: ``scan_out`` shows the
inverted value of the last flop. The reset synchronizers and the capture clock controllers are not on the chains.

Power hookup
------------

=====================================  ==========================================================================
item                                   value
=====================================  ==========================================================================
bumps                                  16 um pads on a 50 um array, 9 columns by 6 rows centred on the die,
                                       first at (32.632, 37.000) um; VDD where column plus row is even
block pins                             M9 straps of 1.6 um, VDD and VSS alternating every 3.2 um north to south,
                                       over M8 straps alike east to west; nothing else on M8 and M9
virus power at SS (0.63 V, 100 C)      138.3 mW with the eight tiles, of which 124.3 mW in the tiles and SRAMs
current per bump                       about 8.1 mA on average (220 mA over 27 bumps of each net)
static drop inside the block           1.41% VDD, 1.37% VSS at worst (at the west mask SRAM), 0.39 to 0.41% at
                                       the tiles, plus 0.41% inside a tile, at virus power with the bumps ideal
share left to the chip                 the requirement is 3% per rail at 1.25 times virus power; the block takes
                                       1.00% at the tiles and 2.27% at its worst point (VDD), so the bump, package
                                       and chip grid may drop 0.73% (VDD) and 0.80% (VSS) at the worst point
=====================================  ==========================================================================

Sign-off solved the drop with each bump as source points every 4 um on the M9 straps under its pad
(signoff/euphorbia_hiz.toml, written by ``scripts/bump_sources.py``). A chip bump array that lands elsewhere changes
these figures. The specification, section "Power grid", shows the drop maps of the first and the final grids at 1.25
times virus power with their hot spots, what fixed each, and where the clock buffers of the hot spots' registers
stand; the worst place of the block is the supply pin of the west mask SRAM.

Hand-off files
--------------

``make handoff`` builds, from a clean checkout, into build/handoff/LEVEL/ for ``hiz_tile`` and ``euphorbia_hiz``, the
views of release 1.0, and then the same files of release 1.1 into build/handoff-1.1/LEVEL/, where the top's come from
the ECO database and the tile's are release 1.0's:

========================  =========  ======================================================================
file                      corner     use
========================  =========  ======================================================================
LEVEL.gds                 --         layout; the top's holds each tile's own stream-out unchanged
LEVEL.lef                 --         abstract with pins and obstructions, for placement and routing
LEVEL_slow.lib            SS         timing abstract for chip timing: 0.63 V, 100 C
LEVEL_typical.lib         TT         timing abstract
LEVEL_fast.lib            FF         timing abstract, for hold
LEVEL.v                   --         routed netlist without supply pins
LEVEL_pg.v                --         routed netlist with supply pins
LEVEL.spef                one        parasitics; the kit has one extraction corner, used at SS and FF alike
LEVEL_func.sdc            --         functional mode; likewise LEVEL_shift.sdc and LEVEL_capture.sdc
euphorbia_hiz_virus.vcd   --         virus run's activity of every signal of the block over its power window
                                     (RTL simulation); the window and clock period are in
                                     euphorbia_hiz_virus_window.txt
MANIFEST.txt              --         every file with its size, SHA-256 and the commit it was built from
========================  =========  ======================================================================

Each Liberty view is written in a session of its own corner, from constraints without input drivers, so that no
corner's delays leak into another's and the clock driver is not counted into every arc. The hand-off SDC of each
mode is the mode's own constraints with every budget reference named: ``flow/handoff_sdc.tcl`` reads the routed
layout, finds the register clock pin nearest the mean arrival of each clock, as sign-off's helper does, and writes
it into ``-reference_pin``, with the mean arrival at each corner in a comment, so that the file reads without the
sign-off installation. At the top the ``clk`` budgets count from ``u_broadcast.column_data[520]$_DFF_P_/CLK`` (mean
arrival 450.9 ps at SS on the layout's own extraction) and the ``axi_clk`` budgets from
``u_axi_regs.write_data[22]$_DFFE_PP_/CLK`` (449.5 ps).

The virus activity comes from the bench's ``virus`` test, whose power window is 11,911.305 to 12,091.947 ns at a
714 ps period (253 cycles of full-coverage primitives at alternating depths with dispatch every cycle).
``scripts/virus_activity.sh`` runs the test once for the window, then again with every signal of the block dumped
from the window's start to its end, where the run stops. Sign-off's power and IR drop used its own run of the same
test and window.

Accuracy of the tile's abstract
-------------------------------

The top's timing with the tile's Liberty abstract was compared with flat timing over both levels, all eight copies
annotated, in every mode at SS and FF (``make abstract-accuracy``, runs/015). For the worst path into the tiles and
out of them, setup and hold, the abstract reads between 0.7 ps less and 0.3 ps more slack than flat timing, and the
comparison fails beyond 2 ps. The closest boundary path has +38.8 ps of setup flat and +38.1 ps by the abstract (out
of a tile, at SS), so the abstract's error is small against the margin. The comparison covers the worst path of each kind, not every path
across the edge. Inside a tile, flat timing reads +8.1 ps of hold at FF, as the tile alone does (+8.0 ps at
sign-off).

Crosstalk
---------

Sign-off times the block without crosstalk, and no crosstalk analysis has been run on it. The block's long nets are
the 281-bit record broadcast along the spine and from the four column registers to the tiles, the tiles' result and
credit returns to the collector and the broadcast, and the binner and dispatch links between the edge pins and their
registers. runs/013 lists them on the routed top of release 1.0 (rebuilt from commit 9cfe176) with their lengths,
layers, closest neighbours and slack, and the specification, section "Long nets", gives the summary. A bound of the
coupled delay change, with every neighbour switching at once, is covered by the hold slack of every bus and by the
setup slack of all but two. On the slice-to-column broadcast and the result return it exceeds the setup slack by up
to 24.6 ps, on one bit each.

At the edges, the binner link's bits run beside each other on M6 for up to 103 um between the west pins and the
ingress registers (``bin_data[44]`` beside ``bin_data[157]``, 4.2 fF), and the port budgets hold no margin for
crosstalk. Keep your own wires to the ``bin_*`` and ``disp_*`` pins from running long beside each other, or time
them with crosstalk at chip level. Since the block uses M1 to M9 over its whole die and the chip routes no wire across
it, no chip wire runs beside these nets inside the block.

What rests on estimates
-----------------------

- The SRAMs have typical-corner Liberty views only; sign-off applies twice the on-chip-variation derate to them
  (0.90 early, 1.10 late). Their power is 3 mW each given by hand on top of the model's, and their drop follows from
  that.
- The power figures come from a virus run without cell delays, so glitch power is left out.

What is open
------------

- Flat timing over both levels reads +5.2 ps of setup at the top's ``bin_valid`` port paths, with the port budgets
  counted from the mean of every register of both levels (the tiles' registers arrive about 30 ps after the top's at
  SS); the top alone, with the tile's abstract, reads +23.8 ps.
- The sign-off DRC deck checks a drawn share of the windows. Over the default draw and further draws with
  other seeds (runs/012 and runs/013), 120 of the tile's 121 windows were checked (13 draws) and 1,177 of the top's
  1,551 (12 draws), on release 1.0's layouts. Of the 374 top windows never drawn, 224 lie wholly over a tile copy;
  such a window holds the top's M8 and M9 straps and the vias down to the tile's M7 supply pins besides the tile's
  own stream-out, and 424 of the 648 windows over tile copies were drawn. runs/012 and runs/013 list every window
  never drawn.
