euphorbia-hiz specification
===========================

euphorbia-hiz is the hierarchical-Z occlusion pre-pass of the GPU. The binner sends it the primitives of one bin at a
time, in draw order. Every primitive is tested against a coarse depth store in eight test tiles, and the primitives that
may be visible are sent, in draw order, to the shading cores, each with a visibility mask of the screen regions in which
it may be visible. A primitive that is culled is never sent. The block runs at 1.40 GHz on ASAP7 and is built as two
levels: the test tile ``hiz_tile``, hardened once and placed eight times, and the top ``euphorbia_hiz``.

Ports, registers and what can be observed at them are specified in the interface guide. This guide
gives the function, the formats and the structure.

Bins, tiles and cells
---------------------

A bin is 128 x 64 pixels at 4x MSAA and holds up to 256 primitives. It is divided into eight tile regions of 32 x 32
pixels, numbered 0 to 3 from west to east in the top row and 4 to 7 in the bottom row. Tile ``t`` owns the region whose
top-left pixel is (32 * (t mod 4), 32 * (t div 4)).

A region is 8 x 8 cells of 4 x 4 pixels. A cell holds 64 samples, which is one stamp. Cells are addressed in the bin by
(cx, cy), with cx from 0 to 31 and cy from 0 to 15, and in a region by the local cell number ``8 * ly + lx``. A region
is split into four quadrants of 4 x 4 cells (16 x 16 pixels), numbered ``2 * (ly >= 4) + (lx >= 4)``.

Sample positions
~~~~~~~~~~~~~~~~

Positions are in units of 1/16 pixel from the top-left corner of the bin, so x runs from 0 to 2047 and y from 0 to 1023.
Sample ``s`` of a cell (0 to 63) is sample ``j = s mod 4`` of pixel ``p = s div 4``, and pixel ``p`` lies at
``px = p mod 4``, ``py = p div 4`` in the cell. Its position is::

    x = 64 * cx + 16 * px + sx[j]
    y = 64 * cy + 16 * py + sy[j]

with the standard 4x pattern moved to the pixel corner:

=====  =====  =====
j      sx     sy
=====  =====  =====
0      6      2
1      14     6
2      2      10
3      10     14
=====  =====  =====

The primitive record
--------------------

A record is 304 bits. Signed fields are two's complement. Reserved bits are ignored by the block and are not stored
beyond the primitive buffer.

=========  =================  ======  ============================================================
bits       field              type    meaning
=========  =================  ======  ============================================================
15:0       ``e0_a``           s16     edge 0 x coefficient
31:16      ``e0_b``           s16     edge 0 y coefficient
59:32      ``e0_c``           s28     edge 0 constant
75:60      ``e1_a``           s16     edge 1 x coefficient
91:76      ``e1_b``           s16     edge 1 y coefficient
119:92     ``e1_c``           s28     edge 1 constant
135:120    ``e2_a``           s16     edge 2 x coefficient
151:136    ``e2_b``           s16     edge 2 y coefficient
179:152    ``e2_c``           s28     edge 2 constant
197:180    ``z_a``            s18     depth x coefficient
215:198    ``z_b``            s18     depth y coefficient
245:216    ``z_c``            s30     depth constant
250:246    ``x_min``          u5      first cell column of the bounding box
255:251    ``x_max``          u5      last cell column
259:256    ``y_min``          u4      first cell row
263:260    ``y_max``          u4      last cell row
266:264    ``depth_func``     u3      compare function (table below)
267        ``depth_test``     u1      depth test enabled
268        ``depth_write``    u1      depth write enabled
269        ``may_discard``    u1      the pixel shader may discard samples
303:270    reserved
=========  =================  ======  ============================================================

Coverage
~~~~~~~~

Edge ``i`` at a sample is ``E_i = e_i_a * x + e_i_b * y + e_i_c``, computed exactly (it needs at most 30 bits with
sign). A sample is covered when ``E_0 >= 0``, ``E_1 >= 0`` and ``E_2 >= 0``. The binner applies the top-left fill rule
by lowering the constant of every edge that is not a top or left edge by one (with y pointing down, an edge is a top
or left edge when ``a > 0``, or ``a = 0`` and ``b > 0``), so the block needs no tie rule of its own.

A sample is tested only in the cells of the bounding box, ``x_min <= cx <= x_max`` and ``y_min <= cy <= y_max``. A
bounding box with ``x_min > x_max`` or ``y_min > y_max`` is empty.

Depth
~~~~~

The depth of a sample is ``z = clamp(z_a * x + z_b * y + z_c)``, where the sum is exact (at most 31 bits with sign) and
``clamp`` limits it to the 24-bit unorm range 0 to 0xFFFFFF. 0 is the near plane and 0xFFFFFF the far plane, which is
also the clear value.

Depth state
~~~~~~~~~~~

``depth_func`` follows the usual numbering:

=====  ===========
code   function
=====  ===========
0      NEVER
1      LESS
2      EQUAL
3      LEQUAL
4      GREATER
5      NOTEQUAL
6      GEQUAL
7      ALWAYS
=====  ===========

The link words
--------------

The binner link carries 320 bits in ``bin_data``: the record in bits 303:0 and bin control in bits 319:304.

=========  ===============  ===================================================================
bits       field            meaning
=========  ===============  ===================================================================
303:0      record           the primitive record, ignored when ``bin_empty`` is set
304        ``bin_last``     this transfer ends its bin
305        ``bin_empty``    this transfer carries no primitive and ends an empty bin
319:306    ``bin_tag``      tag of the bin, returned in every dispatch word of the bin
=========  ===============  ===================================================================

A bin is a run of transfers that ends with ``bin_last``. Primitive indices count from 0 in each bin in the order of
arrival. An empty bin is one transfer with ``bin_empty`` and ``bin_last`` set. ``bin_empty`` without ``bin_last`` is
taken as both. A transfer with ``bin_empty`` that arrives after primitives of the same bin ends that bin and adds no
primitive. The tag of a bin is the tag of its last transfer. A bin that reaches 256 primitives without ``bin_last`` is
closed after its 256th primitive as if the flag had been set, its tag is that of the 256th transfer, and the
``STATUS.overflow`` bit is set. The next primitive is index 0 of a new bin.

The dispatch link carries one 64-bit word in ``disp_data`` for each surviving primitive, and one word for a bin that
has no survivor:

=========  ===============  ===================================================================
bits       field            meaning
=========  ===============  ===================================================================
7:0        ``index``        primitive index in the bin (0 in an empty-bin word)
39:8       ``mask``         visibility mask, bit ``4 * t + q`` for quadrant ``q`` of tile ``t``
53:40      ``bin_tag``      the bin's tag
54         ``last``         last word of the bin
55         ``no_survivor``  the bin has no surviving primitive, and ``index`` and ``mask`` are zero
63:56      reserved         zero
=========  ===============  ===================================================================

Words leave in bin order, and within a bin in primitive order. Every bin gives at least one word, and exactly one of
its words has ``last`` set.

Culling
-------

Each tile tests a primitive in every cell of its region that lies in the bounding box, and builds one survivor bit for
each of its four quadrants. A quadrant bit is set when some cell of the quadrant survives. The mask in the dispatch word
is the eight tiles' quadrant bits. A primitive whose 32 bits are all zero is culled. When ``CTRL.cull_bypass`` is set,
every primitive of a bin that the bit applies to is sent with a mask of 0xFFFFFFFF. A write applies to every bin whose
last binner word moves after the write takes effect, and to no bin whose first dispatch word moved before it. A bin
between the two takes one value or the other, for all its words.

The coarse depth store holds ``zmax`` for each cell of the region: an upper bound of every depth written in the cell
during the bin. At the start of every bin all 64 cells read as 0xFFFFFF.

For a cell, let ``covered`` be the number of covered samples, ``zmin`` and ``zsmax`` the least and greatest depth of the
covered samples, and ``full`` whether all 64 samples are covered. A cell with no covered sample never survives and never
changes ``zmax``. Otherwise the cell survives as follows:

==========================================  =========================
depth state                                 survives when
==========================================  =========================
``depth_test`` = 0                           always
LESS                                         ``zmin < zmax``
LEQUAL, EQUAL                                ``zmin <= zmax``
NEVER, GREATER, NOTEQUAL, GEQUAL, ALWAYS     always
==========================================  =========================

A single compare of the covered minimum is exactly equivalent to comparing every covered sample against the one
``zmax`` of the cell. NEVER passes no sample in the shading cores, but it is treated as culling nothing here, which is
conservative.

After the test, ``zmax`` of the cell is updated. Writes happen only with ``depth_test`` = 1 and ``depth_write`` = 1:

==================================================  ===================================================
depth state (test and write enabled)                new ``zmax``
==================================================  ===================================================
LESS or LEQUAL, ``full``, ``may_discard`` = 0        ``min(zmax, zsmax)``
LESS or LEQUAL, not ``full`` or ``may_discard``      unchanged
EQUAL                                                unchanged
GREATER, GEQUAL, ALWAYS, NOTEQUAL                    0xFFFFFF
NEVER                                                unchanged
==================================================  ===================================================

The rules keep ``zmax`` at or above every depth that the shading cores can write into the cell. A LESS or LEQUAL write
can only lower samples, so a partial or discarding one leaves the bound as it is. EQUAL writes no new value. GREATER,
GEQUAL, ALWAYS and NOTEQUAL can raise a sample above the bound, so the cell is raised to the clear value. NOTEQUAL is on
that list because a NOTEQUAL write passes every sample of a different depth, including those behind the old bound.
Whether a primitive survives is decided against ``zmax`` as it stands before its own update, and the update of one
primitive is seen by the next primitive in the same cell.

The reference model in model/ computes all of this bit-exactly and is the reference for every test.

Data flow
---------

1. Ingress. ``bin_ingress`` registers the binner link at the west edge and holds two words in a skid buffer, so that
   ``bin_ready`` is a register output.
2. Primitive buffer. Six ``fakeram_256x128`` SRAMs, behind ``sram_256x128`` wrappers, form two record banks of three.
   SRAM ``k`` of a bank holds bits ``128k+127`` to ``128k`` of the record, zero-extended to 384 bits, at the primitive's
   index. One bank is loaded while the other is read.
3. Bin control. ``bin_ctrl`` keeps the state of each record bank (free, loading, loaded, testing), its primitive count,
   its tag and the bin parity. A bank is read only after its bin has been loaded completely, so a single-port SRAM
   never sees a read and a write in one cycle.
4. Broadcast. ``broadcast`` reads one record a cycle from the bank under test, in index order, and sends it to every
   tile through three registers: the slice register beside the SRAMs, the column register in the spine under each
   tile column, and the tile's own input register. The SRAM read adds one cycle, so a record reaches a tile four
   cycles after issue, within the six allowed.
5. Test. Every tile tests the record in its region and returns a 4-bit quadrant mask with the primitive's index and bin
   parity.
6. Collection. ``result_collect`` gathers the eight tiles' results of a primitive into a 32-bit mask and writes it to
   the mask bank of its bin, one ``fakeram7_256x32`` per bin behind ``sram_256x32`` wrappers.
7. Dispatch. ``dispatcher`` reads one mask a cycle from the mask bank of the oldest tested bin, in index order up to
   the bin's last survivor, and sends each primitive whose mask is not zero through an output register and a
   three-word queue on the ``disp_`` link. A mask is read only when the queue has room for it, so no read is repeated,
   and a mask bank goes back to the collector in the cycle of its last read.

Flow control
~~~~~~~~~~~~

The top keeps one credit counter for each tile, which starts at eight, the depth of the tile's record queue. A record is
issued only when every tile holds a credit and the collector has a free slot. A tile returns a credit (``rec_credit``,
one cycle) when it starts a record. The loop from issue to credit return is six cycles, so eight entries sustain one
record a cycle.

The collector has 32 slots in a ring in issue order. A slot is taken at issue and freed when its mask has been written.
Each tile's results arrive in issue order and fill the ring through a pointer of the tile's own. The slot stores the
primitive's index and parity, which every arriving result must match. A completed slot is written to the mask bank
only when that bank belongs to the slot's bin, so a bin's records can be issued while the previous user of its mask
bank is still being dispatched. The results then wait in the collector, and issue stops only when the ring is full.

Bin sequencing
~~~~~~~~~~~~~~

Bins are numbered in arrival order. Bin ``n`` uses record bank ``n mod 2`` and mask bank ``n mod 2``, and carries the
parity ``n mod 2`` with every record, cell and result. A record bank is loaded, tested and then freed when its last
record has been issued. A mask bank is given to a bin when the dispatcher has finished the bank's previous bin, and the
dispatcher takes a bin when all its masks have been written. An empty bin loads no record and issues nothing, but it
takes its turn in both rotations and gives one dispatch word.

The first record of every bin carries ``rec_first``, which clears the tile's depth store for the new bin.

Test tile
---------

Pipeline
~~~~~~~~

=========  ==================  ==================================================================================
stage      unit                work
=========  ==================  ==================================================================================
Q          ``record_queue``    eight-entry record queue, whose head is the tile's input register; credit return
                               when a record starts
W          ``cell_walker``     walks bounding box and region in raster order, one cell a cycle, and gives one empty
                               slot, one cycle at either stamp size, to a primitive that misses the region;
                               per-primitive setup at the first cell
E1, E2     ``edge_eval``       three edge functions at 64 samples, from the cell origin value plus per-primitive
                               pixel and sample offsets; coverage mask
E1, E2     ``depth_interp``    24-bit plane depth at 64 samples, clamped; the farthest sample of the cell
M1 to M3   ``depth_reduce``    nearest covered sample of each pixel, then a minimum tree over the 16 pixels at one
                               level a stage; full-coverage and any-coverage flags
R          ``zmax_update``     last tree level, and the 64:1 read of the cell's ``zmax`` and valid bit with the
                               bypass of the updates in flight
U          ``zmax_update``     survive and update by the depth state
S          ``survivor_mask``   ORs cell results into the four quadrant bits; result out with index and parity
=========  ==================  ==================================================================================

Three exact shortcuts keep the reduction short. The plane is linear and the clamp is monotonic, so the farthest
sample of a cell is the same sample for the whole primitive. It is found at setup, from the signs of ``z_a`` and
``z_b`` for the pixel and a compare of the four sample offsets, and only its depth is clamped in each cell, so no
64-sample maximum tree is needed. The order of the four sample depths of a pixel is the same in every pixel, so the
nearest covered sample of each pixel is selected without a compare. The minimum tree then runs over 16 pixel minima.
A tile takes 10 cycles from ``rec_valid`` to ``res_valid`` for a one-cell primitive.

The exact stage split of the reduction is set by timing, so the tile latency is not part of the interface. Results
leave every tile in the order in which records arrived.

The zmax loop
~~~~~~~~~~~~~

The loop from the R register through the 24-bit compare, the select and the bypass mux back into the R register is
one cycle, so that back-to-back primitives in one cell see each other's update. R reads the store and takes U's new
value instead when U writes the same cell of the same bin in that cycle.

``zmax_store`` is 64 x 24 bits of flip-flops with a 64-bit valid vector. Each cell's word is written through a clock
gate of its own. The write is posted: U registers the cell and its new value, and the store is written one cycle later
from that register, so the 64-way fan-out of the write data stays out of the loop. R then bypasses both U's value and
the posted write. A cell whose valid bit is clear reads as 0xFFFFFF. The clear of a new bin acts when the first cell
slot of its first record reaches R. It clears the valid vector, and U's write and bypass of the old bin in that cycle
are dropped, so nothing of the old bin reaches the new one.

Stamp size
~~~~~~~~~~

``SAMPLES_PER_STAMP`` (64, range 32 to 64) is the sizing parameter of the tile. At 32 a cell takes two passes of 32
samples (pixel rows 0 and 1, then 2 and 3), which halves throughput. 64 is built, because the throughput target of 512
sample tests a cycle needs it and the first synthesis came out near the planned size (runs/ has the count).

Top
---

==================  ===================================================================================
unit                function
==================  ===================================================================================
``bin_ingress``     west-edge registers and skid buffer for the binner link
``bin_ctrl``        record and mask bank state, write and read pointers, bin tags and parity
``prim_buffer``     six ``sram_256x128`` wrappers in three facing pairs, bank read mux
``broadcast``       issue rule, credit counters, slice and column registers
``result_collect``  32 result slots, mask writes
``mask_buffer``     two ``sram_256x32`` wrappers
``dispatcher``      in-order mask scan, skips empty masks, four-word output buffer on ``disp_``
``axi_regs``        AXI4-Lite registers in the ``axi_clk`` domain
``clock_ctrl``      capture clock controller and root mux, one for each functional clock
``reset_sync``      reset synchronizer, one for each domain
``clock_gate``      integrated clock gate wrapper
==================  ===================================================================================

The SRAM wrappers instantiate the kit's macros. The kit's simulation model ORs a write into the old word, so the bench
and sign-off use the overwriting model in rtl/models/ instead.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

==============  ============  =====================================================================
clock           period        use
==============  ============  =====================================================================
``clk``         714 ps        core, both levels (1.4006 GHz)
``axi_clk``     1428 ps       AXI4-Lite registers; ``clk`` divided by 2 outside the block, with its
                              rising edges on every other rising edge of ``clk``
``scan_clk``    10 ns         shift only, asynchronous to both
==============  ============  =====================================================================

``clk`` and ``axi_clk`` are synchronous, so the paths between them are ordinary timed paths and their trees are
balanced at the top. The AXI4-Lite ports are timed against ``axi_clk`` at the boundary. A tile has one clock port,
``clk``, driven from the top's tree.

Resets
~~~~~~

``rst_n`` resets the core and ``axi_rst_n`` the AXI4-Lite registers. Both are asynchronous active-low inputs. Each enters
a ``reset_sync`` in its own domain, where two flops pass assertion and release and a third flop after the second holds
the output asserted for one more edge. The domain is in reset from the second clock edge after the first edge that
samples the input low through the third edge after the last such edge. A pulse seen at one edge only therefore resets
the domain for exactly two edges, and a pulse that spans no rising edge is not seen. The synchronizer's output resets the
domain's logic synchronously and forces the domain's ready and valid outputs low through registers, so a port output
changes only after a clock edge and no port accepts or offers a transfer while the logic behind it is in reset. An
asynchronous assertion was rejected because it would change ``bin_ready`` and ``disp_valid`` at any time in the
neighbours' sampling window. The tiles take a registered synchronous reset (``rst``) from the core domain, and
``bin_ready`` rises only after that registered reset has ended.

A reset of one domain alone leaves the other running. What each reset does at the ports is given in the interface
guide.

In test mode both synchronizers are bypassed, so the tester controls reset directly.

The third stage and the ``ID`` value 0x48495A02 came with release 1.1, as a functional ECO on the routed top of
release 1.0 (runs/014). In release 1.0 the synchronizer has two flops, the reset ends two edges after the input rises,
and an input must stay low across two rising edges: a pulse seen at one edge only resets the core for one cycle and
the tiles' registered reset a cycle later, and the tiles return one credit too many.

Test modes
~~~~~~~~~~

=============  ==============  ===========  ====================================================
mode           ``test_mode``   ``scan_en``  clocks timed
=============  ==============  ===========  ====================================================
``func``       0               0            ``clk`` 714 ps, ``axi_clk`` 1428 ps
``shift``      1               1            ``scan_clk`` 10 ns (tile: ``clk`` at 10 ns)
``capture``    1               0            ``clk`` 714 ps, ``axi_clk`` 1428 ps
=============  ==============  ===========  ====================================================

Each functional root has a capture clock controller, ``clock_ctrl``. Its root mux passes ``scan_clk`` while
``test_mode`` and ``scan_en`` are high, and otherwise the functional clock through an integrated clock gate, which is
always open in functional mode. The controller's own flops run on the raw functional clock and are not on the chains.

The tester raises ``test_mode`` while ``scan_en`` is low, which closes both clock gates, and only then raises
``scan_en``. With ``scan_en`` high in functional mode the scan flops would shift on the functional clock.

A capture proceeds as follows:

1. The tester stops ``scan_clk`` low and lowers ``scan_en``. The root mux switches while both of its inputs are quiet,
   since the clock gate is closed.
2. The controller synchronizes the fall of ``scan_en`` into its clock's domain and then counts 16 cycles of that clock.
   The count covers the 10 ns within which ``scan_en`` may reach the last scan-enable pin (16 x 714 ps = 11.4 ns, and
   8 x 1428 ps for ``axi_clk``, which counts 8), so no flop still shifts on a capture pulse.
3. The controller selected by ``capture_sel`` opens its gate for exactly two pulses, launch and capture. ``capture_sel``
   = 0 gives the pair to ``clk`` and 1 to ``axi_clk``. The other clock gives no pulse, so the outcome never depends on
   the phase between the two clocks. Paths between ``clk`` and ``axi_clk`` are therefore not tested at speed.
4. The tester raises ``scan_en`` and restarts ``scan_clk``.

Every flop is scanned except the reset synchronizers' and the capture clock controllers'. The kit's ``SDFHx1`` has only
QN, so the chains invert. A chain that crosses tree branches gets a ``DLLx1`` lockup latch. Clock gates are ``ICGx1``
with SE on ``scan_en``. A tile has eight chains. The top has sixteen: chain ``2k`` threads a share of the top's own
flops and then chain ``k`` of tiles 0 to 3, and chain ``2k + 1`` a share of the top's flops and chain ``k`` of tiles 4
to 7.

Floorplan
---------

The tile is near square, with an aspect ratio of at most 1.2, and sized for 68% utilization of the routed design.
Signals route on M1 to M6, and every pin is on M3 or M5 along the south edge, with ``clk`` in the middle. The tile grid
has M1 and M2 rails, M5 and M6 straps as sparse as the drop allows, and M7 straps that carry its supply pins, so that
power takes as few M5 and M6 tracks as possible.

The floorplan stage (``flow/hiz_tile/floorplan.tcl``) sizes the core from the synthesized netlist:

=======================================  ==========  ======================================================
item                                     area (um2)  derivation
=======================================  ==========  ======================================================
cells at synthesis                       5,642       37,500 cells
scan                                     514         7,052 flops become SDFH scan flops of the same drive
clock tree, repair and hold buffers      616         10% of the two above; the layouts of runs/009 grew
                                                     9.7%, from 6,156 um2 to 6,752 um2 routed
routed cells                             6,772
core at 68%                              9,958       370 rows of 1,846 sites: 99.68 x 99.90 um
die                                      10,175      0.54 um margins: 100.76 x 100.98 um, aspect ratio 1.002
=======================================  ==========  ======================================================

An earlier sizing assumed 16% growth, which gave a core of 102.38 x 102.60 um and 64.7% routed utilization. The
floorplan check, ``make check-routed-floorplan``, reads the routed DEF and holds the cells, fill and taps aside, to
68% within a point of the rows that the taps leave free, and the outline to the aspect ratio.

The top places the tiles in two rows of four around a central spine: tiles 0 to 3 north of it at R0 and tiles 4 to 7
south of it at MX, so that every tile faces the spine. The channels between tiles are 12 um at most. The spine is set by
the 84 um height of the record SRAMs. It holds the three record SRAM pairs at its centre, each pair mirrored so that
the M4 pins of both face a shared channel with the pair's slice logic, the mask SRAM pair with the collector and
dispatcher towards the east, and ingress and the AXI4-Lite registers at the west end. The binner and AXI4-Lite pins are
on the west edge and dispatch on the east. Signals route to M7, and M8 and M9 carry only power, with dense straps under
the VDD and VSS bumps at a 50 um pitch. The top's GDS instantiates each tile's own stream-out as a cell, unchanged.

Long nets
~~~~~~~~~

The top's longest signal wires are the record broadcast, the tiles' returns and the two links. The record leaves
the slice register as 281 bits (the 270 record bits that are stored, the index, first and parity flags and valid),
runs along the spine to the four column registers, and each column register drives the pins of its north and its
south tile, which face the spine. The 34 reserved record bits are tied low at the tile pins. Each tile returns its
valid and mask bits to the collector's result registers and its credit to the broadcast's counters. Its result
index and parity outputs load nothing at the top, because the collector compares them only in simulation checks.
The binner link runs from the west pins to the ingress registers, and the dispatch link from the dispatcher's output
register to the east pins. Repair has split every long wire into nets between repeaters.

The table gives them on the routed top of release 1.0 rebuilt from commit 9cfe176, as ``make long-nets`` reads it
(runs/013). Lengths are those of single nets. The slack is the worst of any path through the bit in functional mode,
setup at SS and hold at FF, with 5% derate, on the layout's own extraction. The estimate and the slack are both
those of the bit whose slack less estimate is least.

============================  =====  =====  =================  ======================  ============  ===========
bus                           bits   nets   length (um)        layers, share of wire   setup at SS   hold at FF
                                            min, median, max                           (est.), ps    (est.), ps
============================  =====  =====  =================  ======================  ============  ===========
record, slice to columns      281    3,570  0.1, 30.2, 82.6    M4 31%, M6 31%, M2 22%  65.9 (90.5)   27.4 (7.0)
record, columns to tiles      1,124  5,320  0.1, 22.4, 105.0   M3 35%, M5 35%, M7 13%  102.4 (50.2)  30.7 (0.0)
results, tiles to collector   40     176    0.3, 33.4, 70.8    M4 28%, M6 27%, M2 22%  67.7 (91.8)   58.3 (4.2)
credits, tiles to broadcast   8      35     4.4, 36.6, 64.5    M6 35%, M4 25%, M5 18%  62.0 (49.9)   80.5 (1.4)
binner link, west edge        288    958    0.1, 22.2, 135.0   M4 39%, M6 36%, M2 20%  24.8 (4.5)    24.9 (14.2)
dispatch link, east edge      66     246    0.1, 1.3, 70.9     M4 53%, M2 26%, M6 13%  44.0 (21.4)   11.0 (0.0)
============================  =====  =====  =================  ======================  ============  ===========

Sign-off times the extracted wires without crosstalk, and the layout tool's crosstalk padding of hold was turned off
at the top (runs/006), so no step of the flow has analysed the coupling between these nets. What bounds the risk is
as follows:

- Every bus is registered at the top within one gate: the record and the returns are launched by registers (the
  tiles' through an inverter and an output buffer) and captured by registers, the result valid bits and the credits
  through the collector's and the counters' logic. ``bin_ready`` and ``disp_valid`` are each the AND of two
  registers.
- The neighbours are mostly bits of the same bus, launched on the same edge: 69% of the coupling of the record nets
  and of the dispatch link, 89% of the binner link's. Their transitions can therefore align.
- The longest parallel runs are those of the binner link on M6 at two tracks (0.096 um between edges):
  ``bin_data[44]`` beside ``bin_data[157]`` for 102.9 um, 4.2 fF extracted. At the next track (0.032 um) the longest
  is ``bin_data[147]`` beside ``bin_data[148]`` for 41.9 um, 4.5 fF. These four nets have 75 ps or more of setup
  and 27 ps or more of hold.
- The estimate of the coupled delay change (in parentheses above) takes every neighbour of every net of the path to
  switch at once against it for setup and with it for hold. Each net's change is its whole coupling capacitance from
  the SPEF, times the driver's delay slope in its Liberty table plus half the wire's resistance to its farthest load.
  Against that bound, hold is covered on every bus with at least 10.7 ps left, and setup on four buses with at
  least 12.1 ps left. On the slice-to-column broadcast and the result return the bound exceeds the setup slack by up
  to 24.6 ps and 24.1 ps, on one bit each (``slice_data[94]`` and tile 0's ``res_valid``), whose paths each pass seven
  repeated nets of 3 to 6 fF of coupling.

The estimate is a bound for comparison and not a crosstalk analysis, which the project has not run. The setup of the
slice-to-column broadcast and of the result return is therefore not shown to hold with crosstalk.

Budgets
-------

==================  ==========================================  =================================================
item                budget                                      derivation
==================  ==========================================  =================================================
cycle               714 ps                                      less 21 ps setup uncertainty and 5% late derate
record latency      4 cycles of 6                               SRAM read, slice, column and tile input registers
credit loop         6 cycles, 8 queue entries                   issue to credit return, plus margin of two
collector           32 slots                                    issue-to-result latency, tile drift, bank wait
insertion delay     380 ps in a tile, 646 ps from the top root  the top's share is 646 ps less the tile's
skew                60 ps in a tile, 120 ps across both levels  top registers balanced to tile registers
SLVT share          at most 25% of cells at each level
IR drop at virus    tile 0.6%, top 1.8% per rail                3% at 1.25 times virus power is 2.4% at virus
power                                                           power, split because the drops add
SRAM power          3 mW each
cells               tile about 38,000, top 15,847 own           the top's at synthesis, with SRAMs and tiles
                                                                aside (below)
==================  ==========================================  =================================================

Size of the top
~~~~~~~~~~~~~~~

The top holds 15,847 cells of its own at synthesis: 4,864 registers, 10,965 logic cells, 16 buffers on the
``scan_out`` ports and 2 tie cells. Its netlist also instantiates the eight tile copies and the eight SRAMs, which
make 15,863 instances in all. The count is that of the release run (runs/012) and of the layouts of release 1.0
rebuilt from commit 9cfe176, which runs/013 divides by unit. Registers and the kit cells that the RTL instantiates
carry their unit's instance name. The netlist is flat, so every other cell is given to the unit whose registers,
SRAMs, tiles or ports it feeds, and the cells that feed several units are counted apart.

======================  =========  ======  ============================================================
unit                    registers  cells   what the registers hold
======================  =========  ======  ============================================================
``bin_ingress``         575        1,738   head and skid words of 286 bits (record, control and tag)
``bin_ctrl``            84         330     bank state, last indices, tags, write and read indices
``prim_buffer``         1          22      bank read select; the six record SRAMs besides
``broadcast``           1,456      3,243   slice register and four column registers of 281 bits, credit
                                           counters, fetch stage
``result_collect``      2,098      7,713   32 slots, bin order queue, mask write stage, bank state
``mask_buffer``         1          58      bank read select; the two mask SRAMs besides
``dispatcher``          384        1,123   scan cursor, read and mask stages, output register and queue
``axi_regs``            236        1,094   channel registers, control, scratch, three event counters
``clock_ctrl`` (2)      20         111     capture counters; each holds its ``clock_gate`` and root mux
``reset_sync`` (2)      4          12      two stages in each domain
top level               5          26      tile resets, bypass bit; the ``scan_out`` buffers and a tie
cells of several units  0          377
all                     4,864      15,847
======================  =========  ======  ============================================================

The budget of about 30,000 own cells stood in this table from the first version of the specification, without a
derivation, and no record of the project states what it counted, so what it assumed that the built top does not
need cannot be told. The first synthesis of the complete top gave 15,183 cells with 4,681 registers (runs/001), and
nothing was added to reach the earlier figure. Every unit of the Top table is present with its function: the
ingress registers and skid word, the bank state, the six record SRAMs with their read select, the issue rule with
eight credit counters and the slice and column registers, the 32 collector slots, the two mask SRAMs, the dispatcher
with its output register and queue, the AXI4-Lite registers, a capture clock controller with its clock gate and root
mux for each functional clock, and a reset synchronizer for each domain. The sign-off limits are locked, and their
ceiling of 60,000 cells for the top was set as twice the earlier estimate of 30,000.

Throughput
~~~~~~~~~~

A 3840 x 2160 frame at 4x MSAA and depth complexity 9 needs 298.6 M sample tests. At 240 Hz they must finish in a
tenth of the frame, which is 716.6 G tests/s, or 511.86 a cycle at 1.40 GHz. Eight tiles of 64 samples give 512 a
cycle when every tile tests a cell every cycle. The dispatcher sends at most one primitive a cycle.

A bin's records are issued only after the whole bin is loaded, so one record a cycle holds only while every bin takes
at least as long to test as the next takes to load. A bin with more records than the one before it leaves the tiles
waiting for the difference.

Power grid
----------

The block is fed from VDD and VSS bumps on a 50 um array over the whole die. Their current enters the top's M9 and
M8 straps and goes down to the tiles' M7 supply pins, to the SRAM pins and to the spine's rails. Inside a tile it goes
on from the M7 pins to the tile's own rails. The drops of the two levels add, so each level is held to its share in
the Budgets table. Sign-off solves the drop at the slow corner (SS, 0.63 V, 100 C). That corner gives the larger
share of the supply, because the same activity draws 5% more current than at the typical corner (leakage is 6.7
times higher) from a supply that is 10% lower.

Bumps
~~~~~

The bumps are 16 um pads in 9 columns and 6 rows at a 50 um pitch, centred on the die, which puts the first at
(32.632, 37.000) on the 465.26 x 324.00 um die. VDD sits where column and row add up to an even number, so the nets
alternate, and every tile lies under four sites, two of each net. Sign-off takes each bump as source points every 4 um
on the M9 straps of its net whose centre lies under the pad: 345 points for the 27 VDD bumps and 330 for the 27 VSS
bumps. ``scripts/bump_sources.py`` writes them into the power table of signoff/euphorbia_hiz.toml from the routed
top's DEF, and ``make check-bumps`` fails when the table and the layout disagree.

Currents
~~~~~~~~

The virus run gives the power. Each SRAM counts 3 mW on top of the 3.9 mW that its Liberty model states.

=============  ==========  ============  ====================================================
item           power (mW)  current (mA)  per strap or bump
=============  ==========  ============  ====================================================
tile           10.1        16.0          0.42 mA a VDD M7 pin, 0.84 mA an M5, 1.26 mA an M6
top cells      16.7        26.6
8 SRAMs        55.3        87.7
block          152         241           8.9 mA a bump
=============  ==========  ============  ====================================================

Tile grid
~~~~~~~~~

=====  ==========  ============  ==========  ========  ===========================================
layer  width (um)  spacing (um)  pitch (um)  VDD       tracks taken
=====  ==========  ============  ==========  ========  ===========================================
M1     0.018       rail          0.54        185
M2     0.018       rail          0.54        185
M5     0.12        0.072         5.376       19        171 of 2,077, 8.2%
M6     0.16        0.096         8.064       13        117 of 1,561, 7.5%
M7     0.544       0.192         2.688       38 pins   none, since the tile routes to M6
=====  ==========  ============  ==========  ========  ===========================================

The tracks taken are counted by ``scripts/grid_tracks.py`` on the routed tile of runs/010: a track counts as taken
when a wire of the layer's minimum width on it would stand no farther from a strap than the minimum spacing, so a
pair takes nine. The first grid, with 10.8 um pitches on the 102.38 um core of the earlier outline, took 100 M5 and
133 M6 tracks.

For the 99.68 x 99.90 um core the pitches were derived again and kept. The drop terms below depend on the pitches
and the current density, not on the outline, and the tile draws the same current on a core 5% smaller. On whole
tracks the nearest pitches are 111 or 112 M5 tracks (5.328 or 5.376 um) and 125 or 126 M6 tracks (8.0 or 8.064 um).
With 5.376 um and 8.064 um the core holds 19 M5 pairs and 13 M6 pairs, as on the earlier outline, with the first
pair 1 um from the west and south core edges and the last ending 1.7 um and 1.8 um from the east and north edges; a
shorter pitch would add no pair and only move the last ones inward. So the grid keeps its strap counts and its tracks per
strap, and takes 2.7% fewer tracks in all, since each strap is 2.7% shorter.

The worst drop comes from the hottest 10 um square, which draws 3.6 uW/um2 (5.8 uA/um2) in the virus run, four
times the tile's mean. Its current passes along a rail to the next M5 tap (a drop that grows with the square of the
M5 pitch), up the V2 to V4 stack of the tap (20 ohm), along an M5 strap to the next M6 crossing (M5 pitch times the
square of the M6 pitch), through the V5 cuts of that crossing (M5 pitch times M6 pitch) and along an M6 strap to the
next M7 pin (M6 pitch times the square of the M7 pitch). In the first grid, with all three pitches at 10.8 um and
0.288 um M6, the M5 strap term alone was 3.5 mV of the 6.66 mV that sign-off measured.

M7 costs the tile no track, so its pins are packed at 2.688 um and the M6 term becomes negligible (0.1 mV). That
lets M6 narrow to 0.16 um. M5 at 5.376 um cuts the rail and tap terms from 2.0 to 0.65 mV, and with M6 at 8.064 um
the M5 strap term falls to 1.0 mV. The two M5 and M6 pitches are whole numbers of tracks (112 on M5 and 126 on M6),
and every pair stands on tracks, so a pair takes nine. The grid takes 63 more M5 and M6 tracks than the first one and
halves the drop.

Top grid
~~~~~~~~

=====  ==========  ============  ==========  =======================================================
layer  width (um)  spacing (um)  pitch (um)  use
=====  ==========  ============  ==========  =======================================================
M1     0.018       rail          0.54        rails of the spine and channels
M2     0.018       rail          0.54
M5     0.12        0.072         4.032       spine and channels, across the record SRAMs; 2.688 over
                                             the mask SRAMs
M8     1.6         1.6           6.4         both nets every 3.2 um, east to west
M9     1.6         1.6           6.4         both nets every 3.2 um, north to south
=====  ==========  ============  ==========  =======================================================

Each bump lands on two or three M9 straps of its net. M8 and M9 together form a mesh of 1.6 ohm a square for each
net in each direction, so a bump's 9 mA spreads to the middle between bumps through about 0.25 ohm, or 2.2 mV. M8
meets each tile's M7 pins at every crossing, 16 x 38 joins a net, and sign-off measured 2.7 to 2.8 mV at the tiles in runs/007.

M5 reaches M8 through a via stack at every crossing, of at most seven rows of cuts, so that the stack's M6 pads stay
within the 640 nm that M6 may be wide. The first top grid joined M6 straps to M8 instead, and since
both run east to west they met only where they happened to overlap. The spine then fed its rails and SRAM pins from
far away, and the drop reached 6.0% at the mask SRAMs. M6 is left out of the spine, because a VSS strap on M6 would
block each VDD stack it passes over. The M5 straps end 2 um short of the tiles, inside the placement halo, because
straps that ended beside the tile pins left the router no way past their ends. They run across the record SRAMs,
which keeps the rows between an SRAM and a tile on the same straps. A mask SRAM draws as much as a record SRAM on a
quarter of its area, so it gets straps of its own at 2.688 um, and it is still the worst place of the top.

Results
~~~~~~~

Figures are sign-off's at the slow corner and the virus run's power, and come from runs/012. "First" is the first
grid of each level, rebuilt by the present flow on the present outline (``make ir-run GRID=first``, which builds
both levels with ``flow/LEVEL/grid_first.tcl`` and runs sign-off's power and ir checks on them); "final" is the
release run's whole sign-off of the present grids, whose layouts are those of runs/010. The first top grid holds the
first-grid tile, so each tile copy counts there with the 8.44 mW of that tile's own run (8.62 mW on the final grid).
The rows at 1.25 times come from ``scripts/ir_sum.py``, whose figure at a tile is the worst drop that the top's map
gives at the eight tiles.

====================================  =========  =========  =========  =========  ==========
drop (% of 0.63 V)                    VDD first  VSS first  VDD final  VSS final  limit
====================================  =========  =========  =========  =========  ==========
tile, virus power                     0.850      0.791      0.412      0.394      0.6
top, worst, virus power               6.139      4.462      1.405      1.368      1.8
tile, 1.25 times                      1.062      0.989      0.515      0.493      --
top at a tile, 1.25 times             0.909      0.824      0.482      0.507      --
tile and top at a tile, 1.25 times    1.971      1.813      0.997      0.999      3.0
top, worst, 1.25 times                7.674      5.578      1.756      1.709      3.0
====================================  =========  =========  =========  =========  ==========

Adding the top's worst drop to the tile's instead of its drop at the tiles gives 2.27% and 2.20% on the final grids
at 1.25 times virus power, still under 3%. Measured on the earlier outline before timing closure (runs/007), the
first grids had dropped 1.058% and 1.052% in the tile and 5.993% and 4.894% at the top.

The own check scripts/ir_sum.py reads the sign-off output folders of the tile and the top, scales both to 1.25 times
virus power, adds the tile's worst drop to the top's drop at the tiles, and fails when that sum or the top's worst
exceeds 3% on a rail; it fails on the first grids::

    scripts/ir_sum.py build/signoff/hiz_tile build/signoff/euphorbia_hiz

Maps before and after the hot-spot fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make ir-maps`` draws each level's maps at 1.25 times virus power from the voltage files of the two runs, first grid
above and final grid below, VDD on the left and VSS on the right, on one scale from 0 (dark blue) to the worst drop of
the first grid (red); the tiles are grey at the top, where no cell pin of its own lies. White boxes mark each run's
hot spots, found by ``scripts/ir_hotspots.py``: in the tile, the groups of supply pins at 80% of the rail's worst drop
or more; at the top, where the two mask SRAMs' own pins hold the VDD drop from 80% up on the first grid, the groups
at 60% or more. The same script lists the cells and registers in each hot spot, follows each register's clock pin to
its driver, and reads the final grid's drop in the same box.

.. image:: images/tile_ir_grids.png

Tile, at 1.25 times virus power (hot spots of the first grid; boxes in um from the die's south-west corner):

========  ========================  ============  ============  ==================================================
spot      box                       first grid    final grid    clock drivers of its registers
========  ========================  ============  ============  ==================================================
VDD1      8.3-20.4, 93.7-94.8       1.062%        0.386%        2 registers, 2 leaf buffers, both inside
VDD2      37.3-52.8, 93.2-96.9      0.976%        0.482%        7 registers, 4 leaf buffers, 3 inside
VDD3      7.1-18.1, 57.0-58.0       0.967%        0.436%        2 registers, 1 leaf buffer, inside
VSS1      37.3-52.8, 92.9-97.2      0.989%        0.467%        5 registers, 3 leaf buffers, 2 inside
VSS2      6.6-18.6, 57.2-57.8       0.957%        0.413%        3 registers, 2 leaf buffers, both inside
VSS3      15.4-20.0, 94.5-95.0      0.915%        0.336%        3 registers, 2 leaf buffers, both inside
========  ========================  ============  ============  ==================================================

Each tile hot spot is a run of rails in a busy row, and all six share one cause: with M5, M6 and M7 all 10.8 um apart,
the current of a busy square ran far along its rails to an M5 tap, along M5 to an M6 crossing and along M6 to an M7
pin. The same change fixed each of them: M5 at 5.376 um, M6 at 8.064 um and M7 at 2.688 um (the derivation above),
which cut the drop in each of the six boxes by 51 to 64%. The final grid's own hot spots (lower row) lie
elsewhere, around (41, 30) and (52, 96), at 0.515% and below.

.. image:: images/top_ir_grids.png

Top, at 1.25 times virus power (hot spots of the first grid):

========  ========================  ============  ============  ==================================================
spot      box                       first grid    final grid    clock drivers of its registers
========  ========================  ============  ============  ==================================================
VDD1      pin of mask SRAM 0        7.674%        1.757%        none (an SRAM's supply pin)
VDD2      pin of mask SRAM 1        6.749%        1.744%        none (an SRAM's supply pin)
VDD3      329.4-389.3, 172.3-185.2  5.943%        1.034%        300 registers, 17 leaf buffers, 14 inside
VDD4      357.0-393.8, 137.2-154.4  5.495%        0.905%        2 registers, 2 leaf buffers, both outside
VSS1      329.4-389.3, 151.5-168.2  5.578%        1.710%        331 registers, 15 leaf buffers, 14 inside
VSS2      296.6-308.5, 184.4-197.9  4.825%        0.854%        125 registers, 6 leaf buffers, all inside
VSS3      157.5-169.4, 116.4-131.5  4.654%        0.802%        107 registers, 8 leaf buffers, 6 inside
VSS4      296.6-308.5, 116.4-121.8  4.492%        0.593%        29 registers, 3 leaf buffers, 2 inside
========  ========================  ============  ============  ==================================================

All eight lie in the spine, where the first grid's M6 straps, running east to west like M8, met M8 only where they
happened to overlap, so that the spine's rails and the SRAM pins were fed from far away. The spine areas (VDD3, VDD4,
VSS2 to VSS4) were fixed by joining M5 to M8 through a via stack at every crossing and taking M6 out of the spine;
that cut their drop by 82 to 87%. The mask SRAMs' pins (VDD1, VDD2 and the worst point of VSS1) were fixed by the same
stacks and by straps of their own at 2.688 um, which cut their drop by 69 to 77%; they remain the worst places of the
top on the final grid.

Where the clock buffers stand: every register in these hot spots is clocked by a leaf buffer (``BUFx12``) of the
tree, and in all but one hot spot the buffers stand inside the hot spot with their registers, at a median of 0.8 to
1.5 um from them in the tile and 3.2 to 4.3 um at the top (Manhattan distance between cell origins). The exception is
the top's VDD4, which holds the mask SRAMs' neighbourhood and only two registers, whose buffers stand 26 um away.
Moving a buffer out of its hot spot would lengthen its leaf net and add insertion delay and skew against their caps
(the top's tree reads 538 ps against 646 ps), so the buffers were left with their registers and the grids were
changed under them; the same buffers now sit at the final grid's drops in the table. The final
grid's own hot spots are listed by ``make ir-maps`` in build/ir-maps/LEVEL-final.txt.
