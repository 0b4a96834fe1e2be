// ---------------------------------------------------------------------------
// top_ring.sv : ring top node and top registers
// ---------------------------------------------------------------------------
module top_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [15:0] ring_din,
  input  logic        ring_din_valid,
  output logic [15:0] ring_dout,
  output logic        ring_dout_valid,

  output logic [15:0] chain_out,
  output logic        chain_out_valid,
  input  logic [15:0] chain_in,
  input  logic        chain_in_valid,

  output logic        ring_busy,

  output logic [1:0]  shadow_nx,
  output logic [6:0]  shadow_ny,
  output logic [15:0] shadow_ns,
  output logic        commit_request,
  input  logic        commit_taken,
  input  logic        commit_busy,
  input  logic        clocks_stopped,
  input  logic        prefill_done
);

  localparam logic [1:0] OP_WRITE    = 2'b01;
  localparam logic [1:0] OP_READ     = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;
  localparam logic [3:0] TOP_NODE    = 4'd0;
  localparam logic [3:0] LAST_LANE   = 4'd8;
  localparam logic [3:0] BROADCAST   = 4'hF;
  localparam logic [7:0] STATUS_ADDR = 8'hFF;
  localparam logic [7:0] LAST_CORE   = 8'h04;

  typedef enum logic [1:0] {
    CROSS_IDLE,
    CROSS_WAIT_ACK,
    CROSS_WAIT_DROP
  } cross_state_t;

  // Ring words
  logic [15:0]  din_q;
  logic         din_valid_q;
  logic [15:0]  node_q;
  logic         node_valid_q;
  logic         node_header_q;
  logic         header;
  logic         request_header;
  logic         own_header;
  logic         own_frame_q;
  logic         own_data;
  logic [7:0]   own_addr_q;
  logic         own_write_q;
  logic [15:0]  out_q;
  logic         out_valid_q;
  logic [15:0]  dout_q;
  logic         dout_valid_q;
  logic         return_phase_q;
  logic         return_header;
  logic         broadcast_return;
  logic         broadcast_read_q;
  logic         lane_request;
  logic         ring_busy_q;

  // Access decode
  logic         core_access;
  logic         write_legal;
  logic         core_blocked;
  logic         refused_sticky_q;

  // Response
  logic         response_pending_q;
  logic         response_second_q;
  logic [15:0]  response_header_q;
  logic [15:0]  response_data_q;
  logic         send_header;

  // Crossing, ring side
  cross_state_t cross_state_q;
  logic         cross_request_q;
  logic [2:0]   cross_addr_q;
  logic         cross_write_q;
  logic [15:0]  cross_data_q;
  logic         cross_refused_q;
  logic [1:0]   request_age_q;
  logic [15:0]  cross_read_q;
  logic         ack_ring;

  // Crossing, core side
  logic         request_core;
  logic         core_blocked_q;
  logic         ack_core_q;
  logic         access;
  logic [15:0]  read_data_q;

  // Top registers
  logic [1:0]   geom_nx_q;
  logic [6:0]   geom_ny_q;
  logic [15:0]  geom_ns_q;
  logic         commit_request_q;

  // ===========================================================================
  // Ring clock domain
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Pin and node input registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge ring_clk) begin
    din_q       <= ring_din;
    din_valid_q <= ring_din_valid;
    node_q      <= din_q;
  end

  // The frame phase of the pin words is followed through the ring reset, so
  // that the first word after the release is known to be a header or the
  // data word of a frame that began in the reset. Such a data word is
  // dropped with its frame. The phase returns to header after any cycle
  // without a word, so it needs no reset.
  always_ff @(posedge ring_clk) begin
    node_header_q <= din_valid_q & !node_header_q;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      node_valid_q <= 1'b0;
      own_frame_q  <= 1'b0;
    end else begin
      node_valid_q <= din_valid_q & (!node_header_q | node_valid_q);
      own_frame_q  <= own_header;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame decode
  // ---------------------------------------------------------------------------
  assign header         = node_valid_q & node_header_q;
  assign request_header = header & ((node_q[15:14] == OP_WRITE) | (node_q[15:14] == OP_READ));
  assign own_header     = request_header & (node_q[13:10] == TOP_NODE);
  assign own_data       = node_valid_q & !node_header_q & own_frame_q;

  always_ff @(posedge ring_clk) begin
    if (own_header) begin
      own_addr_q  <= node_q[7:0];
      own_write_q <= (node_q[15:14] == OP_WRITE);
    end
  end

  // Values that the registers cannot hold are refused before any crossing.
  always_comb begin
    case (own_addr_q)
      8'h00:   write_legal = (node_q[1:0] != 2'd3);
      8'h01:   write_legal = (node_q[6:0] != 7'd0) & (node_q[6:0] <= 7'd64);
      8'h02:   write_legal = (node_q != 16'd0);
      default: write_legal = 1'b1;
    endcase
  end

  assign core_access = own_data & (own_addr_q <= LAST_CORE);

  // The core-reset status is taken from the core side's blocked flag. It
  // stays set after a reset until the core side has seen the request low,
  // so it also shows a raised request that the core side will never serve.
  vpf_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_blocked_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_blocked_q),
    .q     (core_blocked)
  );

  // ---------------------------------------------------------------------------
  // Core access handshake
  // ---------------------------------------------------------------------------
  vpf_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack_core_q),
    .q     (ack_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (core_access & (cross_state_q == CROSS_IDLE)) begin
      cross_addr_q  <= own_addr_q[2:0];
      cross_write_q <= own_write_q;
      cross_data_q  <= node_q;
    end
    if ((cross_state_q == CROSS_WAIT_ACK) & ack_ring) begin
      cross_read_q <= read_data_q;
    end
  end

  // A raised request is refused only on a status sampled two ring_clk cycles
  // after it rose. An older sample can still show a reset that ended before
  // the request reached the core side, which may then serve it.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      cross_state_q   <= CROSS_IDLE;
      cross_request_q <= 1'b0;
      cross_refused_q <= 1'b0;
      request_age_q   <= 2'd0;
    end else begin
      case (cross_state_q)
        CROSS_IDLE: begin
          if (core_access & (!own_write_q | write_legal) & core_blocked) begin
            cross_state_q   <= CROSS_WAIT_DROP;
            cross_refused_q <= 1'b1;
          end else if (core_access & (!own_write_q | write_legal)) begin
            cross_state_q   <= CROSS_WAIT_ACK;
            cross_request_q <= 1'b1;
            cross_refused_q <= 1'b0;
            request_age_q   <= 2'd0;
          end
        end
        CROSS_WAIT_ACK: begin
          if (request_age_q != 2'd3) begin
            request_age_q <= request_age_q + 2'd1;
          end
          if (ack_ring) begin
            cross_state_q   <= CROSS_WAIT_DROP;
            cross_request_q <= 1'b0;
          end else if (core_blocked & (request_age_q == 2'd3)) begin
            cross_state_q   <= CROSS_WAIT_DROP;
            cross_request_q <= 1'b0;
            cross_refused_q <= 1'b1;
          end
        end
        default: begin
          if (!ack_ring) begin
            cross_state_q <= CROSS_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------
  // A response is sent only when the next two words to forward are empty,
  // so it never overlaps a frame passing through.
  assign send_header = response_pending_q & !node_valid_q & !din_valid_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      response_pending_q <= 1'b0;
      response_second_q  <= 1'b0;
      refused_sticky_q   <= 1'b0;
    end else begin
      response_second_q <= send_header;
      if (send_header) begin
        response_pending_q <= 1'b0;
      end

      // Local response: STATUS, unmapped addresses and refusals
      if (own_data & !core_access) begin
        response_pending_q <= 1'b1;
        if (own_write_q & (own_addr_q == STATUS_ADDR) & node_q[0]) begin
          refused_sticky_q <= 1'b0;
        end
      end else if (core_access & own_write_q & !write_legal) begin
        response_pending_q <= 1'b1;
        refused_sticky_q   <= 1'b1;
      end

      // Response after a crossing
      if ((cross_state_q == CROSS_WAIT_DROP) & !ack_ring) begin
        response_pending_q <= 1'b1;
        if (cross_refused_q) begin
          refused_sticky_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (own_data & !core_access) begin
      response_header_q <= {OP_RESPONSE, TOP_NODE, 1'b0, 1'b0, own_addr_q};
      if (own_write_q) begin
        response_data_q <= node_q;
      end else if (own_addr_q == STATUS_ADDR) begin
        response_data_q <= {14'd0, core_blocked, refused_sticky_q};
      end else begin
        response_data_q <= 16'd0;
      end
    end else if (core_access & own_write_q & !write_legal) begin
      response_header_q <= {OP_RESPONSE, TOP_NODE, 1'b1, 1'b0, own_addr_q};
      response_data_q   <= node_q;
    end else if ((cross_state_q == CROSS_WAIT_DROP) & !ack_ring) begin
      response_header_q <= {OP_RESPONSE, TOP_NODE, cross_refused_q, 1'b0, 5'd0, cross_addr_q};
      if (cross_write_q) begin
        response_data_q <= cross_data_q;
      end else if (cross_refused_q) begin
        response_data_q <= 16'd0;
      end else begin
        response_data_q <= cross_read_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Node output register, towards the first lane
  // ---------------------------------------------------------------------------
  always_ff @(posedge ring_clk) begin
    if (send_header) begin
      out_q <= response_header_q;
    end else if (response_second_q) begin
      out_q <= response_data_q;
    end else begin
      out_q <= node_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= send_header | response_second_q | (node_valid_q & !own_header & !own_data);
    end
  end

  assign chain_out       = out_q;
  assign chain_out_valid = out_valid_q;

  // ---------------------------------------------------------------------------
  // Return from the last lane
  // ---------------------------------------------------------------------------
  // A broadcast request that comes back from the last lane is answered here:
  // a write keeps the refusals that the lanes added to bit 9, and a read,
  // which no lane serves, is refused with data 0.
  assign return_header    = chain_in_valid & !(dout_valid_q & !return_phase_q);
  assign broadcast_return = return_header & (chain_in[13:10] == BROADCAST) &
                            ((chain_in[15:14] == OP_WRITE) | (chain_in[15:14] == OP_READ));

  // The output word is reset and loaded only with valid words, so ring_dout
  // is never unknown after reset while the lanes' unreset words flush.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      dout_q           <= 16'd0;
      dout_valid_q     <= 1'b0;
      return_phase_q   <= 1'b0;
      broadcast_read_q <= 1'b0;
    end else begin
      if (broadcast_return) begin
        dout_q <= {OP_RESPONSE, BROADCAST, (chain_in[15:14] == OP_READ) | chain_in[9], 1'b0, chain_in[7:0]};
      end else if (chain_in_valid & broadcast_read_q) begin
        dout_q <= 16'd0;
      end else if (chain_in_valid) begin
        dout_q <= chain_in;
      end
      dout_valid_q     <= chain_in_valid;
      return_phase_q   <= dout_valid_q & !return_phase_q;
      broadcast_read_q <= broadcast_return & (chain_in[15:14] == OP_READ);
    end
  end

  assign ring_dout       = dout_q;
  assign ring_dout_valid = dout_valid_q;

  // ---------------------------------------------------------------------------
  // Lane core access in flight
  // ---------------------------------------------------------------------------
  // A request to a lane register other than STATUS, or a broadcast, needs
  // the lanes' core clocks, so it keeps the partition clocks running until
  // its response has come back around the ring.
  assign lane_request = request_header & (node_q[7:0] != STATUS_ADDR) &
                        (((node_q[13:10] != TOP_NODE) & (node_q[13:10] <= LAST_LANE)) | (node_q[13:10] == BROADCAST));

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_busy_q <= 1'b0;
    end else if (lane_request) begin
      ring_busy_q <= 1'b1;
    end else if (dout_valid_q & !return_phase_q & (dout_q[15:14] == OP_RESPONSE)) begin
      ring_busy_q <= 1'b0;
    end
  end

  vpf_sync u_busy_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_busy_q),
    .q     (ring_busy)
  );

  // ===========================================================================
  // Core clock domain
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Core access handshake
  // ---------------------------------------------------------------------------
  // The synchronizer leaves reset high, so only a request that is really low
  // clears the blocked flag. A request still high from before a core reset
  // is never served after it, and the ring side refuses it.
  vpf_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_request_q),
    .q     (request_core)
  );

  assign access = request_core & !core_blocked_q & !ack_core_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_blocked_q <= 1'b1;
      ack_core_q     <= 1'b0;
    end else begin
      if (!request_core) begin
        core_blocked_q <= 1'b0;
      end
      if (!request_core) begin
        ack_core_q <= 1'b0;
      end else if (access) begin
        ack_core_q <= 1'b1;
      end
    end
  end

  // Address and data are held by the ring side while the request is high.
  always_ff @(posedge clk) begin
    if (access) begin
      case (cross_addr_q)
        3'd0:    read_data_q <= {14'd0, geom_nx_q};
        3'd1:    read_data_q <= {9'd0, geom_ny_q};
        3'd2:    read_data_q <= geom_ns_q;
        3'd3:    read_data_q <= {15'd0, commit_request_q | commit_busy};
        3'd4:    read_data_q <= {14'd0, prefill_done, clocks_stopped};
        default: read_data_q <= 16'd0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Top registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      geom_nx_q        <= 2'd0;
      geom_ny_q        <= 7'd64;
      geom_ns_q        <= 16'd1;
      commit_request_q <= 1'b1;
    end else begin
      if (access & cross_write_q & (cross_addr_q == 3'd0)) begin
        geom_nx_q <= cross_data_q[1:0];
      end
      if (access & cross_write_q & (cross_addr_q == 3'd1)) begin
        geom_ny_q <= cross_data_q[6:0];
      end
      if (access & cross_write_q & (cross_addr_q == 3'd2)) begin
        geom_ns_q <= cross_data_q;
      end
      // A COMMIT write while one is still pending has no effect.
      if (access & cross_write_q & (cross_addr_q == 3'd3) & cross_data_q[0] & !commit_busy) begin
        commit_request_q <= 1'b1;
      end else if (commit_taken) begin
        commit_request_q <= 1'b0;
      end
    end
  end

  assign shadow_nx      = geom_nx_q;
  assign shadow_ny      = geom_ny_q;
  assign shadow_ns      = geom_ns_q;
  assign commit_request = commit_request_q;

endmodule
