Clean whole sign-off runs of both levels
========================================

Three changes went into the flow after runs/008, and both levels were rebuilt from commit e3bb3bc
(``make LEVEL=hiz_tile gds``, then ``make LEVEL=euphorbia_hiz gds``, eight threads). The RTL is unchanged since its
freeze at commit 40b4d74.

- Port nets are held (``flow/place.tcl``). After ``buffer_ports``, the net between each port and its own buffer is
  marked do-not-touch, clock ports aside, so that no later repair adds a load beside the buffer. In runs/008 setup
  repair had put an OR2 of ``disp_ready`` on the port's net (sign-off ``electrical``, ``port_buffers``). The tile's
  layout changed with it, since its repairs ran in another order.
- The spine grid's M5-to-M8 via stacks hold at most seven rows of cuts (``flow/euphorbia_hiz/grid.tcl``,
  ``-max_rows 7``). Before, the stack put a row every 78 nm along the 1.6 um M8 strap, so its M6 pads were 1.5 um tall
  against the 640 nm that M6 may be wide (M6.W.2), and the V7 arrays had more rows than the V6 arrays whose M7 pads
  had to enclose them (V7.M7.EN.1). The via definitions written by the grid stage now give M6 pads of 0.5 um and M7
  pads 11 nm longer than the V7 array at each end.
- Flat timing reads every tile copy's parasitics (``scripts/flat_timing.tcl``). Linking gives each copy after the
  first a module of its own (``hiz_tile_u_tile_1`` and so on), so the filter on the module's name had found only
  ``u_tile_0``: seven copies were timed without wires, in this run and in the flat figures of runs/006 and the
  README up to now. Their early clock arrival pulled the port budgets' reference register forward, and the first
  flat run on the new layout showed port hold misses of up to -12.2 ps that are not there. The script now takes the
  copies from the top's netlist and stops when a loaded driver has no parasitics; ``make flat-timing-bad``, which
  reads one copy only, stops with 323,679 unannotated loaded drivers.

Tile
----

The whole run, ``signoff run signoff/hiz_tile.toml -j 4 --record``, ended ``SIGNOFF PASS hiz_tile: 26 passed`` in
38 minutes; frozen, macros, antenna, rebuilt, levels, goals, faults and record were not applicable. Its figures are in
runs/signoff.csv.

======================  ===========================================================
figure                  value
======================  ===========================================================
setup slack             +9.4 ps (func and capture, SS), every mode and corner
hold slack              +8.1 ps (FF)
clock latency, skew     232 ps mean, 33.3 ps skew (limits 380 and 60)
port registers          16.3 ps from the mean arrival at SS (limit 35.7)
clock slew at TT        24.2 ps (limit 60)
power (virus, SS)       8.65 mW
static IR drop          0.434% VDD, 0.473% VSS (limit 0.6)
utilization             64.7%, 42,814 cells, 6,752 um2
mutants                 29 of 30, 19 of 20
DRC, LVS                pass; the deck ran on 36 of the die's 121 windows
======================  ===========================================================

Report lines::

    PASS  slack        45 of 45 items passed, 1176 s
    PASS  clocks       15 of 15 items passed, 1933 s
    PASS  ir           2 of 2 items passed, 2055 s
    PASS  drc          3 of 3 items passed, 2131 s
            note: the deck ran on 36 of the die's 121 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed, 2196 s
    PASS  mutants      2 of 2 items passed, 2295 s
    SIGNOFF PASS hiz_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Flow and own checks
-------------------

======================================  =================  ===================  ==========================
figure                                  tile               top                  limit
======================================  =================  ===================  ==========================
flow final setup, SS                    +5.3 ps            +43.8 ps             met
flow final hold, FF                     +8.2 ps            +12.3 ps             met
router violations, antennas, unrouted   0, 0, 0            0, 0, 0              0
insertion, SS (clock report)            263.3 ps           575.6 ps             380 ps, 646 ps
skew, SS (clock report)                 32.0 ps            81.2 ps              60 ps, 120 ps
SLVT share                              19.7% of 42,814    7.9% of 30,705       at most 25%
flat setup, every mode, SS              +5.3 ps            +5.3 ps              met
flat hold, every mode, SS and FF        +8.2 ps            +8.2 ps              met
======================================  =================  ===================  ==========================

The flat figures cover both levels' routed netlists and parasitics with all eight copies annotated; the worst setup
and hold paths lie inside a tile (500 drivers are unannotated, all of them unloaded: tie outputs and unused SRAM read
bits). The scan shift, capture and reset X simulations (``make dft``), the floorplan and chain check and the two-step
equivalence of the routed netlists with the RTL (``make equiv``) passed on these layouts.

Each own check was seen to fail on a bad input, with these layouts or, for the others, in earlier records:
``scripts/slvt_share.py`` with ``--limit 10`` on the tile (19.7%) and on an empty netlist;
``scripts/clock_report.tcl`` with the tile's insertion limit set to 200 ps in a copy (263.3 ps, exit 1); ``make
flat-timing-bad`` as above; ``scripts/ir_map.py`` on a missing run folder.

Top
---

The first whole run, ``signoff run signoff/euphorbia_hiz.toml -j 4 --record``, started after the tile's had passed,
while signoff/pending still held the five rows of runs/008. It ended ``SIGNOFF FAIL`` in 109 minutes with 26 checks
passed, and each of its four failures was a stale row, not a fault: ``nothing fails under the pending row ...: remove
the row`` for ``electrical:port_buffers``, ``drc:rule/M6.W.2``, ``drc:rule/V7.M7.EN.1``, ``levels`` and ``record``.
Under those rows the layout passed: ``disp_ready`` meets its buffer alone, neither DRC rule has a marker, and the
tile's run says PASS. The rows were removed (commit 1cf3728) before a second whole run on the same layout, recorded
below.

A partial run begun before the tile's whole run had ended (``--only`` slack, electrical, routing, clocks, ir, power and
the rest of the layout group, ``--out build/so-top-pre``) gave the same slack, clocks and routing, but counted the
tiles with their Liberty power alone, 69 mW for the block against 138.2 mW: its IR drop (1.30% and 1.37%) is not used
here.

======================  ===========================================================
figure                  value (first whole run)
======================  ===========================================================
setup slack             +30.9 ps (func and capture, SS: scan_in[0] to an AXI register's scan input)
hold slack              +4.4 ps (shift, FF: bin_data[97] to its ingress register)
port registers          19.7 ps from the mean arrival for clk at SS (limit 35.7), 32.3 ps for axi_clk (71.4)
clock slew at TT        51.7 ps (limit 60)
power (virus, SS)       138.2 mW, of which 124.4 mW in macros: each tile at its own run's 8.65 mW, each SRAM at 3 mW
static IR drop          1.319% VDD, 1.394% VSS (limit 1.8), at the east mask SRAM
cells                   30,705 placed at the top, 312,892 logic cells over both levels
mutants                 26 of 30, 17 of 20
coverage                100% of 742 lines, 100% of 329 branches
DRC                     no judged marker; the deck ran on 327 of the die's 1,632 windows
======================  ===========================================================

Report lines::

    PASS  slack        54 of 54 items passed, 4382 s
    PASS  ir           2 of 2 items passed, 5947 s
    FAIL  drc          3 of 5 items passed, 6102 s
            fail pending/rule/M6.W.2: nothing fails under the pending row euphorbia_hiz:drc:rule/M6.W.2: remove the row
            fail pending/rule/V7.M7.EN.1: nothing fails under the pending row euphorbia_hiz:drc:rule/V7.M7.EN.1: remove the row
            note: the deck ran on 327 of the die's 1632 windows; --seed draws others
    PASS  clocks       21 of 21 items passed, 6377 s
    PASS  routing      5 of 5 items passed, 6550 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row euphorbia_hiz:levels: remove the row
    SIGNOFF FAIL euphorbia_hiz (not signed off): 26 passed; failed: drc, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

``scripts/ir_sum.py`` on the tile's and this run's folders, at 1.25 times virus power: 1.044% VDD and 1.050% VSS at the
tiles against 3%, and 1.649% and 1.743% at the top's worst point; adding the two worst drops gives 2.19% and 2.33%.
The maps doc/images/tile_ir.png and top_ir.png are drawn from the two runs' voltage files by ``scripts/ir_map.py``,
which was seen to stop on a missing run folder.

The second whole run, ``signoff run signoff/euphorbia_hiz.toml -j 4 --record --out build/signoff-top2``, on the same
layouts with signoff/pending empty, ended ``SIGNOFF PASS`` in 106 minutes. Every figure of its report equals the
first run's (only the RTL simulation time differs), and its figures are in runs/signoff.csv::

    PASS  mutants      2 of 2 items passed, 3635 s
    PASS  electrical   19 of 19 items passed, 4695 s
    PASS  slack        54 of 54 items passed, 4696 s
    PASS  drc          3 of 3 items passed, 4827 s
            note: the deck ran on 327 of the die's 1632 windows; --seed draws others
    PASS  clocks       21 of 21 items passed, 5868 s
    PASS  ir           2 of 2 items passed, 6230 s
    PASS  routing      5 of 5 items passed, 6358 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS euphorbia_hiz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels are signed off on the layouts of commit e3bb3bc. Not covered by these runs: the sign-off DRC deck ran on
a drawn share of the windows, as its notes say, and the SRAMs' timing, power and IR drop rest on typical-only views
and a given 3 mW each.
