.. ---------------------------------------------------------------------------
.. top_measure.rst : scan shift, SLVT share and idle power of the top
.. ---------------------------------------------------------------------------

Measurements of the Routed Top
==============================

``make measure-top`` was run on the routed top of commit ``10e0e37``
(``build/vpf_top/final.v`` and ``final.spef``) with the routed partition of
commit ``2c5d1ce``, and ``make measure-top-selftest`` on the same files.
The results are given below.

================  =====================================================  ======
Check             Result                                                 Limit
================  =====================================================  ======
Scan shift        all 33 chains pass, 65 bits compared on each           every
                  chain
SLVT share, top   0 of 39,484 own cells after synthesis, 0 of 80,461     25%
                  routed; 1.13% of the whole block
Idle power ratio  11.60% (estimate, see below)                           15%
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

Standard-cell power at TT, with the routed parasitics, is given below in
mW.

======================================  ========  ======
Part                                    Workload  Idle
======================================  ========  ======
Top's own cells (measured)              63.43     27.40
``u_lane0`` (measured)                  22.25     0.076
Block, top and 8 x ``u_lane0``          241.41    28.01
======================================  ========  ======

The workload run takes the top netlist with the other seven partitions as
RTL through the whole workload case (``BENCH PASS``) and gives the window
of input beats 2048 to 10240. A second run, with ``u_lane0`` as its routed
netlist, records the activity of that window. The idle run waits until the
top's partition gates have closed and then measures 10,000 cycles, in
which no partition clock has an edge. The seven other partitions are taken
as equal to ``u_lane0`` in both cases, so the block's figure is an
estimate. The top's own cells are 97.8% of the idle power: its 13,700
flops stand on the ungated clock, and the top alone idles at 43% of its
own workload figure. The limit is met through the partition gates, with
3.4 points to spare. The simulations have no delays, so glitch power is
left out.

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
=======================================  ===============================================
