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

See the top section below, written when its run ended.
