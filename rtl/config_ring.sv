module config_ring (
  input  logic        ring_clk,
  input  logic        ring_reset,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        core_reset,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        ack_done,
  input  logic        ack_refused,
  input  logic [31:0] ack_rdata
);

  // The core answers within two ring cycles. The wait is still bounded, so that a frame leaves within
  // nine cycles of its last byte and the frame store is free for the next frame even without an answer.
  localparam logic [2:0] ACK_TIMEOUT = 3'd6;

  typedef enum logic [1:0] {
    FRAME_EMPTY,
    FRAME_WAIT,
    FRAME_READY
  } frame_state_t;

  logic         in_valid;
  logic [7:0]   in_data;
  logic         aligned;
  logic [2:0]   byte_count;
  logic [55:0]  rx_bytes;
  logic         frame_complete;
  logic [7:0]   rx_hop;
  logic         acting;

  frame_state_t frame_state;
  logic [7:0]   frame_hop;
  logic [7:0]   frame_command;
  logic [15:0]  frame_address;
  logic [31:0]  frame_data;
  logic [2:0]   wait_count;

  logic         core_reset_seen;
  logic         ack_done_seen;
  logic         ack_refused_seen;
  logic         handshake_busy;
  logic         request_failed;

  logic         tx_free;
  logic         tx_load;
  logic [2:0]   tx_remaining;
  logic [55:0]  tx_bytes;

  // port registers, also sampled in reset so that the first idle cycle after release is real
  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
  end

  // crossings from the core
  sync_2ff u_core_reset_sync (
    .clk(ring_clk),
    .d(core_reset),
    .q(core_reset_seen)
  );

  sync_2ff u_ack_done_sync (
    .clk(ring_clk),
    .d(ack_done),
    .q(ack_done_seen)
  );

  sync_2ff u_ack_refused_sync (
    .clk(ring_clk),
    .d(ack_refused),
    .q(ack_refused_seen)
  );

  // receiver
  // A frame starts only after an idle cycle, so a reset in mid-frame or a ninth contiguous byte
  // drops bytes until the line goes idle instead of shifting the byte positions.
  assign frame_complete = in_valid & aligned & (byte_count == 3'd7);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      aligned <= 1'b0;
      byte_count <= 3'd0;
    end else if (!in_valid) begin
      aligned <= 1'b1;
      byte_count <= 3'd0;
    end else if (aligned) begin
      byte_count <= byte_count + 3'd1;
      if (byte_count == 3'd7) begin
        aligned <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid & aligned) begin
      rx_bytes <= {rx_bytes[47:0], in_data};
    end
  end

  assign rx_hop = rx_bytes[55:48];
  assign acting = (rx_hop == 8'd0);

  // handshake with the core
  assign handshake_busy = request | ack_done_seen | ack_refused_seen;
  assign request_failed = ack_refused_seen | core_reset_seen | (wait_count == ACK_TIMEOUT);

  assign request_write = frame_command[0];
  assign request_address = frame_address;
  assign request_wdata = frame_data;

  // frame store
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      frame_state <= FRAME_EMPTY;
      request <= 1'b0;
      wait_count <= 3'd0;
    end else begin
      case (frame_state)
        FRAME_EMPTY: begin
          wait_count <= 3'd0;
          if (frame_complete) begin
            if (acting & ~handshake_busy & ~core_reset_seen) begin
              request <= 1'b1;
              frame_state <= FRAME_WAIT;
            end else begin
              frame_state <= FRAME_READY;
            end
          end
        end
        FRAME_WAIT: begin
          wait_count <= wait_count + 3'd1;
          if (ack_done_seen | request_failed) begin
            request <= 1'b0;
            frame_state <= FRAME_READY;
          end
        end
        default: begin
          if (tx_free) begin
            frame_state <= FRAME_EMPTY;
          end
        end
      endcase
    end
  end

  // frame contents: hop counted down, done set only on the core's acknowledge
  always_ff @(posedge ring_clk) begin
    if (frame_state == FRAME_EMPTY && frame_complete) begin
      frame_hop <= rx_hop - 8'd1;
      frame_address <= rx_bytes[39:24];
      frame_data <= {rx_bytes[23:0], in_data};
      if (acting) begin
        frame_command <= {1'b0, rx_bytes[46:40]};
      end else begin
        frame_command <= rx_bytes[47:40];
      end
    end else if (frame_state == FRAME_WAIT && ack_done_seen) begin
      frame_command[7] <= 1'b1;
      if (!frame_command[0]) begin
        frame_data <= ack_rdata;
      end
    end
  end

  // transmitter: eight contiguous bytes, then at least one idle cycle
  assign tx_free = ~ring_out_valid;
  assign tx_load = (frame_state == FRAME_READY) & tx_free;

  // Valid is a scan flop with a synchronous clear. ring_reset is asserted asynchronously by its
  // synchronizer and gates the port, so no byte leaves from the moment it is asserted; the flop is
  // cleared on the edges in reset, before the port opens again.
  logic ring_out_valid_q;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid_q <= 1'b0;
      tx_remaining <= 3'd0;
    end else if (tx_load) begin
      ring_out_valid_q <= 1'b1;
      tx_remaining <= 3'd7;
    end else if (tx_remaining != 3'd0) begin
      tx_remaining <= tx_remaining - 3'd1;
    end else begin
      ring_out_valid_q <= 1'b0;
    end
  end

  assign ring_out_valid = ring_out_valid_q & ~ring_reset;

  always_ff @(posedge ring_clk) begin
    if (tx_load) begin
      ring_out_data <= frame_hop;
      tx_bytes <= {frame_command, frame_address, frame_data};
    end else begin
      ring_out_data <= tx_bytes[55:48];
      tx_bytes <= {tx_bytes[47:0], 8'd0};
    end
  end

endmodule
