// Result port: holds one Gram in the output register and sends it as a single res_valid beat per reservation. After
// a beat it waits to see res_ready low and then high again.
module lane_result (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n_raw,
  input  logic         scan_en,

  input  logic         gram_valid,
  input  logic [127:0] gram,
  output logic         free,

  input  logic         reserve,
  output logic         valid,
  output logic [127:0] data
);

  logic pending;
  logic armed;
  logic send;
  logic data_clk;

  assign send = pending && armed && reserve;
  assign free = !pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      armed <= 1'b1;
      valid <= 1'b0;
    end else begin
      valid <= send;
      if (gram_valid) begin
        pending <= 1'b1;
      end else if (send) begin
        pending <= 1'b0;
      end
      if (send) begin
        armed <= 1'b0;
      end else if (!reserve) begin
        armed <= 1'b1;
      end
    end
  end

  clk_gate u_gate (
    .clk         (clk),
    .enable      (gram_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst) begin
      data <= '0;
    end else begin
      data <= gram;
    end
  end

  result_not_overwritten: assert property (@(posedge clk) disable iff (rst || !rst_n_raw) gram_valid |-> !pending);

endmodule
