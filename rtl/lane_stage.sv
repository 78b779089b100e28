// Bus stage registers between the centre and one lane's ld_ and res_ ports
module lane_stage (
  input  logic         core_clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         centre_ld_valid,
  input  logic         centre_ld_last,
  input  logic [127:0] centre_ld_data,
  output logic         centre_ld_ready,
  output logic         centre_res_valid,
  output logic [127:0] centre_res_data,
  input  logic         centre_res_ready,

  output logic         lane_ld_valid,
  output logic         lane_ld_last,
  output logic [127:0] lane_ld_data,
  input  logic         lane_ld_ready,
  input  logic         lane_res_valid,
  input  logic [127:0] lane_res_data,
  output logic         lane_res_ready
);

  // handshakes
  always_ff @(posedge core_clk) begin
    if (rst) begin
      lane_ld_valid <= 1'b0;
      lane_ld_last <= 1'b0;
      centre_ld_ready <= 1'b0;
      centre_res_valid <= 1'b0;
      lane_res_ready <= 1'b0;
    end else begin
      lane_ld_valid <= centre_ld_valid;
      lane_ld_last <= centre_ld_last;
      centre_ld_ready <= lane_ld_ready;
      centre_res_valid <= lane_res_valid;
      lane_res_ready <= centre_res_ready;
    end
  end

  // data
  logic load_clk;
  logic result_clk;

  clk_gate u_load_gate (
    .clk         (core_clk),
    .enable      (centre_ld_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk)
    lane_ld_data <= centre_ld_data;

  clk_gate u_result_gate (
    .clk         (core_clk),
    .enable      (lane_res_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk)
    centre_res_data <= lane_res_data;

endmodule
