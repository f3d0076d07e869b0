Crosstalk exposure of the top's long nets, and the top's size by unit
=====================================================================

Sign-off times the extracted wires without crosstalk, and runs/006 turned the layout tool's crosstalk padding of hold
off at the top. This run lists the top's long nets on the routed layout with their neighbours and slack, and
compares the slack with a bound of the coupled delay change. It also counts the top's synthesized cells by unit,
because the specification still planned about 30,000 cells where the top holds 15,847.

Both levels were read as the layouts of release 1.0 rebuilt from committed files at commit 9cfe176 (runs/012,
whose flow timing equals the release run's). Nothing was rebuilt: ``make long-nets THREADS=4`` reads
build/euphorbia_hiz/synth/synth.v, final/final.def and final/final.spef, and the tile's timing views, and writes
into build/records/crosstalk. The list it wrote is runs/013-long-nets.txt, copied unchanged.

What was run
------------

1. ``scripts/long_nets.py units`` counts the cells of the top's synthesized netlist by unit. Registers and kept cells
   go by instance name; the other cells, which the flat netlist leaves unnamed, go to the unit whose registers,
   SRAMs, tiles or ports they feed.
2. ``scripts/long_nets.py select`` finds the nets of six buses in the routed DEF, from the slice and column
   registers, the tiles' ``res_*`` and ``rec_credit`` pins and the ``bin_*`` and ``disp_*`` ports, and follows each
   bit through the repeaters to its loads. Scan inputs are left out, and a bit that loads nothing else is counted
   as unused.
3. ``scripts/long_nets.tcl`` runs in the layout tool once at SS and once at FF. It links the routed netlist with the
   tile's timing abstract, as the top is signed off, reads final.spef and ``constraints/euphorbia_hiz/func.sdc``
   (5% derate) and writes the worst setup and hold slack through each net.
4. ``scripts/long_nets.py report`` reads the DEF's routed wires, finds the parallel wires of other nets up to two
   tracks away on the same layer, reads each net's coupling, capacitance and resistance from the SPEF, takes each
   driver's delay slope from its Liberty table and writes the tables.

The timing sessions read the design's worst slack as the flow's final reports do::

    euphorbia_hiz func slow: design setup WNS 21.6 ps, hold WNS 31.4 ps
    euphorbia_hiz func fast: design setup WNS 160.8 ps, hold WNS 11.0 ps

Size of the top
---------------

==================================  ========  ====================================================
figure                              cells     what it counts
==================================  ========  ====================================================
instances in synth/synth.v          15,863    every cell, the 8 tile copies and the 8 SRAMs
the top's own at synthesis          15,847    4,864 registers, 10,965 logic, 16 ``scan_out``
                                              buffers, 2 ties; no tile copy or SRAM
first synthesis (runs/001)          15,183    4,681 registers, tiles and SRAMs as boxes
placed at the top (runs/012)        31,017    after the scan swap, clock tree and repair
==================================  ========  ====================================================

By unit, with the SRAMs and tiles aside: ``bin_ingress`` 1,738, ``bin_ctrl`` 330, ``prim_buffer`` 22,
``broadcast`` 3,243, ``result_collect`` 7,713, ``mask_buffer`` 58, ``dispatcher`` 1,123, ``axi_regs`` 1,094, both
``clock_ctrl`` 111, both ``reset_sync`` 12, the top level 26, and 377 cells that feed several units (270 of them
feed both the ingress and the record SRAMs). The specification's section "Size of the top" gives the table with the
registers of each unit. No record of the project states the basis of the earlier 30,000, which stood in the
specification's budgets from its first version without a derivation.

Long nets
---------

From runs/013-long-nets.txt, lengths of single nets between repeaters:

============================  =====  =====  =====  ===============  ======================
bus                           bits   used   nets   length (um)      layers, share of wire
                                                   median, max
============================  =====  =====  =====  ===============  ======================
record, slice to columns      281    281    3,570  30.2, 82.6       M4 31%, M6 31%, M2 22%
record, columns to tiles      1,124  1,124  5,320  22.4, 105.0      M3 35%, M5 35%, M7 13%
results, tiles to collector   112    40     176    33.4, 70.8       M4 28%, M6 27%, M2 22%
credits, tiles to broadcast   8      8      35     36.6, 64.5       M6 35%, M4 25%, M5 18%
binner link, west edge        322    288    958    22.2, 135.0      M4 39%, M6 36%, M2 20%
dispatch link, east edge      66     66     246    1.3, 70.9        M4 53%, M2 26%, M6 13%
============================  =====  =====  =====  ===============  ======================

The unused bits are the tiles' ``res_index`` and ``res_parity`` outputs, which the collector compares only in
simulation checks, and the 34 reserved ``bin_data`` bits, which ingress drops.

The estimate takes each net of a path to see its whole coupling capacitance change (every neighbour switching at
once against it for setup, with it for hold), through the driver's Liberty delay slope plus half the wire's
resistance to its farthest load, and sums it over the path. Each row is the path where the slack less the estimate
is least:

============================  ===========  ========  ======  ==========  ========  ======
bus                           setup at SS  estimate  left    hold at FF  estimate  left
============================  ===========  ========  ======  ==========  ========  ======
record, slice to columns      65.9         90.5      -24.6   27.4        7.0       20.3
record, columns to tiles      102.4        50.2      52.2    30.7        0.0       30.7
results, tiles to collector   67.7         91.8      -24.1   58.3        4.2       54.2
credits, tiles to broadcast   62.0         49.9      12.1    80.5        1.4       79.1
binner link, west edge        24.8         4.5       20.3    24.9        14.2      10.7
dispatch link, east edge      44.0         21.4      22.6    11.0        0.0       11.0
============================  ===========  ========  ======  ==========  ========  ======

The two negative rows are one bit each. Three of the ten nets of the worst, from the report::

    least setup left from u_broadcast.slice_data[94]$_DFF_P_/QN, through:
      net4181        BUFx2_ASAP7_75t_L      36.9 um  Cc  5.28 fF  C  8.60 fF  R  1073 ohm  slope 2.57 ps/fF  est. 16.4 ps
      net4189        BUFx2_ASAP7_75t_R      29.2 um  Cc  5.15 fF  C  7.29 fF  R   695 ohm  slope 3.24 ps/fF  est. 18.5 ps
      net16764       BUFx3_ASAP7_75t_R      35.6 um  Cc  5.47 fF  C  8.49 fF  R   633 ohm  slope 2.20 ps/fF  est. 13.7 ps

The longest parallel runs are on the binner link, at two M6 tracks: ``bin_data[157]`` beside ``bin_data[44]`` for
102.9 um at 0.096 um between edges (5.18 fF by the extraction rules' coupling per um, 4.23 fF between the two nets
in the SPEF). At the next track the longest is ``bin_data[147]`` beside ``bin_data[148]``, 41.9 um on M6 at
0.032 um (4.53 fF). On these runs the rules' figure is 20 to 35% above the SPEF's. 69% of the record nets'
coupling is to other bits of the same bus, launched on the same edge, and 89% of the binner link's.

Cause
-----

Nothing failed. The exposure comes from the floorplan: the record leaves one slice register and crosses the spine to
four column registers, and the results of the west tiles cross most of the die to the collector beside the mask
SRAMs, through chains of small repeaters (BUFx2 and BUFx3, 2.2 to 3.4 ps/fF at SS) that drive 20 to 45 um each
beside other bits of the same bus. Against the bound, hold is covered on every bus and setup on four of six. On
the slice-to-column broadcast and the result return the bound exceeds the setup slack by 24.6 and 24.1 ps. The
bound assumes aligned, opposite transitions of every neighbour of every net of the path, so it overstates a real
crosstalk delay, but with same-bus neighbours the alignment is plausible, and nothing else here bounds those two
paths.

Checks on a bad input
---------------------

The timing script stopped on a net list with a name that matches nothing (exit 1)::

    Error: long_nets.tcl, 129 1 nets not in the design, such as u_broadcast.no_such_net

The list script stopped on a missing DEF (``missing file build/euphorbia_hiz/final/no_such.def``, exit 1), and the
report on a missing slack file (``missing file build/records/crosstalk/bad/slack_missing.txt``, exit 1). A bus
whose start pattern matches nothing, a net without parasitics or slack, or an unparsed slack line also stop it.

Not checked
-----------

- No crosstalk analysis was run; the estimate is a bound for comparison, not one.
- Only the functional mode was timed, at SS and FF, on the layout's own extraction (final.spef, one corner). The
  per-corner parasitics of sign-off are not in the rebuilt sign-off folder, which holds a DRC run, so sign-off's own
  reading (+23.8 ps setup at the top) was not repeated. The capture and shift modes were not timed.
- The tile pins were timed through the tile's abstract, not flat; the nets inside the tiles were not looked at.
- Neighbours were searched on the same layer only, up to two tracks; the estimate takes the SPEF's whole coupling of
  each net, whatever its geometry. Scan branches off the bus nets and the short nets inside units were left out.
- The 377 cells that feed several units were not divided among them.
