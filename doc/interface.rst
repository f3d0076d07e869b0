euphorbia-hiz interface guide
=============================

This guide gives what can be seen at the ports and registers of ``euphorbia_hiz`` and of its tile ``hiz_tile``. The
formats of the record, the link words and the culling rules are in the specification.

Top ports
---------

=====================  ====  ======  =========  ================================================================
port                   dir   width   clock      function
=====================  ====  ======  =========  ================================================================
``clk``                in    1                  core clock, 714 ps
``axi_clk``            in    1                  AXI4-Lite clock, 1428 ps, ``clk`` divided by 2
``scan_clk``           in    1                  shift clock, 10 ns
``rst_n``              in    1       async      core reset, active low
``axi_rst_n``          in    1       async      AXI4-Lite reset, active low
``test_mode``          in    1       static     test mode
``scan_en``            in    1       scan_clk   scan shift enable
``capture_sel``        in    1       static     capture pulses to ``clk`` (0) or ``axi_clk`` (1)
``scan_in``            in    16      scan_clk   scan chain inputs
``scan_out``           out   16      scan_clk   scan chain outputs
``bin_valid``          in    1       clk        binner word valid
``bin_ready``          out   1       clk        block accepts a binner word
``bin_data``           in    320     clk        binner word
``disp_valid``         out   1       clk        dispatch word valid
``disp_ready``         in    1       clk        shading cores accept a dispatch word
``disp_data``          out   64      clk        dispatch word
``s_axi_awvalid``      in    1       axi_clk    write address valid
``s_axi_awready``      out   1       axi_clk    write address ready
``s_axi_awaddr``       in    12      axi_clk    write byte address
``s_axi_wvalid``       in    1       axi_clk    write data valid
``s_axi_wready``       out   1       axi_clk    write data ready
``s_axi_wdata``        in    32      axi_clk    write data
``s_axi_wstrb``        in    4       axi_clk    write byte strobes
``s_axi_bvalid``       out   1       axi_clk    write response valid
``s_axi_bready``       in    1       axi_clk    write response ready
``s_axi_bresp``        out   2       axi_clk    write response
``s_axi_arvalid``      in    1       axi_clk    read address valid
``s_axi_arready``      out   1       axi_clk    read address ready
``s_axi_araddr``       in    12      axi_clk    read byte address
``s_axi_rvalid``       out   1       axi_clk    read data valid
``s_axi_rready``       in    1       axi_clk    read data ready
``s_axi_rdata``        out   32      axi_clk    read data
``s_axi_rresp``        out   2       axi_clk    read response
=====================  ====  ======  =========  ================================================================

The binner and AXI4-Lite ports are on the west edge, dispatch on the east. Input and output delays are 320 ps for
``bin_*``, 360 ps for ``disp_*`` and 570 ps for ``s_axi_*``, counted from the mean clock arrival at the registers.

Binner link
-----------

A word moves on a rising edge of ``clk`` at which ``bin_valid`` and ``bin_ready`` are both high. ``bin_valid`` may rise
without waiting for ``bin_ready``, and once high it must stay high with ``bin_data`` unchanged until the word moves.
``bin_ready`` may fall at any edge. It is low while a record bank is not free for loading and the skid buffer is full.

When the link is not stalled by the block, a word is accepted every cycle. The block holds two bins' records at a time,
so the binner can load bin ``n + 1`` while bin ``n`` is tested and bin ``n - 1`` is dispatched.

Dispatch link
-------------

A word moves on a rising edge of ``clk`` at which ``disp_valid`` and ``disp_ready`` are both high. Once
``disp_valid`` is high it stays high with ``disp_data`` unchanged until the word moves. ``disp_ready`` may change at
any edge. The dispatcher reads one mask a cycle, in index order up to the bin's last survivor, and sends a word for each
mask that is not zero. With ``disp_ready`` high, a bin whose primitives all survive leaves at one word a cycle, and each
culled primitive before the last survivor costs a cycle. While ``cull_bypass`` applies to a bin, every primitive of the
bin counts as a survivor.

AXI4-Lite registers
-------------------

The slave follows AXI4-Lite with 32-bit data and 12-bit byte addresses, without the protection signals. It accepts one
write and one read at a time. ``s_axi_awready`` and ``s_axi_wready`` are high while no write is in progress, and the
address and data of a write may arrive in either order or together. The write takes effect on the edge after both have
been taken, and the response follows on the next edge. ``s_axi_arready`` is high while no read is in progress, and read
data follows one edge after the address is taken. The response channels hold their word until it is accepted.

Addresses are decoded on bits 11:2. Bits 1:0 are ignored. A write or read of an address that is not in the map gets
SLVERR, and the write changes nothing and the read returns zero. A write to a read-only register gets OKAY and changes
nothing. ``s_axi_wstrb`` selects the bytes written in read-write registers. W1C and pulse bits act only where their
byte's strobe is set.

=======  ===================  ======  ==============  ==========================================================
offset   register             access  reset           fields
=======  ===================  ======  ==============  ==========================================================
0x000    ``ID``               RO      0x48495A02      block identifier and version (0x48495A01 in release 1.0)
0x004    ``CTRL``             RW      0x00000000      bit 0 ``cull_bypass``: dispatch every primitive with a
                                                      full mask. Bits 31:1 read as zero.
0x008    ``STATUS``           RO,W1C  0x00000000      bit 0 ``overflow`` (W1C): a bin reached 256 primitives
                                                      without ``bin_last``. Bit 1 ``busy`` (RO): a bin is in the
                                                      block. Bits 31:2 read as zero.
0x00C    ``BIN_COUNT``        RO      0               bins dispatched, counting to 2^32 - 1 and wrapping
0x010    ``PRIM_COUNT``       RO      0               primitives accepted from the binner
0x014    ``SURVIVOR_COUNT``   RO      0               primitive words dispatched, not counting words with
                                                      ``no_survivor`` set
0x018    ``COUNT_CLEAR``      WO      0               writing 1 to bit 0 clears the three counters. Reads zero.
0x01C    ``SCRATCH``          RW      0x00000000      no effect on the block
=======  ===================  ======  ==============  ==========================================================

``BIN_COUNT`` counts a bin when its word with ``last`` moves on the dispatch link. ``PRIM_COUNT`` counts every binner
word that carries a primitive. The counters and ``STATUS`` are kept in the ``clk`` domain and read through the
synchronous crossing, so a read returns their value at most two ``clk`` cycles old.

Where requests meet
~~~~~~~~~~~~~~~~~~~

==============================================================  ======================================================
requests                                                        outcome
==============================================================  ======================================================
AXI write and read of one register taken on one edge            the read returns the value before the write
``COUNT_CLEAR`` and a counted event on one ``clk`` edge         the clear wins, and the event is not counted
``STATUS.overflow`` W1C and a new overflow on one edge          the bit stays set. An overflow is new on the ``clk``
                                                                edge after its 256th word moves
``CTRL.cull_bypass`` written while a bin is dispatched          the bin in dispatch keeps the value it started with
Binner word and the last dispatch word of the bank's bin        ordered by the bank rotation. No conflict reaches an
                                                                SRAM, since a bank is read only after it is loaded
==============================================================  ======================================================

Resets
------

=======================  =========================================================================================
event                    what the ports show
=======================  =========================================================================================
``rst_n`` low            From the second ``clk`` edge after the first edge that samples ``rst_n`` low,
                         ``bin_ready`` and ``disp_valid`` are low and stay low. Every bin in the block, loaded, in test or in dispatch, is dropped, and the
                         dispatch word on the link is withdrawn. The counters and ``STATUS`` read zero. AXI4-Lite
                         keeps working. ``CTRL`` and ``SCRATCH`` keep their values.
``rst_n`` high again     Three ``clk`` edges after ``rst_n`` rises the core leaves reset. ``bin_ready`` rises after
                         the tiles' registered reset has ended, at most nine ``clk`` edges after ``rst_n`` rises.
                         The first accepted word starts bin 0 with parity 0.
``axi_rst_n`` low        From the second ``axi_clk`` edge after the first edge that samples it low, ``s_axi_awready``, ``s_axi_wready``,
                         ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low and stay low, and a
                         transfer in progress is dropped. ``CTRL`` and ``SCRATCH`` return to their reset values.
                         The core goes on, with ``cull_bypass`` at 0 from then on.
``axi_rst_n`` high       Three ``axi_clk`` edges after ``axi_rst_n`` rises the ready outputs rise, and a request on
again                    the next edge is taken.
a pulse across one edge  A reset input sampled low at one rising edge only resets its domain for exactly two edges,
                         the second and third after that edge, with everything the rows above give. In the core the
                         tiles' registered reset follows it, so the tiles and the broadcast leave reset together.
a pulse across no edge   A reset input that falls and rises between two rising edges of its clock is not seen and
                         changes nothing.
=======================  =========================================================================================

A reset pulse of any width is legal. The domain is in reset from the second edge after the first edge that samples
the input low through the third edge after the last, so for at least two edges. A transfer taken in the first edge
after a short pulse, before the reset acts, is dropped with the rest of the domain's state. A neighbour that shares
the reset must raise a valid no earlier than after the first rising edge that samples the input high, as AXI4
requires of ``ARESETn``, and then loses nothing.

Release 1.0 has no third synchronizer stage. There the reset ends two edges after the input rises, the request after
an AXI4-Lite reset is taken one edge earlier, ``ID`` reads 0x48495A01, and a reset input must stay low across at
least two rising edges of its clock: a pulse seen at one edge only resets the core for a single cycle and the tiles'
registered reset a cycle later, and the tiles then return one credit too many.

No port accepts or offers a transfer while the logic behind it is in reset. The reset outputs change only on a clock
edge of their own domain.

Test ports
----------

In ``func`` mode ``test_mode``, ``scan_en`` and ``capture_sel`` must be 0. In shift mode (``test_mode`` and ``scan_en``
high) the chains move one bit on every rising edge of ``scan_clk``, and ``scan_out`` of a chain shows the inverted
value of its last flop. The capture sequence is in the specification.

Tile ports
----------

===================  ====  ======  =================================================================================
port                 dir   width   function
===================  ====  ======  =================================================================================
``clk``              in    1       clock from the top's tree
``rst``              in    1       synchronous reset, active high, registered at the top
``test_mode``        in    1       test mode
``scan_en``          in    1       scan shift enable
``scan_in``          in    8       scan chain inputs
``scan_out``         out   8       scan chain outputs
``rec_valid``        in    1       a record arrives this cycle
``rec_first``        in    1       first record of a bin
``rec_parity``       in    1       bin parity of the record
``rec_index``        in    8       primitive index
``rec_data``         in    304     the record
``rec_credit``       out   1       one queue entry freed (one pulse for each record started)
``res_valid``        out   1       a result leaves this cycle
``res_parity``       out   1       bin parity of the result
``res_index``        out   8       primitive index of the result
``res_mask``         out   4       quadrant survivor bits
``tile_id``          in    3       tile number, tied at the top
===================  ====  ======  =================================================================================

The top sends a record only when it holds a credit for the tile, so a tile never receives a record with its queue full.
Results come one a cycle at most, in the order the records arrived, and take no back-pressure. All tile ports are on
the south edge of the tile, facing the spine.
