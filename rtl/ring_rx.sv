// Ring input stages and message framing
module ring_rx (
  input  logic       ring_clk,
  input  logic       ring_rst,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       message_end,
  output logic       message_read,
  output logic       message_write,
  output logic [7:0] message_first,
  output logic [7:0] message_second
);

  logic       stage1_valid;
  logic [7:0] stage1_data;
  logic       stage2_valid;
  logic [7:0] stage2_data;
  logic       previous_valid;
  logic       tracking;
  logic [1:0] length;

  // Input stages, no reset
  // The bytes pass two stages so that the framing below sees them in step with the two-flop reset synchronizer.
  // Without a reset these stages keep sampling during a ring reset, so the idle cycle in front of a message that
  // starts right after the reset is seen.
  always_ff @(posedge ring_clk) begin
    stage1_valid <= ring_in_valid;
    stage1_data <= ring_in_data;
    stage2_valid <= stage1_valid;
    stage2_data <= stage1_data;
    previous_valid <= stage2_valid;
  end

  // Run tracking
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      tracking <= 1'b0;
      length <= 2'd0;
      message_first <= 8'h00;
      message_second <= 8'h00;
    end else if (stage2_valid && !previous_valid) begin
      tracking <= 1'b1;
      length <= 2'd1;
      message_first <= stage2_data;
    end else if (stage2_valid && tracking) begin
      if (length == 2'd1) begin
        message_second <= stage2_data;
      end
      if (length != 2'd3) begin
        length <= length + 2'd1;
      end
    end else if (!stage2_valid) begin
      tracking <= 1'b0;
    end
  end

  // Run end and its shape
  assign message_end = tracking && !stage2_valid;
  assign message_read = length == 2'd1 && !message_first[7];
  assign message_write = length == 2'd2 && message_first[7];

endmodule
