.. ---------------------------------------------------------------------------
.. specification.rst : function, structure and floorplan of the filter
.. ---------------------------------------------------------------------------

=========================================
Volume Persistence Filter Specification
=========================================

1. Design
=========

The volume persistence filter (VPF) is the motion-adaptive persistence stage
of a matrix-probe 4D ultrasound SoC. It receives log-compressed voxels from
the beamformer as 4x4x4 bricks, aligns each brick to the stored history by
the best of nine lateral shifts, blends it into that history and sends the
filtered brick to the renderer in arrival order. The history of the volume
lives outside the block and is streamed in and out by the SoC's DMA one slab
at a time.

The block is built in ASAP7 for a 1.0 GHz core clock. It has one top level,
``vpf_top``, and eight instances ``u_lane0`` to ``u_lane7`` of one hardened
partition, ``vpf_lane``. Each partition holds one lane of filter logic and one
memory bank of twelve 256x64 single-port SRAMs. The top holds the input
distribution, the 8x8 crossbar, the in-order output, the DMA fill and spill
paths, the slab controller, the top node of the register ring and the
partition clock gates.

The main figures of the block are listed below.

==========================  ==============================================
Figure                      Value
==========================  ==============================================
Core clock                  1.0 GHz (``clk``), SS, 0.63 V, 100 C
Ring clock                  100 MHz (``ring_clk``), asynchronous to ``clk``
Lanes                       8, one per partition
Brick interval per lane     48 cycles or less (target 44) at 16 columns
Block throughput            512 voxels per 48 cycles
Streams                     four 256-bit AXI4-Stream ports
SRAM macros                 96 (``fakeram_256x64``)
Estimated cells             25,000 per partition, 17,000 at the top
==========================  ==============================================

The ports and registers are specified in the VPF Interface Specification.

2. Data formats
===============

A voxel is a 12-bit unsigned value. On every stream a voxel or history word
occupies a 16-bit lane, and a 256-bit beat carries one plane of a brick as
16 lanes. The formats are as follows.

=====================  ======================================================
Item                   Format
=====================  ======================================================
Beat                   lane L = 4y + x at bits 16L+15:16L, one plane z
Brick                  four beats, z = 0 to 3, ``tlast`` on z = 3
Input voxel            bits 11:0 of the lane, bits 15:12 zero and not read
History word           bits 11:0 filtered value, bits 15:12 count c (0..15)
Filtered voxel         bits 11:0 value, bits 15:12 zero
Packed voxel bus       16 voxels of 12 bits, voxel L at bits 12L+11:12L
=====================  ======================================================

The packed bus is used inside the block (``bin_data``, ``res_data``) to
save the four unused bits of every lane.

3. Geometry
===========

A volume is a stack of NS slabs. A slab is NX x NY bricks, one brick deep,
with NX in {8, 16, 32}, NY from 1 to 64 and N = NX x NY at most 512. N is
always a multiple of 8. NS is 1 to 65535. Bricks arrive x fastest, then y,
then slab, then volume.

Brick (bx, by) has its home bank b = (bx + 3 by) mod 8 and its slot
k = by (NX/8) + floor(bx/8), which is below 64. Each lane receives exactly
N/8 bricks of every slab in increasing slot order, and consecutive bricks go
to consecutive lanes. A brick is processed by the lane of its home bank.

The eight neighbours of a brick lie in seven banks other than its own. The
bank offsets are given below, and the slot of a neighbour follows from its
own position.

============  ===========  ============  ===========
Neighbour     Bank offset  Neighbour     Bank offset
============  ===========  ============  ===========
(+1, 0)       +1           (-1, 0)       +7
(0, +1)       +3           (0, -1)       +5
(+1, +1)      +4           (-1, -1)      +4
(-1, +1)      +2           (+1, -1)      +6
============  ===========  ============  ===========

The geometry registers (NX code, NY, NS) are written over the register ring
into shadow registers. The block latches them exactly once for each volume,
when the fill engine, waiting for the first beat of that volume, first sees
``fill_tvalid`` = 1. The latched geometry is used for that volume's fill,
input, output and spill. If NX x NY exceeds 512 at that point, NY is
clamped to 512/NX.

4. Function
===========

This section defines the result bit for bit. The reference model
(``model/vpf_model.py``) implements it and generates the test cases.

4.1 Window and shifts
---------------------

For brick X at (bx, by) of slab s of volume v, the history H is the fill
data of slab s of volume v. The window Wn is 8 x 8 x 4 history words,
x and y from 0 to 7 and z from 0 to 3. The brick's own history sits at
offset 2, so Wn[x+2][y+2][z] = H[bx,by][x][y][z] for x and y from 0 to 3, and
the two-voxel apron comes from the eight neighbours.

A shift (dx, dy) takes values in {-2, 0, +2} for each axis. A shift is scored
only if its window stays inside the slab, so dx = -2 needs bx > 0, dx = +2
needs bx < NX-1, dy = -2 needs by > 0 and dy = +2 needs by < NY-1. No apron outside
the slab is ever fetched. The shift order index used for ties is given below.

=====  =========  =====  =========  =====  =========
Index  (dx, dy)   Index  (dx, dy)   Index  (dx, dy)
=====  =========  =====  =========  =====  =========
0      (0, 0)     3      (0, -2)    6      (+2, -2)
1      (-2, 0)    4      (0, +2)    7      (-2, +2)
2      (+2, 0)    5      (-2, -2)   8      (+2, +2)
=====  =========  =====  =========  =====  =========

4.2 Shift selection
-------------------

Each scored shift gets an 18-bit sum of absolute differences over the 64
voxels of the brick:

  SAD(dx, dy) = sum over x, y, z of | X[x][y][z] - Wn[x+2+dx][y+2+dy][z][11:0] |

The best shift has the lowest SAD. Equal sums go to the lowest order index.

4.3 Blend and count update
--------------------------

Every voxel of the brick is blended with the history word at the best shift,
h = Wn[x+2+dx][y+2+dy][z], with hv = h[11:0] and c = h[15:12]. The steps are:

1. d = X - hv as a signed 13-bit value, and a = ``abs(d)``.
2. q = 0 if a < 4, 1 if a < 8, 2 if a < 16, 3 if a < 32, 4 if a < 64,
   5 if a < 128, 6 if a < 256, and 7 otherwise.
3. w = WT[16q + c], an 8-bit entry of the lane's working weight table.
4. y = hv + ((w d + 128) >>> 8), an arithmetic shift that rounds towards
   minus infinity. The result always lies in 0 to 4095.
5. c' = 0 if q >= T, else min(c + 1, 15), with T the lane's working threshold
   (3 bits).

The new history word is {c', y} and the filtered voxel is {4'b0, y}. The new
history of the brick is written at the brick's own position in the results
region, not at the shifted position.

4.4 Weight tables
-----------------

Each lane has a working weight table of 128 entries of 8 bits and a working
threshold, used for every brick whose home bank is that lane. Software writes
a shadow copy of each over the ring. A COMMIT write arms a take-up, and at
the first beat of the next volume accepted on ``vol_`` the top marks the
first brick of that volume sent to each lane. ``lane_blend`` copies the
shadow table and threshold to the working copy when that brick reaches the
blend, before blending it. A core reset also arms the take-up, so the first
volume after a reset always uses the shadow tables. Tables have no reset
value.

5. Lane
=======

The lane units are listed below in data-flow order with their rate at 16
difference columns.

=================  ==================================================  =======================
Unit               Function                                            Rate
=================  ==================================================  =======================
``lane_in_buf``    three-brick input buffer from the broadcast bus     4 beats per brick
``lane_fetch``     crossbar requests and local reads for the window    24 returns, 4 local
``lane_window``    two window buffers of 8x8x4 words                   4,096 bits each
``lane_sad``       ``DIFF_COLUMNS`` difference columns, nine sums      36 cycles per brick
``lane_select``    lowest sum, ties to the lowest order index          1 cycle
``lane_blend``     64-word best-shift copy, weight lookup, blend       4 voxels per cycle
``lane_out_buf``   two-brick result buffer, write-back and output      4 beats per brick
``lane_bank``      twelve SRAMs, region roles, bank server, DMA port   1 access per SRAM
``lane_ring``      ring node, shadow tables and threshold              100 MHz
=================  ==================================================  =======================

The SAD engine scores one plane of one shift per cycle at 16 columns and runs
back to back across bricks. A brick needs 9 x 64 = 576 differences, so the
brick interval is 576 / ``DIFF_COLUMNS`` cycles plus at most 8 cycles of
overhead, which is 44 cycles at 16 columns and 80 at 8. ``DIFF_COLUMNS`` is set in
``vpf_pkg`` and may be 8 or 16.

A brick holds its input entry from its first beat to the end of its blend,
about 94 cycles at 16 columns, and its window from the first request to the
select, about 78 cycles. Three input entries and two windows freed at select
therefore keep the SAD engine busy at a 44-cycle interval. The best-shift
history is copied out at select so that the window can be reused. Only
control flops are reset, and datapath and buffer flops are not.

6. Bank and regions
===================

6.1 Storage
-----------

The twelve SRAMs of a bank form three regions. Region r is SRAMs 4r to
4r+3, so one region word is 256 bits in four 64-bit rows. Row y of plane z of
the brick in slot k is stored in SRAM (y + 2z) mod 4 of the region at
address 4k + z, with voxel x at bits 16x+15:16x of the row. Every SRAM takes
its own address. One access therefore reads a whole plane, or the 2x2 corner
quads of two planes, which is one 128-bit crossbar return. One region of the
eight banks holds a slab of 512 bricks.

6.2 Region rotation
-------------------

The global slab index g counts slabs since the last core reset, across
volumes. The region roles rotate once a slab as given below.

========  ==================  ======================================================
Role      Region              Use during slab g
========  ==================  ======================================================
History   H(g) = (-g) mod 3   read by the window fetch of slab g
Results   W(g) = (1-g) mod 3  written with the new history of slab g
DMA       D(g) = (2-g) mod 3  spills the results of g-1, then is filled with slab g+1
========  ==================  ======================================================

A region cycles D, H, W, D. The fill of slab g goes to H(g), the results of
slab g go to W(g), and the spill of slab g reads W(g) while that region is
D(g+1). After a core reset the first fill is the prefill of slab 0 of the
first volume into H(0) = region 0. No prefill is repeated at a geometry
change, because the fill of the next volume's first slab runs during the
last slab of the current volume under the next volume's geometry.

6.3 Barriers
------------

``top_slab`` keeps three barrier counters modulo 8 and broadcasts them to
the lanes. They are listed below.

==================  ===================================================  ================================
Counter             Counts slabs whose                                   Gates
==================  ===================================================  ================================
``hist_cnt``        fill is complete in every bank                       window fetch of slab g
``reads_cnt``       last window return was received by every lane        result writes of slab g+1
``results_done``    last result was written by every lane                spill of slab g
==================  ===================================================  ================================

``hist_ready[g]`` holds when ``hist_cnt`` > g. A lane fetches for a brick of
slab g only once ``hist_ready[g]`` holds. It writes a result of slab g into
W(g) = H(g-1) only once ``reads_done[g-1]`` holds, which is true for g = 0,
and until then the result waits in ``lane_out_buf``. Counters and tags are
compared in 3-bit modular arithmetic, which is exact because fewer than four
slabs are in flight.

6.4 DMA engines
---------------

``top_dma`` has two independent engines. The spill engine takes slabs in
order. It starts slab g once ``results_done[g]`` holds, reads its bricks in
brick order from W(g) at their home banks (four plane reads each) and sends
them on ``spill_``. It never waits for the fill.

The fill engine takes slabs and bricks in order. A fill brick of slab f for
bank b and slot k is written into H(f) only when that region holds no
unspilled results at slot k, which is the case when any of these holds:

- f < 2,
- the spill of slab f-2 is complete,
- the spill of slab f-2 has already read bank b slot k,
- k >= N(f-2)/8.

``hist_ready[f]`` is set once every fill write of slab f is done. Each lane
accepts at most one DMA command (a fill write plane or a spill read plane)
per cycle on its D-region SRAMs, and the top arbitrates between the two
engines.

One-slab volumes follow the same rules. The results of slab g are spilled as
soon as ``results_done[g]`` holds, so a DMA that returns the spill of volume v
as the fill of volume v+1, sending fill brick j only after it has received
spill brick j, sees the block wait but never hang, for any NS.

7. Crossbar
===========

The crossbar is a time-division rotation without arbitration. The top keeps
a 3-bit slot counter t that advances every cycle. In slot t, lane i may send
one request to bank (i + t) mod 8 for t = 1 to 7, and in slot 0 it reads its
own bank over an internal path of the same depth. No two lanes address one
bank in one cycle, so a request never waits and every return arrives a fixed
number of cycles after its request. Port ``xslot`` shows in cycle c the slot
t(c+2), so the lane registers it and prepares the request that leaves its
request flop in cycle c+2.

A full brick needs 24 returns, which are four single-plane pieces from each
of the four edge neighbours and two plane-pair quads from each of the four
corner neighbours. A lane needs at most 4 returns from one bank per brick and has 6
slots to each bank in 48 cycles. The request and return formats are in the
VPF Interface Specification, section 8.

The pipeline below is the same for every bank. Edges are counted from the
lane's request flop.

====  ==========================================================  ============
Edge  Register                                                    Place
====  ==========================================================  ============
0     request flop (``xreq_valid``, ``xreq_data``)                lane
1     request stage, bank (i + t) mod 8 takes lane i's request    ``top_xbar``
2     bank input flop (``breq_valid``, ``breq_data``)             bank
3     SRAM address capture                                        bank
4     bank output flop after row rotation and select (``brsp_``)  bank
5     return stage, lane (j - t_req) mod 8 takes bank j's return  ``top_xbar``
6     lane input flop (``xrsp_valid``, ``xrsp_data``)             lane
====  ==========================================================  ============

The round trip is 6 cycles, and at the lane ports ``xrsp_valid`` rises
exactly 5 cycles after ``xreq_valid``. The parameter ``HUB_STAGES`` of
``top_xbar`` (default 1) sets the stages of each direction. With 2 the round
trip is 8 cycles, which is still within the limit of 8.

8. Top
======

The top units are listed below.

===============  ===========================================================================
Unit             Function
===============  ===========================================================================
``top_in``       volume port flops, brick counter, home bank, broadcast, lane sequence FIFO
``top_xbar``     slot counter, request and return rotators, hub stages
``top_out``      pops the sequence FIFO and forwards that lane's result brick to ``filt_``
``top_dma``      fill and spill engines, fill broadcast, spill gather
``top_slab``     barrier counters, prefill state, take-up flags
``top_ring``     top ring node, geometry, COMMIT, STATE and STATUS registers
``top_clocks``   activity detection and the eight partition clock gates
===============  ===========================================================================

The broadcast and gather buses are pipelined in the band as their wires need,
with the same depth for every lane. Only the crossbar is latency-matched
across banks. The top gives each lane three input credits and requests a
result brick only from a lane that has reported one. SRAMs, clock gates and
synchronizers sit behind the wrappers ``vpf_sram``, ``vpf_clock_gate``,
``vpf_sync`` and ``vpf_reset_sync``.

9. Clocks, resets and modes
===========================

9.1 Clocks and modes
--------------------

The block has two clocks and two modes, given below.

============  ============  ================================  ===================
Clock         Port          Mode ``func``                     Mode ``shift``
============  ============  ================================  ===================
``clk``       ``clk``       1.0 ns                            10.0 ns, scan shift
``ring_clk``  ``ring_clk``  10.0 ns, asynchronous to ``clk``  10.0 ns
============  ============  ================================  ===================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. In
``shift`` mode ``scan_en`` is 1, every clock gate is transparent and the 33
chains shift at 100 MHz. They are four ``clk`` chains in each partition, with
the top's own ``clk`` flops at their heads, and one ``ring_clk`` chain through
the top and every partition.

9.2 Resets
----------

``rst_n`` resets the core (``clk``) domain and ``ring_rst_n`` the ring
domain. Each is asserted asynchronously and released through a two-flop
``vpf_reset_sync`` in the top. The top distributes the synchronized resets
to the partitions through one register stage, so every partition leaves
reset in the same cycle. Control flops take the synchronized reset
synchronously, because ASAP7 has no scan flop with an asynchronous reset.
The handshake outputs ``vol_tready``, ``fill_tready``, ``filt_tvalid`` and
``spill_tvalid`` are ANDed with the asynchronously asserted synchronizer
output, so they fall in the cycle in which ``rst_n`` falls and no transfer
completes on that edge. While ``rst_n`` is low every partition clock gate is
held open.

The minimum lengths and the effect of each reset alone are given below.

==============  ==========================  ============================================================
Reset           Minimum length              Effect alone
==============  ==========================  ============================================================
``rst_n``       16 ``clk`` cycles, running  core state restarts, ring nodes refuse core accesses
``ring_rst_n``  8 ``ring_clk`` cycles       ring frames in flight are lost, core traffic continues
==============  ==========================  ============================================================

The core reset length covers the clock gate opening (2 cycles), the
distribution stage (1 cycle) and one synchronous reset edge in the
partitions, which leaves 12 cycles of margin. It also keeps the partitions'
core reset asserted for at least 18 ns, longer than one ``ring_clk`` period,
so the reset status reaches every ring node. The core side of each ring
handshake serves a request only after it has seen the request low since the
reset, so a request raised before the reset is never served after it. The
ring reset length covers the two-flop synchronizer, the distribution stage
and the request flop of the core handshake, whose core side then sees the
request fall within 3 ``clk`` cycles, and leaves 4 ``ring_clk`` cycles of
margin.

A core reset restarts the slab index, the barriers, the DMA engines, the
credits and the buffers, sets the geometry registers to their reset values
and sets COMMIT pending. The shadow and working tables keep their contents.
After it, ``vol_`` and ``fill_`` beats are accepted and discarded until one
with ``tuser`` = 1, and the first volume start is paired with the first fill
start. The ring domain keeps running and its nodes answer core accesses with
refused = 1. A ring reset clears the ring nodes and their STATUS registers
and leaves the core domain and its registers unchanged. The exact port
behaviour is specified in the VPF Interface Specification, section 5.

9.3 Idle gating
---------------

``top_clocks`` holds one ``vpf_clock_gate`` for each partition near the clock
root. The gate closes after ``IDLE_HOLD`` (16) consecutive idle cycles. A
cycle is idle when no ``vol_`` or ``fill_`` beat is offered, no spill is
pending, no lane reports ``lane_busy``, all credits are home, the output is
empty and no lane ring access is pending. A ``vol_tvalid``, a
``fill_tvalid``, a core access to a lane ring node or a reset opens the gates
again, and ``vol_tready`` and ``fill_tready`` stay low until the partition
clocks run, at least 2 cycles after the wake. Accesses to the top's own
registers do not wake the partitions, so STATE can be read while they are
gated. Gating the partitions between volumes keeps the standard-cell power
with the clock running and no input at 15% or less of the sustained
workload's.

10. Floorplan
=============

10.1 Arrangement
----------------

The floorplan follows the data flow. The partitions stand in two rows of
four with plain channels between them, and the top's logic lies in one band
along the south edge, where the stream, ring, clock and scan pins meet it.
The sizes are given below.

====================  =========================================================================
Item                  Size or placement
====================  =========================================================================
Partition outline     122 x 245 um, long edges vertical
SRAM block            twelve macros in three columns of four, flush with the north and west edges
SRAM orientation      pins on M4 at the macro's west edge, outer columns face across a pin channel
Pin channel           10 um between the two outer macro columns
Lane logic            east 62 um of the partition and the 77 um below the SRAM block
Top outline           524 x 572 um
Columns               1 and 3 as drawn, 2 and 4 mirrored (MY), crossbar edges facing
Channels              12 um between columns and between rows
Band                  70 um along the south edge, full width, crossbar hub at its centre
Pins                  ``vol_`` and ``fill_`` west, ``filt_`` and ``spill_`` east, ring, clocks and scan south
Partition pins        crossbar, slab flags and ring on the east long edge, the rest south
Routing               partitions M1 to M6, top to M7, M8 and M9 for power
====================  =========================================================================

The upper row's streams and the crossbar wires of both rows reach the band on
M7, which runs vertically over the lower row and in the channels, where the
repeaters and the clock buffers for the upper row stand.

10.2 Derived sizes and margins
------------------------------

A ``fakeram_256x64`` macro is 16.72 x 42.0 um (702 um2). Three columns and
the pin channel make the SRAM block 3 x 16.72 + 10 = 60.2 um wide and
4 x 42.0 = 168 um tall, and the twelve macros cover 8,427 um2. The
partition outline is 29,890 um2, so with about 7,000 um2 of standard cells
the utilization is 52%, against the 53% start point. Beside the SRAM block
the lane logic has 122 - 60.2 = 61.8 um by 168 um, and below it 77 um by
122 um, together about 19,800 um2. The outline is 245 / 122 = 2.01 tall,
which is 1 um of height over the 2:1 aspect limit. It is resized at the
first synthesis and must then keep its aspect within 1.5 to 2.0.

The top width is four partitions and three channels, 4 x 122 + 3 x 12 =
524 um. The height is two partitions, one channel and the band,
2 x 245 + 12 + 70 = 572 um. The aspect is 1.09, within 1:1 to 1.3:1.

The partition pin counts follow from the port list in the VPF Interface
Specification, with 334 pins on the east long edge and 963 on the south
short edge. The short edge of 122 um has 1,270 M5 positions at twice the 48 nm
pitch, so the south pins fit with about 24% spare before M3 is used. The
farthest crossbar wire, from an upper partition in column 1 or 4 to the hub,
is about 520 um and is given one cycle. At the band's centre line about
2,150 wires cross (1,120 crossbar, 523 broadcast and 512 gathered after
pre-muxing each half) against about 2,600 usable M2, M4 and M6 tracks in
70 um, which is 83% use.

11. Budgets
===========

The budgets are listed below. Figures marked as estimates rest on the plan
and are recounted at the first synthesis.

=====================  =============================================================================
Budget                 Value
=====================  =============================================================================
Cells                  25,000 per partition and 17,000 at the top (estimate)
Flops                  about 15,000 per partition (estimate), of which windows 8,192, input
                       buffer 2,304, result buffer 2,048, best-shift copy 1,024, tables 2,048
SLVT                   at most 25% of cells at each level, used only by repair
Port delays            450 ps input and 500 ps output on ``vol_``, ``fill_``, ``filt_``, ``spill_``,
                       4.5 ns on ring ports, 4.5 ns on scan ports in ``shift``
Partition ports        inputs arrive at most 650 ps after the clock, outputs ready 700 ps before it
Crossbar               6 cycles of the allowed 8, one cycle per hop of up to 520 um
Brick interval         44 cycles of the allowed 48 at 16 columns, 80 of 80 at 8 columns
Crossbar slots         at most 4 returns per bank per brick, 5 slots per bank in 44 cycles
DMA streams            4N beats each way per slab of 6N cycles, 67% of ``fill_`` and ``spill_``
SRAM hold              55 ps at FF with derate (estimate, abstract SRAM model), 888 SRAM inputs
                       per partition
Static IR drop         1.0% in a partition and 2.0% at the top, 2.5 mW per accessed macro
Idle power             standard-cell power at TT with the clock running and no input, at most 15%
                       of the workload's
Clock                  top registers on partition paths within 30 ps of the partitions' latency
=====================  =============================================================================

At 16 columns the brick interval leaves 4 cycles (8%) of margin and the
crossbar leaves one slot per bank per brick. At 8 columns the interval has
no margin. The sustained input uses 32 of every 48 cycles of ``vol_``.

12. Verification
================

12.1 Reference model and cases
------------------------------

``model/vpf_model.py`` computes section 4 exactly, with the ring writes,
the geometry latch and the take-up at volume granularity and the DMA as a
memory. ``tests/gen_cases.py`` writes the cases in ``tests/cases/NAME/``
with fixed seeds. Every file starts with a generated-file header, and lines
starting with ``#`` are comments. The files are listed below.

=============  ============================================================================
File           Contents
=============  ============================================================================
``vol.txt``    input beats, one per line as ``FF DATA``
``fill.txt``   fill beats offered by the DMA
``filt.txt``   expected ``filt_`` beats
``spill.txt``  expected ``spill_`` beats
``ring.txt``   ring writes as ``VOL STREAM NODE ADDR DATA``
``meta.txt``   ``key value`` lines with volumes, geometry per volume, fill source, DMA mode, notes
=============  ============================================================================

In a beat line, FF is the flag byte in hex (bit 0 ``tlast``, bit 1 ``tuser``)
and DATA is 64 hex digits with beat bit 255 first. In ``ring.txt`` VOL is
decimal, STREAM is ``f`` or ``v`` and NODE, ADDR and DATA are hex. The bench
completes the writes of volume VOL, in file order, before it raises
``tvalid`` for the first beat of that volume on ``fill_`` (STREAM ``f``,
geometry) or on ``vol_`` (STREAM ``v``, tables, thresholds, COMMIT), and
holds that stream until they are done. The lines of volume 0 are done before
any traffic and contain every lane's table and threshold, the geometry and
COMMIT. For a later volume the bench starts the ``f`` lines only after the
first beat of the volume before has transferred on ``fill_``, and the ``v``
lines only once COMMIT reads 0, so that each write is taken by the volume
that the file names. The DMA mode in ``meta.txt`` is one of these:

- ``file``: fill beats are offered from ``fill.txt`` as the stream accepts
  them. Where ``meta.txt`` gives the fill source ``spill``, the fill of the
  volume equals the spill of the volume before.
- ``loop``: the fill of (v+1, brick j) is offered only after the spill of
  (v, brick j) was received.
- ``constant``: every volume's fill is the same history, so the results do
  not depend on which fill a volume is paired with after a core reset.

The cases and their sizes are given below.

============  ========================================  =======  ========  ========
Case          Geometry per volume (NX, NY, NS)          Volumes  Bricks    Beats
============  ========================================  =======  ========  ========
workload      32, 16, 3                                 2        3,072     12,288
rate8         8, 64, 2                                  1        1,024     4,096
rate16        16, 32, 2                                 1        1,024     4,096
stalls        16, 4, 2                                  3        384       1,536
geometry      8, 1, 2 / 16, 2, 1 / 32, 16, 1 / same     4        1,072     4,288
oneslab       16, 16, 1                                 3        768       3,072
weights       8, 8, 1                                   4        256       1,024
resets        8, 8, 2                                   4        512       2,048
============  ========================================  =======  ========  ========

The input of each volume is a textured scene moved by -2, 0 or +2 voxels in
regions, with noise and occasional large changes, so that every shift, every
quantization level and the slab edge rule occur. Periodic histories planted
around some bricks give exact SAD ties. ``meta.txt`` records the count of
each chosen shift, each quantization level and the tied bricks.

12.2 Bench runs
---------------

The self-checking top-level testbench reads the cases and compares
``filt_`` and ``spill_`` beat for beat. Its runs are listed below.

===================  ==========  ===========================================================================
Run                  Case        Purpose
===================  ==========  ===========================================================================
workload             workload    sustained rate over several full slabs, ``FIGURE brick_cycles`` and
                                 ``FIGURE diff_columns``, activity for power
rate8                rate8       NX = 8, two lanes on one bank at a slab boundary, ``brick_cycles``
rate16               rate16      NX = 16, ``brick_cycles``
stalls               stalls      random back-pressure and idle gaps on every stream
geometry             geometry    smallest slab, geometry changes between volumes, small-slab rate bound
oneslab              oneslab     one-slab volumes with a looping DMA, no hang, small-slab rate bound
weights              weights     table writes during traffic, take-up only after COMMIT
reset_core           resets      core reset alone in mid-traffic, access in the first cycle after it
reset_ring           resets      ring reset alone in mid-traffic, ring access in the first cycle after it
reset_handshake      resets      each reset in the cycle of a handshake on every stream and in each cycle
                                 of a ring-to-core transfer
reset_both           resets      both resets together at minimum length from a random start state
idle                 resets      gating after ``IDLE_HOLD`` cycles, wake by every source, idle power activity
===================  ==========  ===========================================================================

A separate bench of the top RTL observes every partition's crossbar ports and
shows the round trip of 6 cycles from every lane to every bank, including two
lanes on different slabs reading one bank at a slab boundary.

12.3 Other checks
-----------------

The slab rotation protocol, with its barriers, prefill and geometry change,
is model-checked by ``make model`` before the bank and slab RTL is written.
A scan shift simulation flushes every chain, and a short four-state
simulation shows that no control output is unknown after reset. The
sign-off configuration in ``signoff/`` covers the rest.

12.4 Status
-----------

The 18 model checks in ``tests/test_model.py`` pass. They cover a
hand-worked blend, quantization, count update, tie, edge brick, home-lane
table, beat format and registers, a voxel-by-voxel cross-check on random
data, and a re-run of every committed case through the model. Each check was seen to
fail on a deliberately broken model or case file. The
bench runs, the crossbar bench and the other checks of this section have not
been run against this revision.
