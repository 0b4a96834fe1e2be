.. ---------------------------------------------------------------------------
.. top_eco_extraction.rst : ECO repair on the sign-off extraction
.. ---------------------------------------------------------------------------

Top ECO on the Sign-off Extraction
==================================

The whole sign-off run of commit ``4659b70`` missed setup at SS by 18.9 ps
on 31 ends and found 1,917 pins over the slew limit, where the flow's own
report of the same layout gave +0.4 ps and 1,026 pins. This record finds
the cause, changes the ECO stage to repair on the extraction that sign-off
makes, and bounds the detailed router by iterations in place of time.

1. Cause
--------

The router's timer was given each extraction of the routed top of
``4659b70`` in turn, with the same netlist, constraints and views.

========================================  ===========  ==========  ===========
Parasitics read                           Setup SS     Hold FF     Slew pins
========================================  ===========  ==========  ===========
Router's extraction (``final.spef``)      +0.4 ps      +12.2 ps    1,026
The same, with the cut resistances of     +0.4 ps      +12.2 ps    1,026
the platform's RC table and one process
corner
Sign-off's SPEF of the same layout        -19.4 ps     +11.3 ps    1,917
OpenROAD's extraction of ``final.def``    -19.4 ps     +11.3 ps    1,917
========================================  ===========  ==========  ===========

The timer is not the cause, since it reproduces the sign-off figures from
sign-off's SPEF. The total resistance and capacitance of each net agree
between the two extractions (no net differs by more than 30% in
resistance, and the median ratio of capacitance is 1.03), but the RC
networks do not. On the net into ``_061397_/B1`` the router's network puts
more capacitance next to the driver, whose output edge reads 48.3 ps
there and 15.6 ps in sign-off's network, and the far end then reads the
faster of the two edges::

   router's SPEF   load_slew37713/Y  50.8 fF  48.3 ps  ->  _061397_/Y  177.4 ps
   sign-off SPEF   load_slew37713/Y  52.3 fF  15.6 ps  ->  _061397_/Y  249.8 ps

The ECO stage had repaired on the router's extraction, so it stopped
about 20 ps short of what sign-off measures, and it never saw 891 of the
pins over the slew limit.

2. Fix
------

OpenROAD's extractor, which sign-off runs, reads the DEF of the routed
top (``flow/top/extract.tcl``, with the cut resistances of the
platform's RC table) and its SPEF is the one the two ECO rounds and the
final reports read. The rounds became two stages, each on the extraction
of the database before it, and the final SPEF of the hand-off is this
extraction too. A trial of two rounds on the routed database of
``4659b70``, with a setup margin of 5 ps, gave:

==========================  ==========  ==========  ===========  ========
Step                        Setup SS    Hold FF     Slew pins    Markers
==========================  ==========  ==========  ===========  ========
Before                      -19.4 ps    +11.3 ps    1,917        543
Round 1, after reroute      -8.0 ps     +11.8 ps    1,881        602
Round 2, after reroute      +4.5 ps     +11.8 ps    1,858        557
==========================  ==========  ==========  ===========  ========

In the flow the first round also reroutes the nets of the route stage's
markers. With a margin of 5 ps in both rounds, its result on the same
route was -5.7 ps at SS on one end, +11.8 ps hold and 535 markers. The
reroute after each repair moved the worst end by about 10 ps, so the
second round now repairs setup with a margin of 20 ps and hold without
one, since seven hold buffers of earlier rounds stood on the failing
path (``u_lane4/res_data[40]`` into ``u_out.column_data_q[424]``).

Wider wires on the failing hops were tried too. A non-default rule of
twice the width on M5 to M7 for the 1,021 nets over the lower row that
broke the slew limit, routed again incrementally, took the router's pins
over the limit from 1,026 to 335 but left 65,323 markers, and was
dropped.

3. Run-to-run differences
-------------------------

The ``make signoff`` run of commit ``d47add6``, from a clean clone, built
the same top from the same inputs as ``4659b70`` and ended with 652
router markers after the route stage (722 before), 480 after the ECO
(543) and -5.4 ps at SS in the flow (+0.4 ps). The detailed router was
stopped by a time limit (3,000 s in the route stage, 1,800 s in the ECO),
so where it stopped followed the machine's load. Its violations stood
still from the second iteration on (41,364, 40,741 and 40,737 in
iterations 2 to 4 of the route stage, about 9,600 in iterations 2 to 5
of the first ECO round), so the route and both ECO rounds now stop after
the fourth iteration, and the final repair does the rest.

4. Results
----------

The top was built again from the repaired database of the inputs of
``4659b70`` (commit ``b2bc873``): the route stage with the iteration bound,
the two ECO rounds on OpenROAD's extraction, finish, the final extraction,
GDS and views, on 3 threads. The route stage's detailed router took 36
minutes to its fourth iteration and ended with 768 markers after its final
repair::

   [INFO DRT-0199]   Number of violations = 40741.
   [INFO CLP-0001] Windows of 8 pitches: 839 markers left; solved, without answer, given up: [5, 552, 17]
   [INFO DRT-0199]   Number of violations = 768.

=====================  ==================  ==================  ==================
Step                   Setup SS            Hold FF             Markers
=====================  ==================  ==================  ==================
Route stage, GR        -156.2 ps           +11.5 ps            768 (detailed)
ECO round 1, before    -55.6 ps            +2.5 ps             --
ECO round 1, after     -5.4 ps             +11.8 ps            536
ECO round 2, after     +10.8 ps            +11.8 ps            552
=====================  ==================  ==================  ==================

The figures after each round are those of the next extraction, which the
final reports and sign-off read. 1,854 pins stay over the slew limit, on
the hops over the lower row, which no repair can buffer. Flat timing of
this layout with the eight routed partitions (``make flat-timing``) gave
-0.5 ps at SS in the functional mode on one end, from ``spill_tready``
into ``u_dma.out_data_q[247]`` (-11.4 ps on 15 such ends before), and met
FF and the shift mode.

The sign-off command's slack and electrical checks were run on this
layout alone (``--only slack,electrical``, a clone of ``b2bc873``, not a
whole run)::

   FAIL  slack        42 of 43 items passed, 3034 s
           fail pending/*: nothing fails under the pending row vpf_top:slack: remove the row
   OPEN  electrical   7 of 13 items passed, 3031 s
           fail slew/func/SS: 1854 pins over; worst rebuffer56125/A 1.024 ns (at most 0.32), ...
   figures: period_ns=1 setup_slack_ns=0.0112 hold_slack_ns=0.011828

Setup at SS now passes by 11.2 ps in the sign-off timer, within 0.4 ps of
the flow's report, and hold at FF by 11.8 ps, so the pending row of the
slack check is removed. Its one failing item was that row.

==========================  ======================  ======================
Figure                      ``4659b70`` (sign-off)  ``b2bc873`` (sign-off)
==========================  ======================  ======================
Setup at SS, func           -18.9 ps, 31 ends       +11.2 ps
Hold at FF                  +11.3 ps                +11.8 ps
Pins over the slew limit    1,917 at SS             1,854 at SS
Router markers (flow)       543                     552
Flat timing, func SS        -9.1 ps, 14 ends        -0.5 ps, 1 end
==========================  ======================  ======================

Not run on this layout: the rest of the sign-off command (lvs, drc,
routing, ir, clocks and the others), the top's measurements and the
partition budgets. The slew misses remain, with their cause unchanged.
