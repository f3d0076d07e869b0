Release 1.1: functional ECO of the reset synchronizers and ID
=============================================================

Release 1.0 asks for each reset input to stay low across two rising edges of its clock. A core reset seen at one edge
only resets the core for one cycle and the tiles' registered reset a cycle later, so the tiles return one credit too
many and a record can be sent into a full tile queue. Release 1.1 removes that restriction and changes ``ID`` to
0x48495A02. The change lies in the top alone and was made as a functional ECO on the routed top database of release
1.0; the tile is release 1.0's, GDS, LEF and Liberty. The runs below were made in the working tree between commits
1b3f8a8 and d609889, whose ``make`` still rebuilds release 1.0's databases unchanged, and the release run at commit
26a3d46.

Change
------

``eco/eco1.patch`` changes a copy of the RTL and the bench, which ``make eco-src`` writes to ``build/eco1/src``. Each
``reset_sync`` gains a third flop after the second and a kit AND cell (``u_hold``) of the second and third stages,
which feeds the test-mode bypass in place of the second stage. The domain is then in reset from the second edge after
the first edge that samples the input low through the third edge after the last such edge: a pulse seen at one edge
resets the domain for exactly two edges, tiles included, release takes three edges in place of two, and a pulse that
spans no edge is not seen. ``ID_VALUE`` in ``axi_regs`` becomes 0x48495A02.

ECO
---

::

    make eco-gds THREADS=4

1. Synthesis of the patched copy with the top's own script and constraints: 15,874 cells (15,863 for release 1.0),
   4,866 registers.
2. ``scripts/eco_cones.py`` compares the patched netlist with the netlist of the routed top. Registers, macros and the
   kit cells that the RTL instantiates are the cut points; every input of them is compared by simulating both cones
   over 32,768 random patterns of the cut points' outputs and the ports. A plain comparison of structure was tried
   first and found 3,050 changed inputs, because synthesis of the patched RTL restructured logic far from the change;
   by function four inputs differ. The script copies into the layout only the gates whose value no net of the layout
   already has, and lists the gates that the change leaves without loads.
3. ``flow/eco.tcl`` applies the patch to ``build/euphorbia_hiz/final/final.odb``, places each new cell at the middle
   of the cells it connects to, removes the filler cells within 3 um of it, legalizes the new cells with every other
   cell locked, reroutes the touched nets incrementally, fills the rows again and extracts. The routing left no
   violation and no repair was needed. The stage took 35 s.

======================================  ====================================================================
change                                  cells and nets
======================================  ====================================================================
registers and kit cells added           ``u_core_reset_sync.stage3_n$_DFF_P_``, ``u_axi_reset_sync.stage3_n$_DFF_P_``
                                        (DFFHQNx1, off the scan chains like the other synchronizer flops),
                                        ``u_core_reset_sync.u_hold``, ``u_axi_reset_sync.u_hold`` (AND2x2)
inputs rewired                          ``u_bypass/B2`` of both synchronizers, the D inputs of
                                        ``u_axi_regs.read_data[0]`` and ``read_data[1]``
gates copied from the patched netlist   7: an inverter of each third stage, and three and two gates of the new
                                        ``read_data[0]`` and ``read_data[1]`` cones
gates removed                           9: five gates of the old ID cones and their four hold buffers
                                        (``hold18807``, ``hold19057``, ``hold19890``, ``hold19895``)
filler cells                            394 removed around the new cells, 378 placed in the gaps after routing
======================================  ====================================================================

Sign-off's ``frozen`` check against the release 1.0 DEF gives: cells_added 11, cells_removed 9, cells_resized 0,
cells_moved 0, nets_rerouted 48, with ports, pins, outline, placement and clock tree unchanged apart from the two new
flops (clock tree) and the nine removed gates (placement), which ``signoff/euphorbia_hiz_eco1.toml`` lists under
``except`` with their reasons. The ECO's goals are cells_added at most 20, cells_moved 0 and nets_rerouted at most 60.

Timing before and after
-----------------------

Sign-off's worst slack of each kind, in every mode at SS, TT and FF, before (release 1.0's top, ``signoff run
signoff/euphorbia_hiz.toml --only slack`` into build/eco1/before-slack) and after (the ECO's whole run below). Setup
and hold are register and input paths, output setup the paths to the output ports.

=======  ======  =============  ===========  ===========
mode     corner  check          1.0 (ps)     1.1 (ps)
=======  ======  =============  ===========  ===========
func     SS      setup                +23.8        +25.0
func     SS      hold                 +30.8        +27.4
func     SS      output_setup        +100.1        +64.8
func     TT      setup               +116.2       +116.3
func     TT      hold                 +19.5        +16.4
func     TT      output_setup        +165.1       +142.1
func     FF      setup               +160.3       +160.3
func     FF      hold                 +10.9        +10.9
func     FF      output_setup        +198.1       +180.8
shift    SS      setup               +218.5       +218.5
shift    SS      hold                 +26.6        +25.7
shift    TT      setup               +376.9       +376.9
shift    TT      hold                 +14.4        +14.4
shift    FF      setup               +462.9       +462.9
shift    FF      hold                  +8.3         +8.1
capture  SS      setup                +23.8        +25.0
capture  SS      hold                 +30.8        +27.4
capture  SS      output_setup        +111.8       +110.6
capture  TT      setup               +116.2       +116.3
capture  TT      hold                 +19.5        +16.4
capture  TT      output_setup        +185.1       +184.9
capture  FF      setup               +160.3       +160.3
capture  FF      hold                 +10.9        +10.9
capture  FF      output_setup        +226.7       +226.7
=======  ======  =============  ===========  ===========

The changes, path by path:

- Setup at SS (func, capture): the same path, ``bin_valid`` to ``u_bin_ingress.skid_word[207]``, reads +25.0 ps in
  place of +23.8 ps. Its wires and cells are untouched; the input budget counts from the register clock pin nearest
  the mean arrival, which the two new flops moved.
- Hold at SS and TT: the new worst path is ``u_core_reset_sync.stage2_n`` to ``stage3_n`` (+27.4 and +16.4 ps), a
  flop-to-flop hop on one leaf net. At FF the worst hold paths are release 1.0's (+10.9 ps func, +8.1 ps shift from
  ``disp_ready``, +8.3 ps before).
- Output setup of ``bin_ready`` and ``disp_valid``: the path from ``u_core_reset_sync.stage2_n`` now passes the new AND
  cell and reads +64.8 ps at SS (+100.1 ps before).

Flat timing over both levels with every tile copy annotated (``make eco-checks``; release 1.0's from ``make
LEVEL=euphorbia_hiz flat-timing`` on the same day): setup +4.5 ps at SS in func and capture (+5.2 ps before), the
same ``bin_valid`` path, whose input delay there counts from a reference pin 0.7 ps later (504.1 ps against
503.4 ps); hold +8.1 ps at FF (unchanged); shift +213.0 ps and +8.1 ps (unchanged).

The flow's own timing of the ECO stage read setup +21.6 ps and hold +10.0 ps on the released top and +21.6 ps and
+8.9 ps after the ECO.

The hold slack of ``read_data[0]`` and ``read_data[1]`` fell from the flow's 10 ps margin to 8.9 and 10.8 ps in the
flow's own timing, because their hold buffers went with the old cones. It was left, since it passes sign-off with
margin; the flow's margin allows for flat timing reading paths out of the tiles a few picoseconds worse, and these
paths start at top registers.

Verification
------------

- Bench: the patched bench's twelve runs pass on the patched RTL (sign-off's ``bench``, 17 items). The new cases are
  listed in tb/README.rst (Release 1.1 bench).
- Fault: with the hold stage taken out of the patched copy (the bypass fed from the second stage), ``resets`` fails:
  every tile returns more credits than it was given (``rtl/top/broadcast.sv:124``) from the first one-edge pulse with
  full pipelines, and the AXI4-Lite release comes one edge early. Sign-off plants this fault
  (``eco1_without_hold_stage``) and its ``faults`` check passed.
- Equivalence: sign-off's ``equiv`` proves the routed ECO netlist against the patched netlist (6 items). ``make
  eco-equiv`` proves the patched netlist against the patched RTL (about 8 s) and the routed ECO netlist against the
  patched netlist with registers free (about 9 s); ``make eco-equiv-broken`` fails with one gate changed. ``make
  equiv`` still proves release 1.0's routed top against the 1.0 RTL.
- Scan shift (16 chains), capture (41 checks) and reset X simulations (7 and 7) pass on the routed ECO netlist, with
  the fill and tap cells taken off a copy. The X check also passes on the patched RTL.
- Floorplan and chain check on the ECO's DEF: every item passes; the rows' utilization before routing is skipped,
  since it was judged on release 1.0 and the ECO's DEF is filled. The new flops are plain and on no chain.
- Clock report: insertion 538.1 ps (limit 646) and skew 68.7 ps (limit 120) at SS, as release 1.0. The third stages
  are the latest registers of their domains at SS, 515.4 ps, within the spread of the top's registers.
- Bump check and SLVT share (6.9% at the top) pass. ``make eco-cones-bad`` fails on a patch without a change.

Sign-off
--------

The tile's whole run, on the tile layout of release 1.0 and with the release bars, in the working tree at commit
1b3f8a8 (every file it reads is release 1.0's)::

    signoff run signoff/hiz_tile.toml --release -j 3

ended ``SIGNOFF PASS hiz_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults`` after 85
minutes beside other runs; every figure equals runs/012's (setup +10.2 ps, hold +8.0 ps, power 8.623 mW).

The ECO configuration's whole run with the release bars, started after the tile's run had passed, in the working
tree at commit d609889, on the ECO database that its flow built (the commits after it change records, documents and
a message)::

    signoff run signoff/euphorbia_hiz_eco1.toml --release -j 4

passed every check but ``record`` (158 minutes beside the DRC draws of runs/013)::

    PASS  frozen       6 of 6 items passed, 512 s
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed, 2083 s
    PASS  lvs          7 of 7 items passed, 3255 s
    PASS  power        5 of 5 items passed, 3494 s
    PASS  ir           2 of 2 items passed, 6091 s
    PASS  slack        54 of 54 items passed, 7563 s
    PASS  drc          3 of 3 items passed, 8490 s
    PASS  clocks       21 of 21 items passed, 8789 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 331 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for euphorbia_hiz_eco1: run once with --record, and commit it
    SIGNOFF FAIL euphorbia_hiz_eco1 (not signed off): 31 passed; failed: record; not applicable: antenna, rebuilt

Figures: setup +25.0 ps, hold +8.1 ps, power 138.3 mW at SS on the virus run, drop 1.405% VDD and 1.368% VSS,
mutants 26 of 30 and 17 of 20 (the survivors of release 1.0), coverage 100% of lines and branches, 15,858 cells at
synthesis, 31,019 placed, 312,892 logic cells over both levels, insertion and port skew within their limits (the
third stage of the AXI4-Lite synchronizer is the latest port register of ``axi_clk``, 31.6 ps after the mean against
71.4 ps allowed). ``levels`` found the tile's run above. ``frozen`` allowed exactly the 11 listed changes.

``record`` needs a row of the configuration in ``runs/signoff.csv``, which only a run with ``--record`` writes, and
sign-off refuses ``--record`` beside ``--release``. A first run with ``--record`` and a second whole run beside it
were stopped for time. The record run was then made alone on the same ECO database::

    signoff run signoff/euphorbia_hiz_eco1.toml --record --only bench,size,placement,routing,power,slack,exceptions,constrained -j 14 --out build/eco1/record

It ended ``SIGNOFF PARTIAL`` with its eight checks passed, in 122 minutes, and wrote 24 rows, committed in 5dd5f15:
setup 0.024993 ns, hold 0.008064 ns, power 138.291 mW, 15,858 cells at synthesis, 450,594 um of wire and 3,968.36 um2
of cell area. The figures of the first release run above are from its report.json, kept outside the repository.

A whole run with ``--release -j 8`` at commit 5dd5f15 then passed lock, size, structure, design, bench, coverage,
equiv, frozen, rtl, gatesim, crossings, placement, grid, mutants, lvs, drc, macros, parasitics, electrical, slack,
corners and power in its first 118 minutes, before the machine it ran on was shut down; the shutdown also cleared the
build folder, so that run has no report.

Every level was then built again from committed files at commit 5dd5f15 into an empty build folder, with the thread
counts of the first builds (``make THREADS=8 build/hiz_tile/final/final.gds build/euphorbia_hiz/final/final.gds``,
6.4 minutes, then ``make THREADS=4 eco-gds``, 2.7 minutes), and both whole runs were started side by side::

    signoff run signoff/hiz_tile.toml --release -j 4
    signoff run signoff/euphorbia_hiz_eco1.toml --release -j 10

The tile's ended ``SIGNOFF PASS hiz_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
faults`` in 69 minutes, with ``record`` passed (26 items); every figure that runs/signoff.csv holds for the tile
equals that of the report to the digits the record keeps, so the rebuilt tile signs off as before. The ECO's run
passed lock, size, structure, design, equiv, bench, placement, gatesim, coverage, frozen (against the rebuilt release
1.0 DEF), rtl, mutants, lvs, drc, grid, power and crossings in its first 86 minutes, and was stopped after 104
minutes, before slack, corners, ir, clocks, sdc, constrained, exceptions, faults, levels, goals and record had ended,
because the time available had run out. Its build folder was later cleared, so that run has no report.

Release run
-----------

Release 1.1 is commit 26a3d46 (tag ``release-1.1``), which differs from 5dd5f15 in README.md and this record only.
Every level was built again from committed files at commit 26a3d46 into an empty build folder, with the same commands
and thread counts as above (under 7 minutes for both levels, 1.2 minutes for ``make THREADS=4 eco-gds``), and both
whole runs were started side by side on an otherwise idle machine of 15 cores::

    signoff run signoff/hiz_tile.toml --release -j 4
    signoff run signoff/euphorbia_hiz_eco1.toml --release -j 10

The tile's ended in 37 minutes::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS hiz_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The ECO configuration's ended in 93 minutes (excerpt of its summary)::

    PASS  equiv        6 of 6 items passed, 170 s
    PASS  bench        17 of 17 items passed, 242 s
    PASS  frozen       6 of 6 items passed, 261 s
    PASS  mutants      2 of 2 items passed, 815 s
    PASS  lvs          7 of 7 items passed, 2408 s
    PASS  drc          3 of 3 items passed, 3310 s
    PASS  power        5 of 5 items passed, 3696 s
    PASS  slack        54 of 54 items passed, 3823 s
    PASS  clocks       21 of 21 items passed, 4605 s
    PASS  ir           2 of 2 items passed, 5262 s
    PASS  routing      5 of 5 items passed, 5402 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 184 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS euphorbia_hiz_eco1: 32 passed; not applicable: antenna, rebuilt

Its report gives the figures of the record: setup +24.993 ps (func and capture at SS), hold +8.064 ps (shift at FF),
power 138.29 mW at SS on the virus run, drop 1.405% (8.853 mV), 15,858 cells at synthesis, 31,019 placed, 312,892
logic cells over both levels, cells added 11, removed 9, resized 0, moved 0, nets rerouted 48, mutants 86.7% and
85.0% of the control mutants (26 of 30, 17 of 20), lines and branches 100%, port skew 31.6 ps. ``levels`` read the
tile's report of the run beside it. The reports stay in the build folder, outside the repository.

``make THREADS=4 eco-checks`` ran beside the last hour of the ECO's run, on the same database, and passed every check, with release 1.1's figures
unchanged: both equivalence steps EQUIVALENT, the scan shift, capture and reset X simulations passed, the clock report
538.1 ps of insertion and 68.7 ps of skew at the top (slow), flat timing +4.5 ps of setup and +8.1 ps of hold over
func, capture and shift at SS and FF, the floorplan and chain checks, the bump check and SLVT 6.9% at the top, 20.1% in
the tile.

IR drop over both levels at 1.25 times virus power, from the reports of the two release runs at 26a3d46
(``scripts/ir_sum.py build/signoff/hiz_tile build/signoff/euphorbia_hiz_eco1``): 0.997% VDD and 0.999% VSS, top
worst 1.756% and 1.709%, ``IR SUM PASS``, as release 1.0 and as at 5dd5f15.

``make signoff`` now runs release 1.0's levels and then the ECO, but it was not run as a whole for this record: the
builds, the tile's run, the ECO's run and ``make eco-checks`` were run one by one in the working tree (clean at
26a3d46 for the release run), and release 1.0's top was not signed off again. The CI script ran on a clean clone of
commit d609889 with an empty home folder and passed in 39 minutes, beside these runs; the project's CI passed on
commit 26a3d46 in 33 minutes, and the CI script passed on a clean clone of commit b3f27b2 with an empty home
folder in 35 minutes, alone on the machine.

Pictures
--------

``make eco-picture`` (``scripts/eco_picture.py``) drew doc/images/eco1_die.png, eco1_area0.png and eco1_area1.png
from the ECO's GDS built at commit 26a3d46: the 11 added cells (filler, tap and decap cells left out) lie in two
groups, 8 on the west edge at x 2.6 to 9.2 um, y 160.0 to 168.3 um (the AXI4-Lite reset synchronizer's third stage
and AND cell, and six of the seven gates of the new cones) and 3 in the spine at x 193.0 to 193.6 um, y 203.4 to 203.7
um (the core reset synchronizer's third stage and AND cell, and the seventh gate, an inverter). Given the same DEF twice, the script stopped
with "adds no logic cell".

DRC draws of release 1.1's top
------------------------------

Each sign-off run checks a drawn share of the DRC windows. Four further draws were run on the ECO database of this
record, one per seed::

    signoff run signoff/euphorbia_hiz_eco1.toml --only drc --seed N -j 2 --out build/drc-draws/euphorbia_hiz_eco1-seedN

for N = 1, 7, 10 and 11, chosen because in release 1.0's draws these seeds and the default draw drew every window
that the ECO touches and any of those draws drew. Each passed ``drc`` in 162 to 166 minutes beside other runs.
``scripts/drc_windows.py`` over the four (with ``--changed build/euphorbia_hiz/final/final.def
build/eco1/final/final.def``) counted 709 of the 1,551 windows (45.7%) drawn, and each seed drew the same windows as
on release 1.0. The ECO's 11 added cells and the 39 nets whose routing differs touch 28 windows; 26 were drawn and
passed. Not drawn: column 8 row 17, which none of release 1.0's twelve draws drew either, and column 20 row 18, which
release 1.0's default draw drew. The default draw of the stopped release run above was not counted, since that
run wrote no report.

The four draws' folders and the script's output were lost when the build folder was cleared, so that output is not
committed; the figures of the paragraph above are those the script printed then.

The four draws were then run again, side by side at ``-j 3`` each, on the ECO database built at commit 26a3d46 for
the release run; each passed ``drc`` in 52 to 53 minutes. ``scripts/drc_windows.py`` over the release run's default
draw and the four, with ``--def``, ``--lef`` (the SRAMs' and the tile's LEF) and ``--changed``, wrote
runs/014-drc-windows-eco1.txt, committed as it wrote it: 801 of the 1,551 windows (51.6%) drawn over the five, every
draw with ``drc`` passed; of the 750 never drawn, 407 lie wholly over a tile copy (241 of the 648 such windows were
drawn) and 15 wholly over a record SRAM. Of the 28 windows that the ECO touches, 27 were drawn and passed; column 8
row 17 (x 79.2 to 89.1 um, y 166.9 to 176.7 um, with no added cell, inside the wiring boxes of rerouted nets) was drawn by none of these five draws
nor by any of release 1.0's twelve.

What went wrong or stays open
-----------------------------

- A first make rule for the ECO's equivalence set the top's file list for its target, and make passed that setting to
  the prerequisites, which reach the released top's stages. Synthesis, floorplan, grid and scan swap of the released
  top then ran on the patched list before the run was stopped. They were rebuilt from committed files; the placed
  database came out byte for byte as before, so no later stage ran, and the routed top of release 1.0 was never
  touched. The ECO's make rules now pass the file list as an argument.
- The random-pattern comparison of ``scripts/eco_cones.py`` decides what to copy, not what is correct; the equivalence
  proofs above are the check.
- The hand-off views of release 1.1 were built with ``make eco-handoff`` (24 files, manifest passed), again on the
  databases built at commit 26a3d46; the top's Liberty views were written one corner a session from the ECO database,
  as release 1.0's were, and the tile's views from an SDC that leaves the input drivers out of the timing model.
- One window that the ECO touches, column 8 row 17, was drawn by no DRC draw of either release.
- The ECO leaves release 1.0's open points as they were: crosstalk is not analysed, and the margins stay thin (flat
  setup +4.5 ps at the top's ``bin_valid`` port paths, hold +8.1 ps at the top at sign-off).
- ``make signoff`` was not run as a whole from a clean clone for release 1.1; its parts were run one by one above.
