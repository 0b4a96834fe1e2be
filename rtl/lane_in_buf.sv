// ---------------------------------------------------------------------------
// lane_in_buf.sv : three-entry input brick buffer
// ---------------------------------------------------------------------------
module lane_in_buf
  import vpf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Brick input
  input  logic                   bin_valid,
  input  logic [PACKED_BITS-1:0] bin_data,
  input  logic [INFO_BITS-1:0]   bin_info,
  output logic                   bin_free,

  // Entry status
  output logic [IN_ENTRIES-1:0]  entry_started,
  output logic [IN_ENTRIES-1:0]  entry_complete,
  output logic [INFO_BITS-1:0]   entry_info [IN_ENTRIES],
  output logic [IN_ENTRIES-1:0]  entry_last,

  // Difference read, one plane
  input  logic [1:0]             sad_entry,
  input  logic [1:0]             sad_plane,
  output logic [PACKED_BITS-1:0] sad_plane_data,

  // Blend read, one row of four voxels
  input  logic [1:0]             blend_entry,
  input  logic [3:0]             blend_row,
  output logic [4*VOXEL_BITS-1:0] blend_row_data,

  // Release of the oldest entry
  input  logic                   release_entry,

  output logic                   busy
);

  // ---------------------------------------------------------------------------
  // Port input registers
  // ---------------------------------------------------------------------------
  logic                   bin_valid_q;
  logic [PACKED_BITS-1:0] bin_data_q;
  logic [INFO_BITS-1:0]   bin_info_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid_q <= 1'b0;
    end else begin
      bin_valid_q <= bin_valid;
    end
  end

  always_ff @(posedge clk) begin
    bin_data_q <= bin_data;
    bin_info_q <= bin_info;
  end

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------
  logic [1:0] write_entry;
  logic [1:0] write_beat;
  logic [1:0] release_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry     <= 2'd0;
      write_beat      <= 2'd0;
      release_pointer <= 2'd0;
      entry_started   <= '0;
      entry_complete  <= '0;
      bin_free        <= 1'b0;
    end else begin
      bin_free <= release_entry;

      if (bin_valid_q) begin
        write_beat <= write_beat + 2'd1;
        if (write_beat == 2'd0) begin
          entry_started[write_entry] <= 1'b1;
        end
        if (write_beat == 2'd3) begin
          entry_complete[write_entry] <= 1'b1;
          write_entry <= (write_entry == 2'(IN_ENTRIES - 1)) ? 2'd0 : write_entry + 2'd1;
        end
      end

      // A brick is released long after its last beat, so the two updates
      // never meet on one entry.
      if (release_entry) begin
        entry_started[release_pointer]  <= 1'b0;
        entry_complete[release_pointer] <= 1'b0;
        release_pointer <= (release_pointer == 2'(IN_ENTRIES - 1)) ? 2'd0 : release_pointer + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  logic [8:0] slots_in_slab;

  assign slots_in_slab = {2'd0, bin_info_q[30:24]} << bin_info_q[23:22];

  logic [PACKED_BITS-1:0] planes [IN_ENTRIES][4];

  for (genvar entry = 0; entry < IN_ENTRIES; entry++) begin : g_entry
    for (genvar plane = 0; plane < 4; plane++) begin : g_plane
      logic enable;
      logic plane_clock;

      assign enable = bin_valid_q && write_entry == 2'(entry) && write_beat == 2'(plane);

      vpf_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (plane_clock)
      );

      logic [PACKED_BITS-1:0] stored;

      always_ff @(posedge plane_clock) begin
        stored <= bin_data_q;
      end

      assign planes[entry][plane] = stored;

      // The brick information arrives with every beat and is kept from the
      // first, with a flag for the last slot of the slab in this lane.
      if (plane == 0) begin : g_info
        logic [INFO_BITS-1:0] info;
        logic                 last;

        always_ff @(posedge plane_clock) begin
          info <= bin_info_q;
          last <= {3'd0, bin_info_q[5:0]} == slots_in_slab - 9'd1;
        end

        assign entry_info[entry] = info;
        assign entry_last[entry] = last;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------
  assign sad_plane_data = planes[sad_entry][sad_plane];
  assign blend_row_data = planes[blend_entry][blend_row[3:2]][blend_row[1:0]*4*VOXEL_BITS +: 4*VOXEL_BITS];

  assign busy = bin_valid_q | (|entry_started);

endmodule
