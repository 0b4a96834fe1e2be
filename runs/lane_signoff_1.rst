.. ---------------------------------------------------------------------------
.. lane_signoff_1.rst : first whole sign-off run of the lane partition
.. ---------------------------------------------------------------------------

First sign-off run of the lane
==============================

The lane of the record "First routed lane" (lane RTL ``51f9c4a``)
was given to ``signoff run signoff/vpf_lane.toml -j 6`` on five cores with
a time limit of 90 minutes. The run reached that limit and was stopped
before its last checks, so it gave no verdict. Five of the checks that it
had not reported (clocks, sdc, constrained, exceptions and routing) were
then run alone on the same layout with ``--only``, and section 5 gives
the checks of the second routed lane.

1. Results
----------

The table lists every check of the whole run with its outcome and figure.

=============  =========  ===================================================
Check          Outcome    Figure or cause
=============  =========  ===================================================
lock           pass       2 of 2
design         pass       14 of 14
size           pass       2 of 2
structure      pass       6 of 6
equiv          pass       6 of 6, compared with scan_en at 0
crossings      fail       1,777 crossings of the ring node without an entry
lvs            pass       7 of 7, the SRAM as a black box
placement      pass       4 of 4
bench          pass       16 of 16 runs, 99 s in all
grid           pass       7 of 7
coverage       pass       3 of 3
macros         pass       7 of 7
mutants        error      run rate16 fails on the RTL as Yosys reads it
parasitics     pass       3 of 3
electrical     fail       one pin 1.5 ps over the 320 ps slew limit at SS
corners        pass       11 of 11
slack          pass       36 of 36
power          error      the workload fails on the final netlist
ir             error      needs the workload's power
antenna        n/a        the kit has no antenna rules
rtl            not run    stopped at the time limit
gatesim        not run    stopped at the time limit
drc            not run    stopped at the time limit, 54 of 76 windows read
routing        fail       9 Metal Spacing markers on M4 at the SRAMs (alone)
clocks         pass       16 of 16 (alone)
sdc            pass       21 of 21 (alone)
constrained    pass       19 of 19 (alone)
exceptions     pass       3 of 3 (alone)
=============  =========  ===================================================

The worst slacks that the slack check read, with extracted parasitics, are
given below in picoseconds. The shift mode has the same hold figures.

======  ==========  ========
Corner  Setup       Hold
======  ==========  ========
SS      +60.8       +10.4
TT      +144.2      +9.0
FF      +175.4      +3.9
======  ==========  ========

The flow's own extraction read +47.8 ps of setup at SS and +4.6 ps of hold
at FF on the same layout.

2. Failures
-----------

The electrical check found one repair buffer whose input slew exceeds the
limit at SS in both modes:

::

   fail slew/func/SS: 1 pins over; worst load_slew23978/A 0.3215 ns (at most 0.32)

The global route's repair kept 10% of each slew limit in hand, and this
net came out 12% above its estimate once extracted. The margin is now 20%.

The crossings check lists the ring node's crossings between clk and
ring_clk (the request and acknowledge synchronizers, the core reset into
``u_core_running_sync`` and the held address and data), which the
configuration does not name yet:

::

   fail unlisted/func: 1777 crossings with no [[crossing]] entry: core_rst_n (clk) to
   u_ring.u_core_running_sync.stage1 (ring_clk), u_ring.core_ack (clk) to
   u_ring.u_ack_sync.stage1 (ring_clk), ...

No chain ends on a synchronizer's first stage, and the check reports no
fault of structure.

The mutants check could not start, because the rate16 run fails on the RTL
as Yosys reads it (``filt beat 0 (volume 0, brick 0, plane 0) mismatch``).
The power and IR checks need the workload run on the final netlist, which
failed from the second brick on (22,401 errors, the first at 176,296.5 ns,
``filt beat 4 (volume 0, brick 1, plane 0) mismatch``). The equivalence
check had proved that netlist equal to the synthesized one. The lane RTL
and the bench changed while the run went on (lane RTL ``d49ca57`` at
00:41), so these two failures may come from a bench that expects the newer
RTL; they were not diagnosed further.

The routing check, run alone, found the router's own nine markers and
nothing else: the wires have no open or short and lie inside the die.

::

   fail rules/Metal_Spacing/M4: 9 in routing/violations.txt: _019707_ and
   inst:u_bank.g_sram[8].u_sram.u_ram at 60.148 139.944 um, ...

3. Partial DRC
--------------

The drc check had finished 54 of its 76 windows when the run stopped. Its
reports were read by hand for the rules that the deck counts beyond a
stock block's. Five such rules were broken in those windows:

===========  =======  ========  ==================================================
Rule         Markers  Windows   Where
===========  =======  ========  ==================================================
GCUT.AUX.1   363      54        the abutment of some kit cells, e.g. OA331x1 and
                                OA332x1 side by side at (94.392, 196.133)
M5.W.5       16       6         short wire pieces, e.g. (86.256, 78.197)
M4.W.5       12       5         short wire pieces, e.g. (75.401, 70.992)
M2.A.1       6        4         small M2 areas, e.g. (38.614, 18.774)
M3.A.1       2        1         small M3 areas at (64.4, 58.5)
===========  =======  ========  ==================================================

The GCUT markers come from how cells abut and were not seen to depend on
the routing. The width and area markers lie on routed wires, which the
router's own check passed.

4. Checks not run
-----------------

The rtl, gatesim and drc checks had not reported when the time limit
stopped the run, and were not run again. The synthesized
netlist in the build folder was also rebuilt from newer RTL 22 minutes into
the run; equiv and size had finished before that and read the netlist of
this layout.

5. Second routed lane
---------------------

The lane of the record "Second routed lane" (RTL ``019870e``, SRAM rows
apart) was checked with ``--only routing`` and ``--only electrical,slack``.
Routing passed every rule. The only failure was the pending row for the
routing check, under which nothing fails any longer. Slack passed 36 of 36
items (setup +27.3 ps, hold +6.9 ps). Electrical failed on 25 pins at SS:

::

   fail slew/func/SS: 25 pins over; worst load_slew24764/A 0.4153 ns (at most 0.32),
   u_in_buf.g_entry[0].g_plane[0].u_gate.u_icg/SE 0.4079 ns (at most 0.32)

All of them lie on one leaf of the scan enable tree. The repair steps,
which were allowed to buffer nets held by case analysis, had merged
loads from 29 to 100 um in x into that leaf, sized its buffer down to
BUFx2 and added a repair buffer on it. The flow's own report did not show
these pins. The enable tree is now kept as built and repair no longer
buffers nets held by case analysis.
