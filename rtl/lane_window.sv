// ---------------------------------------------------------------------------
// lane_window.sv : filling and in-use history windows
// ---------------------------------------------------------------------------
module lane_window
  import vpf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Crossbar return
  input  logic                   xrsp_valid,
  input  logic [RETURN_BITS-1:0] xrsp_data,
  output logic                   return_valid,

  // Filling window
  input  logic                   fetch_start,
  input  logic [1:0]             fetch_entry,
  input  logic                   local_write,
  input  logic [1:0]             local_write_plane,
  input  logic [BEAT_BITS-1:0]   local_write_data,
  input  logic                   remote_write,
  input  logic [2:0]             remote_write_neighbor,
  input  logic [1:0]             remote_write_item,
  input  logic                   fill_done,
  output logic                   window_free,

  // Hand-over to the difference engine
  input  logic [IN_ENTRIES-1:0]  entry_complete,
  input  logic                   release_window,
  output logic                   sad_start,
  output logic [1:0]             sad_entry,

  // Difference read
  input  logic [3:0]             read_shift,
  input  logic [1:0]             read_plane,
  input  logic                   read_part,
  output logic [VOXEL_BITS-1:0]  read_columns [DIFF_COLUMNS],

  // Best-shift words
  input  logic [3:0]             best_shift,
  output logic [WORD_BITS-1:0]   best_words [64],

  output logic                   busy
);

  localparam int PARTS = 16 / DIFF_COLUMNS;

  // Shift order: (0,0) (-2,0) (+2,0) (0,-2) (0,+2) (-2,-2) (+2,-2) (-2,+2) (+2,+2)
  localparam int SHIFT_X [9] = '{2, 0, 4, 2, 2, 0, 4, 0, 4};
  localparam int SHIFT_Y [9] = '{2, 2, 2, 0, 4, 0, 0, 4, 4};

  // ---------------------------------------------------------------------------
  // Port input registers
  // ---------------------------------------------------------------------------
  logic [RETURN_BITS-1:0] return_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= xrsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= xrsp_data;
  end

  // ---------------------------------------------------------------------------
  // Window state
  // ---------------------------------------------------------------------------
  logic       fill_busy;
  logic       fill_full;
  logic [1:0] fill_entry;
  logic       use_busy;
  logic       copy;

  assign copy        = fill_full && (!use_busy || release_window) && entry_complete[fill_entry];
  // The window is free again in the cycle that it is handed over.
  assign window_free = !fill_busy || copy;
  assign sad_start   = copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy <= 1'b0;
      fill_full <= 1'b0;
      use_busy  <= 1'b0;
    end else begin
      if (fetch_start) begin
        fill_busy <= 1'b1;
      end else if (copy) begin
        fill_busy <= 1'b0;
      end

      if (fill_done) begin
        fill_full <= 1'b1;
      end else if (copy) begin
        fill_full <= 1'b0;
      end

      if (copy) begin
        use_busy <= 1'b1;
      end else if (release_window) begin
        use_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      fill_entry <= fetch_entry;
    end
    if (copy) begin
      sad_entry <= fill_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Write clocks
  // ---------------------------------------------------------------------------
  // Groups 0 to 3 take the local planes, 4 to 19 the four planes of each edge
  // neighbour and 20 to 27 the two plane pairs of each corner neighbour.
  localparam int FILL_GROUPS = 28;

  logic [FILL_GROUPS-1:0] fill_enable;
  logic [FILL_GROUPS-1:0] fill_clock;
  logic                   use_clock;

  always_comb begin
    for (int plane = 0; plane < 4; plane++) begin
      fill_enable[plane] = local_write && local_write_plane == 2'(plane);
    end
    for (int neighbor = 0; neighbor < 4; neighbor++) begin
      for (int item = 0; item < 4; item++) begin
        fill_enable[4+4*neighbor+item] = remote_write && remote_write_neighbor == 3'(neighbor) &&
                                         remote_write_item == 2'(item);
      end
    end
    for (int neighbor = 4; neighbor < 8; neighbor++) begin
      for (int item = 0; item < 2; item++) begin
        fill_enable[20+2*(neighbor-4)+item] = remote_write && remote_write_neighbor == 3'(neighbor) &&
                                              remote_write_item == 2'(item);
      end
    end
  end

  for (genvar group = 0; group < FILL_GROUPS; group++) begin : g_fill_gate
    vpf_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_enable[group]),
      .test_enable (scan_en),
      .gated_clk   (fill_clock[group])
    );
  end

  vpf_clock_gate u_use_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (use_clock)
  );

  // ---------------------------------------------------------------------------
  // Filling window
  // ---------------------------------------------------------------------------
  // Word (z, y, x) of a window holds history at x - 2, y - 2 from the brick.
  logic [WORD_BITS-1:0] use_words [4][8][8];

  for (genvar z = 0; z < 4; z++) begin : g_fill_plane
    for (genvar y = 0; y < 8; y++) begin : g_fill_row
      for (genvar x = 0; x < 8; x++) begin : g_fill_word
        localparam bit CENTRE = x >= 2 && x < 6 && y >= 2 && y < 6;
        localparam int HORIZONTAL = x < 2 ? -1 : (x >= 6 ? 1 : 0);
        localparam int VERTICAL   = y < 2 ? -1 : (y >= 6 ? 1 : 0);
        localparam bit CORNER = HORIZONTAL != 0 && VERTICAL != 0;

        // Neighbour number as issued by the fetch
        localparam logic [2:0] NEIGHBOR =
          (!CORNER && HORIZONTAL ==  1) ? 3'd0 :
          (!CORNER && HORIZONTAL == -1) ? 3'd1 :
          (!CORNER && VERTICAL   ==  1) ? 3'd2 :
          (!CORNER && VERTICAL   == -1) ? 3'd3 :
          (HORIZONTAL ==  1 && VERTICAL ==  1) ? 3'd4 :
          (HORIZONTAL == -1 && VERTICAL == -1) ? 3'd5 :
          (HORIZONTAL == -1 && VERTICAL ==  1) ? 3'd6 : 3'd7;

        // Word of the 128-bit return that carries this position
        localparam int WORD =
          CORNER                  ? 4 * (z % 2) + 2 * (y % 2) + (x % 2) :
          HORIZONTAL ==  1        ? 2 * (y - 2) + (x - 6) :
          HORIZONTAL == -1        ? 2 * (y - 2) + x :
          VERTICAL   ==  1        ? 4 * (y - 6) + (x - 2) :
                                    4 * y + (x - 2);

        localparam int SOURCE = int'(NEIGHBOR);
        localparam int GROUP  =
          CENTRE     ? z :
          SOURCE < 4 ? 4 + 4 * SOURCE + z :
                       20 + 2 * (SOURCE - 4) + z / 2;

        logic [WORD_BITS-1:0] fill_word;
        logic [WORD_BITS-1:0] use_word;

        if (CENTRE) begin : g_centre
          always_ff @(posedge fill_clock[GROUP]) begin
            fill_word <= local_write_data[(4*(y-2)+(x-2))*WORD_BITS +: WORD_BITS];
          end
        end else begin : g_apron
          always_ff @(posedge fill_clock[GROUP]) begin
            fill_word <= return_data[WORD*WORD_BITS +: WORD_BITS];
          end
        end

        // In-use window
        always_ff @(posedge use_clock) begin
          use_word <= fill_word;
        end

        assign use_words[z][y][x] = use_word;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Difference read
  // ---------------------------------------------------------------------------
  for (genvar column = 0; column < DIFF_COLUMNS; column++) begin : g_column
    logic [VOXEL_BITS-1:0] candidates [9][PARTS];

    for (genvar shift = 0; shift < 9; shift++) begin : g_shift
      for (genvar part = 0; part < PARTS; part++) begin : g_part
        localparam int VOXEL = part * DIFF_COLUMNS + column;
        localparam int WX    = VOXEL % 4 + SHIFT_X[shift];
        localparam int WY    = VOXEL / 4 + SHIFT_Y[shift];

        assign candidates[shift][part] = use_words[read_plane][WY][WX][VOXEL_BITS-1:0];
      end
    end

    if (PARTS == 1) begin : g_whole
      logic part_unused;

      assign part_unused          = read_part;
      assign read_columns[column] = candidates[read_shift][0];
    end else begin : g_half
      assign read_columns[column] = candidates[read_shift][read_part];
    end
  end

  // ---------------------------------------------------------------------------
  // Best-shift words
  // ---------------------------------------------------------------------------
  for (genvar voxel = 0; voxel < 64; voxel++) begin : g_best
    localparam int BZ = voxel / 16;
    localparam int BY = (voxel / 4) % 4;
    localparam int BX = voxel % 4;

    logic [WORD_BITS-1:0] candidates [9];

    for (genvar shift = 0; shift < 9; shift++) begin : g_shift
      assign candidates[shift] = use_words[BZ][BY+SHIFT_Y[shift]][BX+SHIFT_X[shift]];
    end

    assign best_words[voxel] = candidates[best_shift];
  end

  assign busy = fill_busy | use_busy | return_valid;

endmodule
