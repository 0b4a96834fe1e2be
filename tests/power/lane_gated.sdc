# ---------------------------------------------------------------------------
# lane_gated.sdc : partition constraints in the idle block
# ---------------------------------------------------------------------------
# Units are those of the ASAP7 Liberty: ps and fF.

# ===========================================================================
# Clocks
# ===========================================================================
# clk has no clock here. While the block is idle the top's gate holds it
# low, which the idle run shows, but the power analysis takes the pins of
# a defined clock at the clock's rate whatever the activity file says.
# Held constant on the port instead, clk stopped the analysis with a
# crash, so it is left undefined and its nets take their simulated
# activity.
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# ===========================================================================
# Mode and port environment
# ===========================================================================
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 60 [all_outputs]
