Own checks that judge their figures, and allowances as wide as their reasons
============================================================================

Two checks of release 1.1 were weaker than the README said. Flat timing across both levels wrote its worst setup and
hold slack for every mode and corner and ended without comparing them with zero, so ``make signoff`` and ``make
eco-checks`` would have passed a negative flat slack. The unread-input allowances for the reserved record bits
303:270 were written as ``bin_data[27*]`` to ``bin_data[30*]`` (``rec_data`` in the tile), which also match ten bits
that the block reads: ``bin_data[27]`` to ``[30]`` (``e0_b`` bits 11 to 14) and ``[304]`` to ``[309]`` (``bin_last``,
``bin_empty``, ``bin_tag``), and ``rec_data[27]`` to ``[30]`` in the tile. No design, layout or ECO changed. Both levels
were rebuilt from committed files into an empty build folder (``make THREADS=8``, then ``make THREADS=4 eco-gds``)
and every run below was made on those layouts, at commit 38e3f73 or 19f1050, or with their files in the working tree
before they were committed.

Changes
-------

- ``scripts/check_flat_timing.py`` reads the whole flat timing report once all six runs (func, capture, shift at SS
  and FF) have written it, and fails on negative setup or hold WNS, on a slack printed as -0.0, on a missing,
  repeated or unparsed line and on a mode with no path timed. ``make flat-timing`` and ``make eco-checks`` take
  their status from it, and the report stays in place when it fails. ``make flat-timing-tight`` times the
  functional mode at SS with both clocks 2.8% faster in a copy of the constraints and must fail.
- The 34 reserved bits are named one by one in ``signoff/hiz_tile.toml``, ``signoff/euphorbia_hiz.toml`` and
  ``signoff/euphorbia_hiz_eco1.toml``.

The same faults were looked for in every other own check and allowance, and five more were mended:

============================================  ================================================  ============================
where                                         fault                                             now
============================================  ================================================  ============================
placed WNS, at least -36 ps (5% of the        reported by ``flow/report.tcl``, never judged     ``scripts/flow_gate.py
period, design review item 7)                                                                   --stage place --min-slack
                                                                                                -36`` in ``ci-flow``
``scripts/boundary_compare.py``               printed pass whatever the abstract's difference   fails beyond 2 ps
``scripts/flow_gate.py``                      passed a finish log without one corner's line     needs both corners once
scan benches' runner                          passed a summary of fewer checks than expected    shortfall counts as failed
one-cell, two-cell and tile-missing rates     the bench fails them only below 0.98              goals of at least 1.0
============================================  ================================================  ============================

One exception was narrowed and then put back as it was. ``set_false_path -setup -through
[get_pins {u_tile_*/scan_in[*]}]`` in the top's functional, capture and flow constraints names no launching clock,
so a chain that entered a tile from an axi_clk flop would lose its timed bound too, against the comment above it
that only paths within one clock are exempt. Every tile scan input is driven from clk in this layout (a clk flop
and a clk lockup latch stand ahead of each tile), so the exemption covers nothing beyond its reason today. With
``-from [get_clocks clk]`` added (commit 38e3f73) the top rebuilt to a DEF, netlist and SPEF identical to before,
byte for byte, and the flow's own timing on the ECO database found no setup path through ``u_tile_0/scan_in[0]``
and a hold path from ``scan_lockup_0_303`` (clk, falling edge) through it, so the narrowed exemption applied to the
paths it should. Sign-off's ``exceptions`` check, however, counted the narrowed form as covering no path in any
mode (``covers set_false_path func.sdc:80 0``) and failed the ECO top's release run on it. The released form was
restored in all three files (f5fe117); sign-off's ``exceptions`` check was not run again on it (below). The
wide pattern stays listed as a weakness in the README.

The other allowances and exceptions were read and match only what their reasons name (lockup latches
``scan_lockup_*``, inserted ``scan_in*`` and ``scan_out*`` ports, the exact names of ``[frozen]``, the
``scan_en_meta`` flops of the shift constraints, the ECO cone script's skipped tile scan pins).

``tests/test_checks.py`` runs the flat timing verdict, the flow gate at both stages, the abstract comparison and the
scan benches' runner on written inputs (tests/cases/flat_timing, tests/cases/flow_gate*, and lines that the test
writes), and is part of ``make ci``: 20 tests, each input but the passing one fails its check.

A first version of the cases README described the new folders after its Cases section, whose entries the bench
reads as case names. The bench's ``cases`` run then failed on ``flat_timing/`` (``bad count file``) in the first
release run of the ECO configuration, and all three release runs were stopped and started again once the section
was moved ahead of Cases (19f1050).

Flat timing
-----------

``make THREADS=4 LEVEL=euphorbia_hiz flat-timing`` on release 1.0's layout and ``make THREADS=2 eco-checks`` on
release 1.1's, each verdict as ``scripts/check_flat_timing.py`` printed it:

::

    euphorbia_hiz flat func slow: setup +5.2 ps met, hold +21.5 ps met
    euphorbia_hiz flat func fast: setup +152.1 ps met, hold +8.1 ps met
    euphorbia_hiz flat capture slow: setup +5.2 ps met, hold +21.5 ps met
    euphorbia_hiz flat capture fast: setup +152.1 ps met, hold +8.1 ps met
    euphorbia_hiz flat shift slow: setup +213.0 ps met, hold +21.5 ps met
    euphorbia_hiz flat shift fast: setup +460.8 ps met, hold +8.1 ps met
    PASS: flat timing of euphorbia_hiz met in 3 modes at 2 corners (worst setup +5.2 ps, worst hold +8.1 ps)

    euphorbia_hiz flat func slow: setup +4.5 ps met, hold +21.5 ps met
    ...
    PASS: flat timing of euphorbia_hiz met in 3 modes at 2 corners (worst setup +4.5 ps, worst hold +8.1 ps)

The bad input, ``make THREADS=4 flat-timing-tight`` on release 1.0's layout (periods 694 and 1388 ps):

::

    euphorbia_hiz flat func slow: setup WNS -14.8 ps, TNS -6457.7 ps, hold WNS 21.5 ps, TNS 0.0 ps
    FAIL: func at slow: setup WNS -14.8 ps, TNS -6457.7 ps
    pass: the flat timing verdict failed on negative setup slack

Other own checks
----------------

- Placed timing (``make build/LEVEL/place_timing.txt``, then ``scripts/flow_gate.py --stage place --min-slack
  -36``): tile +16.8 ps in func and capture, top +33.2 ps (func) and +40.0 ps (capture), all passed. runs/003 read
  +19.5 and +11.9 ps on the first placement.
- ``make THREADS=2 abstract-accuracy``: 24 comparisons, the abstract within 0.7 ps of flat timing (tolerance 2 ps),
  pass.
- ``make THREADS=2 eco-checks``: equivalence, scan shift, capture and reset X simulations, clock report, flat timing,
  floorplan, chain and bump checks and SLVT share (6.9% top, 20.1% tile), all passed.

Sign-off
--------

All three sign-off configurations changed (the allowances and the goals), so the tile's and the ECO top's whole runs
were repeated with the release bars on the layouts above, and release 1.0's top configuration was run for its logic
group. The first attempt ran the three whole runs side by side (``-j 3``, ``-j 5``, ``-j 5``); the ECO top's run was
killed by the kernel for want of memory 32 minutes in (its main process held 16 GB beside the other top run), and
release 1.0's whole run, still short of half its checks after 84 minutes, was then stopped to let the ECO top's run
go at ``-j 10``. Two top-level whole runs do not fit side by side in this machine's 47 GB.

- ``signoff run signoff/hiz_tile.toml --release -j 3`` at 19f1050, 92 minutes:
  ``SIGNOFF PASS hiz_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``. Structure:
  7 of 7, 75 latches and 38 unread inputs listed (34 reserved bits, three edge-constant bit 0s, ``test_mode``);
  goals 4 of 4 (die area and the three rate goals); record 26 of 26.
- ``signoff run signoff/euphorbia_hiz.toml --only logic,bench,goals -j 3``: size, structure (65 latches and 38
  unread inputs listed), equiv, rtl, crossings and bench passed, frozen not applicable; goals passed 6 of 7 and
  failed on ``die_area_um2``, which only the layout checks that this run left out measure.
  ``signoff run signoff/euphorbia_hiz.toml --only bench,placement,goals -j 3`` then passed all three, goals 7 of 7.
- ``signoff run signoff/euphorbia_hiz_eco1.toml --release -j 10`` at 19f1050 (with the narrowed exemption of
  38e3f73), 157 minutes: ``SIGNOFF FAIL euphorbia_hiz_eco1 (not signed off): 30 passed; failed: exceptions, record;
  not applicable: antenna, rebuilt``. Structure 7 of 7, frozen, equiv, rtl, bench, coverage, mutants, drc, lvs,
  slack, clocks, sdc, constrained, ir, levels, faults passed, goals 10 of 10. The two failures:

  ::

      FAIL  exceptions   2 of 3 items passed
              fail paths: 2 of 29 exceptions match no path in any mode: set_false_path at
              constraints/euphorbia_hiz/func.sdc:80, set_false_path at constraints/euphorbia_hiz/capture.sdc:80
      FAIL  record       25 of 26 items passed
              fail excepted_endpoints: 12600, recorded as 12728 (within 0.02)

  Figures: setup +25.0 ps, hold +8.1 ps (8.064), power 138.3 mW at SS, as in release 1.1's run. ``python3
  scripts/ir_sum.py build/signoff/hiz_tile build/signoff/euphorbia_hiz_eco1``: VDD 0.997%, VSS 0.999%, top worst
  1.756% and 1.709% at 1.25 times virus power, ``IR SUM PASS``.
- ``signoff run ... --only exceptions`` of both top configurations on the restored constraints was started, in a
  separate worktree with the same build folder, and stopped unfinished before the end of the time available (three
  and two of the nine timing sessions done). The restored files are byte for byte those of commit 26a3d46, whose
  release run passed ``exceptions`` and ``record`` (runs/014), and the 128 excepted endpoints that the record check missed
  match the eight tiles' eight scan inputs each in the two modes whose constraints hold the exemption (func and
  capture), the paths that the wide form exempts; that is an argument, not a run.

What stays open
---------------

- Neither top configuration as now committed has had one whole passing run. The ECO top's whole run failed only on
  the narrowed exemption, since restored; release 1.0's top was run for its logic group, bench and goals alone, its
  first whole run having been stopped to free memory.
- The top's setup exemption through the tiles' scan inputs names no launching clock (see Changes).
- The flat timing verdict and the other own checks above were run on the layouts of this record, not on a clean
  clone through ``make signoff`` as a whole.
- The release 1.0 and 1.1 open points stand as listed in the README: crosstalk is not analysed, the margins are thin
  (flat setup +4.5 ps in 1.1), the same mutants survive and the SRAM figures are estimates.
