.. ---------------------------------------------------------------------------
.. lane_signoff_3.rst : whole sign-off run of the routed lane of aspect 1.5
.. ---------------------------------------------------------------------------

Third Sign-off Run of the Lane
==============================

The routed partition of commit ``2c5d1ce`` (153.630 x 230.580 um, aspect
1.5, south pins three tracks apart, abstract with its boundary shapes kept,
scan enable leaves of BUFx6f) was given to
``signoff run signoff/vpf_lane.toml -j 4`` on six cores, from a clean
checkout of that commit. The checkout has no lock folder beside it, so the
lock check reported N/A; it passes in CI. The run took 78 minutes and
ended::

   SIGNOFF OPEN vpf_lane (not signed off): 25 passed; open: rtl, record;
   not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Every check but rtl and record passed. The figures that the run gave are
listed below.

=====================  ===================================================
Figure                 Value
=====================  ===================================================
Setup slack            +55.0 ps (worst of both modes, SS)
Hold slack             +3.4 ps (worst of both modes, FF)
Power (workload)       71.8 mW
Cells after synthesis  49,570
Cell area              12,652 um2 of a 35,424 um2 die
Wire                   693,780 um
Timed endpoints        82,498, of which 4,504 under 10 exceptions
Brick interval         43.25 cycles at 16 columns
=====================  ===================================================

The electrical check, which failed on one scan enable pin in the run
before (record Second Sign-off Run of the Lane), passes with the enable
tree's BUFx6f leaves. The mutants check passed its bars and left the same
survivor as before, ``u_out_buf.busy`` stuck at 0
(``rtl/lane_out_buf.sv:223``). The drc check ran on 76 of the die's
windows with no marker beyond the rules that stock blocks break. The rtl
check is unchanged: 56 registers whose next state differs from the RTL and
20 RTL registers without a partner, which stay open because the
equivalence check of the partition against the RTL has not decided. The
record check needs a whole run with every figure met before
``runs/signoff.csv`` can be written.
