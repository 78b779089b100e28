// A top that loads its one lane from a register and takes its result into another
module bd_eval (core_clk, start, done);
  input core_clk;
  input start;
  output done;
  wire loaded;
  wire load_net;
  wire result_net;

  DFFHQNx1_ASAP7_75t_R source (.CLK(core_clk), .D(start), .QN(loaded));
  BUFx2_ASAP7_75t_R load_driver (.A(loaded), .Y(load_net));
  qr_lane u_lane0 (.core_clk(core_clk), .ld_valid(load_net), .res_valid(result_net));
  DFFHQNx1_ASAP7_75t_R taker (.CLK(core_clk), .D(result_net), .QN(done));
endmodule
