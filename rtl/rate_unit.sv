// Rate unit. Each lane has a context slot, holding the group in progress and one waiting behind it, a result
// buffer and the four user rates of its group. A lane's result is reserved only when its buffer is empty and its
// group still expects results, one reservation at a time. One shared engine turns the buffered Grams into rates in
// turn, and a group whose fourth rate is written joins the completion queue, as does an invalid group at once.
module rate_unit
  import bd_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         ctx_valid,
  output logic         ctx_ready,
  input  logic [1:0]   ctx_lane,
  input  logic         ctx_bad,
  input  logic [7:0]   ctx_tag,
  input  logic [15:0]  ctx_snr,
  input  logic [19:0]  ctx_shift,
  input  logic [3:0]   ctx_dup,
  input  logic [3:0]   res_valid,
  output logic [3:0]   res_ready,
  input  logic [511:0] res_data,
  output logic         rate_valid,
  input  logic         rate_ready,
  output logic         rate_last,
  output logic [31:0]  rate_data,
  output logic [15:0]  stat_frames,
  output logic [15:0]  stat_invalid_frames
);

  localparam int QUEUE_DEPTH = LANES + 1;
  localparam logic [2:0] SOURCE_INVALID = 3'd4;

  // lane slots, as seen by the engine, the queue and the frames
  logic              head_valid [LANES];
  logic              next_valid [LANES];
  logic [15:0]       head_snr [LANES];
  logic [19:0]       head_shift [LANES];
  logic [3:0]        head_dup [LANES];
  logic [2:0]        computed [LANES];
  logic              buffer_valid [LANES];
  logic [127:0]      buffer_gram [LANES];
  logic [1:0]        buffer_user [LANES];
  logic              arrival [LANES];
  logic              accept_lane [LANES];
  logic              retire_lane [LANES];
  logic              write_lane [LANES];

  // invalid group
  logic              bad_valid;
  logic [7:0]        bad_tag;
  logic              accept_bad;

  // engine
  logic              engine_start;
  logic              engine_busy;
  logic              engine_done;
  logic [23:0]       engine_value;
  logic [1:0]        engine_lane;
  logic [1:0]        engine_user;
  logic              engine_dup;
  logic [1:0]        turn;
  logic [1:0]        chosen;
  logic              chosen_valid;
  logic [1:0]        chosen_user;

  // completion queue and frames
  logic [2:0]        queue [QUEUE_DEPTH];
  logic [2:0]        queue_count;
  logic              queue_pop;
  logic              push_lane;
  logic              retire;
  logic [2:0]        retire_source;
  logic [383:0]      rates_all;
  logic [39:0]       tags;

  // Context acceptance
  assign ctx_ready = ctx_bad ? !bad_valid : !(head_valid[ctx_lane] && next_valid[ctx_lane]);
  assign accept_bad = ctx_valid && ctx_ready && ctx_bad;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic         slot_clk;
    logic         buffer_clk;
    logic         rates_clk;
    logic         lane_head_valid;
    logic         lane_next_valid;
    logic [7:0]   lane_head_tag;
    logic [15:0]  lane_head_snr;
    logic [19:0]  lane_head_shift;
    logic [3:0]   lane_head_dup;
    logic [7:0]   lane_next_tag;
    logic [15:0]  lane_next_snr;
    logic [19:0]  lane_next_shift;
    logic [3:0]   lane_next_dup;
    logic [2:0]   lane_received;
    logic [2:0]   lane_computed;
    logic [95:0]  lane_rates;
    logic         lane_buffer_valid;
    logic [127:0] lane_buffer_gram;
    logic [1:0]   lane_buffer_user;
    logic         lane_reserved;

    assign accept_lane[l] = ctx_valid && ctx_ready && !ctx_bad && ctx_lane == 2'(l);
    assign retire_lane[l] = retire && retire_source == 3'(l);
    assign arrival[l] = res_valid[l] && lane_reserved;
    assign write_lane[l] = engine_done && engine_lane == 2'(l);

    // Slot: the group in progress and the one behind it
    clk_gate u_slot_gate (
      .clk         (core_clk),
      .enable      (accept_lane[l] || retire_lane[l] || core_rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (core_rst) begin
        lane_head_valid <= 1'b0;
        lane_next_valid <= 1'b0;
      end else if (retire_lane[l] && lane_next_valid) begin
        lane_head_tag <= lane_next_tag;
        lane_head_snr <= lane_next_snr;
        lane_head_shift <= lane_next_shift;
        lane_head_dup <= lane_next_dup;
        lane_next_valid <= 1'b0;
      end else if (accept_lane[l] && (!lane_head_valid || retire_lane[l])) begin
        lane_head_valid <= 1'b1;
        lane_head_tag <= ctx_tag;
        lane_head_snr <= ctx_snr;
        lane_head_shift <= ctx_shift;
        lane_head_dup <= ctx_dup;
      end else if (accept_lane[l]) begin
        lane_next_valid <= 1'b1;
        lane_next_tag <= ctx_tag;
        lane_next_snr <= ctx_snr;
        lane_next_shift <= ctx_shift;
        lane_next_dup <= ctx_dup;
      end else if (retire_lane[l]) begin
        lane_head_valid <= 1'b0;
      end
    end

    // Reservation of one result at a time
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        lane_reserved <= 1'b0;
        lane_buffer_valid <= 1'b0;
        lane_received <= 3'd0;
        lane_computed <= 3'd0;
      end else begin
        if (arrival[l]) begin
          lane_reserved <= 1'b0;
        end else if (!lane_reserved && !lane_buffer_valid && lane_head_valid && lane_received != 3'd4
                     && !retire_lane[l]) begin
          lane_reserved <= 1'b1;
        end
        if (arrival[l]) begin
          lane_buffer_valid <= 1'b1;
        end else if (engine_start && chosen == 2'(l)) begin
          lane_buffer_valid <= 1'b0;
        end
        if (retire_lane[l]) begin
          lane_received <= 3'd0;
          lane_computed <= 3'd0;
        end else begin
          if (arrival[l]) begin
            lane_received <= lane_received + 3'd1;
          end
          if (write_lane[l]) begin
            lane_computed <= lane_computed + 3'd1;
          end
        end
      end
    end

    // Result buffer
    clk_gate u_buffer_gate (
      .clk         (core_clk),
      .enable      (arrival[l] || core_rst),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      if (arrival[l]) begin
        lane_buffer_gram <= res_data[128*l +: 128];
        lane_buffer_user <= 2'd3 - lane_received[1:0];
      end
    end

    // Rates of the group, user 0 in the low bits
    clk_gate u_rates_gate (
      .clk         (core_clk),
      .enable      (write_lane[l] || core_rst),
      .test_enable (scan_en),
      .gated_clk   (rates_clk)
    );

    always_ff @(posedge rates_clk) begin
      if (write_lane[l]) begin
        // One write per user slot with a constant select. A write through a variable part-select was
        // read by the sign-off's front end as a write to user 0 alone.
        for (int u = 0; u < 4; u++) begin
          if (engine_user == 2'(u)) begin
            lane_rates[24*u +: 24] <= engine_dup ? 24'd0 : engine_value;
          end
        end
      end
    end

    assign res_ready[l] = lane_reserved;
    assign rates_all[96*l +: 96] = lane_rates;
    assign tags[8*l +: 8] = lane_head_tag;
    assign head_valid[l] = lane_head_valid;
    assign next_valid[l] = lane_next_valid;
    assign head_dup[l] = lane_head_dup;
    assign head_shift[l] = lane_head_shift;
    assign head_snr[l] = lane_head_snr;
    assign computed[l] = lane_computed;
    assign buffer_valid[l] = lane_buffer_valid;
    assign buffer_gram[l] = lane_buffer_gram;
    assign buffer_user[l] = lane_buffer_user;

    reservation_held: assert property (@(posedge core_clk) disable iff (core_rst || !core_rst_n)
      res_valid[l] |-> lane_reserved);
  end

  assign tags[39:32] = bad_tag;

  // Invalid group
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      bad_valid <= 1'b0;
      bad_tag <= 8'd0;
    end else if (accept_bad) begin
      bad_valid <= 1'b1;
      bad_tag <= ctx_tag;
    end else if (retire && retire_source == SOURCE_INVALID) begin
      bad_valid <= 1'b0;
    end
  end

  // Engine arbitration, rotating from the lane after the last one served
  always_comb begin
    chosen = turn;
    chosen_valid = 1'b0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (buffer_valid[2'(turn + 2'(i))]) begin
        chosen = 2'(turn + 2'(i));
        chosen_valid = 1'b1;
      end
    end
  end

  assign engine_start = chosen_valid && !engine_busy;
  assign chosen_user = buffer_user[chosen];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      turn <= 2'd0;
      engine_lane <= 2'd0;
      engine_user <= 2'd0;
      engine_dup <= 1'b0;
    end else if (engine_start) begin
      turn <= chosen + 2'd1;
      engine_lane <= chosen;
      engine_user <= chosen_user;
      engine_dup <= head_dup[chosen][chosen_user];
    end
  end

  rate_engine u_engine (
    .core_clk (core_clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .start    (engine_start),
    .gram     (buffer_gram[chosen]),
    .shift    (head_shift[chosen][5*chosen_user +: 5]),
    .snr      (head_snr[chosen]),
    .busy     (engine_busy),
    .done     (engine_done),
    .value    (engine_value)
  );

  // Completion queue
  assign push_lane = engine_done && computed[engine_lane] == 3'd3;

  always_ff @(posedge core_clk) begin
    logic [2:0] base;
    if (core_rst) begin
      queue_count <= 3'd0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue[i] <= 3'd0;
      end
    end else begin
      base = queue_count - 3'(queue_pop);
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (queue_pop && i < QUEUE_DEPTH - 1) begin
          queue[i] <= queue[i + 1];
        end
      end
      if (push_lane) begin
        queue[base] <= {1'b0, engine_lane};
      end
      if (accept_bad) begin
        queue[base + 3'(push_lane)] <= SOURCE_INVALID;
      end
      queue_count <= base + 3'(push_lane) + 3'(accept_bad);
    end
  end

  // Frames
  rate_frame u_frame (
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .queue_valid         (queue_count != 3'd0),
    .queue_source        (queue[0]),
    .pop                 (queue_pop),
    .lane_rates          (rates_all),
    .tags                (tags),
    .retire              (retire),
    .retire_source       (retire_source),
    .rate_valid          (rate_valid),
    .rate_ready          (rate_ready),
    .rate_last           (rate_last),
    .rate_data           (rate_data),
    .stat_frames         (stat_frames),
    .stat_invalid_frames (stat_invalid_frames)
  );

endmodule
