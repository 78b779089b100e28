// Register ring node. Messages on ring_in are framed in ring_rx; a well-formed request that finds the node idle is
// served, anything else is counted in DROPPED. DROPPED is answered here, every other register lives in ring_regs
// in the core domain and is reached through a four-phase request and acknowledge handshake. The answer is sent
// only after the handshake has returned to idle, and the node stays busy for two cycles after the last answer byte
// so that a request ending in the same cycle as that byte is the first one taken.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic [15:0] cfg_snr,
  output logic [3:0]  cfg_lane_enable,
  input  logic [8:0]  stat_queue_level,
  input  logic [3:0]  stat_lanes_busy,
  input  logic [15:0] stat_frames,
  input  logic [15:0] stat_invalid_frames
);

  localparam logic [6:0] ADDRESS_DROPPED = 7'h0A;

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    RELEASE,
    SEND_FIRST,
    SEND_DATA,
    HOLD_FIRST,
    HOLD_SECOND
  } node_state_t;

  node_state_t state;

  logic       message_end;
  logic       message_read;
  logic       message_write;
  logic [7:0] message_first;
  logic [7:0] message_second;
  logic       accept;
  logic       accept_local;
  logic       accept_core;
  logic       capture;
  logic       drop;
  logic [7:0] dropped;
  logic       request;
  logic [6:0] request_address;
  logic [7:0] request_data;
  logic       request_write;
  logic       acknowledge;
  logic       acknowledge_synced;
  logic [7:0] read_data;
  logic [7:0] answer_first;
  logic [7:0] answer_data;
  logic       answer_read;
  logic       out_valid;
  logic       gated_clk;

  // Framing
  ring_rx u_rx (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .message_end    (message_end),
    .message_read   (message_read),
    .message_write  (message_write),
    .message_first  (message_first),
    .message_second (message_second)
  );

  // Request decision
  assign accept = message_end && (message_read || message_write) && state == IDLE;
  assign accept_local = accept && message_read && message_first[6:0] == ADDRESS_DROPPED;
  assign accept_core = accept && !accept_local;
  assign capture = state == REQUEST && acknowledge_synced;
  assign drop = message_end && !accept;

  // Dropped messages
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      dropped <= 8'h00;
    end else if (drop && dropped != 8'hFF) begin
      dropped <= dropped + 8'h01;
    end
  end

  // Request and answer registers, no reset
  clk_gate u_request_gate (
    .clk         (ring_clk),
    .enable      (accept || capture || ring_rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      request_address <= message_first[6:0];
      request_data <= message_second;
      request_write <= message_write;
      answer_first <= message_first;
      answer_read <= message_read;
    end
    if (accept_local) begin
      answer_data <= dropped;
    end else if (capture) begin
      answer_data <= read_data;
    end
  end

  // Handshake and answer
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= IDLE;
      request <= 1'b0;
      out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      case (state)
        IDLE: begin
          if (accept_local) begin
            state <= SEND_FIRST;
          end else if (accept_core) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_synced) begin
            request <= 1'b0;
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (!acknowledge_synced) begin
            state <= SEND_FIRST;
          end
        end
        SEND_FIRST: begin
          out_valid <= 1'b1;
          ring_out_data <= answer_first;
          state <= answer_read ? SEND_DATA : HOLD_FIRST;
        end
        SEND_DATA: begin
          out_valid <= 1'b1;
          ring_out_data <= answer_data;
          state <= HOLD_FIRST;
        end
        HOLD_FIRST: begin
          out_valid <= 1'b0;
          state <= HOLD_SECOND;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign ring_out_valid = out_valid && ring_rst_n;

  // Acknowledge crossing
  sync_ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  // Core-domain registers
  ring_regs u_regs (
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .request             (request),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_write       (request_write),
    .acknowledge         (acknowledge),
    .read_data           (read_data),
    .cfg_snr             (cfg_snr),
    .cfg_lane_enable     (cfg_lane_enable),
    .stat_queue_level    (stat_queue_level),
    .stat_lanes_busy     (stat_lanes_busy),
    .stat_frames         (stat_frames),
    .stat_invalid_frames (stat_invalid_frames)
  );

endmodule
