.. ---------------------------------------------------------------------------
.. release_1_0.rst : make signoff of release 1.0, commit d47add6
.. ---------------------------------------------------------------------------

Release 1.0: Whole Sign-off Run of Commit d47add6
=================================================

``make signoff`` ran once from a clean clone of commit ``d47add6``, placed
beside the locked limits, with an empty build folder. It rebuilt both
levels from synthesis to GDS and views, ran the sign-off command on each
level in one build, then the project's own checks. The partition's
sign-off ran beside the top's layout, and the top's sign-off started when
both had ended, so that one sign-off ran at a time. The run took 4 h 56 min
(02:46 to 07:42 UTC).

1. Steps
--------

The table gives each step of the run as the step runner reported it.

================  ======================  ========  =====================================
Step              Result                  Time (s)  Figures
================  ======================  ========  =====================================
lane-backend      pass                    443       partition routed, GDS and views
fourstate         pass                    24        no control output unknown after reset
xbar              pass                    277       7 cycles between the partition ports
                                                    for all 64 lane-bank pairs
signoff-lane      pass                    4,648     ``SIGNOFF PASS vpf_lane``, 28 passed
top-backend       pass                    4,651     flow: -5.4 ps at SS, +12.2 ps hold at
                                                    FF, 480 router markers
flat_timing       fail, listed miss       345       -11.4 ps at func SS on 15 ends
measure-lane      fail                    1,179     idle partition with its clock running
                                                    37.08% (limit 15%), scan and SLVT pass
measure-top       fail                    1,889     the block's workload simulation ran
                                                    out of its 1,800 s
signoff-top       fail                    12,415    ``SIGNOFF FAIL vpf_top``, 23 passed
================  ======================  ========  =====================================

The summary line::

   listed misses: flat_timing
   failed steps: measure-lane measure-top signoff-top
   5 passed, 3 failed, 1 listed misses

2. Partition
------------

::

   SIGNOFF PASS vpf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.056903 hold_slack_ns=0.009326 ...

The partition is signed off at this commit. Its figures equal the earlier
whole run of ``3dea623`` (+56.9 ps setup at SS, +9.3 ps hold at FF), and
its rows of ``runs/signoff.csv`` came out unchanged.

3. Top
------

::

   SIGNOFF FAIL vpf_top (not signed off): 23 passed; failed: levels, record; open: routing, drc, lvs, slack, electrical

levels and record failed only on their pending rows: the partition's PASS
was judged in the same build (``build/signoff/vpf_lane/report.json says
PASS``), and the run wrote the top's 16 figures into ``runs/signoff.csv``.
Both rows are removed. The open checks:

==========  ===========================================================
Check       Report
==========  ===========================================================
slack       -23.0 ps at func SS, ``u_lane4/hspill_data[185]`` to
            ``u_dma.column_data_q[697]``, 28 of 32,916 ends, 163.9 ps
            in all; hold and every other mode and corner met
electrical  1,910 pins over the 0.32 ns slew limit at SS (1,815 TT,
            1,750 FF), worst ``rebuffer56125/A`` at 1.014 ns
lvs         7 shorts (``_016861_`` to ``net38361`` to ``net54113`` to
            ``net59995`` and 6 more)
drc         14 markers in 4 spacing rules that stock blocks do not
            break (M5.S.2 x6, M6.S.2 x4, V5 x2, V6 x2)
routing     25 of 29 items, 109 violations in the sampled tiles
==========  ===========================================================

Every marker of lvs, drc and routing lies at the corner of ``u_lane7``
beside the row channel (483 to 489 um, 330 to 343 um) or at the top of the
band, where the router's markers stand. The slew misses are the hops over
the lower row, and the slack miss is the sign-off extraction's, which the
ECO stage did not read (Top ECO on the Sign-off Extraction, section 1).

The top's layout differs from that of ``4659b70``, built from the same
inputs: 652 router markers after the route stage (722), 480 after the ECO
(543), -5.4 ps at SS in the flow (+0.4 ps). The detailed router stopped at
a time limit, so its result followed the machine's load. The flow now
bounds it by iterations (Top ECO on the Sign-off Extraction, section 3).

4. Own checks
-------------

Flat timing, written to ``runs/flat_timing.txt`` by this run::

   mode   corner setup_wns_ps   setup_tns_ps setup_ends  hold_wns_ps    hold_tns_ps  hold_ends    cells  result
   func   SS            -11.4         -105.7         15         30.4            0.0          0   677673  fail
   func   FF            217.3            0.0          0          9.2            0.0          0   677673  pass
   shift  SS            112.0            0.0          0         30.4            0.0          0   677673  pass
   shift  FF            569.9            0.0          0          9.2            0.0          0   677673  pass

measure-lane: scan shift of the partition's 5 chains and its SLVT share
(2.14% routed) passed. Its idle check failed, as it has since the first
measurement: the partition alone with its clock running draws 37.08% of its
workload's standard-cell power against 15%, and 0.21% with its clock
stopped. The limit applies to the block, whose idle partitions stand
behind the top's clock gates, so the row ``measure-lane`` is added to the
pending list.

measure-top: scan shift of all 33 top chains and the SLVT share (0% of the
top's own cells, 1.88% of the block) passed. The block's idle power did
not finish: its workload simulation, which takes 1,267 s alone, stopped at
its 1,800 s time-out while other runs shared its cores. The time-out is
now 3,600 s (commit ``2dcbb42``). measure-top was then run again alone in
the same build with a 3,600 s time-out; its result is in section 5.

5. Block idle power, run again
------------------------------

``make measure-top MEASURE_TOP_TIMEOUT=3600`` in the same build, alone on
its cores, passed all three of its parts::

   SCAN PASS 33 chains
   SLVT PASS build/vpf_top/final.v: 0 of 81945 own cells, 0.00% (limit 25%)
   block       238.7288   28.0079
   block idle, clock running  28.0079 mW   11.73% of workload
   IDLE PASS block idle with clock running at 11.73% of the workload (limit 15%), top and 8 partitions measured
   bank read clocks from -29.8 to +29.8 ps of the top's registers

The top's own cells draw 27.40 mW of the 28.01 mW idle (97.8%), and each
idle partition 0.076 mW behind its clock gate. This is a second run of the
step, not part of the make signoff run itself.

6. Not run
----------

``signoff run --release`` was not run at either level, since the top is
not signed off. Partition budgets (``make partition-budgets``) and the
hand-off views (``make handoff``) are not part of ``make signoff`` and were
not rebuilt from this run's layout.
