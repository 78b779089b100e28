// Load latency and reflector loop of bd_eval, measured around the top-level testbench
module latency_probe;

  bd_eval_tb u_tb ();

  // events of the load path and the reflector loop, per lane
  logic       core_clk;
  logic       core_rst;
  logic [3:0] read_grant;
  logic [3:0] lane_rst;
  logic [3:0] load_write;
  logic [3:0] bank_write [4];
  logic [5:0] loop_cycles [4];

  assign core_clk = u_tb.dut.core_clk;
  assign core_rst = u_tb.dut.core_rst;
  assign read_grant = u_tb.dut.read_grant;

  assign lane_rst[0] = u_tb.dut.u_lane0.rst;
  assign lane_rst[1] = u_tb.dut.u_lane1.rst;
  assign lane_rst[2] = u_tb.dut.u_lane2.rst;
  assign lane_rst[3] = u_tb.dut.u_lane3.rst;

  assign load_write[0] = u_tb.dut.u_lane0.load_write;
  assign load_write[1] = u_tb.dut.u_lane1.load_write;
  assign load_write[2] = u_tb.dut.u_lane2.load_write;
  assign load_write[3] = u_tb.dut.u_lane3.load_write;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_write[0][b] = u_tb.dut.u_lane0.u_mem.write_enable[b];
    assign bank_write[1][b] = u_tb.dut.u_lane1.u_mem.write_enable[b];
    assign bank_write[2][b] = u_tb.dut.u_lane2.u_mem.write_enable[b];
    assign bank_write[3][b] = u_tb.dut.u_lane3.u_mem.write_enable[b];
  end

  assign loop_cycles[0] = u_tb.dut.u_lane0.u_seq.loop_cycles;
  assign loop_cycles[1] = u_tb.dut.u_lane1.u_seq.loop_cycles;
  assign loop_cycles[2] = u_tb.dut.u_lane2.u_seq.loop_cycles;
  assign loop_cycles[3] = u_tb.dut.u_lane3.u_seq.loop_cycles;

  // Every event is sampled at the rising edge, as the design's own checks do. A word's read edge is the edge that
  // takes its bank grant, and a beat is in the register file at the edge after its load write, where all four
  // write ports must be enabled. The word's latency ends with its second beat.
  longint cycle = 0;
  bit     reset_seen = 1'b0;
  bit     broken = 1'b0;
  longint read_edges [4][$];
  int     beats [4];
  int     words [4];
  int     load_longest [4];
  int     loop_longest [4];
  bit     write_next [4];

  always @(posedge core_clk) begin
    cycle++;
    reset_seen |= core_rst;

    for (int l = 0; l < 4; l++) begin
      if (core_rst || lane_rst[l]) begin
        read_edges[l].delete();
        beats[l] = 0;
      end else if (reset_seen) begin
        if (read_grant[l])
          read_edges[l].push_back(cycle);

        if (write_next[l]) begin
          if (bank_write[l] != 4'b1111) begin
            $display("PROBE lane %0d: load beat at cycle %0d reaches only banks %b", l, cycle, bank_write[l]);
            broken = 1'b1;
          end
          if (beats[l] % 2 == 1) begin
            if (read_edges[l].size() == 0) begin
              $display("PROBE lane %0d: word written at cycle %0d was never read", l, cycle);
              broken = 1'b1;
            end else begin
              longint latency;
              latency = cycle - read_edges[l].pop_front();
              if (latency > longint'(load_longest[l]))
                load_longest[l] = int'(latency);
              words[l]++;
            end
          end
          beats[l]++;
        end

        if (int'(loop_cycles[l]) > loop_longest[l])
          loop_longest[l] = int'(loop_cycles[l]);
      end
      write_next[l] = load_write[l] && !lane_rst[l];
    end
  end

  // figures, withheld when a lane loaded nothing or an event went astray
  final begin
    int load_figure;
    int loop_figure;
    bit complete;

    load_figure = 0;
    loop_figure = 0;
    complete = !broken;
    for (int l = 0; l < 4; l++) begin
      $display("probe lane %0d: %0d words, load latency %0d cycles, reflector loop %0d cycles", l, words[l],
               load_longest[l], loop_longest[l]);
      if (words[l] == 0 || loop_longest[l] == 0)
        complete = 1'b0;
      load_figure = load_longest[l] > load_figure ? load_longest[l] : load_figure;
      loop_figure = loop_longest[l] > loop_figure ? loop_longest[l] : loop_figure;
    end

    if (complete) begin
      $display("FIGURE load_latency_cycles %0d", load_figure);
      $display("FIGURE reflector_loop_cycles %0d", loop_figure);
    end else begin
      $display("PROBE no figures: a lane loaded no word, ran no reflector loop or lost a load event");
    end
  end

endmodule
