// Result frames on the rate_ port. A frame is taken from the completion queue and sent as five beats, the four
// user values and then their saturated sum, which is added in two stages while the first beats go out. Beats
// leave through a two-entry skid buffer: the frame logic sees only whether the skid entry is free, so rate_ready
// reaches just the output register's clock gate and the skid entry's valid bit. The source is retired one cycle
// after its last beat is loaded.
module rate_frame (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         queue_valid,
  input  logic [2:0]   queue_source,
  output logic         pop,
  input  logic [383:0] lane_rates,
  input  logic [39:0]  tags,
  output logic         retire,
  output logic [2:0]   retire_source,
  output logic         rate_valid,
  input  logic         rate_ready,
  output logic         rate_last,
  output logic [31:0]  rate_data,
  output logic [15:0]  stat_frames,
  output logic [15:0]  stat_invalid_frames
);

  localparam logic [2:0] SOURCE_INVALID = 3'd4;
  localparam logic [23:0] INVALID_CODE = 24'hFFFFFF;
  localparam logic [23:0] SUM_LIMIT = 24'hFFFFFE;

  logic        gated_clk;
  logic        active;
  logic [2:0]  source;
  logic [2:0]  beat;
  logic        load;
  logic [95:0] group_rates;
  logic [24:0] pair_sum [2];
  logic [25:0] total;
  logic [23:0] group_sum;
  logic [23:0] beat_value;
  logic [7:0]  beat_tag;
  logic [31:0] beat_data;
  logic        beat_last;
  logic        beat_invalid;

  // skid buffer and output register
  logic        skid_clk;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        skid_invalid;
  logic        out_clk;
  logic        out_enable;
  logic        out_valid;
  logic        out_invalid;
  logic        frame_taken;
  logic        invalid_taken;

  assign load = active && !skid_valid;
  assign pop = !active && queue_valid;

  // Beat value
  assign group_rates = lane_rates[96 * source[1:0] +: 96];
  assign beat_tag = source == SOURCE_INVALID ? tags[39:32] : tags[source[1:0] * 8 +: 8];

  always_comb begin
    if (source == SOURCE_INVALID) begin
      beat_value = INVALID_CODE;
    end else if (beat == 3'd4) begin
      beat_value = group_sum;
    end else begin
      beat_value = group_rates[24 * beat[1:0] +: 24];
    end
  end

  assign beat_data = {beat_tag, beat_value};
  assign beat_last = beat == 3'd4;
  assign beat_invalid = source == SOURCE_INVALID;

  clk_gate u_gate (
    .clk         (core_clk),
    .enable      (active || out_valid || queue_valid || retire || frame_taken || core_rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Frame state
  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      active <= 1'b0;
      source <= 3'd0;
      beat <= 3'd0;
      retire <= 1'b0;
      retire_source <= 3'd0;
    end else begin
      retire <= load && beat == 3'd4;
      if (pop) begin
        active <= 1'b1;
        source <= queue_source;
        beat <= 3'd0;
      end
      if (load) begin
        if (beat == 3'd4) begin
          active <= 1'b0;
          retire_source <= source;
        end else begin
          beat <= beat + 3'd1;
        end
      end
    end
  end

  // Group sum in two stages
  // The source's rates stand still from its pop to its retirement, and its sum is needed no earlier than the fifth
  // cycle after the pop, so both stages simply run every cycle.
  always_ff @(posedge gated_clk) begin
    pair_sum[0] <= {1'b0, group_rates[23:0]} + {1'b0, group_rates[47:24]};
    pair_sum[1] <= {1'b0, group_rates[71:48]} + {1'b0, group_rates[95:72]};
  end

  assign total = {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};

  always_ff @(posedge gated_clk) begin
    group_sum <= total > {2'd0, SUM_LIMIT} ? SUM_LIMIT : total[23:0];
  end

  // Skid entry, filled when a beat is loaded while the output register holds a beat not yet taken
  clk_gate u_skid_gate (
    .clk         (core_clk),
    .enable      (load || core_rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_last <= beat_last;
    skid_invalid <= beat_invalid;
  end

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      skid_valid <= 1'b0;
    end else if (!out_valid || rate_ready) begin
      skid_valid <= 1'b0;
    end else if (load) begin
      skid_valid <= 1'b1;
    end
  end

  // Output register, clocked when its beat is taken or when it is empty and a beat is loaded
  assign out_enable = (out_valid && rate_ready) || (!out_valid && load) || core_rst;

  clk_gate u_out_gate (
    .clk         (core_clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
      out_invalid <= 1'b0;
      rate_last <= 1'b0;
      rate_data <= 32'd0;
    end else begin
      out_valid <= skid_valid || load;
      if (skid_valid) begin
        rate_data <= skid_data;
        rate_last <= skid_last;
        out_invalid <= skid_invalid;
      end else begin
        rate_data <= beat_data;
        rate_last <= beat_last;
        out_invalid <= beat_invalid;
      end
    end
  end

  assign rate_valid = out_valid && core_rst_n;

  // Frame counters, a cycle after the last beat is taken
  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      frame_taken <= 1'b0;
      invalid_taken <= 1'b0;
      stat_frames <= 16'd0;
      stat_invalid_frames <= 16'd0;
    end else begin
      frame_taken <= out_valid && rate_ready && rate_last;
      invalid_taken <= out_valid && rate_ready && rate_last && out_invalid;
      if (frame_taken) begin
        stat_frames <= stat_frames + 16'd1;
      end
      if (invalid_taken) begin
        stat_invalid_frames <= stat_invalid_frames + 16'd1;
      end
    end
  end

endmodule
