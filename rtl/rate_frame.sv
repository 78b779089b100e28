// Result frames on the rate_ port. A frame is taken from the completion queue and sent as five beats, the four
// user values and then their sum, which is added up as the beats are loaded. The source is retired one cycle after
// its last beat is loaded, so rate_ready drives only this module's own registers.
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
  localparam logic [25:0] SUM_LIMIT = 26'h0FFFFFE;

  logic        gated_clk;
  logic        active;
  logic [2:0]  source;
  logic [2:0]  beat;
  logic [25:0] sum;
  logic        out_valid;
  logic        out_invalid;
  logic        advance;
  logic        load;
  logic [23:0] lane_value;
  logic [23:0] beat_value;
  logic [7:0]  beat_tag;

  assign advance = !out_valid || rate_ready;
  assign load = advance && active;
  assign pop = !active && queue_valid;

  // Beat value
  assign lane_value = lane_rates[(source[1:0] * 96 + beat[1:0] * 24) +: 24];
  assign beat_tag = source == SOURCE_INVALID ? tags[39:32] : tags[source[1:0] * 8 +: 8];

  always_comb begin
    if (source == SOURCE_INVALID) begin
      beat_value = INVALID_CODE;
    end else if (beat == 3'd4) begin
      beat_value = sum > SUM_LIMIT ? SUM_LIMIT[23:0] : sum[23:0];
    end else begin
      beat_value = lane_value;
    end
  end

  clk_gate u_gate (
    .clk         (core_clk),
    .enable      (active || out_valid || queue_valid || retire || core_rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Frame state and output register
  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      active <= 1'b0;
      source <= 3'd0;
      beat <= 3'd0;
      sum <= 26'd0;
      out_valid <= 1'b0;
      out_invalid <= 1'b0;
      rate_last <= 1'b0;
      rate_data <= 32'd0;
      retire <= 1'b0;
      retire_source <= 3'd0;
    end else begin
      retire <= load && beat == 3'd4;
      if (pop) begin
        active <= 1'b1;
        source <= queue_source;
        beat <= 3'd0;
      end
      if (advance) begin
        out_valid <= active;
      end
      if (load) begin
        rate_data <= {beat_tag, beat_value};
        rate_last <= beat == 3'd4;
        out_invalid <= source == SOURCE_INVALID;
        if (beat == 3'd4) begin
          active <= 1'b0;
          retire_source <= source;
        end else begin
          beat <= beat + 3'd1;
          sum <= (beat == 3'd0 ? 26'd0 : sum) + {2'd0, lane_value};
        end
      end
    end
  end

  assign rate_valid = out_valid && core_rst_n;

  // Frame counters
  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      stat_frames <= 16'd0;
      stat_invalid_frames <= 16'd0;
    end else if (out_valid && rate_ready && rate_last) begin
      stat_frames <= stat_frames + 16'd1;
      if (out_invalid) begin
        stat_invalid_frames <= stat_invalid_frames + 16'd1;
      end
    end
  end

endmodule
