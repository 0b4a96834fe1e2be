.. ---------------------------------------------------------------------------
.. lane_measure.rst : scan shift, SLVT share and idle power of the lane
.. ---------------------------------------------------------------------------

Measured targets of the routed lane
===================================

The routed lane was measured against the targets that the sign-off command
does not measure: a scan shift through every chain, the SLVT share and the
idle power ratio. The figures below are those of the routed netlist and
SPEF written at 01:36 UTC (``build/vpf_lane/final.v`` and ``final.spef``)
by the targets of ``tests/measure.mk``: ``make scan-shift-lane slvt
idle-power-lane``, with ``make measure-selftest`` for the runs on bad
inputs. The RTL, testbench and cases were those of commit ``9aa2faa``.
Section 3 also gives the first routed netlist (23:52 UTC, sources of commit
``9341c10``). Every run used 4 threads. The simulator ran every netlist
with the kit's cell models, their specify blocks off, and the kit's SRAM
model.

1. Scan shift
-------------

The chains were traced from the netlist, from each ``scan_out`` bit back
through buffers, inverters and scan flops to a ``scan_in`` bit. Each chain
was then shifted alone on its own clock with ``scan_en`` at 1, with
registers starting unknown, and 65 random bits were compared at
``scan_out`` after exactly the chain's length, with its parity. A known
output before the chain's length also fails the run. The 15,718 flops
behind the lane's 139 clock gates shift with the rest, so every gate was
transparent under ``scan_en``. All 19,801 scan flops lie on the five
chains. The run took 14 s.

The table gives the result of each chain.

=====  ===========  ============  ========  ======  =============  ======
Chain  Ports        Clock         Length    Parity  Bits compared  Result
=====  ===========  ============  ========  ======  =============  ======
0      ``[0]``      ``clk``       4,931     1       65             pass
1      ``[1]``      ``clk``       4,931     1       65             pass
2      ``[2]``      ``clk``       4,931     1       65             pass
3      ``[3]``      ``clk``       4,930     0       65             pass
4      ``[4]``      ``ring_clk``  78        0       65             pass
=====  ===========  ============  ========  ======  =============  ======

The lengths and parities equal those that the stitching stage wrote. The
first routed netlist passed too, with chains of 4,860, 4,860, 4,860, 4,859
and 75 flops. Two broken copies of the netlist were made by
``tests/scan/break_chain.py``, and both failed, as they must:

::

   SCAN FAIL chain 2: \u_ring.g_shadow[20].stored[13]$_DFF_P_ has a constant or open scan input, after 2466 flops from the output
   CHAIN 1 clock clk length 4931 parity 1 FAIL errors 65 of 65, first known output at edge -1, output x at edge 4931, expected 1 (bit 0)

The first copy has the scan input of the middle flop of chain 2 tied low,
which the trace finds. The second has the scan enable of the middle flop of
chain 1 tied low, which the trace cannot see. The simulation failed chain 1
alone and passed the other four.

2. SLVT share
-------------

Cells were counted by the flavour suffix of their names. Macros, taps,
fillers and decaps are not counted. The table gives the synthesized
netlist of 01:29 UTC and the routed one of 01:36 UTC.

======================  ========  =======  ======  ======  ========
Netlist                 RVT       LVT      SLVT    Total   SLVT (%)
======================  ========  =======  ======  ======  ========
synthesized (synth.v)   47,590    2,017    0       49,607  0.00
routed (final.v)        65,443    5,364    1,486   72,293  2.06
======================  ========  =======  ======  ======  ========

Both are within the specification's 25%. The routed DEF gives the same
counts as the routed netlist. The first routed netlist had 1,577 SLVT cells
of 70,883 (2.22%). A copy of the synthesized netlist with every RVT cell
renamed to SLVT failed at 95.9%.

3. Idle power
-------------

Workload activity came from the testbench's workload run (case
``workload``, two volumes of 32 x 16 x 3 bricks) with all eight lanes as
the routed netlist. The run gave BENCH PASS with every filtered and
spilled beat checked, and ``FIGURE brick_cycles 43.25``. It recorded every
port change of ``u_lane0``, and a lone routed lane replayed that record.
The replay gave all 69,354 recorded output values, none different, and its
activity was taken from vol beat 2048 to vol beat 10240 (71.233 to
82.305 us, 11,072 cycles in slabs 1 to 4, where the rate is steady). The
idle case ran the lane alone for 4,000 cycles after reset with every input
held and both clocks running. OpenROAD read the TT libraries, the routed
SPEF and the activity, which annotated all 298,716 pins in both cases.

The table gives the power in mW at TT. Standard cells are the sequential,
combinational and clock groups. The SRAMs are outside the limit.

==============  ===========  ===========  ==========
Group           Workload     Idle,        Idle,
                             clock runs   clock off
==============  ===========  ===========  ==========
Sequential      8.852        5.079
Combinational   8.059        0.027
Clock           3.615        3.146
Standard cells  20.526       8.252        0.042
Share           100%         40.2%        0.20%
SRAM macros     33.878       33.827
==============  ===========  ===========  ==========

The report ends as follows:

::

   standard cells, workload              20.5259 mW
   standard cells, idle, clock running    8.2522 mW   40.20% of workload
   standard cells, idle, clock stopped    0.0415 mW    0.20% of workload (leakage only)
   idle power by group: Sequential 62%, Clock 38%, Combinational 0%
   IDLE FAIL idle with clock running at 40.20% of the workload (limit 15%)

The first routed netlist gave nearly the same, as the next table shows.

=====================  ===========  ============  ===========  =======
Netlist                Workload     Idle, clock   Idle, clock  Ratio
                       (mW)         runs (mW)     off (mW)
=====================  ===========  ============  ===========  =======
23:52 UTC (9341c10)    20.477       7.901         0.037        38.6%
01:36 UTC (9aa2faa)    20.526       8.252         0.042        40.2%
=====================  ===========  ============  ===========  =======

The lane with its clock running and no input draws 40.2% of its workload
power, far over the specification's 15%. With its clock stopped it draws
leakage alone, 0.20%. The specification's limit speaks of the block with
its clock running and no input. In that state the top's gate stops each
partition's clock after ``IDLE_HOLD`` cycles, so the partition's share of
the block's idle power is the clock-off figure. The clock-running figure
holds only while that gate is open. The limit itself is judged at the top,
with the top's own ungated logic and the partitions stopped, which is not
yet measured.

Of the idle power with the clock running, 62% is the internal power of
flops on ungated clock branches and 38% is the clock tree: 1.12 mW inside
its buffers and gates and 2.02 mW on its wires and clock pins. Of the
lane's 19,801 flops, 15,718 sit behind its 139 clock gates and 4,083 on
ungated branches: 4,005 on ``clk`` (``u_bank`` 1,484, ``u_blend`` 883,
``u_sad`` 658, ``u_fetch`` 314, ``u_in_buf`` 238, ``u_out_buf`` 238,
``u_window`` 136, ``u_ring`` 23, ``u_select`` 23 and 8 port flops) and 78
on ``ring_clk``. The SRAM clocks also run while idle. Gating the ungated
flops would lower the lane's own idle figure, but only the top's gate
decides the block's.

The check was seen to fail on bad inputs: with the two cases swapped it
read 248.7% and failed, a record with one output bit flipped made the
replay fail, and reports with a third of the pins unannotated stopped it
with an error.

4. Not run
----------

- The top was not measured: its scan chains, SLVT share and idle power
  wait for its routed netlist. The targets take a netlist and a scope, and
  the idle case then needs the top's own driver.
- Only ``u_lane0`` was measured. The other lanes serve the same traffic
  pattern, shifted by the home bank.
- The scan shift and the replays are zero-delay simulations, so they check
  the connections and the shift order, not the shift timing, which the
  sign-off command checks in the ``shift`` mode.
- The SRAM model for power was changed at run time to hold its output while
  disabled, to start at zero and to keep its words on an unknown address,
  and registers started at zero. The SRAMs' power comes from their typical
  view alone, and it is outside the limit.
- The testbench's workload run with routed lanes needs ``scan_out`` held
  low by ``tests/power/lane_activity.sv``, because the chains end on
  datapath flops without reset and the testbench counts ``scan_out`` among
  its control outputs.
