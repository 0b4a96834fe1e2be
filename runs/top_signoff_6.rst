.. ---------------------------------------------------------------------------
.. top_signoff_6.rst : ring node mend, new layout and its sign-off runs
.. ---------------------------------------------------------------------------

Sixth Sign-off Run of the Top: Ring Frames at the Reset Release
===============================================================

A ring request whose header reached ``ring_din`` at the third ``ring_clk``
edge after ``ring_rst_n`` rose left its data word alone at ``ring_dout``.
Commit ``268aee9`` mends the top ring node, so both levels were laid out
again and signed off on 26 December 2026, in one build on an empty build
folder: the partition's back end, the top's back end, the top's sign-off
(``make signoff-top``, 10 threads), then the partition's
(``make signoff-lane``). The two sign-off runs were started by hand in
that order, not by ``make signoff``, which runs the partition's first.

1. Fault and mend
-----------------

The new part of the reset_ring run sends a read with its header at the
first, second, third or fourth ``ring_clk`` edge after a ring reset of 8
cycles, to lane 4, to the top node and to the unused node 12, each with a
data word that decodes as a request. On the RTL before the mend it failed
at the third edge for all three, and at no other::

   ERROR 110590.0 ns: ring frame b888 has no data word
   ERROR 111572.4 ns: lane frame 94ff b888 with its header at ring_clk edge 3 after a ring reset:
         ring_dout gave b888 at edge 24, expected nothing or d4ff 0000 within 64 cycles
   BENCH FAIL: 6 errors

The top node's pin valid, node valid and frame-phase flops were all held
by the distributed ring reset, so the first word sampled after the
release was always decoded as a header. The pin valid flop now samples
``ring_din_valid`` through the reset, a frame-phase flop without reset
follows it, and the node valid flop takes a data word only behind a header
that it took. Headers at the first two edges are now lost whole, and
headers at the third and fourth edges are served. All twelve bench runs
and the ``top_ring``, ``ring_chain`` and ``top_reset`` unit benches pass.
The lane nodes were left as they are, since each leaves reset one
``ring_clk`` cycle after the top node and before any word that the top
node forwards can reach it.

2. Layout
---------

The partition's RTL did not change, and its back end gave the same
figures as the routed partition of ``c2a519d`` (+34.2 ps setup at SS,
+7.6 ps hold at FF, no router marker). The top synthesized to 39,801
cells, and its back end ended as given below.

==========  ==========  ==========  ==========  ==============
Stage       WNS (ps)    TNS (ps)    Hold (ps)   Area (um2)
==========  ==========  ==========  ==========  ==============
place       -557.6      -6,359.0    -8.5        294,816.2
repair      +11.1       0.0         +10.0       295,725.2
finish      +20.8       0.0         +12.4       296,477.3
==========  ==========  ==========  ==========  ==============

Global route overflowed 5 gcells after its repair, and the router ended
with no marker after the route stage and after the ECO rounds.

3. Top sign-off
---------------

The run took 2 h 54 min. Its report gave the lines below::

   PASS  lvs          7 of 7 items passed, 3558 s
   PASS  grid         7 of 7 items passed, 4025 s
   PASS  drc          3 of 3 items passed, 4291 s
   PASS  power        4 of 4 items passed, 4533 s
   OPEN  electrical   7 of 13 items passed, 4816 s
   fail slew/func/SS: 2581 pins over; worst hop_lower_3619/A 0.7391 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 4817 s
   PASS  clocks       16 of 16 items passed, 6533 s
   PASS  ir           2 of 2 items passed, 6850 s
   PASS  routing      6 of 6 items passed, 10392 s
   FAIL  levels       0 of 1 items passed, 0 s
   fail vpf_lane: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL vpf_top (not signed off): 27 passed; failed: levels; open: electrical

The electrical check is open on its slew items alone, under the pending
row that now names only them. Capacitance and port buffers pass at every
corner. The levels check failed because the partition's own sign-off had
not yet run in this build. For the same reason the power check took no
power for the partitions, so its 45.9 mW and the ir figures (0.96% VDD,
1.00% VSS) leave the partitions' draw out and are not comparable with
the 1.54% and 1.50% of ``910cb09``. Section 5 gives the run that follows.
The run wrote its figures into ``runs/signoff.csv``, which was restored
afterwards to those of the last whole ``make signoff``, since its power
figure left the partitions out.

The table compares the run with that of ``910cb09``.

===========  =========================================  =========================================
Check        ``910cb09``                                This run, ``268aee9``
===========  =========================================  =========================================
slack        +23.0 ps setup SS, +13.0 ps hold FF        +15.6 ps setup SS (``filt_tready`` to
                                                        ``u_out.out_valid_q``), +12.3 ps hold FF
electrical   2,663 slew pins at SS, worst 0.779 ns      2,581 slew pins at SS, worst 0.739 ns
drc          no judged marker on 778 windows            no judged marker on 778 windows
routing      no judged marker, no open, no short        0 violations, 0 opens, 0 shorts
clocks       passed                                     passed, port registers within 10.7 ps
===========  =========================================  =========================================

4. Beside the run
-----------------

Flat timing fails in ``func`` at SS by 7.2 ps on one end, ``filt_tready``
to ``u_out.out_valid_q``, and passes the other three sessions
(``runs/flat_timing.txt``). The top's sign-off times the same path at
+15.6 ps. The flat run evaluates the top's port delays at the mean clock
arrival of every register of the block, 702.3 ps at SS with the
partitions' registers, where the top alone sees only its own registers
(mean 632.9 ps). The port register is clocked at 583.8 ps, and three hold
buffers on the path add 124 ps. On ``910cb09`` the same run passed at
+23.1 ps.

The partition budgets were written again from this finished top. Fifteen
of 39 groups need more than the partition's own port delays, and the
routed partition misses the ``func`` budget of ``hfill_data`` by 45.0 ps
(+21.2 ps against the budgets of ``910cb09``)::

   partition budget slack func: WNS -45.0 ps
   partition budget slack shift: WNS 112.0 ps
   BUDGET SLACK FAIL func: exit 1

A budget takes the latest arrival of any pin of a group, on any of the
eight partitions, with the weakest driver of any of them, and the
partition's slowest path from any pin of the group is timed against it.
In the flat run, where each pin meets its own path, the paths through
``hfill_data`` have +28.2 ps.

``make measure-top`` passed (33 chains, SLVT 0 of 84,886 own cells, idle
11.71% of the workload); the bank read clocks lie from +0.5 to +69.4 ps of
the top's registers at SS and from -4.4 to +69.1 ps at FF, estimates on
the typical SRAM view. The partition's scan shift (5 chains) and SLVT
share (2.14%) pass as steps of their own, and its idle power with the
clock running stays at 37.08%.

Before the partition's whole sign-off, a partial run of it (``--only
design,bench,coverage,mutants,gatesim``, 2 threads) passed its five checks
on the changed testbench and top RTL.

5. Partition sign-off and top rerun
-----------------------------------

``make signoff-lane`` (8 threads) started when the top's run had ended
and took 45 min::

   PASS  slack        36 of 36 items passed, 685 s
   PASS  routing      6 of 6 items passed, 1602 s
   PASS  drc          3 of 3 items passed, 2177 s
   PASS  gatesim      24 of 24 items passed, 2246 s
   PASS  mutants      2 of 2 items passed, 2375 s
   SIGNOFF PASS vpf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition is signed off in this build, with the figures of the
release (+56.9 ps setup at SS, +9.3 ps hold at FF, 71.8 mW on the
workload), and its rows of ``runs/signoff.csv`` came out unchanged.

The top's levels, power and ir checks were then run again on the same
layout (``signoff run --only levels,power,ir``, 14 threads, 28 min)::

   PASS  power        4 of 4 items passed, 665 s
   PASS  ir           2 of 2 items passed, 1669 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PARTIAL vpf_top (not signed off): 3 passed

Each partition now counts with the 71.77 mW of its own run, the block
draws 620.1 mW on the workload at TT (621.1 mW in the release), and the
static drop is 1.54% on VDD and 1.50% on VSS, as on ``910cb09``. With the
levels check passing, the only check of the top that the two runs leave
open is the electrical check's slew, which stands in its pending row. The
top is not signed off, since no single run judged every check and the
slew limit is missed.

6. Not run
----------

No whole ``make signoff`` ran, so no release is declared. The crossbar
bench on the layout's netlists (``make xbar-gates``) was not run.
