// Four-state reset check of bd_eval: every control output is known once the resets have acted
`timescale 1ns/1ps

module reset_check_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real RING_PERIOD = 4.0;
  localparam int CORE_RESET_CYCLES = 5;
  localparam int RING_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 200;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;
  logic chest_ready;
  logic cand_ready;
  logic rate_valid;
  logic rate_last;
  logic [31:0] rate_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [8:0] scan_out;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  bd_eval dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .chest_valid    (1'b0),
    .chest_ready    (chest_ready),
    .chest_first    (1'b0),
    .chest_user     (6'd0),
    .chest_data     (128'd0),
    .cand_valid     (1'b0),
    .cand_ready     (cand_ready),
    .cand_data      (32'd0),
    .rate_valid     (rate_valid),
    .rate_ready     (1'b1),
    .rate_last      (rate_last),
    .rate_data      (rate_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // lane handshakes, at the lane instances' ports
  wire [3:0] ld_ready = {dut.u_lane3.ld_ready, dut.u_lane2.ld_ready, dut.u_lane1.ld_ready, dut.u_lane0.ld_ready};
  wire [3:0] res_valid = {dut.u_lane3.res_valid, dut.u_lane2.res_valid, dut.u_lane1.res_valid, dut.u_lane0.res_valid};

  // Each domain's outputs are judged once its raw reset is low (the raw
  // gating acts at once) and, for rate_last, which has no raw gating, from
  // the release of the core reset on.
  bit core_gated = 0;
  bit core_released = 0;
  bit ring_gated = 0;
  int unknown = 0;
  int samples = 0;
  int cycle = 0;

  task automatic judge(input string name, input logic value);
    if ($isunknown(value)) begin
      if (unknown < 20)
        $display("UNKNOWN %s in core cycle %0d after the resets fell", name, cycle);
      unknown++;
    end
  endtask

  always @(negedge core_clk) begin
    if (core_gated) begin
      cycle++;
      samples++;
      judge("chest_ready", chest_ready);
      judge("cand_ready", cand_ready);
      judge("rate_valid", rate_valid);
      for (int l = 0; l < 4; l++) begin
        judge($sformatf("u_lane%0d.ld_ready", l), ld_ready[l]);
        judge($sformatf("u_lane%0d.res_valid", l), res_valid[l]);
      end
    end
    if (core_released)
      judge("rate_last", rate_last);
  end

  always @(negedge ring_clk) begin
    if (ring_gated)
      judge("ring_out_valid", ring_out_valid);
  end

  // both resets at their minimum length from an unknown start
  initial begin
    core_rst_n = 1'bx;
    ring_rst_n = 1'bx;
    #(RING_PERIOD * 2 + 0.3);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        @(posedge core_clk);
        core_gated = 1;
      end
      begin
        @(posedge ring_clk);
        ring_gated = 1;
      end
      begin
        #(CORE_RESET_CYCLES * CORE_PERIOD);
        core_rst_n = 1'b1;
        core_released = 1;
      end
      begin
        #(RING_RESET_CYCLES * RING_PERIOD);
        ring_rst_n = 1'b1;
      end
    join
    repeat (IDLE_CYCLES) @(posedge core_clk);

    if (samples == 0) begin
      $error("no output was sampled");
    end else if (unknown > 0) begin
      $error("%0d unknown control output samples after the resets", unknown);
    end else begin
      $display("RESET CHECK PASS: %0d core cycles, no control output unknown", samples);
    end
    $finish;
  end

endmodule
