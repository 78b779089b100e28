// A lane of one register and one result buffer, for the flat timing refusal
module qr_lane (core_clk, ld_valid, res_valid);
  input core_clk;
  input ld_valid;
  output res_valid;
  wire taken;

  DFFHQNx1_ASAP7_75t_R held (.CLK(core_clk), .D(ld_valid), .QN(taken));
  BUFx2_ASAP7_75t_R result_buffer (.A(taken), .Y(res_valid));
endmodule
