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
Cells after synthesis       about 49,000 per partition, 39,400 at the top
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
N/8 bricks of every slab in increasing slot order, and consecutive bricks of
a row go to consecutive lanes. A brick is processed by the lane of its home bank.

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
into shadow registers. The block latches them exactly once for each volume.
The fill engine, waiting for the first beat of that volume, registers
``fill_tvalid`` and latches the geometry at the end of the cycle after the
first one in which ``fill_tvalid`` = 1. The latched geometry is used for
that volume's fill, input, output and spill. If NX x NY exceeds 512 at that
point, NY is clamped to 512/NX.

The top holds up to four latched geometries at once. With one-slab volumes
after a change to a smaller slab, the fill can latch volume v+3 while the
spill of volume v still runs, because the fill of a slab waits only for the
spill of the slab two before it. An entry is freed when the spill of its
volume ends. A fifth geometry cannot be latched, since the fill of the first
slab of volume m waits for the spill of a slab of volume m-3 or later.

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
a shadow copy of each over the ring, one lane at a time or to every lane by
one broadcast write. A COMMIT write arms a take-up, and at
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

The SAD engine computes all nine sums for every brick. A shift that is not
scored (section 4.1) is excluded at select, so the engine's schedule does
not depend on the brick's place in the slab. The window fetch reads the
lane's own bank over a 256-bit internal path, one plane per local read,
with the same pipeline depth as a crossbar return.

The workload, rate8 and rate16 runs of the top-level testbench (section
12.2) measure the mean interval between bricks of one lane on ``vol_`` in
steady state, from the first beat of the second slab to the first beat of
the last brick. ``make bench`` at RTL commit ``a2ecb3e``, with every result
and spill beat checked, gave the figures below at 16 columns, and the runs
at commit ``1ced0b4`` in section 12.4 gave the same. The first
slab is left out, because it includes the prefill and the filling of the
input buffers, and runs at about 75 cycles a brick.

============  ===========================  ==========
Run           Measured interval (cycles)   Required
============  ===========================  ==========
workload      43.25                        48
rate8         43.90                        48
rate16        43.99                        48
============  ===========================  ==========

At 8 columns only the lane unit testbench (``tests/unit/lane_slab``, eight
lanes on a model crossbar) has been run, at RTL commit ``24c7546``, before
the crossbar gained its wire stages. It used a copy of ``vpf_pkg`` with
``DIFF_COLUMNS`` set to 8 and gave 77.0 cycles against the required 80.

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
``hist_cnt``        fill is complete, spill reads of g-2 issued          window fetch of slab g
``reads_cnt``       last window return was received by every lane        result writes of slab g+1
``results_done``    last result was written by every lane                spill of slab g
==================  ===================================================  ================================

A lane fetches for a brick of slab g only once ``hist_ready[g]`` holds. It
writes a result of slab g into W(g) = H(g-1) only once ``reads_done[g-1]``
holds, which is true for g = 0, and until then the result waits in
``lane_out_buf``. The lanes see ``hist_cnt`` on ``slab_hist`` and
``reads_cnt`` on ``slab_reads`` and compare them with the 3-bit slab tag
g mod 8 of the brick as given below.

=====================  ==========================================
Condition              Compare in the lane
=====================  ==========================================
``hist_ready[g]``      (``slab_hist`` - g) mod 8 is 1, 2 or 3
``reads_done[g-1]``    (``slab_reads`` - g) mod 8 is 0 to 3
=====================  ==========================================

The compares are exact because neither counter is ever more than two slabs
ahead of the brick that is compared, which leaves one slab of margin.

``reads_cnt`` and ``results_done`` are the minimum over the eight lanes of
each lane's own count of ``slab_rd_done`` and ``slab_wr_done`` pulses. A
single count of all pulses is not enough, because one lane can pulse for
slab s+1 before another lane pulses for slab s. The top keeps a 3-bit count
for every lane and advances a barrier when every lane is ahead of it.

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

``hist_ready[f]`` is set once every fill write of slab f is done and, for
f >= 2, the spill of slab f-2 has issued its last read. The second condition
matters only at a change to a smaller slab. The fill of f then needs the
spill of f-2 only up to slot N(f)/8 - 1 of each bank, and without the wait
the lanes could send crossbar reads to region H(f) = W(f-2) while the spill
still reads it. Neither access can wait, so two accesses would meet on one
single-port region. While the slab size is unchanged the wait costs nothing,
because the last fill write of f already waits for the spill of the last
brick of f-2.

Each lane accepts at most one DMA command (a fill write plane or a spill
read plane) per cycle on its D-region SRAMs. When both engines want one lane
in the same cycle, the spill goes first. The spill stays on a lane for at
most four reads, and the fill waits for the spill anyway, so the fill is
never starved.

One-slab volumes follow the same rules. The results of slab g are spilled as
soon as ``results_done[g]`` holds, so a DMA that returns the spill of volume v
as the fill of volume v+1, sending fill brick j only after it has received
spill brick j, sees the block wait but never hang, for any NS. This holds
while the DMA accepts every spill beat. A DMA that loops spill back to fill
and withholds spill beats until it can send the matching fill beat needs a
buffer of about (NS - 2) N bricks, because the fill of slab 0 of volume v+1
waits for the spill of slab NS-2 of volume v, which leaves after the spill
of slabs 0 to NS-3. With a smaller buffer the block and the DMA deadlock.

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
lane's request flop, and i is the requesting lane, j the bank and t the slot
of the cycle in which the request left the lane.

====  ==========================================================  ===================
Edge  Register                                                    Place
====  ==========================================================  ===================
0     request flop (``xreq_valid``, ``xreq_data``)                lane i
1     request register of the wire stage                          ``u_xbar_stage<i>``
2     hub request register, bank (i + t) mod 8 takes the request  ``top_xbar``
3     bank input flop (``breq_valid``, ``breq_data``)             bank j
4     SRAM address capture                                        bank j
5     bank output flop after row rotation and select (``brsp_``)  bank j
6     return register of the wire stage                           ``u_xbar_stage<j>``
7     hub return register, lane (j - t) mod 8 takes the return    ``top_xbar``
8     lane input flop (``xrsp_valid``, ``xrsp_data``)             lane i
====  ==========================================================  ===================

The round trip is 8 cycles, which is the limit, and at the lane ports
``xrsp_valid`` rises exactly 7 cycles after ``xreq_valid`` for every lane and
bank. The depth is set by ``HUB_STAGES`` in ``vpf_pkg``, which is 2. Each
direction has one wire stage and one hub register, and the delay between
the lane ports is 3 + 2 ``HUB_STAGES`` cycles. The wire stages are the eight
instances ``u_xbar_stage0`` to ``u_xbar_stage7`` of ``top_xbar_stage``, one
for each partition, on that partition's outputs (``xreq_`` and ``brsp_``)
ahead of the hub rotators. The hop from an upper-row partition to the band
therefore carries the wire alone, and the rotator follows in the next
cycle. The hub registers drive the partitions' ``breq_`` and ``xrsp_``
inputs directly.

A read of the lane's own bank in slot 0 passes ``HUB_STAGES`` registers in
each direction inside the lane, so local and crossbar returns have the same
depth. Local reads do not appear at the partition ports.

8. Top
======

The top units are listed below.

===================  ===========================================================================
Unit                 Function
===================  ===========================================================================
``top_in``           volume port flops and queue, brick counter, home bank, credits, take-up
                     marks, brick broadcast
``top_xbar``         slot counter, request and return rotators, hub registers
``top_xbar_stage``   wire stage of one partition, one request and one return register
``top_out``          sequence FIFO of lanes, result requests, result gather, ``filt_`` port
``top_dma``          fill and spill engines, geometry store, fill gate, DMA commands, fill
                     broadcast, spill gather, ``fill_`` and ``spill_`` ports
``top_slab``         per-lane barrier counts, barrier counters, prefill state
``top_ring``         top ring node, geometry, COMMIT, STATE and STATUS registers, broadcast
                     response
``top_clocks``       reset synchronizers and distribution, idle detection, the eight partition
                     clock gates
===================  ===========================================================================

The broadcast and gather buses have the same depth for every lane. Only
the crossbar is latency-matched across banks. The brick broadcast
(``bin_data``, ``bin_info``) and the fill broadcast (``hfill_data``) are
driven from one register copy for each partition column, loaded only for a
brick or write of that column, so that each copy drives the two lanes of
one column. ``bin_valid`` and the DMA commands have one register for each
lane. Neither broadcast has a stage beyond that register. The result and
spill gathers take one register stage for each column (an OR of the
column's two lanes) and then merge the four columns into the beat buffer.
A filtered beat leaves ``filt_`` 5 cycles after ``res_req`` at the top's
port, and a spill beat leaves ``spill_`` 6 cycles after its read command,
when the output stage is free.

The top gives each lane three input credits and requests a result brick
only from a lane that has reported one, at most one request every 4 cycles
so that the four beats of two bricks never overlap in the gather. Its
buffers are listed below.

===========================  ==========================  ==================================================
Buffer                       Depth                       Use
===========================  ==========================  ==================================================
Volume input queue           4 beats                     ``vol_`` beats counted and waiting for a credit
Fill queue                   4 beats                     ``fill_`` beats waiting for the fill gate
Sequence FIFO                64 entries and a head       lane of every brick sent, for the output order
                             register
Filtered beat buffer         8 beats                     result beats between gather and ``filt_``
Spill beat buffer            8 beats                     spill beats between gather and ``spill_``
Geometry store               4 volumes                   latched NX, NY and NS of each volume in flight
===========================  ==========================  ==================================================

A lane holds at most five bricks between broadcast and request (three input
and two result entries), so at most 40 entries of the sequence FIFO are in
use. A spill read reserves its entry in the spill buffer when it issues, so
that buffer never overflows. SRAMs, clock gates and synchronizers sit behind
the wrappers ``vpf_sram``, ``vpf_clock_gate``, ``vpf_sync`` and
``vpf_reset_sync``.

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

The top's ``clk`` tree clocks its registers at the mean latency of the
partitions' registers, the clock pin of a partition plus its own mean
register latency (309.9 ps at SS). The port delays of the block count from
the mean arrival of all its registers, which the partitions' registers
decide, so the top's port registers must stand at that mean too. The tree
is balanced on estimated wires, on which the top's registers come out
about 30 ps later, against the partitions' registers, than on the
extraction of the routed top. The first ECO round therefore measures the
gap on the extraction and delays the one branch that clocks every top
register by buffers. On the finished top of commit ``738d073`` one buffer
brought the top's registers from 33.1 ps to 8.9 ps ahead of the
partitions' registers at SS.

9.2 Resets
----------

``rst_n`` resets the core (``clk``) domain and ``ring_rst_n`` the ring
domain. Each is asserted asynchronously and released through a two-flop
``vpf_reset_sync`` in the top. The top distributes the synchronized resets
to its own logic and to the partitions through one register stage, and each
partition registers them once more at its port, so every partition leaves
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

The core reset length covers the distribution stage, the clock gate
opening, the partitions' port flop and one synchronous reset edge in the
partitions (4 cycles), which leaves 12 cycles of margin. It also keeps the partitions'
core reset asserted for at least 18 ns, longer than one ``ring_clk`` period,
so the reset status reaches every ring node. The core side of each ring
handshake serves a request only after it has seen the request low since the
reset, so a request raised before the reset is never served after it. Its
request synchronizer therefore resets high, and a request counts as seen
low only once it really is low. In the top node the flag that holds the
core side off until then is also the core-reset status that the ring side
synchronizes for STATUS bit 1 and for its refusals. The top node refuses an
access without raising its request while that status shows reset. After
the request has risen, it refuses only on a status sampled at least two
``ring_clk`` cycles later, because an earlier sample can still show a reset
that ended before the request reached the core side, which may then serve
it. An access is served when a ``ring_clk`` edge falls between its
acknowledge and the start of a core reset. A reset that starts before that
edge clears the acknowledge, and the access is refused even if the core
side had already served it, since the reset then returns the register to
its reset value. The
ring reset length covers the two-flop synchronizer, the distribution stage
and the request flop of the core handshake, whose core side then sees the
request fall within 3 ``clk`` cycles, and leaves 4 ``ring_clk`` cycles of
margin.

A core reset restarts the slab index, the barriers, the DMA engines, the
credits and the buffers, sets the geometry registers to their reset values
and sets COMMIT pending. The shadow and working tables keep their contents.
After it, ``fill_`` beats are accepted and discarded at full rate until one
with ``fill_tuser`` = 1, which starts the fill of the first volume and
latches its geometry. ``vol_`` beats with ``vol_tuser`` = 0 are accepted and
discarded too, but at most one every two cycles until that latch, and a
``vol_`` beat with ``vol_tuser`` = 1 is never accepted before it. The first
volume start is thereby paired with the first fill start. The ring domain keeps running and its nodes answer core accesses with
refused = 1. A ring reset clears the ring nodes and their STATUS registers
and leaves the core domain and its registers unchanged. The exact port
behaviour is specified in the VPF Interface Specification, section 5.

9.3 Idle gating
---------------

``top_clocks`` holds one ``vpf_clock_gate`` for each partition near the clock
root. The gates close after ``IDLE_HOLD`` (16) consecutive idle cycles. A
cycle is idle when all of these hold:

- ``vol_tvalid`` and ``fill_tvalid`` were low in the cycle before,
- the input and fill queues, the broadcast registers and the DMA command
  registers are empty,
- no spill is pending, and the spill gather, buffer and output are empty,
- the sequence FIFO, the result gather, buffer and output are empty,
- all input credits are home,
- no lane reports ``lane_busy``, a registered OR of all activity inside the
  lane,
- no ring request to a lane register is in flight.

Only a ring request to a lane node (1 to 8) or a broadcast to every lane
(node 15), for a register other than STATUS, counts, from its header at the
top node until a response leaves ``ring_dout``. Accesses to the top's own registers and to STATUS never
reach a lane core, so they neither keep the clocks on nor wake them, and
STATE can be read while the partitions are gated. STATE bit 0 shows the
gates closed.

A ``vol_tvalid``, a ``fill_tvalid`` or such a ring request opens the gates
again, and a core reset holds them open. ``vol_tready`` and ``fill_tready``
stay low until the partition clocks run. For a ``tvalid`` that rises before
clock edge 1 of a stopped block, the partition clocks run from edge 3 and
``tready`` rises at edge 4, so the first beat can transfer at edge 5.
Gating the partitions between volumes keeps the standard-cell power with
the clock running and no input at 15% or less of the sustained workload's.

10. Floorplan
=============

10.1 Arrangement
----------------

The floorplan follows the data flow. The partitions stand in two rows of
four with plain channels between them, and the top's logic lies in one band
along the south edge, where the stream, ring, clock and scan pins meet it.
The partition outline was resized from the first synthesis (section 10.2),
and the top outline follows from it. The sizes are given below.

====================  =========================================================================
Item                  Size or placement
====================  =========================================================================
Partition outline     153.630 x 230.580 um (2,845 sites by 854 rows), long edges vertical
SRAM block            twelve macros in three columns of four, flush with the north and west edges
SRAM orientation      pins on M4 at the macro's west edge, outer columns face across a pin channel
Pin channel           10 um between the two west macro columns, with rows for the SRAM drivers
Lane logic            east 93.5 um of the partition and the 62.0 um below the SRAM block
Top outline           661.554 x 579.420 um
Partition slots       lanes 0 to 3 in the west half, 4 to 7 in the east half (table below)
Columns               all as drawn (R0), crossbar edges east, each facing a channel of its own
Channels              11.682 um between columns, 11.916 um between the rows; rows for repeaters
                      and clock buffers in the upper row's channels and the row channel, the lower
                      row's channels routing only
Margins               11.988 um east of column 4 for its crossbar wires (rows beside the upper
                      row only), 6.12 um north for the ring, routing only
Band                  100.224 um along the south edge, full width, crossbar hub at its centre
Funnels               28 um deep without cells below each channel mouth, from 36 um west of the
                      mouth to 14 um east of it
Band strips           10 um without cells along the top of the band below each lower partition
Mouths                the row channel without cells at each column channel's mouth, from 12 um
                      west of it to 4 um east of it
Pins                  ``vol_`` and ``fill_`` west, ``filt_`` and ``spill_`` east, from 4 um above
                      the south edge, ring, clocks and scan south
Partition pins        crossbar and slab flags from the south end of the east long edge, ring at
                      its north end, the rest south
Routing               partitions M1 to M6, top to M7, M8 and M9 for power
====================  =========================================================================

The partition slots are given below, column 1 being the west column and row
1 the row next to the band. The ring runs from lane to lane between
neighbours but for one hop across the centre, from lane 3 to lane 4, and
the result and spill gathers take one stage for each column.

=======  ========  ========  ========  ========
Row      Column 1  Column 2  Column 3  Column 4
=======  ========  ========  ========  ========
2        lane 3    lane 2    lane 4    lane 5
1        lane 0    lane 1    lane 7    lane 6
=======  ========  ========  ========  ========

Only M7 crosses a partition, so the upper row's streams reach the band on
M7 over the lower row, and its crossbar wires either do so or run down the
column channel beside its pins. A lower partition's crossbar wires run
down its channel into the band. Each column channel and the east margin
therefore carry the crossbar wires of one column. A lower partition's ring
hops run through the row channel and an upper partition's through the
north margin, so that the ring keeps out of the channel mouths. Each
partition's ``lane_id`` comes from tie cells of its own in the band.

Every register and logic gate of the top stands in the band. The lower
row's column channels and the lower part of the east margin have no rows.
Beside the lower partitions' crossbar pins they carry that row's crossbar
wires, and above those pins the upper row's crossbar wires on their way
down to the band, on M5 and M7 only: M2 to M4 are closed there to the
global router, which otherwise took wires down the channels on M3 at
36 ohm a micrometre. The upper row's wires over the lower row keep to M4
to M7, so that they cross a partition on M7. The top 10 um of the band below each lower
partition keeps no cells, since the partition's own stream wires and the
upper row's M7 drops both turn along the band there. The upper row's
column channels, the upper part of the east margin and the row channel
keep rows for repeaters and clock buffers. Every wire between the band
and the upper row is cut into a hop by two repeaters, one in the row
channel above its upper pins and one in the band straight below, placed
at the repair stage. The hops of a column keep the order of their pins,
stand evenly spaced from 6 um inside its west edge to the mouth keep-out,
and take turns over the row channel's rows and the band's top 17 um, so
that each hop runs straight down M7 over the lower partition. Those channels stay blocked through global
placement, so the band's cells are legal before they open, and the
floorplan check fails on any cell there other than a buffer, an inverter
or a tap.

The hop that sets the budget is the M7 run over a lower partition, at
least 241 um from the row channel to the band below the band strip. With
the kit's M7 at 12.5 ohm and 0.147 fF a micrometre, a 250 um hop is 3.1
kOhm and 37 fF, and a BUFx12f drives it in about 115 ps at SS, of which
about 55 ps is the wire's Elmore delay. On the sign-off extraction the
hop's edge follows its coupling to the neighbouring hops: with both
adjacent M7 tracks free it is about 36 fF and 233 ps, with a neighbour on
one side 52 fF and 361 ps, and on both sides 68 fF and 491 ps. Only the
first meets the slew limit of 320 ps, and it takes two tracks a hop,
about 2,526 a column against about 2,375 over a partition and its
channel. The slew limit is therefore not met on the hops of this
arrangement (run record Top Hops over the Lower Row), and no wider M7
helps: the kit's next width is 0.16 um. The longest
single-cycle net, from a hub register to an upper partition's ``breq_`` or
``xrsp_`` input (up to about 670 um to lane 5's highest crossbar pin), thus has repeater sites in
the band, in the row channel and beside its pin, and no part of it longer
than that M7 run goes unrepeated.

10.2 Derived sizes and margins
------------------------------

A ``fakeram_256x64`` macro is 16.72 x 42.0 um (702 um2). Three columns and
the pin channel make the SRAM block 3 x 16.72 + 10 = 60.16 um wide. The
rows of macros stand four M4 pitches (0.192 um) apart, because abutted
macros put their supply bars together and left the pins near each top edge
reachable only next to the blockage above. The block is therefore
4 x 42.0 + 3 x 0.192 = 168.576 um tall, with its base on the M4 pitch
0.030 um below the north edge. The twelve macros cover 8,427 um2.

The plan's outline of 122 x 245 um was drawn for 25,000 cells. The
partition RTL synthesizes to about 49,000 cells instead (section 11), and
the outline was resized for 53% utilization from the areas below, taken
from a synthesis of 48,713 cells (First Placement of the Lane Partition,
section 1).

=========================================  ===========
Item                                       Area (um2)
=========================================  ===========
Standard cells after synthesis             8,792
Scan flops over plain flops (19,329)       1,409
Taps (2,648)                               77
SRAMs (12)                                 8,427
Total                                      18,705
Core at 53%                                35,292
=========================================  ===========

At an aspect of 2.0 this gave 2,463 sites by 985 rows, 133.002 x 265.950 um
(35,372 um2). The 963 south pins then had to stand on every second M5 track,
and the first detailed route of the top stopped at 40,403 markers at the
pin rows, where the router took the upper row's stream wires up to M7 and
vias on neighbouring M7 tracks broke the V6 cut spacing (run record Top
Second Pass, section 3). The partition is now 2,845 sites by 854 rows,
153.630 x 230.580 um (35,424 um2), at an aspect of 230.580 / 153.630 =
1.50, within the limit of 1.5 to 2.0. Beside the SRAM block the lane logic
has 153.63 - 60.16 = 93.5 um by 168.6 um, and below it 62.0 um by
153.6 um, together about 25,300 um2.

The top outline is computed by the top floorplan script from the
partition's abstract. It places the partition columns and rows on a
0.576 um grid, a common multiple of the M2 to M7 pitches, so that partition
pins land on the top's tracks. The column step is 153.630 + 12 = 165.630 um
rounded down to 165.312 um, the row step 230.580 + 12 = 242.580 um rounded
down to 242.496 um, and the band 100 um rounded up to 100.224 um. The width
is 3 x 165.312 + 153.630 + 12 = 661.566 um, rounded down to whole sites,
661.554 um, which leaves an east margin of 11.988 um for the crossbar wires
of column 4. The height 100.224 + 242.496 + 230.580 + 6 = 579.300 um,
rounded up to whole rows, is 579.420 um. The aspect is 661.554 / 579.420 =
1.14, within 1:1 to 1.3:1, and the channels of 11.682 and 11.916 um stay
below the 12 um limit.

The partition has 334 pins on its east long edge and 963 on its south
short edge, from the port list in the VPF Interface Specification. The 300
crossbar, slab flag and ``lane_id`` pins take every fourth M4 track
(0.192 um) from the south end of the east edge, and the 34 ring pins the
same pitch at its north end. The south pins stand on the 2,811 M5 tracks
that clear the M5 supply straps, spread evenly, so that neighbours are
three tracks (0.144 um) apart and 74 pairs beside straps two.

The top has 1,145 signal pins. The 520 pins of each of the west and east
edges take every second M4 track from 4 um above the south edge, 49.8 um of
the band's 100.2 um, and the 105 south pins take every fourth M5 track at
the centre of the south edge.

The farthest crossbar wire, from an upper partition in column 1 or 4 to the
hub, is about 610 um. A partition's crossbar output goes only as far as its
wire stage in the band, about 240 um of M7 from an upper pin, and the stage
drives the hub rotator in the next cycle. The hub registers drive the
partition inputs over the whole wire in one cycle. The slot and slab flag
registers have one copy for each partition, so that each copy can stand
below its column.

At the band's centre line the plan counted about 2,150 wires (1,120
crossbar, 523 broadcast and 512 gathered after pre-muxing each half)
against about 2,600 usable M2, M4 and M6 tracks in 70 um. With one gather
stage for each column, the two west columns each send a result bus
(192 bits) and a spill bus (256 bits) across the centre line, 896 wires in
place of 512, which raises the estimate to about 2,540 wires. The first
global route of the top on the partition's own abstract found about 3,000
nets routed across the centre line (1,158 on M2, 1,133 on M4 and 817 on
M6), and no gcell on that line overflows. Its overflow lies at the mouths
of the two crossbar channels and in the band between them and the hub (run
record Top First Pass: Placement and Global Route, section 3). The columns
were first mirrored in pairs, so that two channels each took the crossbar
wires of four partitions and the centre channel none. The changes of
section 10.1 followed (VPF Design Review, T2, and run record Top Second
Pass).

11. Budgets
===========

The budgets are listed below. The plan estimated 25,000 cells and 15,000
flops for each partition and 17,000 cells for the top. The synthesis of the
RTL recounted them, and the corrected planned sizes are given in the table
and derived after it.

=====================  =============================================================================
Budget                 Value
=====================  =============================================================================
Cells, partition       about 49,000 after synthesis at 16 columns (corrected planned size)
Flops, partition       about 19,500, of which windows 8,192, input buffer 2,304, result buffer
                       2,048, best-shift copy 1,024, tables 2,048, registered ports about 1,400
Cells, top             about 39,400 after synthesis, with 13,712 flops (corrected planned size)
SLVT                   at most 25% of cells at each level, used only by repair
Port delays            450 ps input and 500 ps output on ``vol_``, ``fill_``, ``filt_``, ``spill_``
                       and on the ``clk`` scan chains in ``func``, 4.5 ns on ring ports and on
                       chain 32 in ``func``, 4.5 ns on every scan port in ``shift``
Partition ports        inputs arrive at most 650 ps after the clock, outputs ready 700 ps before it
                       into 60 fF (about 400 um of M7 to the band)
Crossbar               8 cycles of the allowed 8, a wire stage and a hub register each way
Brick interval         44 cycles of the allowed 48 at 16 columns, 80 of 80 at 8 columns
Crossbar slots         at most 4 returns per bank per brick, 5 slots per bank in 44 cycles
DMA streams            4N beats each way per slab of 6N cycles, 67% of ``fill_`` and ``spill_``
SRAM hold              55 ps at FF with derate (estimate, abstract SRAM model), 888 SRAM inputs
                       per partition
Static IR drop         1.0% in a partition and 2.0% at the top, 2.5 mW per accessed macro
Idle power             standard-cell power at TT with the clock running and no input, at most 15%
                       of the workload's
Clock                  top registers within 30 ps of the mean of the partitions' registers at SS
=====================  =============================================================================

At 16 columns the brick interval leaves 4 cycles (8%) of margin and the
crossbar leaves one slot per bank per brick. The crossbar round trip has no
cycle to spare. At 8 columns the interval has no margin. The sustained input uses 32 of every 48 cycles of ``vol_``.

The partition's port budgets are derived from the top's layout by ``make
partition-budgets``, which writes the budget constraints of both modes.
For each partition pin it takes the latest arrival at SS (input) or the
required time set by the top's capture register, with its setup and
uncertainty (output), against the edge at the partition's clock pin
midway between early and late. It then moves both to the reference of the
partition's own port delays, the register nearest its mean clock latency
(309.9 ps for ``clk`` and 192.7 ps for ``ring_clk`` at SS), and keeps the
worst over the eight partitions. Each port gets a budget of its own, with
the weakest driver of its eight pins (input) or their largest load
(output), and ports with the same figures share one constraint.
``make partition-budget-slack`` times
the routed partition against the budget constraints at SS and fails on a
negative slack in either mode.

The figures below come from the finished top of commit ``738d073`` with
its extraction (top WNS +7.9 ps in ``func`` in the budget session). Each
group is given in ``func`` as the equivalent partition input or output
delay in whole ps of its worst port, as the budget constraints hold it,
beside the partition's own figure, the slack of the routed partition
against the budget constraints, and the worst flat extracted slack through
the group (``runs/flat_timing.txt``). A group is a miss where the layout
needs a larger delay than the partition's own constraints assume. The scan
groups of both clocks share one figure against the budget.

===================  ========  ======  ===========  ==============  ======  ==============  =========
Port group           Clock     Side    Layout (ps)  Partition (ps)  Result  Against budget  Flat (ps)
===================  ========  ======  ===========  ==============  ======  ==============  =========
``bin_data``         clk       input   738          650             miss    7.7             20.6
``hfill_data``       clk       input   731          650             miss    9.7             23.4
``xrsp_data``        clk       input   713          650             miss    41.0            40.4
``breq_data``        clk       input   712          650             miss    54.3            54.6
``hdma_valid``       clk       input   709          650             miss    62.3            79.6
``bin_info``         clk       input   703          650             miss    36.2            45.6
``rst_n``            clk       input   687          650             miss    61.0            74.6
``hdma_addr``        clk       input   674          650             miss    66.4            114.8
``res_req``          clk       input   664          650             miss    74.4            83.3
``slab_hist``        clk       input   655          650             miss    82.5            83.0
``slab_reads``       clk       input   625          650             safe    127.9           125.6
``xslot``            clk       input   617          650             safe    130.6           127.9
``bin_valid``        clk       input   612          650             safe    148.1           150.9
``scan_in[3:0]``     clk       input   609          650             safe    159.1           167.2
``breq_valid``       clk       input   598          650             safe    125.1           131.2
``xrsp_valid``       clk       input   583          650             safe    169.3           167.2
``hdma_write``       clk       input   521          650             safe    223.1           224.9
``hspill_valid``     clk       output  776          700             miss    70.0            43.1
``res_data``         clk       output  774          700             miss    79.0            37.7
``res_valid``        clk       output  766          700             miss    81.5            45.1
``brsp_data``        clk       output  764          700             miss    71.3            48.3
``hspill_data``      clk       output  737          700             miss    120.3           78.2
``bin_free``         clk       output  732          700             miss    121.0           94.5
``slab_wr_done``     clk       output  717          700             miss    110.6           80.4
``slab_rd_done``     clk       output  709          700             miss    125.7           99.9
``lane_busy``        clk       output  708          700             miss    141.3           107.0
``xreq_data``        clk       output  662          700             safe    177.3           140.0
``take_done``        clk       output  647          700             safe    198.1           161.7
``res_avail``        clk       output  612          700             safe    231.8           195.3
``brsp_valid``       clk       output  548          700             safe    283.8           252.2
``scan_out[3:0]``    clk       output  495          700             safe    341.9           310.9
``xreq_valid``       clk       output  455          700             safe    392.4           311.4
``ring_rst_n``       ring_clk  input   1279         4500            safe    8411.4          8367.6
``scan_in[4]``       ring_clk  input   835          4500            safe    159.1           8766.5
``ring_din``         ring_clk  input   594          4500            safe    9206.2          9192.6
``ring_din_valid``   ring_clk  input   465          4500            safe    9340.2          9317.2
``scan_out[4]``      ring_clk  output  4675         4500            miss    341.9           4730.1
``ring_dout_valid``  ring_clk  output  967          4500            safe    8770.6          8754.8
``ring_dout``        ring_clk  output  917          4500            safe    8833.0          8837.1
===================  ========  ======  ===========  ==============  ======  ==============  =========

Twenty groups miss in ``func``. Inputs arrive up to 87 ps later than the
650 ps that the partition assumes (``bin_data``), and outputs must be ready
up to 76 ps earlier than its 700 ps allow (``hspill_valid``). The routed
partition meets every budget, by 7.7 ps at the least (``bin_data``), so
``make partition-budget-slack`` passes in ``func``, and in ``shift`` at
+112.0 ps. Flat timing passes through every group, by 20.6 ps at the least
(``bin_data``). In ``shift`` only ``scan_out[4]`` misses, by 174.6 ps, since
the ring runs at 10 ns in both modes. The weakest driver of most input
groups is an INVx1 repeater of the top. The ``lane_id`` pins and
``scan_en`` are constant at the top and carry no budget. Hold is not
budgeted, so the budget files keep the partition's own minimum delays of
0, and flat timing lists the hold slack through each group at FF.

The sizes come from the runs of the synthesis at the slow corner with RVT
and LVT cells given below. The partitions are abstracts in the top's runs.

==========  ==============  =======  ======  ======  =================================================
Level       RTL             Columns  Cells   Flops   Run
==========  ==============  =======  ======  ======  =================================================
Partition   cc12a89         16       49,025  19,506  Partition Size at 8 and 16 Difference Columns
Partition   cc12a89         8        47,261  19,203  same
Partition   51f9c4a         16       49,055  19,514  First Placement of the Lane Partition
Top         before 1d1d55e  16       32,401  10,211  Top Placement Trials, run r2
Top         1d1d55e         16       37,782  12,567  Top Placement Trials, run r5 (flops not recorded)
Top         d49ca57         16       39,376  13,712  Top First Pass: Placement and Global Route
==========  ==============  =======  ======  ======  =================================================

The registers alone exceed the plan's 25,000-cell estimate of a partition,
because the windows, buffers, tables and registered ports hold about 17,000
flops and the difference engine's pipeline most of the rest. Halving the
columns saves only 3.6% of the cells, so ``DIFF_COLUMNS`` stays at 16. The
sign-off limit of 50,000 cells for a partition leaves 2% above the
synthesized size. After scan, placement and repair the first placement held
55,858 cells besides taps and SRAMs.

At the top, the per-column broadcast copies and gather stages of section 8
added about 2,350 flops and 5,400 cells. Working versions of the same change
gave 37,803 cells (Top Placement Trials, run r3) and 38,470 cells. The
crossbar's wire stages (section 7) hold 8 x 143 = 1,144 more flops. The
top's sign-off limit is 40,000 cells, the planned size as corrected from
the first synthesis (39,274). After placement in its first pass the
top held 61,765 cells besides taps and partitions.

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
holds that stream until they are done. NODE F is a broadcast to every lane
node. The lines of volume 0 are done before any traffic. They load the
common weight table by broadcast, then each lane's words that differ from
it and its threshold, then the geometry and COMMIT. For a later volume the bench starts the ``f`` lines only after the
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
weights       8, 8, 1                                   5        320       1,280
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
rate16               rate16      NX = 16, ``brick_cycles``, 128 bricks whose shift bit 7 of one difference
                                 column alone decides, one for each column of every lane
stalls               stalls      random back-pressure and idle gaps on every stream, ``vol_`` held for 400
                                 cycles inside one brick of each lane
geometry             geometry    smallest slab, geometry changes between volumes, each written only after
                                 the volume before has latched its own, small-slab rate bound
oneslab              oneslab     one-slab volumes with a looping DMA, no hang, small-slab rate bound
weights              weights     table writes during traffic, take-up only after COMMIT, a COMMIT that
                                 is pending while the volume before arrives, every shadow word of every
                                 lane read back at the end
reset_core           resets      core reset alone at minimum length from a random start state, core
                                 reset alone in mid-traffic with an access on ``vol_``, ``fill_`` and the
                                 ring in the first cycle after it, ring accesses refused in reset
reset_ring           resets      ring reset alone at minimum length from a random start state, ring reset
                                 alone in mid-traffic with a ring access in the first cycle after it,
                                 frames sent in a ring reset ignored
reset_handshake      resets      each reset in the cycle of a handshake on every stream and in each cycle
                                 of a ring-to-core transfer, the core reset also at a 10.013 ns ring clock
reset_both           resets      both resets together at minimum length from a random start state and in
                                 mid-traffic
idle                 resets      gating after ``IDLE_HOLD`` cycles, wake by every source, no wake by frames
                                 to unused ring nodes, idle power activity
===================  ==========  ===========================================================================

In the geometry run the geometry of volume v+1 is written only after
volume v has latched its own. The writes start once the first fill beat of
v has transferred, and the rest of v's fill and its first ``vol_`` beat
wait until they are done. Volume v is therefore filled, filtered and
spilled while the geometry registers already hold the next volume's
values, and its results must still match the case, while volume v+1 takes
the new geometry. The run fails unless this happens before every volume
for which the case writes a geometry. The cycles in which a stream waits
for these writes are left out of the small-slab run time. A write that
lands in the cycle right after the latch cannot be timed through the ring
from the bench and is not covered.

A separate bench of the top RTL (``make xbar``, ``tests/xbar_tb.sv``) runs
the rate8 case, observes every partition's crossbar ports and checks the
data and the delay of every return against 3 + 2 ``HUB_STAGES`` cycles, taken
from ``vpf_pkg``. It counts the requests that meet at one bank from lanes on
different slabs within one brick interval. Reads of a lane's own bank use
the internal path and are not seen at the ports. The bench times them inside
the partition, from ``local_valid`` to ``local_return_valid``, against the
same delay and checks each plane against the history, so on RTL it covers
all 64 pairs of a lane and a bank. It prints one line per bank with the
number of returns and their shortest and longest delay. The plusarg
``+round_trip=N`` replaces the expected delay, and a run with N = 8 must
fail on every return.

``make xbar-gates`` runs the same bench on the netlists of the layout: the
top netlist with eight instances of the partition netlist, the PDK's
standard-cell models and the corrected SRAM model, with ``scan_en`` held low.
The PDK contains models of the RVT cells only, so each LVT and SLVT cell is
simulated with the RVT model of the same function. A netlist keeps only the
partition ports, so the own-bank path cannot be observed at gate level and
this run covers the 56 pairs of a lane and another lane's bank.

Assertions in the RTL check the round trip of section 7 in every run of the
testbench, also where the sign-off runs it on a netlist. In ``lane_fetch``
every tracked crossbar request must see ``xrsp_valid`` at the last tracking
stage and every own-bank read must see ``local_return_valid`` one stage
earlier, and neither return may arrive at any other time. In ``vpf_top``
each partition's ``xrsp_valid`` must rise exactly the delay between the
lane ports after its ``xreq_valid``, and at no other time. The checks in
``lane_fetch`` therefore run inside the top's netlist, and those in
``vpf_top`` around the partition's netlist. A cycle is checked only out of
reset, the top's checks pass over a request that a core reset cut short,
and nothing is checked in the first 64 cycles of a run, because a run can
start from a random state before its first core reset. The assertions add
no logic, and synthesis gives the same netlists with them.

Every run starts with both resets at their minimum lengths (section 9.2).
The run list gives reset_core, reset_ring and reset_both the simulator's
random initial state, and these runs fail if the output flops all read
zero before the first clock edge. In reset_core the ring reset comes first
and the core domain runs on from its random state until its own reset,
and in reset_ring the order is reversed, so each reset alone meets a
random state of its own domain. The bench counts the edges of its own
clock in every reset and fails a run unless the shortest reset of each
domain lasts exactly 16 ``clk`` or 8 ``ring_clk`` edges. The reset
conditions of the VPF Interface Specification, section 5, are covered as
given below.

.. list-table::
   :header-rows: 1
   :widths: 20 10 20 50

   * - Condition
     - Reset
     - Run or unit bench
     - Asserted
   * - Alone in mid-traffic
     - ``rst_n``
     - reset_core, also reset_handshake and idle
     - Handshake outputs low 50 ps after ``rst_n`` falls and at every edge in reset, no input beat taken in reset, ring accesses to core registers refused with STATUS bit 0 set, a refused threshold write not taken, reset values and COMMIT pending after it, ``filt_`` and ``spill_`` restarting with the case's beats
   * - Alone in mid-traffic
     - ``ring_rst_n``
     - reset_ring
     - ``ring_dout_valid`` low from the fourth edge in reset, reads in flight lost, geometry and thresholds unchanged, STATUS bit 0 cleared, core traffic matching the case
   * - Access in the first cycle after it
     - ``rst_n``
     - reset_core, three resets
     - A ``vol_`` beat (from inside a volume, or the first beat of a volume), a ``fill_`` beat and a ring read whose header is taken on the first ``ring_clk`` edge, all offered in that cycle. The four handshake outputs are low at the first four ``clk`` edges, the ``fill_`` beat is taken on the fifth, the first beat of a volume waits for its fill, and the read is refused with STATUS bit 0 set or served with the register's value. The edge checks apply after every core reset of every run.
   * - Access in the first cycle after it
     - ``ring_rst_n``
     - reset_ring
     - Reads of lane and top registers whose header is taken on the first ``ring_clk`` edge, lost or answered with the right value, and a read in the fourth cycle served
   * - Minimum length, alone
     - ``rst_n``
     - reset_core (start and two resets in traffic), reset_handshake, idle
     - 16 ``clk`` edges, measured as above
   * - Minimum length, alone
     - ``ring_rst_n``
     - reset_ring, reset_handshake
     - 8 ``ring_clk`` edges, measured as above
   * - Minimum length, together
     - both
     - reset_both, and the start of every other run but reset_core and reset_ring
     - Both asserted in the same instant in traffic, the ring read in flight lost, every setup line written again and the case matched after
   * - Random start state
     - ``rst_n`` alone
     - reset_core
     - Output flops not all zero before the first edge, then every check of the run
   * - Random start state
     - ``ring_rst_n`` alone
     - reset_ring
     - As for ``rst_n``
   * - Random start state
     - both
     - reset_both
     - As for ``rst_n``
   * - Each cycle of a ring-to-core transfer
     - ``rst_n``
     - reset_handshake, ``tests/unit/top_ring``, ``tests/unit/lane_ring``
     - In the run, on the top node (GEOM_NS) and lane 7 (THRESH_SHADOW) at a 2.513 ns ring clock in 0.77 ns steps over the transfer, and on the top node at 10.013 ns in thirds of a ring cycle: every access answered, refused exactly when STATUS bit 0 is set, a served lane read returning the register, a refused top write leaving the reset value. The unit benches assert the reset in every ``clk`` cycle from the request header to the response at a 10 ns ring clock, with the same checks, and refusals that end at one delay once the reset follows the node's request.
   * - Each cycle of a ring-to-core transfer
     - ``ring_rst_n``
     - reset_handshake, ``tests/unit/top_ring``, ``tests/unit/lane_ring``
     - In the run, on the top node and lane 7 in thirds of a ring cycle over a read: lost or answered right, then a read of another register with another value in the fourth cycle served. The unit benches assert the reset in every ``ring_clk`` cycle from the header to the response.
   * - Handshake cycle of every stream
     - both
     - reset_handshake
     - A reset in a cycle in which a beat transfers on ``vol_``, ``fill_``, ``filt_`` or ``spill_``, with the checks above
   * - No transfer while the logic behind the port is in reset
     - ``rst_n``
     - every run
     - No input beat taken and ``filt_tvalid`` and ``spill_tvalid`` low from 50 ps after ``rst_n`` falls to the fourth ``clk`` edge after it rises, core accesses refused while the node shows its core in reset
   * - No transfer while the logic behind the port is in reset
     - ``ring_rst_n``
     - reset_ring
     - Three frames (a lane write, a top read and a top write) sent from the third to the last edge of a ring reset, no word on ``ring_dout`` in the 64 cycles after it and both registers unchanged
   * - Frame at the release of a reset
     - ``ring_rst_n``
     - reset_ring
     - After a reset of 8 ``ring_clk`` cycles, a read with its header sampled at the first, second, third or fourth edge after the release, to lane 4, to the top node and to the unused node 12, each with a data word that decodes as a request: the frame lost whole (no word on ``ring_dout`` in 120 cycles) or served right, served at the fourth edge, and the next access answered with the right data. Edges 1 and 2 are lost and edges 3 and 4 served

Some conditions are covered only in part. A ``vol_`` beat offered in the
first cycle after a core reset has been taken on the fifth edge in every
run, the earliest that section 5.1 of the VPF Interface Specification
allows, and the testbench does not assert that edge. A reset shorter than
its minimum need not fail, and a ring reset of 7 edges passed every check of reset_ring but
the length check. The frames sent at the release of a ring reset are reads
whose data words decode as requests to unused nodes, so a stray word that a
lane node takes as its own request, which would leave the lane-access flag
of section 9.3 set, is not shown by that run, and no write is sent there. The ring reset sweeps cut reads only, since whether a cut
write took effect is free. At the 10.013 ns ring clock the core reset is
swept in the run on the top node only and in thirds of a ring cycle, and
each ``clk`` cycle at that clock is left to the unit benches.

12.3 Other checks
-----------------

The slab rotation protocol, with its barriers, prefill and geometry change,
is model-checked by ``make model`` (VPF Slab Rotation Models). The models
found four rules that are now part of this specification: the wait of
``hist_ready[f]`` for the spill of slab f-2 (section 6.4), the minimum over
lanes of the barrier counts (section 6.3), the store of four geometries
(section 3) and the spill buffer that a looping DMA needs (section 6.4).
The 3-bit tag compares of section 6.3 are checked by the pipeline model.
A unit testbench of the top ring node and eight lane nodes in series
(``tests/unit/ring_chain``) checks broadcast writes into every lane's table,
a broadcast to a lane whose core is in reset, a broadcast read and the
response times against 64 and 128 ``ring_clk`` cycles (VPF Interface
Specification, section 4.6). A scan shift simulation flushes every chain,
and a short four-state simulation shows that no control output is unknown
after reset. The sign-off configuration in ``signoff/`` covers the rest.

12.4 Status
-----------

The 19 model checks in ``tests/test_model.py`` pass at commit ``2b2bf30``.
They cover a hand-worked blend, quantization, count update, tie, edge
brick, home-lane table, beat format and registers, a voxel-by-voxel
cross-check on random data, and a re-run of every committed case through
the model. Each check was seen to fail on a deliberately broken model or
case file. Both protocol models pass (VPF Slab Rotation Models, section 4).

The partition's mutation run leaves one survivor, the output buffer's
``busy`` held at 0 (record of the bench runs below). It cannot be seen at
the block's ports: ``busy`` only keeps the partition clock running, and
while a brick waits in a lane's output buffer the top is itself active
(its output sequencer holds the brick from its entry into the sequence
FIFO to its last ``filt_`` beat, and a write-back waits only while another
lane holds a brick of the slab before, with its credit out). The lane unit
testbench (``tests/unit/lane_slab``) catches it, since there the lanes'
idle state is observed directly, but that bench is not part of the
sign-off configuration.

The top's mutation run leaves one control mutant alive: the condition
``accept_state_q != ACCEPT_RUN`` of ``top_in`` held at 1 for the load of
``slab_last_q``, which then reloads ``geom_ns_last[accept_ptr_q]`` in every
cycle of a volume instead of only before its first beat. The reload gives
the same value, so no input can tell the mutant apart. ``top_dma`` writes
only the geometry entry at ``geom_write_ptr_q``. A first beat is counted
only once its geometry is known (``accept_ptr_q != geom_write_ptr``), and
the write pointer stays less than four entries ahead of the spill pointer
(an assertion in ``top_dma`` that every bench run checks). The spill
pointer cannot pass the volume being accepted, since that volume's spill
ends only after its last brick. While a volume is counted, the write
pointer is therefore one to three entries ahead of ``accept_ptr_q``, and
the entry that ``slab_last_q`` reads is never written.

No committed case changes to a smaller slab between volumes, so no bench
run yet covers the finding of section 6.4 on ``hist_ready`` and the spill
of slab f-2. Its only check so far is the message model.

The reset_handshake run and the unit testbench ``tests/unit/top_ring``
failed at RTL ``c2a519d``. A write to a top register that the top node
refused across a core reset could still take effect after the reset,
against section 9.2 and the VPF Interface Specification, section 6. The
run showed it at the 10.013 ns ring clock, where all 13 refused writes of
GEOM_NS left 3 in place of the reset value 1, and the unit testbench for
core resets from 14 to 53 ``clk`` cycles after the request header. The
core-side request synchronizer of ``top_ring`` reset low, so the core side
took the request as seen low just after the reset and then served a
request raised before it. The node also raised its request while its
synchronized status could still show a reset that had ended, and refused
the access a ring cycle later, after the core side might have served it.
The node now keeps a blocked flag on the core side, set in reset and
cleared only once the request is seen low through a synchronizer that
resets high. The ring side reads that flag through its own synchronizer as
the core-reset status, refuses an access before raising its request while
the flag is set, and refuses a raised request only on a status sampled
two ``ring_clk`` cycles or more after the request rose. Both now pass. The
lane node already refused before raising its request, and its unit
testbench passed before and after the change.

The bench and the crossbar bench gave the results below. The crossbar
bench holds the testbench, so its runs of the workload and rate16 cases at
commit ``1ced0b4`` also checked those cases and repeated their brick
intervals. The scan shift
simulation, the four-state run and the sign-off configuration have no
result recorded here for this revision.

The crossbar bench on the netlists has no result yet. The top had no
netlist from its route or finish stage, so its one build took the top's
synthesis netlist with the partition's final netlist. The operating system
stopped the simulator for lack of memory after 51 minutes of elaboration,
at 14.3 GB, while other runs shared the machine. A lint pass of the
partition netlist alone takes 5.5 minutes. The own-bank delay is checked
on RTL only, because the partition netlist has no port on that path.

================================  ========  ===============================================
Run                               RTL       Result
================================  ========  ===============================================
``make bench``, twelve runs       a2ecb3e   all pass, brick intervals as in section 5
``make bench``, twelve runs       c2a519d   eleven pass, reset_handshake fails with the
                                            13 refused top writes above, 174 s for
                                            the twelve runs on one core
``tests/unit/top_ring``           c2a519d   fails, refused top writes that took effect
``tests/unit/lane_ring``          c2a519d   pass, 101 core reset and 14 ring reset delays
``make bench``, twelve runs       f80349a   all pass, 151 s for the twelve runs on one core
``make unit``, nine benches       f80349a   all pass, top_ring and lane_ring included,
                                            top_xbar 7 cycles at the lane ports for all
                                            64 pairs
``make xbar`` (rate8)             9f8e72f   pass, 7 cycles between the ports for all 56
                                            pairs of a lane and another lane's bank
``make xbar`` (rate8)             1ced0b4   pass, 7 cycles for all 56 pairs, 96 requests
                                            within 48 cycles of another lane's request
                                            for another slab at one bank, 43.90 cycles
                                            a brick
crossbar bench, workload          1ced0b4   pass, 7 cycles for all 56 pairs, 495 such
                                            requests, 43.25 cycles a brick (first slab
                                            74.77)
crossbar bench, rate16            1ced0b4   pass, 7 cycles for all 56 pairs, 98 such
                                            requests, 43.99 cycles a brick
crossbar bench on RTL (rate8)     f80349a   pass, 7 cycles for all 56 pairs and for
                                            the own bank of all 8 lanes, 22,288
                                            returns at the ports and 4,096 own-bank
                                            reads, 96 requests within 48 cycles of
                                            another lane's request for another slab
crossbar bench, round trip 8      f80349a   fails as it must, 26,384 errors, one for
                                            every return
``make xbar-gates`` (rate8)       f80349a   no result, the simulator was stopped for
                                            lack of memory in elaboration
``make xbar-gates`` (rate8)       910cb09   no result, stopped after 78 min still in
                                            elaboration (14.7 GB)
round-trip assertions             e46209a   ``make bench`` and ``make xbar`` pass with
                                            them. None fired in 46 more runs from
                                            random and all-ones start states, four of
                                            which stopped at the first edge on the
                                            assertions of ``top_out`` and ``top_dma``.
                                            Copies with a bank's return one cycle
                                            late, repeated or dropped, or an own-bank
                                            return dropped or early, fail at the
                                            matching assertion
``tests/unit/ring_chain``         1ced0b4   pass, worst response in ``ring_clk``
                                            cycles to one lane and to a broadcast 29
                                            and 92 at a 10.007 ns ring clock, 31 and
                                            103 at 2.513 ns, 32 and 112 at 1.3 ns,
                                            within 64 and 128
reset_ring and reset_both         01b13c9   reset_ring fails at the third edge after a
                                            ring reset for a lane, the top node and node
                                            12 (a lone data word leaves ``ring_dout``),
                                            reset_both passes
``make bench``, twelve runs       268aee9   all pass, headers at the first two edges
                                            lost whole and at the third and fourth
                                            served
``tests/unit/top_ring``,          268aee9   pass, worst response 29 and 92 ``ring_clk``
``ring_chain``, ``top_reset``               cycles in ``ring_chain``
================================  ========  ===============================================
