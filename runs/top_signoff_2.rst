.. ---------------------------------------------------------------------------
.. top_signoff_2.rst : second whole sign-off run of the top
.. ---------------------------------------------------------------------------

Second Sign-off Run of the Top
==============================

The top was signed off whole from a clean clone of commit ``4659b70``,
placed beside the locked limits, with ``make signoff-top`` (10 threads). Its
build folder held the partition and top stages of the same commit, whose
content stamps matched, so make ran the sign-off command alone. The layout
is that of the record Top Detailed Route and ECO on the Obstructed
Floorplan.

1. Result
---------

The run ended as follows (first lines of the report)::

   PASS  structure    7 of 7 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 259 s
   PASS  rtl          6 of 6 items passed, 412 s
   PASS  gatesim      24 of 24 items passed, 719 s
   PASS  crossings    7 of 7 items passed, 951 s
   PASS  placement    4 of 4 items passed, 1614 s
   PASS  mutants      2 of 2 items passed, 1969 s
   PASS  power        4 of 4 items passed, 4779 s
   OPEN  electrical   7 of 13 items passed, 5189 s
   FAIL  parasitics   3 of 4 items passed, 5193 s
   PASS  corners      11 of 11 items passed, 5194 s
   OPEN  slack        41 of 42 items passed, 5195 s
   OPEN  lvs          6 of 7 items passed, 5927 s
   OPEN  drc          3 of 9 items passed, 7305 s
   PASS  grid         7 of 7 items passed, 7877 s
   PASS  clocks       16 of 16 items passed, 9556 s
   FAIL  ir           2 of 3 items passed, 10054 s
   OPEN  routing      4 of 28 items passed, 11896 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL vpf_top (not signed off): 21 passed; failed: ir, parasitics; open: routing, drc, lvs, slack, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

Against the first whole run (record Top First Sign-off Run, commit
``10e0e37``), structure, equiv, rtl and crossings now pass with the
present configuration, and gatesim, which did not build on the netlist of
the port buffers, passes 24 of 24. An earlier whole run of commit
``1bb5287`` was stopped after crossings, because its netlist still carried
the port names inside the port buffers (structure found 88 loops and 576
fighting drivers), which commit ``fa0b88d`` fixed.

2. Open checks
--------------

The table gives each open check against the first run.

===========  ==============================================  ==============================================
Check        First run, ``10e0e37``                          This run, ``4659b70``
===========  ==============================================  ==============================================
slack        -347.3 ps at func SS on 102 ends, -70.5 ps TT   -18.9 ps at func SS on 31 ends, TT met
electrical   2,112 slew pins at SS, worst 1.258 ns, 4 ports  1,917 slew pins at SS, worst 1.023 ns, every
             without a buffer                                port buffered
lvs          253 shorts, 1 open                              19 shorts, no open
drc          M4.S.2 x410, M5.S.2 x96, M6.S.2 x44 and more    31 markers in 6 rules (M4.S.2 x10, M6.S.2 x8,
                                                             M5.S.2 x6, V4 x5, V5 x1, V6 x1), 778 windows
parasitics   1 net without parasitics (the open net)         every net has them; the check fails only on
                                                             its stale pending row, now removed
ir           6.78% VDD, 9.55% VSS                            1.41% VDD, 1.84% VSS, passes (section 3)
routing      39 of 42 rule items fail, 1 open net            24 of 28 rule items fail, 185 violations in
                                                             the sampled tiles
levels       the partition's run was open                    no run of the partition's own judged the GDS
                                                             of this build
===========  ==============================================  ==============================================

The run took 198 minutes. ir and parasitics failed only on their pending
rows from the earlier floorplan, which nothing fails under now, and both
rows are removed. levels is open because the partition's pass was judged
in another build. The slew misses are the hops of about 240 um between the row channel and
the band over the lower row, where no cell can stand (record Top Detailed
Route and ECO, section 2). The sign-off timer puts the worst setup path
(``u_lane4/res_data[77]`` to ``u_out.column_data_q[461]``) at -18.9 ps,
where the flow's own extraction gave +0.4 ps. The LVS shorts and DRC
markers lie where the router's markers lie, at the corner of ``u_lane7``
beside the row channel (x = 482 to 485 um, y = 330 to 333 um) and at the
top of the band.

3. Static drop
--------------

The drop analysis of VDD (the M7 straps every 10.8 um) found the lowest
cell supply at 0.690145 V against 0.7 V, a drop of 9.9 mV or 1.41%, at
``load_slew42352`` (317.5, 71.8) um, beside the funnel below the channel
between ``u_lane1`` and ``u_lane7``. The top's share of the limit is 2.0%.
The VSS analysis found its worst rail at 12.9 mV, 1.84%, at an end cap of
the row channel at (154.2, 331.3) um, beside the corner of ``u_lane0``. The
ir check passes both supplies and failed only on its pending row from the
earlier floorplan, which is removed. The straps every 10.8 um thus took
the top from 6.78% and 9.55% to 1.41% and 1.84%.
