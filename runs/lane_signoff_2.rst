.. ---------------------------------------------------------------------------
.. lane_signoff_2.rst : second whole sign-off run of the lane partition
.. ---------------------------------------------------------------------------

Second Sign-off Run of the Lane
===============================

The routed partition of commit ``018d75e`` (aspect 2.0, 133.002 x
265.950 um, outputs sized for 60 fF, ring pins at the north end of the east
edge) was given to ``signoff run signoff/vpf_lane.toml -j 4`` on six cores.
The run was made from a clean checkout of that commit beside the working
tree, which has no lock folder next to it, so the lock check had nothing to
compare and reported N/A; the lock passes in CI. The run took 72 minutes
and ended ``SIGNOFF FAIL``, with every failure but one on a pending row
under which nothing failed any longer.

1. Results
----------

The table lists each check with its outcome and figure.

=============  =========  ===================================================
Check          Outcome    Figure or cause
=============  =========  ===================================================
size           pass       2 of 2, 49,570 cells after synthesis
structure      pass       6 of 6
design         pass       14 of 14
placement      pass       4 of 4
equiv          pass       6 of 6, compared with scan_en at 0
lvs            pass       7 of 7, the SRAM as a black box
grid           pass       7 of 7
crossings      pass       6 of 6
coverage       pass       3 of 3
macros         pass       7 of 7
bench          pass       16 of 16, brick_cycles 43.25
routing        pass       6 of 6
electrical     open       one pin over its slew limit (section 2)
parasitics     pass       3 of 3
slack          pass       36 of 36, setup +33.5 ps, hold +6.3 ps
corners        pass       11 of 11
power          pass       all items; 72.0 mW (the pending row failed)
ir             pass       all items (the pending row failed)
rtl            open       56 registers differ from the RTL (section 2)
exceptions     pass       3 of 3
clocks         pass       16 of 16
constrained    pass       19 of 19
sdc            pass       21 of 21
gatesim        pass       all items (the pending row failed)
drc            pass       all items on 76 of 378 windows (the pending row failed)
mutants        pass       all bars; one survivor (section 2)
record         open       no runs/signoff.csv yet
=============  =========  ===================================================

2. Misses
---------

The electrical check found one scan enable pin over its slew limit, in
both modes::

   fail slew/func/SS: 1 pins over; worst u_blend.u_table_gate.u_icg/SE 0.3696 ns (at most 0.32)

The pin is one of 24 loads of a BUFx4 leaf of the enable tree. The leaves
are now BUFx6f with at most 20 loads.

The rtl check paired the routed netlist's registers with the RTL's and
found 56 whose next state differs, among them
``u_bank.local_stage_valid[2]`` and ``u_blend.stage2_backward[0][2]`` to
``[3][9]``, and 20 RTL registers without a partner
(``u_bank.local_stage_data[9]`` to ``[19]``). The equivalence check of the
partition against the RTL has not reached a decision, so these registers
are not listed as retimed, and the check stays open.

The mutants check passed its bars. One mutant survived::

   survivor 93 (control): rtl/lane_out_buf.sv:223: u_out_buf.busy stuck at 0

The drc check ran the deck on 76 of the die's 378 windows and found no
marker beyond the 46,292 in the ten rules that stock blocks break too.
