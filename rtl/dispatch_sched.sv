// Lane scheduler: decides what happens to the candidate at the head of the queue.
// The head waits while any of its users is being written. A head that names an incomplete user goes to the rate unit
// at once as an invalid group; otherwise it starts a load on the lowest-numbered free enabled lane. A lane is free once
// its ld_ready has been seen low after its last load and then high again.
module dispatch_sched (
  input  logic         core_clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic [31:0]  head_data,
  output logic         head_pop,

  input  logic [2:0]   writing_valid,
  input  logic [17:0]  writing_user,
  input  logic [63:0]  user_complete,
  input  logic [319:0] user_shift,

  input  logic [3:0]   lane_ready,
  input  logic [3:0]   cfg_lane_enable,
  input  logic [15:0]  cfg_snr,

  output logic [3:0]   load_start,
  output logic [19:0]  start_shift,

  output logic         ctx_valid,
  input  logic         ctx_ready,
  output logic [1:0]   ctx_lane,
  output logic         ctx_bad,
  output logic [7:0]   ctx_tag,
  output logic [15:0]  ctx_snr,
  output logic [19:0]  ctx_shift,
  output logic [3:0]   ctx_dup,

  output logic [3:0]   lanes_busy
);

  // head checks, registered one cycle after the head arrives
  logic [5:0]  user [4];
  logic        lookup_written;
  logic        lookup_incomplete;
  logic [3:0]  lookup_duplicate;
  logic [19:0] lookup_shift;
  logic        checked;
  logic        being_written;
  logic        incomplete;
  logic [3:0]  duplicate;

  always_comb begin
    lookup_written = 1'b0;
    lookup_incomplete = 1'b0;
    lookup_duplicate = '0;
    for (int j = 0; j < 4; j++) begin
      user[j] = head_data[6*j+:6];
      lookup_shift[5*j+:5] = user_shift[5*user[j]+:5];
      for (int w = 0; w < 3; w++)
        lookup_written |= writing_valid[w] && writing_user[6*w+:6] == user[j];
      lookup_incomplete |= ~user_complete[user[j]];
    end
    for (int j = 0; j < 4; j++)
      for (int i = 0; i < 4; i++)
        if (i != j && user[i] == user[j])
          lookup_duplicate[j] = 1'b1;
  end

  // A check one cycle old is safe: a write that starts in that cycle reaches the banks no earlier than the cycle after
  // the dispatch, and by then the new load holds it back.
  always_ff @(posedge core_clk) begin
    if (rst)
      checked <= 1'b0;
    else
      checked <= head_valid & ~head_pop;
  end

  always_ff @(posedge core_clk) begin
    being_written <= lookup_written;
    incomplete <= lookup_incomplete;
    duplicate <= lookup_duplicate;
    start_shift <= lookup_shift;
  end

  // lane choice
  logic [3:0] lane_free;
  logic [3:0] seen_low;
  logic [3:0] candidate_lanes;
  logic [1:0] chosen_lane;
  logic       lane_found;

  assign candidate_lanes = lane_free & cfg_lane_enable;

  always_comb begin
    chosen_lane = '0;
    lane_found = 1'b0;
    for (int l = 3; l >= 0; l--)
      if (candidate_lanes[l]) begin
        chosen_lane = 2'(l);
        lane_found = 1'b1;
      end
  end

  // decision
  logic ready_to_go;
  logic send_bad;
  logic send_good;

  assign ready_to_go = head_valid & checked & ~ctx_valid & ~being_written;
  assign send_bad = ready_to_go & incomplete;
  assign send_good = ready_to_go & ~incomplete & lane_found;
  assign head_pop = send_bad | send_good;

  always_comb begin
    load_start = '0;
    load_start[chosen_lane] = send_good;
  end

  // The lanes' ready comes from the channel registers at the strip's ends, so it is registered
  // here before it meets the lane choice. The extra cycle of lag is covered by the low-then-high rule.
  logic [3:0] lane_ready_held;

  always_ff @(posedge core_clk) begin
    lane_ready_held <= lane_ready;
  end

  // lane state: after reset the low ready seen during the reset counts
  always_ff @(posedge core_clk) begin
    if (rst) begin
      lane_free <= '0;
      seen_low <= '1;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (load_start[l]) begin
          lane_free[l] <= 1'b0;
          seen_low[l] <= 1'b0;
        end else if (!lane_free[l]) begin
          if (!lane_ready_held[l])
            seen_low[l] <= 1'b1;
          if (seen_low[l] && lane_ready_held[l])
            lane_free[l] <= 1'b1;
        end
      end
    end
  end

  assign lanes_busy = ~lane_free;

  // group context
  logic context_clk;

  always_ff @(posedge core_clk) begin
    if (rst)
      ctx_valid <= 1'b0;
    else
      ctx_valid <= head_pop | (ctx_valid & ~ctx_ready);
  end

  clk_gate u_context_gate (
    .clk         (core_clk),
    .enable      (head_pop | rst),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    ctx_lane <= chosen_lane;
    ctx_bad <= incomplete;
    ctx_tag <= head_data[31:24];
    ctx_snr <= cfg_snr;
    ctx_shift <= incomplete ? '0 : start_shift;
    ctx_dup <= duplicate;
  end

endmodule
