# ---------------------------------------------------------------------------
# vpf_top_shift.sdc : top constraints, scan shift mode
# ---------------------------------------------------------------------------
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift holds the scan enable high: every flop shifts and every partition
# clock gate is transparent.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# Core clock ports
# ---------------------------------------------------------------------------
set core_clock [at_mean_arrival clk]

set core_inputs  {vol_tdata* vol_tvalid vol_tlast vol_tuser fill_tdata* fill_tvalid fill_tlast fill_tuser filt_tready spill_tready}
set core_outputs {vol_tready fill_tready filt_tdata* filt_tvalid filt_tlast filt_tuser spill_tdata* spill_tvalid spill_tlast spill_tuser}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend core_inputs  "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set core_inputs  [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]
set_input_delay  {*}$core_clock -max 4500 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 4500 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# ---------------------------------------------------------------------------
# Ring ports (ring_clk)
# ---------------------------------------------------------------------------
set ring_clock [at_mean_arrival ring_clk]

# Chain 32 is the ring_clk chain.
set ring_inputs  [get_ports {ring_din* ring_din_valid scan_in[32]}]
set ring_outputs [get_ports {ring_dout* ring_dout_valid scan_out[32]}]
set_input_delay  {*}$ring_clock -max 4500 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_output_delay {*}$ring_clock -max 4500 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# Both resets are asserted asynchronously and released through a two-stage
# synchronizer, so only a late bound of 4.5 ns is kept, as for every port in
# this mode. Hold is cut because the release is resampled by the synchronizer.
set_max_delay 4500 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ---------------------------------------------------------------------------
# Ring and core crossing
# ---------------------------------------------------------------------------
# The two clocks stay asynchronous in shift. The handshake data paths keep
# the functional bound and their hold is cut.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
