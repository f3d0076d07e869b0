Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. The second part of
the table holds the cases of a later reading of the plan, which were worked through on the specification as it then
stood. Each row gives the failing case, its severity, what was changed and the test or run that covers it. Bench runs
are named as in tb/README.rst.

Plan review
-----------

====  ========  ===============================================  ==============================================  ======================================
no.   severity  failing case                                     fix                                             covered by
====  ========  ===============================================  ==============================================  ======================================
1     high      With no depth state in the record, a LEQUAL      The record carries compare function, test,      bench ``depth_states``, model cases
                colour pass after a depth pre-pass at the same   write and may-discard. LESS survives on          ``depth_states``
                depth is culled (0.40 < 0.40 fails), a           ``zmin < zmax``, LEQUAL and EQUAL on
                transparent quad with writes off lowers zmax,    ``zmin <= zmax``. Only full-cell LESS or
                and a skybox at 0xFFFFFF after the clear is      LEQUAL writes without discard lower zmax.
                culled.
2     high      The last primitive of bin n lowers cell 9 in U   Every record, cell and result carries a bin     bench ``bin_boundary``, model case
                while the first primitive of bin n+1 reads it    parity. The clear acts at R on the first slot   ``bin_boundary``
                in R and takes the bypass, so it is culled in    of a bin's first record, clears a valid
                a cleared bin. Results of index 0 of two bins    vector and drops the old bin's write and
                can meet in one collector slot.                  bypass. Collector slots are in issue order
                                                                 and checked on parity and index.
3     high      Bin n has 256 survivors and ``disp_ready`` is    A mask bank is written only when the            bench ``disp_stall``
                low for 1,000 cycles. Bin n+2 writes the mask    dispatcher has released it. The SRAM
                bank that still holds bin n, and the kit's       wrappers use an overwriting model.
                OR-ing SRAM model hides it.
4     high      A two-entry record queue against a six-cycle     Eight-entry record queue and 32 collector       bench ``cells``
                credit loop gives two records in six cycles,     slots.
                so one-cell primitives run at a third of the
                rate.
5     high      A scan clock mux on free-running clocks cuts     A capture clock controller on each functional   bench ``test_modes``, gate-level
                runt pulses, and a 10 ns capture window lets     root gives exactly two pulses after a           capture simulation (capture_sim.py)
                14 or 15 ``clk`` edges through.                  synchronized fall of ``scan_en``. The root
                                                                 mux switches only while both inputs are quiet.
6     medium    A two-stage synchronous reset lets the ports     Reset synchronizers in each domain. Every       bench ``resets``
                accept transfers in the two cycles after         ready and valid output is forced low through
                ``rst_n`` falls, and BVALID and RVALID stay      registers. ``bin_ready`` rises after the
                high for three edges.                            tiles' reset has ended.
7     medium    A 64-sample reduction in two stages needs six    The reduction is pipelined at about one tree    tile synthesis and placement runs in
                tree levels of about 365 ps each in about        level a stage.                                  runs/
                1,000 ps.
8     medium    The tile outline set from synthesized area       The outline is set for 68% of the routed        routed floorplan check: 67.8%, and
                gives 86 to 99% utilization once the fixes,      design, confirmed by placement.                 sign-off 67.9% on a 10,175 um2 die
                scan and repair are in.                                                                          (runs/010)
9     medium    A bank read as soon as a record is written       A bank is read only after its bin has been      bench ``bin_boundary``
                sees a write and a read in one cycle on a        loaded completely.
                single-port SRAM.
10    low       A fixed 266 ps top share of the insertion        The top's share is 646 ps less the tile's       clock trees of both levels: insertion
                delay cannot reach the far tiles from a west     measured insertion, and ``clk`` is placed       538.1 ps against 646, skew across levels
                clock root.                                      where the tree to the tiles is shortest.        68.7 ps against 120 (clock report,
                                                                                                                 runs/010)
11    low       One source point per bump reads about 2.6% of    Each bump is given to sign-off as source        top IR of runs/010: 1.41% against
                top IR drop against a 1.8% share.                points over its pad, with dense M8 and M9       1.8%, map in the specification (Power
                                                                 straps.                                         grid)
====  ========  ===============================================  ==============================================  ======================================

Second reading
--------------

====  ========  ===============================================  ==============================================  ======================================
no.   severity  failing case                                     fix                                             covered by
====  ========  ===============================================  ==============================================  ======================================
12    high      A NOTEQUAL write at 0xC00000 over a cell at      NOTEQUAL writes raise zmax to the clear value   bench ``depth_states``, model case
                zmax 0x400000 leaves zmax too low, so a LESS     like GREATER, GEQUAL and ALWAYS.                ``notequal_raise``
                primitive at 0x800000 that is visible is
                culled.
13    high      ``scan_en`` may take 10 ns to reach its last     The controller counts 16 ``clk`` cycles (8 of   bench ``test_modes``, gate-level
                pin, but the capture pulses follow its           ``axi_clk``) after the synchronized fall        capture simulation (capture_sim.py)
                synchronized fall within about 3 ns, so some     before it opens the gate.
                flops still shift on launch and capture.
14    high      A two-pulse ``clk`` window holds one             ``capture_sel`` gives the pair of pulses to     bench ``test_modes``, gate-level
                ``axi_clk`` edge that falls on either pulse,     ``clk`` or to ``axi_clk``, and the other        capture simulation at both phases
                so a good die gives different responses.         clock stays off. Paths between the two clocks
                                                                 are not tested at speed.
15    medium    An asynchronously asserted reset changes         Assertion and release both pass through the     bench ``resets``
                ``bin_ready`` and ``disp_valid`` anywhere in     synchronizer, and the port outputs are forced
                the neighbours' setup and hold window.           low through registers.
16    medium    Waiting for the mask bank before the first       Records are issued without waiting for the      bench ``multibin``
                issue of a bin loses about 20 cycles every       mask bank. The collector holds finished
                second bin, so issue and dispatch settle at      results until the bank is released.
                96% of one a cycle.
====  ========  ===============================================  ==============================================  ======================================
