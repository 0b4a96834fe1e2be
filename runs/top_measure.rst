.. ---------------------------------------------------------------------------
.. top_measure.rst : scan shift, SLVT share and idle power of the top
.. ---------------------------------------------------------------------------

Measurements of the Routed Top
==============================

``make scan-shift-top slvt-top`` was run on the routed top of commit
``10e0e37`` (``build/vpf_top/final.v`` and ``final.spef``) with the routed
partition of commit ``2c5d1ce``, with the runs on bad inputs on the same
files. The idle power ratio was measured again with every partition from
its own netlist, at commit ``2b275ff`` (section 2). The results are given
below.

================  =====================================================  ======
Check             Result                                                 Limit
================  =====================================================  ======
Scan shift        all 33 chains pass, 65 bits compared on each           every
                  chain
SLVT share, top   0 of 39,484 own cells after synthesis, 0 of 80,461     25%
                  routed; 1.13% of the whole block
Idle power ratio  11.51%, top and eight partitions measured              15%
================  =====================================================  ======

1. Scan shift
-------------

Each ``clk`` chain runs through 212 or 213 top flops, one partition chain
of 4,930 or 4,931 flops and 212 or 213 top flops again, 5,355 to 5,357
flops in all. The ``ring_clk`` chain runs through 162 top flops and 78 in
each partition from ``u_lane0`` to ``u_lane7``, 786 flops. All 172,179
scan flops of the block lie on a chain, and the traced top segments match
the stitching stage's list. The simulation takes about 31 s.

2. Idle power
-------------

``make idle-power-block`` was run with the RTL, testbench and cases of
commit ``2b275ff``, taken by ``make measure-snapshot``. The partition
netlist and SPEF are the routed ones of the renamed RTL of commit
``c2a519d`` (``build/vpf_lane/final.v`` and ``final.spef``), whose function
is that of ``2b275ff``. The top's netlist and SPEF are the routed ones of
commit ``10e0e37`` (``build/vpf_top/final.v`` and ``final.spef``). The
top's RTL is unchanged since then, but its layout is that of the earlier
floorplan.

One workload simulation held the top's netlist and all eight partitions as
their routed netlist. It ran from reset to vol beat 10240 and gave
``WINDOW PASS``, with 10,128 filtered and 8,192 spilled beats checked and
no error. Its activity was taken from vol beat 2048 to vol beat 10240
(71.233 to 82.305 us), whose times came from the full workload case with
RTL partitions (``BENCH PASS``, ``FIGURE brick_cycles 43.25``). The idle
simulation held the same netlists and received nothing after reset. Its
window of 10,000 cycles opens at 1 us, and no partition clock had an edge
in it, while ``clk`` had 10,000 and ``ring_clk`` 998. The activity of each
instance was split out of both runs. The top's own cells and each
partition were then analysed alone at TT with their own SPEF, and every
pin of each was annotated (284,516 at the top, 303,123 in each
partition). No part is scaled from another.

Standard-cell power at TT is given below in mW.

============  ========  ======
Part          Workload  Idle
============  ========  ======
Top           63.395    27.182
``u_lane0``   22.288    0.076
``u_lane1``   22.310    0.076
``u_lane2``   22.259    0.076
``u_lane3``   22.163    0.076
``u_lane4``   22.211    0.076
``u_lane5``   22.252    0.076
``u_lane6``   22.284    0.076
``u_lane7``   22.283    0.076
Block         241.445   27.788
============  ========  ======

The report ends as follows:

::

   block idle, clock running  27.7881 mW   11.51% of workload
   share of the top's own cells in the block's idle power: 97.8%
   IDLE PASS block idle with clock running at 11.51% of the workload (limit 15%), top and 8 partitions measured

The figure is with the partition clock gates as built in the routed top.
They close after ``IDLE_HOLD`` cycles, so each idle partition draws its
leakage alone (0.076 mW), and 97.8% of the block's idle power is the top's
own cells on the ungated clock. The earlier estimate from ``u_lane0``
alone gave 11.60%. The eight partitions differ by at most 0.15 mW in the
workload, because they serve the same traffic shifted by the home bank.
The SRAM macros draw 33.88 mW in each partition under the workload and
1.55 mW idle, outside the limit. The simulations have no delays, so
glitch power is left out.

The gated branches end at the partition clock pins well ahead of the top's
registers, and the partitions' own trees take up most of that lead. The
table below gives, at SS, the arrival at each partition's ``clk`` pin from
the routed top's clock report (``build/vpf_top/finish_arrivals.txt``)
against the mean of the top's 13,611 ``clk`` registers (607.7 ps, from
597.3 to 617.6 ps). The bank read column adds the routed partition's own
arrival from ``clk`` to its 12 SRAM clock pins (296.2 to 313.8 ps, from
``build/vpf_lane/finish/arrivals.txt``).

===========  ===========  =================  ===================
Partition    ``clk`` pin  From the top's     Bank read clocks
             (ps)         registers (ps)     from the top's (ps)
===========  ===========  =================  ===================
``u_lane0``  329.9        -277.8             +18.4 to +36.0
``u_lane1``  314.4        -293.3             +2.9 to +20.5
``u_lane2``  247.3        -360.4             -64.2 to -46.6
``u_lane3``  282.8        -324.9             -28.7 to -11.1
``u_lane4``  253.6        -354.1             -57.9 to -40.3
``u_lane5``  267.4        -340.3             -44.1 to -26.5
``u_lane6``  336.6        -271.1             +25.1 to +42.7
``u_lane7``  306.0        -301.7             -5.5 to +12.1
===========  ===========  =================  ===================

At SS the bank read clocks lie from -64.2 to +42.7 ps of the top's
registers, a spread of 107 ps, and at FF from -23.6 to +30.8 ps. Five
partitions fall outside the specification's 30 ps at SS. The two reports
come from different partition builds, because the top was routed against
an earlier partition view, so the bank read column is an estimate. The
gap is taken from the mean of all top registers, not only those on
partition paths, and the sign-off command's skew check at port registers
was not run here.

The runs took the times below, on two CPUs.

=======================================  ============
Run                                      Time
=======================================  ============
workload, RTL partitions, whole case     about 20 s
workload, routed partitions, to window   1,030 s
idle, routed partitions                  29 s
split, pin activity and 18 TT analyses   46 min
``make idle-power-block``, in all        about 64 min
=======================================  ============

Each TT analysis of a partition took about 5 minutes, two at a time.

3. Checks on bad inputs
-----------------------

Each check was seen to fail on a bad input, as listed below.

=======================================  ===============================================
Bad input                                Report
=======================================  ===============================================
cut link into a top flop                 ``SCAN FAIL chain 5: ... has a constant or open
                                         scan input, after 5144 flops from the output``
cut link between partitions              ``SCAN FAIL chain 32: u_lane4/scan_in[4] is open
                                         or constant``
top flop held out of shift               ``SCAN FAIL chain 13: ... errors 65 of 65``
every cell renamed to SLVT               ``SLVT FAIL ... 38696 of 39484 own cells, 98.00%``
workload and idle swapped                ``IDLE FAIL ... 861.95%``
partition clock gates held open          1,000 edges on every partition, ``IDLE FAIL``
block, workload and idle swapped         ``IDLE FAIL ... 868.88%``
block, ``u_lane0`` for every partition   ``IDLE ERROR u_lane1 workload reads ...
                                         lane0_workload, as u_lane0 workload does``
block, gates held open                   1,000 edges on every partition, ``IDLE FAIL``
=======================================  ===============================================

The three rows on the block come from ``make idle-power-block-selftest``
on the reports of section 2. Copies of ``u_lane0``'s reports in separate
folders, given for all eight partitions by hand, failed as well with
``IDLE ERROR u_lane1 has the workload figures of u_lane0``. That case is
not part of the target.

4. Not run
----------

- No routed top of the present floorplan was measured. The figures of
  section 2 rest on the earlier layout of the top.
- The idle power with the partition gates held open was not measured. The
  bad-input run with open gates only counts clock edges.
- The scan shift and SLVT rows of the first table were not run again at
  commit ``2b275ff``.

5. Routed top of the ECO stage
------------------------------

``make idle-power-block``, ``make scan-shift-top`` and ``make slvt-top``
ran again on the routed top of commit ``4659b70`` (obstructed floorplan,
ECO stage) with the partition of commit ``3dea623``::

   block       238.7173   28.0005
   block idle, clock running  28.0005 mW   11.73% of workload
   IDLE PASS block idle with clock running at 11.73% of the workload (limit 15%), top and 8 partitions measured

The top's own cells draw 27.39 of the 28.00 mW idle, 97.8%. At SS the
partitions' SRAM clocks, the bank reads behind the partition gates, lie
from -29.8 to +29.8 ps of the mean of the top's registers (``u_lane2`` and
``u_lane6`` at the ends), inside 30 ps, against -64.2 to +42.7 ps on the
earlier layout. At FF they lie from -6.2 to +32.6 ps, and ``u_lane5``'s
SRAM clocks are up to 2.6 ps outside 30 ps. All 33 top chains pass the scan shift simulation, and the
top's own cells hold no SLVT cell (1.88% of the block's cells, all in the
partitions).
