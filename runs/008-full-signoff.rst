Whole sign-off of both levels
=============================

The sign-off command ran every check at both levels on the layouts of runs/006 and runs/007, rebuilt from commit
2f4cead (``make LEVEL=hiz_tile gds``, then the top). The RTL is frozen at commit 40b4d74.

Tile
----

Every check passed except three, and two of those were errors of this run rather than of the design:

- ``mutants`` and ``gatesim`` ran the ``test_modes`` run while its bench was being edited, and the version they
  compiled raised ``scan_en`` before ``test_mode``, so the scan flops of the netlist shifted on the functional clock.
  With the corrected bench (commit e03ad07) the two checks were run again on their own and passed: gatesim 24 of 24
  items from every start, mutants 2 of 2.
- ``record`` failed because runs/signoff.csv had no row for the tile.

======================  ===========================================================
figure                  value
======================  ===========================================================
setup slack             +9.4 ps, every mode and corner
hold slack              +8.1 ps
clock latency, skew     233 ps mean, 33.2 ps skew (limits 380 and 60)
port registers          16.1 ps from the mean arrival at SS (limit 35.7)
clock slew at TT        24.1 ps (limit 60)
power (virus, SS)       8.71 mW
static IR drop          0.425% VDD, 0.446% VSS (limit 0.6)
utilization             64.2%, 42,098 cells, 6,694 um2
DRC, LVS                pass
======================  ===========================================================

Report lines::

    PASS  slack        45 of 45 items passed
    PASS  clocks       15 of 15 items passed
    PASS  ir           2 of 2 items passed
            pass drop/VSS: 0.44556 % (at most 0.6), 2.81 mV at _45766_ (47.655, 66.42)
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL hiz_tile (not signed off): 24 passed; failed: mutants, gatesim, record

Top
---

The top's whole run passed lock, size, structure, design, coverage, bench, crossings, mutants, LVS, grid and
placement. Two checks failed on errors since corrected, and each passed when run again on its own:

- ``equiv`` and ``rtl`` refused the tiles' ``scan_in`` pins as rewired ports. They are now held low in the
  comparison instead, which the tile's own proof allows, and both checks then passed (equiv 6 of 6, rtl 6 of 6).
- ``gatesim`` failed ``test_modes`` on the routed netlist for the bench reason given above, and passed 24 of 24 with
  the corrected bench.

Power (5 of 5), parasitics, corners and slack (54 of 54 items, every mode and corner) passed. ``electrical`` failed
on one port: ``disp_ready`` meets an OR2 beside its port buffer after timing repair. Routing, DRC, clocks and IR drop
had not ended when this record was written, except DRC, which failed on the spine grid's new M5-to-M8 via stacks::

    FAIL  drc          3 of 5 items passed
            fail rule/M6.W.2: 1836 of 'Max. vertical width of M6 : 640nm' at (1.26, 154.87) ...
            fail rule/V7.M7.EN.1: 259 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

The M6 and M7 shapes that the stacks leave at each crossing must be narrowed; the earlier V6 spacing fault of
runs/005 is gone. ``levels`` cannot pass until the
tile's whole run passes, and runs/signoff.csv has no row for the top. Both stand in signoff/pending.

Report lines::

    PASS  crossings    9 of 9 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128
    FAIL  gatesim      23 of 24 items passed
            fail final/test=test_modes: fails from seed1, seed2, seed3, ones
    PASS  slack        54 of 54 items passed
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: disp_ready
    PASS  gatesim      24 of 24 items passed          (again, corrected bench)
    PASS  equiv        6 of 6 items passed            (again, tile scan inputs held low)
    PASS  rtl          6 of 6 items passed            (again)
