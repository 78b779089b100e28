// One complex multiply-accumulate lane. It takes one row a cycle: in a dot pass it accumulates conj(x) op(a), in an
// update pass it computes a - w x in stored units, with w given as a 12-bit mantissa and a right shift. The 12x12
// products are split over two stages at the sixth bit of the second operand.
module lane_mac (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        active,

  // stage 2: SRAM word half and reflector row
  input  logic [31:0] read_data,
  input  logic [23:0] vector,

  // stage 3 to 7 controls
  input  logic        s3_update,
  input  logic [23:0] s3_weight,
  input  logic        s4_update,
  input  logic        s6_accumulate,
  input  logic        s6_first,
  input  logic [4:0]  s6_shift,
  input  logic        s7_update,

  output logic [31:0] result,
  output logic [63:0] accumulator
);

  logic gated_clk;

  clk_gate u_gate (
    .clk         (clk),
    .enable      (active || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // stage 2 capture
  logic [31:0] s3_a;
  logic [23:0] s3_x;

  always_ff @(posedge gated_clk) begin
    s3_a <= read_data;
    s3_x <= vector;
  end

  // stage 3: operand rounding and second operand
  function automatic logic signed [11:0] operand(input logic signed [15:0] x);
    logic signed [16:0] biased;
    logic signed [13:0] shifted;
    biased = x + 17'sd4;
    shifted = biased[16:3];
    if (shifted > 14'sd2047) begin
      return 12'sd2047;
    end else if (shifted < -14'sd2048) begin
      return -12'sd2048;
    end
    return shifted[11:0];
  endfunction

  logic [31:0] s4_a;
  logic [23:0] s4_x;
  logic [23:0] s4_b;

  always_ff @(posedge gated_clk) begin
    s4_a <= s3_a;
    s4_x <= s3_x;
    if (s3_update) begin
      s4_b <= s3_weight;
    end else begin
      s4_b <= {operand(s3_a[31:16]), operand(s3_a[15:0])};
    end
  end

  // stage 4: half products, combined by real and imaginary part
  logic signed [11:0] xr;
  logic signed [11:0] xi;
  logic signed [11:0] br;
  logic signed [11:0] bi;
  logic signed [5:0]  br_high;
  logic signed [6:0]  br_low;
  logic signed [5:0]  bi_high;
  logic signed [6:0]  bi_low;
  logic signed [17:0] rr_high;
  logic signed [17:0] ii_high;
  logic signed [17:0] ri_high;
  logic signed [17:0] ir_high;
  logic signed [18:0] rr_low;
  logic signed [18:0] ii_low;
  logic signed [18:0] ri_low;
  logic signed [18:0] ir_low;

  assign xr = s4_x[11:0];
  assign xi = s4_x[23:12];
  assign br = s4_b[11:0];
  assign bi = s4_b[23:12];
  assign br_high = br[11:6];
  assign br_low = {1'b0, br[5:0]};
  assign bi_high = bi[11:6];
  assign bi_low = {1'b0, bi[5:0]};
  assign rr_high = xr * br_high;
  assign ii_high = xi * bi_high;
  assign ri_high = xr * bi_high;
  assign ir_high = xi * br_high;
  assign rr_low = xr * br_low;
  assign ii_low = xi * bi_low;
  assign ri_low = xr * bi_low;
  assign ir_low = xi * br_low;

  logic [31:0]        s5_a;
  logic signed [18:0] s5_re_high;
  logic signed [19:0] s5_re_low;
  logic signed [18:0] s5_im_high;
  logic signed [19:0] s5_im_low;

  // dot: conj(x) b, update: b x
  always_ff @(posedge gated_clk) begin
    s5_a <= s4_a;
    if (s4_update) begin
      s5_re_high <= rr_high - ii_high;
      s5_re_low <= rr_low - ii_low;
      s5_im_high <= ri_high + ir_high;
      s5_im_low <= ri_low + ir_low;
    end else begin
      s5_re_high <= rr_high + ii_high;
      s5_re_low <= rr_low + ii_low;
      s5_im_high <= ri_high - ir_high;
      s5_im_low <= ri_low - ir_low;
    end
  end

  // stage 5: full products
  logic [31:0]        s6_a;
  logic signed [24:0] s6_re;
  logic signed [24:0] s6_im;

  always_ff @(posedge gated_clk) begin
    s6_a <= s5_a;
    s6_re <= (25'(s5_re_high) <<< 6) + 25'(s5_re_low);
    s6_im <= (25'(s5_im_high) <<< 6) + 25'(s5_im_low);
  end

  // stage 6: accumulate, or scale the update term
  function automatic logic signed [19:0] scaled(input logic signed [24:0] product, input logic [4:0] shift);
    logic signed [33:0] wide;
    wide = (34'(product) <<< 9) >>> shift;
    if (wide > 34'sd524287) begin
      return 20'sd524287;
    end else if (wide < -34'sd524288) begin
      return -20'sd524288;
    end
    return wide[19:0];
  endfunction

  logic signed [31:0] acc_re;
  logic signed [31:0] acc_im;
  logic [31:0]        s7_a;
  logic signed [19:0] s7_re;
  logic signed [19:0] s7_im;

  always_ff @(posedge gated_clk) begin
    s7_a <= s6_a;
    s7_re <= scaled(s6_re, s6_shift);
    s7_im <= scaled(s6_im, s6_shift);
    if (rst) begin
      acc_re <= '0;
      acc_im <= '0;
    end else if (s6_first) begin
      acc_re <= s6_accumulate ? 32'(s6_re) : '0;
      acc_im <= s6_accumulate ? 32'(s6_im) : '0;
    end else if (s6_accumulate) begin
      acc_re <= acc_re + 32'(s6_re);
      acc_im <= acc_im + 32'(s6_im);
    end
  end

  assign accumulator = {acc_im, acc_re};

  // stage 7: a - w x, rounded half up
  function automatic logic [15:0] updated(input logic signed [15:0] a, input logic signed [19:0] term);
    logic signed [20:0] doubled;
    doubled = (21'(a) <<< 1) - 21'(term);
    doubled = doubled >>> 1;
    if (doubled > 21'sd32767) begin
      return 16'h7fff;
    end else if (doubled < -21'sd32768) begin
      return 16'h8000;
    end
    return doubled[15:0];
  endfunction

  always_ff @(posedge gated_clk) begin
    if (s7_update) begin
      result <= {updated(s7_a[31:16], s7_im), updated(s7_a[15:0], s7_re)};
    end else begin
      result <= s7_a;
    end
  end

endmodule
