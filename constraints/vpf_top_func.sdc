# ---------------------------------------------------------------------------
# vpf_top_func.sdc : top constraints, functional mode
# ---------------------------------------------------------------------------
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk      -period 1000  [get_ports clk]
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
# Functional mode holds the scan enable low, so scan muxes select data and
# every partition clock gate follows its idle enable.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# Volume and fill streams (west edge)
# ---------------------------------------------------------------------------
set core_clock [at_mean_arrival clk]

set west_inputs  [get_ports {vol_tdata* vol_tvalid vol_tlast vol_tuser fill_tdata* fill_tvalid fill_tlast fill_tuser}]
set west_outputs [get_ports {vol_tready fill_tready}]
set_input_delay  {*}$core_clock -max 450 $west_inputs
set_input_delay  {*}$core_clock -min 0   $west_inputs
set_output_delay {*}$core_clock -max 500 $west_outputs
set_output_delay {*}$core_clock -min 0   $west_outputs

# ---------------------------------------------------------------------------
# Filtered and spill streams (east edge)
# ---------------------------------------------------------------------------
set east_inputs  [get_ports {filt_tready spill_tready}]
set east_outputs [get_ports {filt_tdata* filt_tvalid filt_tlast filt_tuser spill_tdata* spill_tvalid spill_tlast spill_tuser}]
set_input_delay  {*}$core_clock -max 450 $east_inputs
set_input_delay  {*}$core_clock -min 0   $east_inputs
set_output_delay {*}$core_clock -max 500 $east_outputs
set_output_delay {*}$core_clock -min 0   $east_outputs

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------
# The chains carry no data while scan_en is low. Their ports take the budgets
# of the other core ports in this mode, so that their paths stay timed.
# Chain 32 is the ring_clk chain and takes the ring budget.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core_clock -max 450 [get_ports $core_scan_in]
set_input_delay  {*}$core_clock -min 0   [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 500 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0   [get_ports $core_scan_out]

# ---------------------------------------------------------------------------
# Ring ports (ring_clk)
# ---------------------------------------------------------------------------
set ring_clock [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_din* ring_din_valid}]
set ring_outputs [get_ports {ring_dout* ring_dout_valid}]
set_input_delay  {*}$ring_clock -max 4500 [get_ports {scan_in[32]}]
set_input_delay  {*}$ring_clock -min 0    [get_ports {scan_in[32]}]
set_output_delay {*}$ring_clock -max 4500 [get_ports {scan_out[32]}]
set_output_delay {*}$ring_clock -min 0    [get_ports {scan_out[32]}]
set_input_delay  {*}$ring_clock -max 4500 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_output_delay {*}$ring_clock -max 4500 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# Both resets are asserted asynchronously and released through a two-stage
# synchronizer, so only a late bound of one core period is kept. Hold is
# cut because the release is resampled by the synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ---------------------------------------------------------------------------
# Ring and core crossing
# ---------------------------------------------------------------------------
# Ring accesses cross by a request and acknowledge handshake through
# synchronizers, with address and data held stable while the request is
# high. The data paths are bounded by one core period so that they settle
# before the synchronized request is seen, and their hold is cut.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
