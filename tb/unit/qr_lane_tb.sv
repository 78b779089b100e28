// Unit testbench of the QR lane: loads every group of tests/cases/lane_groups.hex, checks each result beat against
// the model bit for bit and the group cycles against the model's schedule.
`timescale 1ns / 1ps

module qr_lane_tb;

  localparam int MACS = bd_pkg::LANE_MACS;
  localparam int LINES_PER_GROUP = 133;
  localparam int MAX_GROUPS = 32;
  localparam int TIMEOUT = 20000;

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         ld_valid;
  logic         ld_ready;
  logic         ld_last;
  logic [127:0] ld_data;
  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_data;
  logic [7:0]   scan_out;

  qr_lane dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ld_valid   (ld_valid),
    .ld_ready   (ld_ready),
    .ld_last    (ld_last),
    .ld_data    (ld_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  always #0.5 core_clk = ~core_clk;

  logic [127:0] vectors [1 + MAX_GROUPS * LINES_PER_GROUP];
  int           group_count;
  int           cycle = 0;
  int           errors = 0;
  int           first_beat [MAX_GROUPS];
  bit           gaps [MAX_GROUPS];
  int           results = 0;
  int           last_progress = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  function automatic int expected_cycles(int group);
    logic [127:0] line;
    line = vectors[1 + group * LINES_PER_GROUP + 132];
    if (MACS == 3) begin
      return int'(line[15:0]);
    end else if (MACS == 4) begin
      return int'(line[31:16]);
    end
    return int'(line[47:32]);
  endfunction

  // load driver: random gaps in odd groups
  task automatic load_groups();
    for (int g = 0; g < group_count; g++) begin
      gaps[g] = (g % 2 == 1);
      if (g > 0) begin
        do @(negedge core_clk); while (ld_ready);
      end
      do @(negedge core_clk); while (!ld_ready);
      for (int b = 0; b < 128; b++) begin
        if (gaps[g] && b > 0) begin
          int idle = $urandom_range(0, 3);
          for (int i = 0; i < idle; i++) begin
            ld_valid = 1'b0;
            @(negedge core_clk);
          end
        end
        ld_valid = 1'b1;
        ld_last = (b == 127);
        ld_data = vectors[1 + g * LINES_PER_GROUP + b];
        if (b == 0) begin
          first_beat[g] = cycle;
        end
        @(negedge core_clk);
      end
      ld_valid = 1'b0;
      ld_last = 1'b0;
      ld_data = 'x;
    end
  endtask

  // result sink: one reservation a result, released for a random time after each beat. The first result of every
  // odd group is reserved late, so the lane holds its next Gram pass until the register is free.
  task automatic take_results();
    for (int n = 0; n < 4 * group_count; n++) begin
      logic [127:0] want;
      if (n % 8 == 4) begin
        repeat (2000) @(negedge core_clk);
      end
      res_ready = 1'b1;
      do @(negedge core_clk); while (!res_valid);
      want = vectors[1 + (n / 4) * LINES_PER_GROUP + 128 + (n % 4)];
      if (res_data !== want) begin
        errors++;
        $display("MISMATCH group %0d user %0d: got %032x want %032x", n / 4, 3 - n % 4, res_data, want);
      end
      results++;
      last_progress = cycle;
      res_ready = 1'b0;
      repeat ($urandom_range(1, 40)) @(negedge core_clk);
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/lane_groups.hex";
    end
    $readmemh(path, vectors);
    group_count = int'(vectors[0]);
    if (group_count < 1 || group_count > MAX_GROUPS) begin
      $fatal(1, "no groups in %s", path);
    end

    core_rst_n = 1'b0;
    ld_valid = 1'b0;
    ld_last = 1'b0;
    ld_data = '0;
    res_ready = 1'b0;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;

    fork
      load_groups();
      take_results();
      begin
        while (cycle - last_progress < TIMEOUT) begin
          @(negedge core_clk);
        end
        $fatal(1, "no result for %0d cycles after %0d results", TIMEOUT, results);
      end
    join_any
    wait (results == 4 * group_count);

    // cycles of each group whose load and the next one's came without gaps
    for (int g = 0; g + 1 < group_count; g++) begin
      int measured;
      measured = first_beat[g + 1] - first_beat[g];
      if (!gaps[g]) begin
        $display("group %0d: %0d cycles (model %0d)", g, measured, expected_cycles(g));
        if (measured != expected_cycles(g)) begin
          errors++;
          $display("MISMATCH group %0d cycles", g);
        end
      end
    end
    $display("FIGURE group_cycles %0d", first_beat[1] - first_beat[0]);
    $display("FIGURE lane_macs %0d", MACS);

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches", errors);
    end
    $display("PASS: %0d groups, %0d results", group_count, results);
    $finish;
  end

endmodule
