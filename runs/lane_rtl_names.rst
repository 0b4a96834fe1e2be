.. ---------------------------------------------------------------------------
.. lane_rtl_names.rst : partition register comparison after renaming
.. ---------------------------------------------------------------------------

Partition Register Comparison
=============================

The whole sign-off run of the partition (record Third Sign-off Run of the
Lane Partition) left its register comparison open::

   fail registers: 56 of 19787 registers' next states differ from the RTL:
        u_bank.local_stage_valid[2], u_blend.stage2_backward[0][2], ...
   note: 20 registers of the RTL have no partner: u_bank.local_stage_data[19], ...
   note: 29 registers of the final netlist have no partner: u_bank.local_stage_data[1][10], ...

1. Cause
--------

No register bit was constant, duplicated or unread. Two arrays were named
differently by the RTL front end and by synthesis:

- The bank's local request stages, ``local_stage_valid`` and
  ``local_stage_data``, had an element 0 that only copied the fetch unit's
  registers. The front end flattened each array with element 0 at the top,
  so the fetch unit's flop also took the name of the bank's last stage,
  and the data stages became flat bits that matched no netlist register.
  Every register that reads them was then unmatched or differed.
- The blend's ``stage2_backward`` was declared from bit 2. The front end
  numbers such an array from bit 0, while synthesis kept the declared
  names, so names 2 to 9 stood for other bits and 10 and 11 had no
  partner. ``stage3_level`` follows from it.

2. Fix
------

Commit ``c2a519d`` makes both arrays hold registers only, numbered from 0,
with element 0 loaded from the fetch unit's outputs in the same cycle as
before. The twelve bench runs pass, and synthesis gives the same 49,582
cells, 19,801 registers and 17,218.9 um2, with every renamed register
kept under its new name.

3. Result
---------

The partition was rebuilt from synthesis to GDS and views on that commit
(0 router markers; the flow's own figures +34.2 ps setup at SS and +7.6 ps
hold at FF), and the sign-off command was run on it with
``--only rtl,equiv`` alone::

   PASS  equiv        6 of 6 items passed, 53 s
   FAIL  rtl          7 of 8 items passed, 557 s
         fail pending/*: nothing fails under the pending row vpf_lane:rtl: remove the row
         note: not a full proof: 26 of 60913 compare points rest on 20000 random cycles
               (u_sad.group_q[0][10], u_sad.group_q[0][11], u_sad.group_q[0][12] and 23 more)

A second run alone, ``--only slack,electrical,clocks``, on the same layout
gave the figures below (the worst slack of each report)::

   PASS  electrical   13 of 13 items passed, 667 s
   PASS  slack        36 of 36 items passed, 670 s
   PASS  clocks       16 of 16 items passed, 1607 s

   func SS setup +56.9 ps   hold +31.4 ps
   func TT setup +132.1 ps  hold +19.5 ps
   func FF setup +165.3 ps  hold +9.3 ps

Every register now has a partner and no next state differs, so the
pending row was removed. The 26 points that rest on random cycles are the
SAD engine's adder trees (``u_sad.group_q``), which synthesis restructures.
No whole sign-off run of the rebuilt partition has been made yet, and the
equivalence of the placed netlist with the RTL in CI still ended
undecided then. It was decided at commit ``159a416``, where an x in the
reference is taken as any value (23 s, equivalent).

==============================  =================  ==================================
Item                            Before, 2c5d1ce    After, c2a519d
==============================  =================  ==================================
Registers that differ           56                 0
RTL registers without partner   20                 0
Netlist registers without one   29                 0
Check verdict                   open, pending row  passes but for the stale pending row
==============================  =================  ==================================
