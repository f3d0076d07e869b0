Hand-off views and the accuracy of the tile's timing abstract
=============================================================

These runs read the layouts of runs/010 (commit b371e67); none of them changes a layout. The hand-off target
rebuilt the top once, because its layout constraints gained a guard around the input drivers for the timing model,
and the rebuilt top's DEF and GDS were identical to the signed-off ones, byte for byte (SHA-256 of final.def
2c6bf94c..., of final.gds 798f7cd6...).

Hand-off views
--------------

``make handoff`` (commit 4eec05a) wrote 22 files into build/handoff, listed in its MANIFEST.txt with their sizes and
SHA-256: for each level the GDS, the LEF abstract, Liberty at SS, TT and FF (each corner in a session of its own,
from constraints without input drivers), the routed netlist without and with supply pins, the SPEF of the kit's one
extraction corner, and an SDC for each of the three modes. The top's Liberty has 1,038 timing arcs.

The hand-off SDCs name each budget reference: ``flow/handoff_sdc.tcl`` reads the routed layout and its parasitics,
reads the mode's SDC, asks the helper for the register nearest the mean clock arrival and writes its clock pin into
``-reference_pin``. At the top, in the functional mode, ``clk`` counts from ``u_broadcast.column_data[520]`` (mean
arrival 450.9 ps at SS and 272.9 ps at FF on the layout's own extraction; sign-off's reading is 453.6 ps and
275.5 ps) and ``axi_clk`` from ``u_axi_regs.write_data[22]`` (449.5 ps and 261.3 ps). The written functional SDC read
back without the installation and timed the top with no error.

Each own script was seen to fail on a bad input: ``scripts/handoff_manifest.py`` on a folder without GDS, netlists
and SPEF (four views missing, exit 1), and ``flow/handoff_sdc.tcl`` on a copy of the tile's functional SDC whose
reference line had been replaced (``no reference was found to replace``, exit 1).

The virus activity (``make virus-activity``, part of ``make handoff``): ``scripts/virus_activity.sh`` builds the bench
with signal tracing and the dump module ``tb/activity_dump.sv`` bound into it, runs the ``virus`` test for its power
window (11,911.305 to 12,091.947 ns), and runs it again with every signal of the block dumped over that window,
where the run stops: a VCD of 15 MB from 11,911,305 ps to 12,091,947 ps. The script was seen to fail when the cell
models could not be found (exit 1). With it the manifest lists 24 files.

Tile abstract against flat timing
---------------------------------

``make abstract-accuracy`` times the top twice in each mode at SS and FF: once with the tile's Liberty abstract
(``scripts/boundary_abstract.tcl``, the view that sign-off and the flow use), and once flat, with the routed netlists
and parasitics of both levels and all eight copies annotated (``scripts/flat_timing.tcl`` with ``BOUNDARY`` set).
``scripts/boundary_timing.tcl`` then takes the worst path that crosses the copies' edges in each direction: into a
tile (flat: through an input pin of a copy to a register inside it; abstract: to the copy's input pin, where the
abstract's setup and hold arcs stand) and out of a tile (through an output pin of a copy). Clock pins are left out.
``scripts/boundary_compare.py`` gives the difference::

    mode     corner  direction check      flat  abstract  difference
    capture  fast    into      hold       50.5      50.2        -0.3
    capture  fast    into      setup     374.2     374.2        +0.0
    capture  fast    out       hold       52.0      52.1        +0.1
    capture  fast    out       setup     192.3     191.9        -0.4
    capture  slow    into      hold      125.9     125.5        -0.4
    capture  slow    into      setup      92.8      93.1        +0.3
    capture  slow    out       hold       93.0      93.2        +0.2
    capture  slow    out       setup      38.8      38.1        -0.7
    func     fast    into      hold       50.5      50.2        -0.3
    func     fast    into      setup     374.2     374.2        +0.0
    func     fast    out       hold       52.0      52.1        +0.1
    func     fast    out       setup     192.3     191.9        -0.4
    func     slow    into      hold      125.9     125.5        -0.4
    func     slow    into      setup      92.8      93.1        +0.3
    func     slow    out       hold       93.0      93.2        +0.2
    func     slow    out       setup      38.8      38.1        -0.7
    shift    fast    into      hold       50.5      50.2        -0.3
    shift    fast    into      setup    4560.0    4560.2        +0.2
    shift    fast    out       hold       52.0      52.1        +0.1
    shift    fast    out       setup    4835.2    4834.8        -0.4
    shift    slow    into      hold      125.9     125.5        -0.4
    shift    slow    into      setup    4085.9    4086.2        +0.3
    shift    slow    out       hold       93.0      93.2        +0.2
    shift    slow    out       setup    4703.6    4703.0        -0.6
    pass: 24 comparisons, the abstract differs from flat timing by at most 0.7 ps (positive: the abstract reads more slack)

In every mode and corner both views find the same worst path of each kind, the abstract's endpoint being the tile
pin on the way to the flat one. At SS in the functional mode, setup into the tiles ends at ``u_tile_4``'s
``u_queue.head_record[256]`` (``rec_data[256]`` at the abstract) and hold at ``u_queue.g_entry[5].entry[142]``; out
of the tiles, setup ends at ``u_broadcast.has_credit[6]`` and hold at ``u_result_collect.result_mask[2][2]``. At FF
setup into the tiles ends behind ``u_tile_6/rst``, and the paths out of the tiles end at scan lockup latches. The
abstract reads at most 0.7 ps more slack than flat timing (setup out of a tile at SS) and at most 0.4 ps less. The
comparison covers the worst path of each direction and check, not every path across the edge; the capture and
functional modes time the same paths here, since the capture clock controllers' gates are open in both.

The boundary paths have margin: the closest is +38.1 ps of setup out of a tile at SS. Flat timing's worst paths lie
elsewhere (+5.2 ps on the top's ``bin_valid`` port paths, where the port reference moves with the tiles' registers,
and +5.7 ps inside a tile), and neither crosses a tile's edge.

``scripts/boundary_compare.py`` was seen to fail on a copy of the lines without the abstract's functional lines at SS
(four comparisons missing, exit 1) and on an unparsed line.
