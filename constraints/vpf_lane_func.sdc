# ---------------------------------------------------------------------------
# vpf_lane_func.sdc : lane partition, functional mode
# ---------------------------------------------------------------------------
# Units are those of the ASAP7 Liberty: ps and fF.

# ===========================================================================
# Clocks
# ===========================================================================
create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ===========================================================================
# Mode
# ===========================================================================
# Shift is off in this mode, so scan muxes and clock gate test enables
# are held at their functional value.
set_case_analysis 0 [get_ports scan_en]

# ===========================================================================
# Derates
# ===========================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ===========================================================================
# Port environment
# ===========================================================================
# The timing view for the top is written without drivers, because the
# top's own cells drive these ports.
if {![info exists ::lane_timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
# Outputs drive the top's wire to the band, up to about 400 um of M7 from
# the upper row, so their drivers are sized for that load here.
set_load 60 [all_outputs]

source /opt/signoff/sdc.tcl

# ===========================================================================
# clk interfaces
# ===========================================================================
set clk_outside [at_mean_arrival clk]

# Control, brick stream, crossbar, slab flags, DMA and clk scan chains
set clk_inputs [get_ports {
  rst_n
  bin_valid bin_data[*] bin_info[*] res_req
  xslot[*] xrsp_valid xrsp_data[*] breq_valid breq_data[*]
  slab_hist[*] slab_reads[*]
  hdma_valid hdma_write hdma_addr[*] hfill_data[*]
  scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
}]
set_input_delay {*}$clk_outside -max 650 $clk_inputs
set_input_delay {*}$clk_outside -min 0   $clk_inputs

set clk_outputs [get_ports {
  bin_free res_avail res_valid res_data[*]
  xreq_valid xreq_data[*] brsp_valid brsp_data[*]
  slab_rd_done slab_wr_done
  hspill_valid hspill_data[*]
  take_done lane_busy
  scan_out[0] scan_out[1] scan_out[2] scan_out[3]
}]
set_output_delay {*}$clk_outside -max 700 $clk_outputs
set_output_delay {*}$clk_outside -min 0   $clk_outputs

# ===========================================================================
# ring_clk interfaces
# ===========================================================================
# Ring ports have the 4.5 ns budget of the ring at the top. lane_id is
# tied at the top and read by the ring node alone.
set ring_outside [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_rst_n ring_din[*] ring_din_valid lane_id[*] scan_in[4]}]
set_input_delay {*}$ring_outside -max 4500 $ring_inputs
set_input_delay {*}$ring_outside -min 0    $ring_inputs

set ring_outputs [get_ports {ring_dout[*] ring_dout_valid scan_out[4]}]
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ===========================================================================
# Crossing between clk and ring_clk
# ===========================================================================
# The clocks are asynchronous. Ring accesses cross by a request and
# acknowledge handshake through two-stage synchronizers, with address and
# data held stable while the request is high. Only the wire and logic
# delay is bounded, at 1 ns, which is shorter than the two synchronizer
# stages at the faster clock. Hold has no meaning across asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
