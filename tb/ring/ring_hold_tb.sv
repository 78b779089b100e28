// Power-up hold of the ring handshake against a delay on ring_rst_n's path to the core side's synchronizer. Both
// resets fall together at their minimum lengths while the ring node raises a held write of 8'h00 to CTRL, over ten
// core_clk phases and request times from 0 to 12 ns, and CTRL must keep its reset value every time.
`timescale 1ps / 1ps

module ring_hold_tb;

  localparam logic [6:0] ADDRESS_CTRL = 7'h01;
  localparam int RING_PERIOD = 4000;

  int core_period = 909;
  int path_delay = 909;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic ring_rst_n_late = 1'b1;
  logic core_rst;
  logic request = 1'b0;
  logic acknowledge;
  logic [7:0] read_data;
  logic [15:0] cfg_snr;
  logic [3:0] cfg_lane_enable;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_raw (core_rst_n),
    .test_mode (1'b0),
    .rst       (core_rst)
  );

  ring_regs u_regs (
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .ring_rst_n          (ring_rst_n_late),
    .scan_en             (1'b0),
    .request             (request),
    .request_address     (ADDRESS_CTRL),
    .request_data        (8'h00),
    .request_write       (1'b1),
    .acknowledge         (acknowledge),
    .read_data           (read_data),
    .cfg_snr             (cfg_snr),
    .cfg_lane_enable     (cfg_lane_enable),
    .stat_queue_level    (9'd0),
    .stat_lanes_busy     (4'd0),
    .stat_frames         (16'd0),
    .stat_invalid_frames (16'd0)
  );

  // pin to synchronizer
  always @(ring_rst_n) begin
    ring_rst_n_late <= #(path_delay) ring_rst_n;
  end

  initial begin
    void'($value$plusargs("core_period=%d", core_period));
    void'($value$plusargs("path_delay=%d", path_delay));
    forever begin
      #(core_period / 2) core_clk = 1'b1;
      #(core_period - core_period / 2) core_clk = 1'b0;
    end
  end

  // the node holds its request until it sees the acknowledge
  task automatic raise_request(int after);
    #(after);
    request = 1'b1;
    wait (acknowledge);
    #(RING_PERIOD);
    request = 1'b0;
  endtask

  int runs = 0;
  int kept = 0;

  initial begin
    #(20 * core_period);
    for (int phase = 0; phase < 10; phase++) begin
      for (int request_time = 0; request_time <= 12000; request_time += 400) begin
        @(posedge core_clk);
        #(phase * core_period / 10 + 37);
        fork
          begin
            core_rst_n = 1'b0;
            ring_rst_n = 1'b0;
            #(5 * core_period) core_rst_n = 1'b1;
          end
          begin
            #(4 * RING_PERIOD) ring_rst_n = 1'b1;
          end
          raise_request(request_time);
        join
        wait (!acknowledge);
        #(10 * core_period);
        runs++;
        if (cfg_lane_enable == 4'hF) begin
          kept++;
        end else begin
          $error("ring hold: phase %0d, request at %0d ps: CTRL reads %h after the power-up, expected f",
                 phase, request_time, cfg_lane_enable);
        end
      end
    end
    $display("ring hold: core period %0d ps, ring_rst_n path %0d ps: %0d of %0d power-ups kept CTRL at its reset value",
             core_period, path_delay, kept, runs);
    $finish;
  end

endmodule
