.. ---------------------------------------------------------------------------
.. interface.rst : ports, streams and registers of the filter
.. ---------------------------------------------------------------------------

=======================================
VPF Interface Specification
=======================================

1. Design
=========

``vpf_top`` takes voxel bricks on ``vol_``, exchanges history with the SoC's
DMA on ``fill_`` and ``spill_``, sends filtered bricks on ``filt_`` and is
configured over a daisy-chained register ring on its own clock. Inside it,
eight ``vpf_lane`` partitions (``u_lane0`` to ``u_lane7``) connect to the top
through registered ports. This document specifies what is seen at the ports
and registers of both levels. The function and the data formats are in the
Volume Persistence Filter Specification, sections 2 to 4.

2. Ports of vpf_top
===================

Every data port is registered next to its pin. The ports are listed below
with the edge of the outline and the external delay budget.

===================  ===  =====  =====  ===============  ==================================================
Port                 Dir  Width  Edge   Budget           Description
===================  ===  =====  =====  ===============  ==================================================
``clk``              in   1      south                   core clock, 1.0 GHz in ``func``
``ring_clk``         in   1      south                   ring clock, 100 MHz, asynchronous to ``clk``
``rst_n``            in   1      south                   core reset, active low, asynchronous assertion
``ring_rst_n``       in   1      south                   ring reset, active low, asynchronous assertion
``vol_tdata``        in   256    west   450 ps input     one brick plane of input voxels
``vol_tvalid``       in   1      west   450 ps input
``vol_tlast``        in   1      west   450 ps input     last beat of a brick (z = 3), not read
``vol_tuser``        in   1      west   450 ps input     first beat of a volume
``vol_tready``       out  1      west   500 ps output
``fill_tdata``       in   256    west   450 ps input     one brick plane of history words
``fill_tvalid``      in   1      west   450 ps input
``fill_tlast``       in   1      west   450 ps input     last beat of a brick (z = 3), not read
``fill_tuser``       in   1      west   450 ps input     first beat of a volume's fill
``fill_tready``      out  1      west   500 ps output
``filt_tdata``       out  256    east   500 ps output    one brick plane of filtered voxels
``filt_tvalid``      out  1      east   500 ps output
``filt_tlast``       out  1      east   500 ps output    last beat of a brick (z = 3)
``filt_tuser``       out  1      east   500 ps output    first beat of a volume
``filt_tready``      in   1      east   450 ps input
``spill_tdata``      out  256    east   500 ps output    one brick plane of history words
``spill_tvalid``     out  1      east   500 ps output
``spill_tlast``      out  1      east   500 ps output    last beat of a brick (z = 3)
``spill_tuser``      out  1      east   500 ps output    first beat of a volume's spill
``spill_tready``     in   1      east   450 ps input
``ring_din``         in   16     south  4.5 ns           ring word in, ``ring_clk`` domain
``ring_din_valid``   in   1      south  4.5 ns
``ring_dout``        out  16     south  4.5 ns           ring word out, ``ring_clk`` domain
``ring_dout_valid``  out  1      south  4.5 ns
``scan_en``          in   1      south  4.5 ns           1 in ``shift`` mode, 0 in ``func``
``scan_in``          in   33     south  see below        chain 4i+j is lane i ``clk`` chain j, chain 32 is ``ring_clk``
``scan_out``         out  33     south  see below        tied low in the RTL, connected by scan insertion
===================  ===  =====  =====  ===============  ==================================================

The scan ports take 4.5 ns in ``shift``. In ``func`` the ``clk`` chains take
450 ps input and 500 ps output on ``clk``, like the streams, and chain 32
takes 4.5 ns on ``ring_clk``.

3. Streams
==========

3.1 Transfers
-------------

The four streams follow AXI4-Stream. A beat transfers on a rising ``clk``
edge with ``tvalid`` and ``tready`` both high. A source must not make
``tvalid`` depend on ``tready`` and must hold ``tdata``, ``tlast`` and
``tuser`` stable while ``tvalid`` is high and the beat has not transferred.
The block holds its own ``filt_`` and ``spill_`` beats in the same way, and
it may lower ``vol_tready`` and ``fill_tready`` in any cycle.

Every stream carries bricks as four beats, planes z = 0 to 3, with ``tlast``
on z = 3. ``tuser`` is 1 on the first beat of each volume (on ``fill_`` and
``spill_`` the first beat of slab 0, brick 0 of the volume) and 0 on every
other beat. The block counts beats from the latched geometry and reads the
``tuser`` of its inputs only to realign after a core reset (section 5.1).
``vol_tlast`` and ``fill_tlast`` are not read. A source that breaks these
rules gets undefined results.

3.2 Order
---------

Bricks arrive on ``vol_`` x fastest, then y, then slab, then volume, and
leave on ``filt_`` in the same order. The spill of each slab leaves on
``spill_`` in brick order, and the fill of each slab is expected on ``fill_``
in brick order. The results of slab s of volume v are the history that the
DMA is expected, though not required, to return as the fill of slab s of
volume v+1. After a core reset the first volume is preceded by the fill of
its slab 0, and in steady state the fill of each slab runs about one slab
ahead of the input.

3.3 Volume start
----------------

The fill engine registers ``fill_tvalid`` and latches the geometry of a
volume at the end of the cycle after the first cycle in which, waiting for
the first beat of that volume, ``fill_tvalid`` = 1. That beat is accepted
one cycle after the latch at the earliest, so ``fill_tready`` is low for it
for at least two cycles. After a core reset ``fill_tready`` stays high while
beats are discarded, the first beat with ``fill_tuser`` = 1 is accepted at
once, and the latch follows at the end of the next cycle. The first ``vol_``
beat of a volume is accepted only after that volume's geometry has been
latched, and until then ``vol_tready`` is low for it. The first volume whose
first beat is accepted on ``vol_`` after COMMIT was set, by a write of 1 or
by a core reset, takes up the shadow tables (section 4.5). Later volumes
keep its tables until the next COMMIT.

The block counts ``vol_`` and ``fill_`` beats one cycle after the pins. A
beat that may be the last of a volume therefore gets ``tready`` for one
cycle at a time, low in the cycle after each cycle in which it was high,
until it transfers. The first beat of the next volume thus always finds its
engine at the volume start. Elsewhere ``tready`` is high while the
stream's four-beat queue, counting a beat just taken, has at least two free
entries.

3.4 Back-pressure
-----------------

Any stream may stall for any number of cycles without changing the data or
order of any beat. The effect of each stall is given below.

======================  ==================================================================================
Stall                   Effect
======================  ==================================================================================
``vol_tvalid`` low      lanes drain and wait, the output stops after the last complete brick
``fill_tvalid`` low     the window fetch of a slab waits for its fill, then ``vol_tready`` falls
``filt_tready`` low     the block holds its ``filt_`` beat, lane result buffers fill and ``vol_tready``
                        falls
``spill_tready`` low    the block holds its ``spill_`` beat, fill writes into unspilled words wait and
                        ``fill_tready`` falls, then the fetch of a later slab waits
======================  ==================================================================================

4. Register ring
================

4.1 Chain and frames
--------------------

The ring runs from ``ring_din`` through the top node, ``u_lane0`` to
``u_lane7`` and the top again to ``ring_dout``. Every node registers its
input and its output, so each hop takes at least one ``ring_clk`` cycle. A
frame is two words on consecutive cycles with ``ring_*_valid`` = 1, a header
and then a data word. The header fields are given below.

=======  ========  =================================================================
Bits     Field     Values
=======  ========  =================================================================
15:14    op        01 write, 10 read, 11 response, 00 reserved (forwarded unchanged)
13:10    node      0 top, 1 to 8 lanes 0 to 7, 15 every lane (broadcast), 9 to 14 match no node
9        refused   1 in a refused response, 0 in requests
8        zero      0
7:0      address   register address
=======  ========  =================================================================

4.2 Access rules
----------------

Request frames not addressed to a node, and all response frames, are
forwarded unchanged. The addressed node removes the request and later sends
one response frame with header {11, node, refused, 0, address}. Its data word
is the read data for a read and the write data for a write, and a refused
read returns 0. A node sends its response only when no word is arriving at
its input, so a response never splits a frame that passes through. A
request to a node number that matches no node comes back unchanged at
``ring_dout``, and the host takes it as the end of that access.

The host keeps at most one request outstanding and sends the next one only
after the response has left ``ring_dout``. Behaviour with more requests
outstanding is not defined. The response leaves ``ring_dout`` at most 64
``ring_clk`` cycles after the request header entered ``ring_din``, or 128
for a broadcast (section 4.6), including a wake of the partition clocks, so
the host can take a longer wait as a frame lost to a ring reset.

Registers of the core domain are reached by a four-phase request and
acknowledge handshake through ``vpf_sync``, with the address and data held
stable while the request is high. A node refuses an access when its
synchronized core-reset status shows reset, or when a core reset arrives
during the handshake before the acknowledge has reached the ring domain. An
access whose acknowledge the ring domain has taken is served, and a reset
that follows it returns the register to its reset value. A refused access
returns refused = 1 and sets the node's STATUS bit 0. A write of an illegal
geometry value (section 4.3) is refused in the ring domain before any
crossing, also sets STATUS bit 0 and leaves the register unchanged. After a
core reset, the core side of each handshake serves a request only after it
has seen the request low, so a request raised before the reset is never
served after it. Registers of the ring domain (STATUS) never cross to the
core and are never refused. Writes to read-only addresses are ignored and
not refused. Unused bits read 0 and are ignored on writes, so a geometry
value is judged on its field bits alone.

Unused addresses read 0 and ignore writes. The top node answers them in the
ring domain, so they are never refused. A lane node serves them through its
core like its other registers, so it refuses them while its core is in
reset.

A ring request to a lane register other than STATUS, including a
broadcast, wakes the partition clocks and keeps them running until a
response leaves ``ring_dout`` (Volume Persistence Filter Specification,
section 9.3). Requests to the top node and to STATUS do neither.

4.3 Top registers
-----------------

The registers of node 0 are listed below. All are in the core domain except
STATUS.

=======  ========  =======  ==================================================================  =========
Address  Name      Bits     Function                                                            Reset
=======  ========  =======  ==================================================================  =========
0x00     GEOM_NX   1:0      NX code, 0 for 8, 1 for 16, 2 for 32, 3 refused                     0
0x01     GEOM_NY   6:0      NY, 1 to 64, 0 or above 64 refused                                  64
0x02     GEOM_NS   15:0     slabs per volume, 0 refused                                         1
0x03     COMMIT    0        write 1: take up the shadow tables at the next volume start,        1
                            write 0: no effect, read: take-up pending
0x04     STATE     1:0      read only, bit 0 partition clocks stopped, bit 1 prefill done       0
                            since the last core reset
0xFF     STATUS    1:0      bit 0 refused (sticky, write 1 to clear), bit 1 core in reset       0
                            (read only)
=======  ========  =======  ==================================================================  =========

The geometry registers are shadows. Their latch is described in section 3.3,
and a value of NX x NY above 512 at the latch is used with NY clamped to
512/NX.

4.4 Lane registers
------------------

The registers of node 1+i, lane i, are listed below. All are in the core
domain except STATUS, and the tables have no reset value.

=============  ==============  =======  ===================================================
Address        Name            Bits     Function
=============  ==============  =======  ===================================================
0x00 to 0x3F   WT_SHADOW[a]    15:0     bits 7:0 entry 2a, bits 15:8 entry 2a+1
0x40           THRESH_SHADOW   2:0      threshold T
0xFF           STATUS          1:0      as in the top node
=============  ==============  =======  ===================================================

Entry e = 16q + c of the table is the weight for quantized difference q and
count c.

4.5 Take-up
-----------

COMMIT pending is set by a write of 1 to COMMIT and by a core reset. The
first volume whose first beat is accepted on ``vol_`` after COMMIT was set,
by a write of 1 or by a core reset, takes up the shadow tables. Later
volumes keep its tables until the next COMMIT. The top marks the first
brick of the take-up volume sent to each lane. Each lane copies its
shadow table and threshold to the working copy when that brick reaches the
blend, before blending it, and pulses ``take_done``. COMMIT pending clears
once all eight lanes have pulsed. A COMMIT write while COMMIT is pending has
no further effect. Software therefore loads every shadow table and threshold
first, writes COMMIT, and writes new shadow values only after COMMIT reads 0
again.

4.6 Broadcast
-------------

A request with node 15 is a broadcast to every lane node. The top node
passes it into the lane chain like a request to a lane. On a broadcast
write, each lane node in turn performs the write on its own register as for
a request to its own node, through its own core handshake, and refuses it
while its core is in reset. It then passes the frame on with its refusal
ORed into header bit 9 and sends no response of its own. A broadcast read
is passed on by every lane node untouched. The top node turns the request
frame that returns from lane 7 into the response, with header
{11, 15, refused, 0, address}. The top's own registers take no broadcast.

The outcome of each kind of broadcast is given below.

=================================  ==============================================  ==========================
Request                            Lane nodes                                      Response
=================================  ==============================================  ==========================
Write, every core running          each writes its register                        refused 0, write data
Write, some cores in reset         the others write, each refusing node sets its   refused 1, write data
                                   STATUS bit 0 and keeps its register
Write to STATUS (0xFF)             each clears its STATUS bit 0 if data bit 0 is   refused 0, write data
                                   1, without crossing to its core
Read                               none, no STATUS bit is set                      refused 1, data 0
=================================  ==============================================  ==========================

The eight core handshakes of a broadcast write run one after another, so
its response leaves ``ring_dout`` at most 128 ``ring_clk`` cycles after the
header entered ``ring_din``. A broadcast to STATUS neither wakes the
partition clocks nor keeps them running.

5. Resets
=========

5.1 Core reset alone
--------------------

``rst_n`` must be low for at least 16 ``clk`` cycles with ``clk`` running.
The behaviour at the ports is given below.

=================================  ===========================================================================
Port or state                      During and after ``rst_n`` low
=================================  ===========================================================================
``vol_tready``, ``fill_tready``    low from the cycle ``rst_n`` falls, so no beat transfers on that edge
``fill_tready`` after reset        high from the fourth ``clk`` edge after ``rst_n`` rises, so the first beat
                                   can transfer on the fifth
``vol_tready`` after reset         low at the first four ``clk`` edges after ``rst_n`` rises, so a beat
                                   transfers at the fifth at the earliest
``fill_`` after reset              beats accepted at full rate and discarded until one with ``fill_tuser`` = 1,
                                   which is accepted and latches the geometry of the first volume
``vol_`` after reset               beats with ``vol_tuser`` = 0 accepted and discarded, at most one every two
                                   cycles until that latch and at full rate after it. A beat with
                                   ``vol_tuser`` = 1 is accepted only after the latch
``filt_tvalid``, ``spill_tvalid``  low from the cycle ``rst_n`` falls, a brick in progress is cut off
``filt_``, ``spill_``              restart with ``tuser`` = 1 on the first beat of the first volume
Core registers                     geometry to reset values, COMMIT pending, STATE bit 1 cleared
Tables                             shadow and working tables keep their contents
Ring                               runs on, core accesses refused while the node sees its core in reset
Clock gates                        held open while ``rst_n`` is low
=================================  ===========================================================================

A beat offered in the first cycle after ``rst_n`` rises is held by its
source until ``tready`` rises and is then accepted, or discarded if it
precedes the first ``tuser`` beat. Before the latch, ``vol_tready`` rises
only for a beat that was seen waiting with ``vol_tuser`` = 0 in the cycle
before, which the source must hold, so a ``vol_tuser`` beat that follows
discarded beats is never taken early. A ring access to a core register in
the first cycles after ``rst_n`` rises is either refused, while the node's
synchronized status still shows reset, or served. At the top node the status
shows reset until the core side has seen the request low after the reset, a
few ``clk`` cycles after ``rst_n`` rises, and then up to 3 ``ring_clk``
cycles more. An access refused before its handshake started has no effect.

5.2 Ring reset alone
--------------------

``ring_rst_n`` must be low for at least 8 ``ring_clk`` cycles with
``ring_clk`` running. Frames in flight are lost and get no response,
``ring_dout_valid`` is low from the third ``ring_clk`` edge after
``ring_rst_n`` falls. The words on ``ring_din`` are ignored, but
``ring_din_valid`` must mark whole frames (section 4.1) during the reset as
at other times, because the top node follows their phase through the reset
and drops the data word of a frame whose header came before the release.
Every STATUS register returns to 0 apart from bit 1, which shows the core
reset. A core access in progress is abandoned, and whether its write took
effect is free, so the host repeats it. Core traffic and core registers are
not affected. A frame whose header is sampled at one of the first 3 rising
``ring_clk`` edges after ``ring_rst_n`` rises may be lost, and every frame
whose header is sampled from the fourth edge on is served. A lost frame is
lost whole, so no word of it acts in a node or leaves ``ring_dout``.

5.3 Both resets
---------------

When both resets are asserted together, each domain behaves as in sections
5.1 and 5.2. Software then loads the tables, the thresholds and the geometry
and writes COMMIT before the first volume, as after power-up.

5.4 Pairing after a core reset
------------------------------

The first volume start accepted on ``vol_`` after a core reset is paired
with the first fill start accepted on ``fill_`` after it, which is the
history of that volume's slab 0 (the prefill). The geometry latched for that
volume is what the geometry registers hold when its first fill beat is
offered. Because a core reset returns them to their reset values (NX 8,
NY 64, NS 1), software writes the geometry again before the DMA offers the
first fill. The same volume takes up the shadow tables.

6. Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is as
given below. "Free" means that either order can occur and both are correct.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two lanes on one bank at a slab boundary
     - Each lane has its own slot for the bank, and the region field selects H(g) or H(g+1). Both get their own data.
   * - Crossbar read, result write and DMA command in one cycle on one bank
     - They use the H, W and D regions, three different sets of SRAMs, and proceed together.
   * - Spill read and fill write of one word
     - The spill of slab f-2 reads the word before the fill of slab f writes it. The spill returns the results.
   * - Spill read and fill write of different words of one lane in one cycle
     - One command per lane and cycle. The spill read goes first and the fill write follows in a later cycle. The data is not affected.
   * - Window read of slab f and spill read of slab f-2 on region H(f) = W(f-2)
     - Never in one cycle. ``hist_ready[f]`` is set only after the spill of slab f-2 has issued its last read, also when slab f is smaller than slab f-2.
   * - Result write of slab g+1 and window read of slab g on one region
     - The write waits for ``reads_done[g]``. Reads see slab g's history.
   * - Spill of slab g and the last result writes of g
     - The spill starts after ``results_done[g]`` and returns every result.
   * - Ring access while the node's core is in reset
     - Refused, STATUS bit 0 set, no effect. A read returns 0.
   * - Core reset during a ring handshake
     - Refused if the reset starts before the acknowledge reaches the ring domain, served if after. Either way a register with a reset value holds it after the reset. Whether a shadow table entry or threshold was written is free, so software repeats the write.
   * - Broadcast write while some lane cores are in reset
     - The lanes out of reset take the write. The response is refused, the refusing lanes have STATUS bit 0 set, and software repeats the write to them.
   * - Ring reset during a core access
     - No response. Whether a write took effect is free.
   * - Geometry write and the fill of volume v
     - Taken by v if its response left ``ring_dout`` before ``fill_tvalid`` rose for v's first beat. Applies to a later volume if it was sent after that beat transferred. Free in between.
   * - Shadow table write while COMMIT is pending
     - Seen by the take-up if its response left ``ring_dout`` before the take-up volume's first ``vol_`` beat was offered. A write made after COMMIT reads 0 waits for the next COMMIT. In between, whether the take-up sees it is free.
   * - COMMIT write while COMMIT is pending
     - No further effect, one take-up.
   * - Illegal geometry value written
     - Refused in the ring domain, STATUS bit 0 set, the register keeps its value.
   * - Access to an unused address
     - Reads 0, writes ignored. Not refused at the top node. Refused at a lane node while its core is in reset.
   * - First ``vol_`` beat of a volume before its fill
     - Held, ``vol_tready`` low until the geometry is latched.
   * - Last beat of a volume and first beat of the next on ``vol_`` or ``fill_``
     - The last beat gets ``tready`` for one cycle at a time, so the first beat of the next volume is taken only after the last beat was counted.
   * - ``vol_tvalid``, ``fill_tvalid`` or a lane ring access while the partition clocks are stopped
     - Wakes the partition clocks. The beat is accepted once ``tready`` rises, the ring access completes later.
   * - Top register access while the clocks are stopped
     - Served without waking the partitions.
   * - Reset while the partition clocks are stopped
     - The gates open for the reset.

7. Rate
=======

7.1 Full rate
-------------

Each lane accepts one brick per B cycles, with B = 48 at 16 difference
columns (target 44) and B = 80 at 8 columns, so the block takes 8 bricks
(32 beats) per B cycles. This rate holds in steady state for slabs of 256
bricks or more, with every stream offered and accepted without delay. The
workload run reports it as ``FIGURE brick_cycles``, the mean cycles per brick
per lane in steady state, with ``FIGURE diff_columns``.

7.2 Small slabs
---------------

During slab g the DMA region spills the results of slab g-1 and is refilled
with the history of slab g+1, word by word. Slab g+1 cannot start before
that fill is complete, and the spill of g-1 cannot start before every lane
has written its last result of g-1. The chain from the start of slab g to the
start of slab g+1 is therefore the spill and fill of 4 max(N(g-1), N(g+1))
beats on streams of one beat per cycle plus a fixed latency L. L is the sum
of a lane's latency from the start of its last brick of a slab to its last
result write, the top's latency from the last result to the first spill read
and from the last fill write to the fetch in the lanes, and the port flops.
It is estimated at about 130 cycles at 16 columns and 170 at 8, and the
bound uses L = 512 cycles.

With N(g) the bricks of global slab g and N = 0 outside the run, the time of
slab g is at most:

- P(g) = max(B N(g)/8, 4 max(N(g-1), N(g+1)) + L) for a DMA that offers each
  fill without waiting for a spill,
- P(g) = B N(g)/8 + 4 max(N(g), N(g+1)) + L for a one-slab volume whose fill
  is the spill of the volume before, offered brick by brick as it is
  received.

A run lasts at most 4 N(0) + L + the sum of P(g) over its slabs, from its
first fill beat to its last ``filt_`` beat, with ``vol_`` beats always
offered and ``filt_tready`` and ``spill_tready`` held at 1. With L = 512 the
first bound reaches the full rate for N of 256 or more, at 16 columns. The
geometry and oneslab runs check the bound. For the geometry case at 16
columns it is 10,432 cycles, and for the oneslab case 10,752 cycles. At 8
columns they are 14,528 and 13,824 cycles.

8. Ports of vpf_lane
====================

8.1 Port list
-------------

Every input and output of the partition is registered inside it. The ports
are listed below. The east long edge carries the crossbar, slab flags, lane
identity and ring, and the south short edge carries the rest.

===================  ===  =====  =====  ======================================================================
Port                 Dir  Width  Edge   Function
===================  ===  =====  =====  ======================================================================
``clk``              in   1      south  core clock, the top's gated branch for this partition
``ring_clk``         in   1      south  ring clock
``rst_n``            in   1      south  core reset, synchronized in the top, synchronous, active low
``ring_rst_n``       in   1      south  ring reset, synchronized in the top, synchronous to ``ring_clk``
``scan_en``          in   1      south  scan shift enable
``scan_in``          in   5      south  four ``clk`` chains and one ``ring_clk`` chain
``scan_out``         out  5      south  tied low in the RTL
``bin_valid``        in   1      south  one beat of a brick for this lane
``bin_data``         in   192    south  packed input voxels of one plane
``bin_info``         in   32     south  brick information, the same on all four beats (section 8.2)
``bin_free``         out  1      south  pulse, one input entry freed
``res_avail``        out  1      south  pulse, one more result brick complete
``res_req``          in   1      south  pulse, send the oldest result brick
``res_valid``        out  1      south  four consecutive beats of a result brick
``res_data``         out  192    south  packed filtered voxels, plane z on beat z
``hdma_valid``       in   1      south  DMA command
``hdma_write``       in   1      south  1 fill write, 0 spill read
``hdma_addr``        in   10     south  bits 9:8 region, bits 7:0 SRAM address 4k+z
``hfill_data``       in   256    south  one plane of history words, lanes as in a beat
``hspill_valid``     out  1      south  spill read data valid
``hspill_data``      out  256    south  one plane of history words
``take_done``        out  1      south  pulse, shadow tables taken up
``lane_busy``        out  1      south  a brick, request, result or core ring access is in flight
``xslot``            in   3      east   slot t(c+2) in cycle c
``xreq_valid``       out  1      east   crossbar request valid
``xreq_data``        out  13     east   crossbar request (section 8.3)
``xrsp_valid``       in   1      east   crossbar return valid
``xrsp_data``        in   128    east   crossbar return
``breq_valid``       in   1      east   request to this lane's bank
``breq_data``        in   13     east   request to this lane's bank
``brsp_valid``       out  1      east   return from this lane's bank
``brsp_data``        out  128    east   return from this lane's bank
``slab_hist``        in   3      east   ``hist_cnt``
``slab_reads``       in   3      east   ``reads_cnt``
``slab_rd_done``     out  1      east   pulse, last window return of a slab received (slabs in order)
``slab_wr_done``     out  1      east   pulse, last result of a slab written
``lane_id``          in   3      east   lane number, tied at the top
``ring_din``         in   16     east   ring word in
``ring_din_valid``   in   1      east
``ring_dout``        out  16     east   ring word out
``ring_dout_valid``  out  1      east
===================  ===  =====  =====  ======================================================================

The top starts with three input credits for each lane and sends a brick only
with a credit, which ``bin_free`` returns. It sends ``res_req`` only to a lane
whose count of ``res_avail`` pulses exceeds its requests, with at most one
result brick per 4 cycles in flight.

8.2 Brick information
---------------------

The fields of ``bin_info`` are given below. The edge flags of a brick follow
from bx, by, NX and NY, and the brick with slot N/8 - 1 is the lane's last
brick of the slab.

=======  =======================================================
Bits     Field
=======  =======================================================
5:0      slot k
7:6      history region H of the brick's slab
10:8     slab tag, g mod 8
15:11    bx
21:16    by
23:22    NX code
30:24    NY, 1 to 64
31       take_up, first brick of a take-up volume for this lane
=======  =======================================================

8.3 Crossbar request and return
-------------------------------

A request (``xreq_data``, ``breq_data``) names a piece of a brick in a bank.
Its fields are given below.

=======  ======  ===========================================================
Bits     Field   Values
=======  ======  ===========================================================
12:11    region  region of the neighbour's slab
10:5     slot    slot of the neighbour brick in the bank
4:3      plane   plane z for column and row pieces, plane pair p for quads
2:0      piece   see the piece table
=======  ======  ===========================================================

The pieces and the layout of the 128-bit return are given below. A return
holds eight words, word w at bits 16w+15:16w.

=====  ============================  ===========  ===============================
Piece  Part of the neighbour brick   Planes       Word w of voxel (x, y, z)
=====  ============================  ===========  ===============================
0      columns x = 0, 1              one plane    2y + x
1      columns x = 2, 3              one plane    2y + (x - 2)
2      rows y = 0, 1                 one plane    4y + x
3      rows y = 2, 3                 one plane    4(y - 2) + x
4      quad x = 0, 1, y = 0, 1       2p, 2p+1     4(z - 2p) + 2y + x
5      quad x = 2, 3, y = 0, 1       2p, 2p+1     4(z - 2p) + 2y + (x - 2)
6      quad x = 0, 1, y = 2, 3       2p, 2p+1     4(z - 2p) + 2(y - 2) + x
7      quad x = 2, 3, y = 2, 3       2p, 2p+1     4(z - 2p) + 2(y - 2) + (x - 2)
=====  ============================  ===========  ===============================

Each neighbour supplies the pieces given below, 24 returns for a brick whose
neighbours all lie in the slab.

=============  ===================  =============  ===================
Neighbour      Piece and count      Neighbour      Piece and count
=============  ===================  =============  ===================
(+1, 0)        0, four planes       (-1, 0)        1, four planes
(0, +1)        2, four planes       (0, -1)        3, four planes
(+1, +1)       4, two pairs         (-1, +1)       5, two pairs
(+1, -1)       6, two pairs         (-1, -1)       7, two pairs
=============  ===================  =============  ===================

A quad of pair p reads SRAM rows y0 and y0+1 at address 4k+2p and rows y0+2
and y0+3 (index mod 4) at address 4k+2p+1, each SRAM at its own address.

8.4 Fixed latencies
-------------------

The latencies below are fixed and the same for every lane and bank. They are
counted at the partition ports from the cycle of the first signal.

=================================================  =======  =============================================
From and to                                        Cycles   Path
=================================================  =======  =============================================
``xreq_valid`` to ``xrsp_valid``                   7        wire stage, hub, bank, wire stage, hub
                                                            (round trip 8 edges)
``breq_valid`` to ``brsp_valid``                   3        input flop, SRAM, output flop
``res_req`` to first ``res_valid`` beat            2        input flop, buffer read, output flop
                                                            (``RES_LATENCY``)
spill read command to ``hspill_valid``             3        input flop, SRAM, output flop
                                                            (``SPILL_LATENCY``)
fill write command to SRAM write                   2        input flop, SRAM
``xslot`` value to the slot it names               2        ``xslot`` in cycle c shows t(c+2)
=================================================  =======  =============================================

The crossbar delay between the ports is 3 + 2 ``HUB_STAGES`` cycles, with
``HUB_STAGES`` = 2 in ``vpf_pkg`` (Volume Persistence Filter Specification,
section 7). A testbench takes it from the package.

8.5 Lane status outputs
-----------------------

The pulses of the lane report events inside it. Their timing is given below,
counted from the select of a brick, the cycle in which ``lane_select`` hands
the brick's best shift to the blend. A brick is selected only when the blend
and a result entry are both free.

==================  =====================================================================
Output              Pulse
==================  =====================================================================
``take_done``       the cycle after the select of a brick with ``take_up`` = 1. The
                    working table and threshold are loaded on the edge that starts it
``bin_free``        the cycle after the blend reads the brick's last input row, 17
                    cycles after its select
``res_avail``       24 cycles after the select, once the brick's result entry is complete
``slab_rd_done``    the cycle after the last window return of the lane's last brick of a
                    slab is written into the window buffer
``slab_wr_done``    the cycle after the write edge of the fourth plane of the lane's last
                    result of a slab
``lane_busy``       level, a registered OR of the activity of every unit of the lane,
                    ring node accesses to the core included
==================  =====================================================================

The cycle counts of ``take_done``, ``bin_free`` and ``res_avail`` were
measured on lane 0 in the lane unit testbench at commit ``24c7546`` and were
the same for all of its 128 bricks.

The lane's ring node answers with the same frame rules as the top node
(section 4.2). Its core side serves a request only after it has seen the
request low since the last core reset, because the request synchronizer
resets high. A core register access takes the handshake through
``vpf_sync`` in both directions, and STATUS is answered in the ring domain.
