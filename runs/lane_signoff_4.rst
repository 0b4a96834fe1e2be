.. ---------------------------------------------------------------------------
.. lane_signoff_4.rst : fourth whole sign-off run of the partition
.. ---------------------------------------------------------------------------

Fourth Sign-off Run of the Lane Partition
=========================================

The partition was rebuilt from a clean clone of commit ``3dea623``, placed
beside the shared folder so that the locked limits were compared, with
``make signoff-lane`` (synthesis, layout to GDS, routed views and the
sign-off command, 8 threads). It is the layout of the renamed RTL of
commit ``c2a519d`` (record Partition Register Comparison).

1. First run
------------

The first whole run passed every check but record::

   PASS  rtl          7 of 7 items passed, 1227 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN vpf_lane (not signed off): 28 passed; open: record

The project kept no ``runs/signoff.csv``. Its pending row was dropped and
the command was run again, whole, on the same build with ``--record``,
which writes the run's main figures to that file.

2. Recording run
----------------

The second run, on commit ``3dea623`` and the same build, ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 2001 s
   PASS  slack        36 of 36 items passed, 1112 s
   PASS  mutants      2 of 2 items passed, 3475 s
   PASS  ir           2 of 2 items passed, 3830 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vpf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are given below.

==========================  =============================================
Figure                      Value
==========================  =============================================
Setup slack, func SS        +56.9 ps (shift SS +133.9 ps)
Hold slack, func FF         +9.3 ps (func SS +31.4 ps)
Clock skew                  24.0 ps
Static IR drop              0.44% (limit 1.0%)
Power, workload at TT       71.77 mW, of which 60.63 mW in the SRAMs
Utilization                 59.8% of 35,424 um2
Mutants                     100% of all, 95% of control
Brick interval              43.25 cycles at 16 difference columns
==========================  =============================================

The rtl comparison again rests 26 of 60,913 compare points (the SAD adder
groups) on 20,000 random cycles rather than a proof, as the command notes.
The bench of this run is that of commit ``3dea623``. The reset checks
added afterwards (Volume Persistence Filter Specification, section 12.2)
run on the same top-level bench, so their misses in the top's ring node
also stand against this partition's bench check until they are closed.
