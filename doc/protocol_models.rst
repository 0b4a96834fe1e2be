.. ---------------------------------------------------------------------------
.. protocol_models.rst : Murphi models of the slab rotation
.. ---------------------------------------------------------------------------

==========================
VPF Slab Rotation Models
==========================

1. Models
=========

The slab rotation of the Volume Persistence Filter Specification (sections
6.2 to 6.4) is checked by two explicit-state Murphi models in
``model/murphi``. The message model (``vpf_protocol.m``) contains the volume
input, the lanes, the banks, the crossbar requests, the slab controller, the
fill and spill engines and the DMA, each exchanging messages, and it checks
region ownership, data, order and deadlock over whole runs from core reset.
The pipeline model (``vpf_pipeline.m``) contains one lane cycle by cycle,
from the input buffer to the result buffer, against every barrier value that
the rest of the block can present, and it checks the same properties and the
3-bit slab tag compares.

Both models are run by ``make model``, which is not part of CI. Each model
is translated to C by rumur, compiled with ``gcc -O2 -mcx16`` and run in
``build/model`` with two threads. A run that reports an error, ends without
the verifier's "No error found" line, or takes more than 300 s fails the
target. The thread count, time limit and CPU list are set by
``MODEL_THREADS``, ``MODEL_LIMIT`` and ``MODEL_CPUS``.

2. Message model
================

2.1 Contents
------------

Every agent of the rotation is a group of rules, listed below. A message
that its receiver does not expect in its present state is an error.

=====================  ====================================================================
Agent                  Behaviour in the model
=====================  ====================================================================
Volume input           bricks in arrival order to their home lane, tagged with slab and
                       region H(g), while the lane has a free input entry. The first
                       brick of a volume waits for that volume's geometry
Lane                   window fetch one brick at a time into one of two window buffers,
                       once ``hist_ready[g]`` holds. Select frees the window and needs a
                       free result entry. Result write into W(g) once
                       ``reads_done[g-1]`` holds. ``slab_rd_done`` and ``slab_wr_done``
                       pulses on the lane's last brick of a slab
Crossbar and bank      a request names region and slot. The home bank is read locally,
                       the other bank through a one-entry request channel, so two lanes
                       on different slabs meet at one bank
Slab controller        per-lane counts of both pulses. ``reads_cnt`` and ``results_done``
                       are their minimum. ``hist_cnt`` counts slabs as in decision 1
                       of section 5
Fill engine            slabs and bricks in order, the per-word fill gate of the
                       specification, geometry latched when the DMA raises the first
                       beat of a volume
Spill engine           slabs in order once ``results_done`` holds, bricks in brick order
DMA                    free mode sends fill beats at any time. Loop mode sends fill brick
                       j of slab s of volume v+1 only after it has received spill brick j
                       of slab s of volume v. The DMA accepts every spill beat
Output                 sequence FIFO of lane numbers, one result brick at a time
=====================  ====================================================================

2.2 Size
--------

The model is run at a size at which two lanes on different slabs reach one
bank and every region passes through all three roles and is used again.
Its size is given below.

=========================  ======================================================
Item                       Size
=========================  ======================================================
Lanes and banks            2 and 2. Brick j has home bank j mod 2 and slot j div 2
Slabs after reset          4 (every region is filled, read, written and spilled,
                           and regions 0 and 1 are refilled after their spill)
Bricks per slab            2 or 4, chosen for each volume at its geometry latch
Slabs per volume           1 or 2, chosen at the latch
DMA                        free or loop, chosen at reset
Lane buffers               3 input entries, 2 windows, 2 result entries
Window of a brick          its own brick and its partner in the other bank
=========================  ======================================================

Words in the banks hold a slab tag and a kind (fill or result) and nothing
else. A word is cleared once it is spilled or once ``reads_done`` holds for
its slab, so a late read finds no data. Idle fields of messages and entries
are undefined.

2.3 Properties
--------------

The checks are listed below.

===========  ========================================================================
Property     Check
===========  ========================================================================
Ownership    in each bank, a region is used by one of: window reads, result writes,
             DMA (fill and spill). A DMA engine holds a bank region from its first
             to its last access of that bank in a slab. No result or fill overwrites
             an unspilled result word
Data         every window read returns the fill of its own slab. Every spill beat
             carries the results of its own slab
Order        spill beats and output bricks leave in brick order. Barrier pulses
             arrive in slab order and only after the slab is ready
Deadlock     no reachable state without an enabled rule before every slab is output
             and spilled, by rumur's stuck-state detection. Every rule changes the
             state, and the run ends in one final rule
===========  ========================================================================

2.4 Left out
------------

The message model leaves out the plane structure of a brick (a brick is one
word, and the fill gate acts on whole bricks), the cycle timing, the
arbitration of the two DMA engines on one lane, the crossbar slot schedule,
the ring and its weight-table take-up, and resets after the first. A run
ends after four slabs, so region 2 is not refilled and a volume has at most
two slabs. A run of five slabs did not finish within 300 s. The DMA never
holds back a spill beat.

3. Pipeline model
=================

3.1 Contents
------------

One rule is one clock cycle. Its choices are the inputs of that cycle: a
brick offered by the top, a new slab of history, a new slab of reads done by
every lane, a result request from the output, and the number of bricks the
lane gets in a new slab (1 or 2). Every stage decides from the state at the
start of the cycle, so a resource freed in a cycle is used in the next one.
The stages are listed below with their scaled lengths.

================  ===========  ============================================================
Stage             Cycles       Stalls
================  ===========  ============================================================
Input buffer      3 entries    the top sends only with a free entry. An entry is freed at
                               the end of its blend
Window fetch      2            one brick at a time. Needs a free window buffer and
                               ``hist_ready[g]``. The last return of the lane's last brick
                               of a slab pulses ``slab_rd_done``
Window buffers    2            freed at select
SAD               2            windows in brick order, back to back
Select            0            needs the blend copy register and a free result entry
Blend             1            fills the result entry taken at select
Result buffer     2 entries    write-back after ``reads_done[g-1]``, output after
                               ``res_req``. Freed when both are done
Write-back        1            the last result of a slab pulses ``slab_wr_done``
================  ===========  ============================================================

The rest of the block is reduced to the barrier values it may present. A
new slab of history is possible only while ``hist_cnt`` is at most one
ahead of the slabs this lane has written, because the fill of slab f waits
for the spill of slab f-2. A new slab of reads is possible only up to the
slabs of this lane's own ``slab_rd_done`` pulses. Every other lane may lag
without bound.

Slab numbers are held relative to the slabs this lane has written, and the
3-bit values at the ports and in ``bin_info`` are formed from them, so the
model runs without end and wraps every tag.

3.2 Properties
--------------

The checks are listed below.

===========  ========================================================================
Property     Check
===========  ========================================================================
Tags         the 3-bit compares ``(slab_hist - g) mod 8`` in 1 to 3 and
             ``(slab_reads - g) mod 8`` in 0 to 3 agree with the exact slab numbers
             in every cycle
Ownership    SAD reads a full window that holds its own brick
Data         no window is read before its slab's history is ready, and no result is
             written before ``reads_done`` of the previous slab
Order        blend, write-back and output in brick order. ``slab_rd_done`` in
             slab order
Deadlock     from every reachable state a result entry can still be retired (rumur
             ``liveness``)
===========  ========================================================================

3.3 Left out
------------

The pipeline model scales every stage to one or two cycles, so it does not
show the throughput. It leaves out the crossbar slots and the data path
values, takes the write-back as one cycle with no SRAM conflict, and sends a
result brick in one cycle.

4. Runs
=======

Both models pass. The figures below are from ``make model`` at the commit
that set the message model to four slabs, with two threads on a lightly
loaded machine. At three slabs the message model explored 2,705,712 states
in 44 s.

==============  ==============  ===============  ========
Model           States          Rules fired      Time
==============  ==============  ===============  ========
vpf_protocol    9,919,836       50,482,005       192 s
vpf_pipeline    1,219,392       6,855,872        54 s
==============  ==============  ===============  ========

5. Decisions
============

The rules below were fixed while the models were written, where the
specification leaves the choice open. The models check them as stated.

1. ``hist_ready[f]`` for f >= 2 is set once every fill write of slab f is
   done and the spill of slab f-2 is complete (section 6.1).
2. ``reads_cnt`` and ``results_done`` are the minimum over the lanes of each
   lane's own count of ``slab_rd_done`` and ``slab_wr_done`` pulses
   (section 6.2).
3. The first brick of a volume on ``vol_`` waits until the fill engine has
   latched that volume's geometry.
4. A lane fetches one window at a time. Select needs both the blend copy
   register and a free result entry, so a full result buffer stalls select
   and then the SAD.
5. A result brick may be sent to the output before its write-back, and its
   result entry is freed once both are done. The input entry is freed at the
   end of the blend.
6. ``slab_rd_done`` is pulsed at the last window return of the lane's last
   brick of a slab and ``slab_wr_done`` at the write of its last result.
7. ``hist_ready[g]`` holds when ``(slab_hist - g) mod 8`` is 1, 2 or 3 and
   ``reads_done[g-1]`` holds when ``(slab_reads - g) mod 8`` is 0 to 3. In
   the pipeline model the distance ``slab_hist - g`` at a fetch stays in 0 to
   2 (2 is reached) and ``slab_reads - g`` at a write-back in -1 to 2, as
   probe assertions in a copy of the model showed, so the compares keep a
   margin of one slab.
8. A DMA engine holds a bank region from its first to its last access of
   that bank in a slab, and no other port may use the region meanwhile.

6. Findings
===========

6.1 History ready during a spill
--------------------------------

With the fill gate of the specification alone, ``hist_ready[f]`` can be set
while the spill of slab f-2 still reads region H(f) = W(f-2). At a change to
a smaller slab, the fill of f needs the spill of f-2 only up to slot
N(f)/8 - 1 of each bank. The lanes then send window reads to a region whose
SRAMs the spill engine is still reading, and neither access can wait: the
crossbar has a fixed round trip and a spill read a fixed ``SPILL_LATENCY``.
The data stays correct, but two accesses meet on one single-port region in
one cycle. In the full block, a volume of NX = 32, NY = 16 followed by one of
NX = 8, NY = 1 and NS >= 2 makes the history of the second slab ready after
about 32 spill beats, while the spill of the first volume's last slab runs
for about 2,000 more cycles.

The model found it in 48 steps: volume 0 of 4 bricks and one slab, then
volume 1 of 2 bricks and two slabs, with a looping DMA. Once the spill of
slab 0 had read bricks 0 and 1, slab 2 was filled and made ready, and lane 0
read H(2) in bank 0 before the spill had read brick 2 in that bank. With
decision 1 the model passes, in free and loop mode and for one-slab volumes.
The added wait costs nothing while the slab size is unchanged, because the
fill of the last brick of f already waits for the spill of the last brick of
f-2.

Bench case: volume A with NX = 32, NY = 16, NS = 1, then volume B with
NX = 8, NY = 1, NS = 3, with the DMA sending fill as soon as it is allowed
and again with a looping DMA. The bench asserts that no bank is given a
crossbar read and a DMA command on one region in one cycle, and checks the
outputs and the spill against the reference model.

6.2 Barrier counts per lane
---------------------------

One lane can pulse ``slab_rd_done`` or ``slab_wr_done`` for slab s+1 before
another lane pulses for slab s. A single counter of all pulses that declares
slab s done after 8(s+1) pulses is therefore wrong. In the model (two lanes,
so two pulses a slab) lane 0 finished the windows of slabs 0 and 1 while the
crossbar read of lane 1 for slab 0 was still waiting at bank 0, the shared
count declared ``reads_done[0]``, and lane 0 wrote its result of slab 1 into
H(0) over that pending read (23 steps).

Bench case: NX = 8, NY = 1 and NS = 8, so that every lane has one brick a
slab, with random back-pressure on ``filt_`` and random gaps on ``vol_``.
The bench asserts that no result write of slab s+1 reaches a bank region
before the last crossbar read of slab s from that region.

6.3 Geometry held per volume
----------------------------

With one-slab volumes the fill engine latches the geometry of a volume while
older volumes are still being processed or spilled, so the top holds the
geometry of up to four volumes at once. A probe assertion in a copy of the
message model found four in 43 steps: volume 0 of 4 bricks, then three
volumes of 2 bricks, all of one slab. Once the spill of slab 0 had read
bricks 0 and 1, the fill of slab 2 was complete and volume 3 was latched,
while the spill engine still needed the geometry of volume 0 for bricks 2
and 3. By the fill gate a fifth volume cannot be latched before the spill of
the oldest ends, and without a change to a smaller slab only three are live.
These two bounds were not probed.

Bench case: four one-slab volumes with NX = 32, NY = 16, then NX = 8,
NY = 1, then NX = 16, NY = 4, then NX = 8, NY = 2, with a fast DMA, checked
against the reference model.

6.4 Looping DMA with a bounded buffer
-------------------------------------

A DMA that loops spill back to fill and holds a spill beat until it can
send the matching fill beat needs a buffer of about (NS - 2) N bricks. The
fill of slab 0 of volume v+1 waits for the spill of slab NS-2 of volume v,
which leaves after the spill of slabs 0 to NS-3. A smaller buffer
deadlocks. The message model does not contain such a DMA, and this case is
reasoned from the fill gate only.

7. Fault checks
===============

Each property was seen to fail. A known fault was planted in a copy of a
model in ``build/model``, the model was run, and the fault was removed
again. The faults and the first error each one reported are listed below.

======================================  ============  ===============================================  =====
Fault planted                           Model         Error reported                                   Steps
======================================  ============  ===============================================  =====
per-word fill gate removed              vpf_protocol  history read returned another slab               14
bank reads its newest history region    vpf_protocol  history read returned another slab               12
result write without ``reads_done``     vpf_protocol  result write into a region with history reads    23
                                                      pending
spill without ``results_done``          vpf_protocol  spill read of a word never written               3
``hist_ready`` without the spill wait   vpf_protocol  history read from a region being spilled         48
single shared pulse counter             vpf_protocol  result write into a region with history reads    23
                                                      pending
output taken from the newest lane       vpf_protocol  output out of brick order                        12
spill waits for the next fill           vpf_protocol  deadlock                                         19
2-bit slab tags                         vpf_pipeline  3-bit slab_reads compare aliased                 12
window freed at SAD start               vpf_pipeline  SAD window does not hold its own brick           7
write-back without ``reads_done``       vpf_pipeline  result written before reads_done of the          13
                                                      previous slab
write-back and output wait in a cycle   vpf_pipeline  liveness property violated                       12
======================================  ============  ===============================================  =====

Without the fill gate, the fill of slab 3 overwrote the history of slab 0 in
bank 0 before lane 0 had read it. At three slabs the same fault was reported
as a word refilled before it was spilled, when the fill of slab 2 reached
W(0) ahead of the spill of slab 0.

The counterexample of the region field is the case of the crossbar bench
with two lanes on different slabs at one bank. That of the fill gate becomes
a bench case with a DMA that sends fill as fast as it is taken while
``spill_tready`` is held low for long periods. The spill-wait fault is the
finding of section 6.1, and the shared counter that of section 6.2. The
other faults are covered by the ordinary bench cases of output and spill
order and of a looping DMA with NS = 1.
