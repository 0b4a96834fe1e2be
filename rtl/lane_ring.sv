// ---------------------------------------------------------------------------
// lane_ring.sv : register ring node and shadow weight table
// ---------------------------------------------------------------------------
module lane_ring (
  // Ring domain
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic [2:0]    lane_id,
  input  logic [15:0]   ring_din,
  input  logic          ring_din_valid,
  output logic [15:0]   ring_dout,
  output logic          ring_dout_valid,

  // Core domain
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  output logic [1023:0] shadow_weights,
  output logic [2:0]    shadow_threshold,
  output logic          busy
);

  localparam logic [1:0] OP_WRITE    = 2'b01;
  localparam logic [1:0] OP_READ     = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;
  localparam logic [7:0] STATUS_ADDR = 8'hFF;
  localparam logic [3:0] BROADCAST   = 4'hF;

  // ---------------------------------------------------------------------------
  // Ring port registers
  // ---------------------------------------------------------------------------
  logic        din_valid_q;
  logic [15:0] din_q;
  logic [2:0]  lane_id_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      din_valid_q <= 1'b0;
    end else begin
      din_valid_q <= ring_din_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    din_q     <= ring_din;
    lane_id_q <= lane_id;
  end

  // ---------------------------------------------------------------------------
  // Core reset seen from the ring
  // ---------------------------------------------------------------------------
  logic core_running;

  vpf_sync #(.RESET_VALUE(1'b0)) u_core_running_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (rst_n),
    .q     (core_running)
  );

  // ---------------------------------------------------------------------------
  // Frame decode
  // ---------------------------------------------------------------------------
  logic [3:0] node;
  logic       data_phase;
  logic       frame_local;
  logic       header_local;
  logic       word_local;

  assign node         = {1'b0, lane_id_q} + 4'd1;
  assign header_local = ((din_q[15:14] == OP_WRITE || din_q[15:14] == OP_READ) && din_q[13:10] == node) ||
                        (din_q[15:14] == OP_WRITE && din_q[13:10] == BROADCAST);
  assign word_local   = data_phase ? frame_local : header_local;

  // ---------------------------------------------------------------------------
  // Access state
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    WAIT_IDLE,
    REQUEST,
    RELEASE,
    RESPOND_HEADER,
    RESPOND_DATA
  } state_t;

  state_t      state;
  logic        request_write;
  logic        request_broadcast;
  logic [1:0]  request_flags;
  logic [7:0]  request_address;
  logic [15:0] request_data;
  logic        refused;
  logic        refused_sticky;
  logic        core_request;
  logic        core_ack_sync;
  logic        core_ack;
  logic [15:0] core_read_data;
  logic        frame_received;

  assign frame_received = din_valid_q && data_phase && frame_local;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      data_phase     <= 1'b0;
      frame_local    <= 1'b0;
      state          <= IDLE;
      core_request   <= 1'b0;
      refused        <= 1'b0;
      refused_sticky <= 1'b0;
    end else begin
      if (din_valid_q) begin
        data_phase <= !data_phase;
        if (!data_phase) begin
          frame_local <= header_local;
        end
      end else begin
        data_phase <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (frame_received) begin
            refused <= 1'b0;
            if (request_address == STATUS_ADDR) begin
              if (request_write && din_q[0]) begin
                refused_sticky <= 1'b0;
              end
              if (!request_write) begin
                request_data <= {14'd0, !core_running, refused_sticky};
              end else begin
                request_data <= din_q;
              end
              state <= RESPOND_HEADER;
            end else if (!core_running) begin
              refused        <= 1'b1;
              refused_sticky <= 1'b1;
              request_data   <= request_write ? din_q : 16'd0;
              state          <= RESPOND_HEADER;
            end else begin
              request_data <= din_q;
              state        <= WAIT_IDLE;
            end
          end
        end

        // A handshake cut short by a ring reset may still hold the acknowledge.
        WAIT_IDLE: begin
          if (!core_running) begin
            refused        <= 1'b1;
            refused_sticky <= 1'b1;
            if (!request_write) begin
              request_data <= 16'd0;
            end
            state <= RESPOND_HEADER;
          end else if (!core_ack_sync) begin
            core_request <= 1'b1;
            state        <= REQUEST;
          end
        end

        REQUEST: begin
          if (!core_running) begin
            core_request   <= 1'b0;
            refused        <= 1'b1;
            refused_sticky <= 1'b1;
            if (!request_write) begin
              request_data <= 16'd0;
            end
            state <= RELEASE;
          end else if (core_ack_sync) begin
            core_request <= 1'b0;
            if (!request_write) begin
              request_data <= core_read_data;
            end
            state <= RELEASE;
          end
        end

        RELEASE: begin
          if (!core_ack_sync) begin
            state <= RESPOND_HEADER;
          end
        end

        RESPOND_HEADER: begin
          if (!din_valid_q) begin
            state <= RESPOND_DATA;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (din_valid_q && !data_phase && header_local) begin
      request_write     <= din_q[15:14] == OP_WRITE;
      request_broadcast <= din_q[13:10] == BROADCAST;
      request_flags     <= din_q[9:8];
      request_address   <= din_q[7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Ring output
  // ---------------------------------------------------------------------------
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_dout_valid <= 1'b0;
    end else begin
      ring_dout_valid <= (din_valid_q && !word_local) ||
                         (state == RESPOND_HEADER && !din_valid_q) ||
                         state == RESPOND_DATA;
    end
  end

  // A broadcast write is not answered here: its frame goes on to the next
  // node with this node's refusal added to bit 9, and the top answers it.
  always_ff @(posedge ring_clk) begin
    if (state == RESPOND_HEADER && !din_valid_q && request_broadcast) begin
      ring_dout <= {OP_WRITE, BROADCAST, request_flags[1] | refused, request_flags[0], request_address};
    end else if (state == RESPOND_HEADER && !din_valid_q) begin
      ring_dout <= {OP_RESPONSE, node, refused, 1'b0, request_address};
    end else if (state == RESPOND_DATA) begin
      ring_dout <= request_data;
    end else begin
      ring_dout <= din_q;
    end
  end

  vpf_sync #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ack),
    .q     (core_ack_sync)
  );

  // ---------------------------------------------------------------------------
  // Core side of the handshake
  // ---------------------------------------------------------------------------
  // Address and data come straight from ring registers, which stay unchanged
  // while the synchronized request is high.
  logic        core_request_sync;
  logic        core_request_low;
  logic        core_serve;
  logic [15:0] shadow_words [64];

  // The synchronizer leaves reset high, so only a request that is really low
  // counts as seen low.
  vpf_sync #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_request),
    .q     (core_request_sync)
  );

  // A request still high from before a core reset was already refused on
  // the ring side, so it is served only after it has been seen low.
  assign core_serve = core_request_sync && core_request_low && !core_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack         <= 1'b0;
      core_request_low <= 1'b0;
    end else begin
      if (!core_request_sync) begin
        core_request_low <= 1'b1;
      end

      if (core_serve) begin
        core_ack <= 1'b1;
      end else if (!core_request_sync && core_ack) begin
        core_ack <= 1'b0;
      end
    end
  end

  for (genvar word = 0; word < 64; word++) begin : g_shadow
    logic enable;
    logic word_clock;

    assign enable = core_serve && request_write && request_address == 8'(word);

    vpf_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    logic [15:0] stored;

    always_ff @(posedge word_clock) begin
      stored <= request_data;
    end

    assign shadow_words[word] = stored;
  end

  always_ff @(posedge clk) begin
    if (core_serve) begin
      if (request_write && request_address == 8'h40) begin
        shadow_threshold <= request_data[2:0];
      end

      if (request_address[7:6] == 2'b00) begin
        core_read_data <= shadow_words[request_address[5:0]];
      end else if (request_address == 8'h40) begin
        core_read_data <= {13'd0, shadow_threshold};
      end else begin
        core_read_data <= 16'd0;
      end
    end
  end

  always_comb begin
    for (int word = 0; word < 64; word++) begin
      shadow_weights[16*word +: 16] = shadow_words[word];
    end
  end

  assign busy = core_request_sync | core_ack;

endmodule
