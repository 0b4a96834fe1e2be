.. ---------------------------------------------------------------------------
.. lane_first_place.rst : first lane runs from synthesis to global placement
.. ---------------------------------------------------------------------------

First placement of the lane partition
=====================================

The partition was synthesized at SS with RVT and LVT cells and placed on the
planned floorplan: the twelve SRAMs in three columns of four, flush with the
north and west edges, the ports on the south and east edges, and the plain
flops swapped to scan flops before placement. Placement was timing-driven at
1.0 GHz in the functional mode, with 5% derates (10% on the SRAM), 30 ps of
setup uncertainty and ideal clocks. The results in section 3 come from
``make lane-place check-floorplan`` in an empty build folder on RTL commit
``51f9c4a``.

1. Outline
----------

The plan's outline of 122 x 245 um was drawn for about 25,000 cells. The
first synthesis of the lane RTL gave 72,173 cells and 19,227 um2 with the
macros, and the outline was resized to 140.508 x 280.800 um for that netlist.
The RTL then shrank to 48,713 cells, and the outline was resized again, with
the aspect kept at 2.0, from the following areas.

=========================================  ===========
Item                                       Area (um2)
=========================================  ===========
Standard cells after synthesis             8,792
Scan flops over plain flops (19,329)       1,409
Taps (2,648)                               77
SRAMs (12, LEF outline)                    8,427
Total                                      18,705
Core at 53%                                35,292
=========================================  ===========

The outline is 2,463 sites by 985 rows, 133.002 x 265.950 um (aspect 2.00,
35,372 um2), which the synthesis sets at 52.9%.

2. Pin channel
--------------

The first placement kept the 10 um channel between the two west SRAM columns
free of rows. The drivers of those eight SRAMs' inputs then stood 40 um and
more from their pins, and the worst path ran from ``u_bank.dma_valid_q``
through a buffer with 494 loads to ``wd_in`` of ``u_bank.g_sram[0]``:

::

   494  263.7   58.5   44.7  282.1 ^ wire11243/Y (BUFx24_ASAP7_75t_SL)
              1522.8  509.1  791.2 ^ _110319_/A2 (AO32x1_ASAP7_75t_R)
                            1111.0   data arrival time
                            -191.0   slack (VIOLATED)

A longer wire limit in repair only added 7,859 buffers and made it worse
(-268.7 ps). The channel's rows were then kept, so that the last stage of
the write data, address and enable logic stands next to the SRAM pins. The
tap cells land in the channel rows, and no cell lies within the 1 um halo.

===================  ==================  ===============
Pin channel          WNS (ps)            TNS (ps)
===================  ==================  ===============
No rows              -191.0              -10,792.6
Rows, placeable      0.0                 0.0
===================  ==================  ===============

Both rows are from the 72,173-cell netlist at 140.508 x 280.800 um.

3. Results
----------

The table gives the last run, on the 133.002 x 265.950 um outline.

======================================  ==========================
Figure                                  Value
======================================  ==========================
Cells after synthesis                   49,055
Registers (all scan flops after swap)   19,514
Clock gates                             139
Placed cells (taps and SRAMs aside)     55,858
SLVT cells                              1,298 (2.3%)
Utilization (cells, taps, macros)       54.6%
Worst setup slack, func, SS             +44.1 ps
TNS, func, SS                           0.0 ps
Worst hold slack, func, SS              -8.7 ps (no hold repair)
Synthesis, floorplan, scan, grid,       16, 4, 3, 3, 40 s
placement                               on 6 threads
======================================  ==========================

A run on RTL commit ``ffbf502`` (49,059 cells) gave +91.0 ps, so the slack
at placement moves by some tens of ps with small RTL changes.

The floorplan check (``scripts/check_floorplan.py``) passes on the placed
DEF. On a copy of that DEF with the first west SRAM turned to R0 and
``bin_valid`` moved to the west edge it failed as it should:

::

   FAIL sram orientation: column at 0.000 um is ['MY', 'R0'], expected MY
   FAIL pin sides: 1297 signal pins, 1 off their edge ['bin_valid']
   2 failed

The flow itself stopped on each of the four faults that it must catch, seen
once each on a trial copy: an SDC naming a missing port (``--no-guess``), an
SDC without output delays (``check_setup``), an SRAM moved onto its
neighbour (macro placement), and an SRAM grid left unjoined
(``check_power_grid``). ``tools/logs/lane_first_place.txt`` holds the lines.

``signoff run signoff/vpf_lane.toml --early`` on the placed DEF of commit
``4416bdf`` gave SIGNOFF PARTIAL with lock, placement (taps), exceptions,
constrained and sdc passed. Its note that ``lane_id`` was timed by the
crossing bound alone led to budgeting ``lane_id`` on ``ring_clk``.

4. Not done or not met
----------------------

- The equivalence check of the placed netlist against the RTL does not pass.
  The RTL writes 38 register bits that nothing needs, which synthesis
  removes: ``u_blend.stage5_low[*][3:0]``, ``stage5_high[*][17:16]``,
  ``stage2_backward[*][1:0]`` and ``u_bank.local_stage_data[1:2][2:0]``.
  Register by register the check stops at them, and the jobs that free the
  registers found no relation within their budget. The table gives the jobs
  tried, all on 6 threads.

  ============================================  =======================  ========
  Job                                           Result                   Time (s)
  ============================================  =======================  ========
  Registers paired                              undecided, unpaired      151
  Settled                                       undecided, no relation   1,150
  Replace                                       undecided, no relation   1,100
  Replace from the reset of both domains        undecided, budget        1,360
  As above, with the synthesized netlist hint   undecided, budget        1,250
  ============================================  =======================  ========

  Removing the unneeded bits from the RTL should let the paired job decide.
  The job was later decided by taking an x in the reference as any value,
  since the reference reads some arrays out of range: the placed partition
  of commit ``159a416`` is proven equal to its RTL in 23 s, and a netlist with
  one NAND2 turned into a NOR2 is found different.
- Clocks are ideal. Hold is not repaired, and the scan chains are not
  stitched at this stage, so the chain order is not checked.
- Timing is reported at SS only.
