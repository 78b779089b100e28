// Rate of one user from its Gram, log2(1 + M t 2^p + M^2 d 2^2p) in Q8.16. One 16x16 multiplier, split over two
// stages, and a 66-bit accumulator work through a fixed schedule of steps: the determinant d from ten partial
// products, then M times the normalized d (twice) and the normalized trace t, each renormalized to a 32-bit
// mantissa, then the aligned sum with the 1, and log2 of its mantissa from a table with linear interpolation.
module rate_engine (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [127:0] gram,
  input  logic [4:0]   shift,
  input  logic [15:0]  snr,
  output logic         busy,
  output logic         done,
  output logic [23:0]  value
);

  localparam logic [5:0] LAST_STEP = 6'd51;

  // accumulator shift codes
  localparam logic [1:0] SHIFT_0 = 2'd0;
  localparam logic [1:0] SHIFT_16 = 2'd1;
  localparam logic [1:0] SHIFT_17 = 2'd2;
  localparam logic [1:0] SHIFT_32 = 2'd3;

  logic               gated_clk;
  logic [5:0]         step;

  // operands
  logic [31:0]        g00;
  logic [31:0]        g11;
  logic [31:0]        re_abs;
  logic [31:0]        im_abs;
  logic [9:0]         mantissa;
  logic signed [8:0]  p;
  logic [32:0]        trace;

  // multiplier and accumulator
  logic               issue;
  logic [15:0]        issue_a;
  logic [15:0]        issue_b;
  logic               issue_clear;
  logic               issue_negate;
  logic [1:0]         issue_shift;
  logic [15:0]        mul_a;
  logic [15:0]        mul_b;
  logic [23:0]        partial_low;
  logic [23:0]        partial_high;
  logic [31:0]        product;
  logic [2:0]         stage_valid;
  logic [2:0]         stage_clear;
  logic [2:0]         stage_negate;
  logic [1:0]         stage_shift [3];
  logic [65:0]        addend;
  logic signed [65:0] acc;

  // normalizer
  logic               normalize_trace;
  logic [63:0]        normalize_source;
  logic [6:0]         leading_zeros;
  logic [6:0]         count;
  logic [63:0]        shifted;
  logic signed [8:0]  length_exp;
  logic [31:0]        norm_x;
  logic signed [8:0]  term_exp;
  logic               trace_nonzero;
  logic               det_nonzero;

  // terms and sum
  logic [31:0]        a_x;
  logic signed [8:0]  a_exp;
  logic [31:0]        b_x;
  logic signed [8:0]  b_exp;
  logic               a_present;
  logic               b_present;
  logic signed [8:0]  top_exp;
  logic [31:0]        term_x;
  logic signed [8:0]  term_e;
  logic               term_present;
  logic [9:0]         align;
  logic [31:0]        aligned;
  logic [7:0]         integer_part;

  // log2 table
  logic [7:0]         table_index;
  logic [20:0]        table_value;
  logic [19:0]        table_low;
  logic [15:0]        table_step;
  logic [21:0]        interpolated;

  clk_gate u_gate (
    .clk         (core_clk),
    .enable      (start || busy || core_rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Sequencer
  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      busy <= 1'b0;
      step <= 6'd0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 6'd1;
    end else if (busy) begin
      busy <= step != LAST_STEP;
      step <= step + 6'd1;
    end
  end

  assign done = busy && step == LAST_STEP;

  // Operands
  always_ff @(posedge gated_clk) begin
    if (start) begin
      g00 <= gram[31:0];
      g11 <= gram[63:32];
      re_abs <= gram[95] ? -gram[95:64] : gram[95:64];
      im_abs <= gram[127] ? -gram[127:96] : gram[127:96];
      mantissa <= snr[9:0];
      p <= 9'sd14 - $signed({3'b000, snr[15:10]}) - $signed({{3{shift[4]}}, shift, 1'b0});
    end
    if (busy && step == 6'd1) begin
      trace <= {1'b0, g00} + {1'b0, g11};
    end
  end

  // Multiplier issue schedule
  always_comb begin
    issue = 1'b1;
    issue_a = norm_x[15:0];
    issue_b = {6'd0, mantissa};
    issue_clear = 1'b0;
    issue_negate = 1'b0;
    issue_shift = SHIFT_0;
    case (step)
      6'd1: begin
        issue_a = g00[15:0];
        issue_b = g11[15:0];
        issue_clear = 1'b1;
      end
      6'd2: begin
        issue_a = g00[15:0];
        issue_b = g11[31:16];
        issue_shift = SHIFT_16;
      end
      6'd3: begin
        issue_a = g00[31:16];
        issue_b = g11[15:0];
        issue_shift = SHIFT_16;
      end
      6'd4: begin
        issue_a = g00[31:16];
        issue_b = g11[31:16];
        issue_shift = SHIFT_32;
      end
      6'd5: begin
        issue_a = re_abs[15:0];
        issue_b = re_abs[15:0];
        issue_negate = 1'b1;
      end
      6'd6: begin
        issue_a = re_abs[15:0];
        issue_b = re_abs[31:16];
        issue_negate = 1'b1;
        issue_shift = SHIFT_17;
      end
      6'd7: begin
        issue_a = re_abs[31:16];
        issue_b = re_abs[31:16];
        issue_negate = 1'b1;
        issue_shift = SHIFT_32;
      end
      6'd8: begin
        issue_a = im_abs[15:0];
        issue_b = im_abs[15:0];
        issue_negate = 1'b1;
      end
      6'd9: begin
        issue_a = im_abs[15:0];
        issue_b = im_abs[31:16];
        issue_negate = 1'b1;
        issue_shift = SHIFT_17;
      end
      6'd10: begin
        issue_a = im_abs[31:16];
        issue_b = im_abs[31:16];
        issue_negate = 1'b1;
        issue_shift = SHIFT_32;
      end
      6'd16, 6'd23, 6'd32: begin
        issue_clear = 1'b1;
      end
      6'd17, 6'd24, 6'd33: begin
        issue_a = norm_x[31:16];
        issue_shift = SHIFT_16;
      end
      6'd46: begin
        issue_a = table_step;
        issue_b = norm_x[23:8];
        issue_clear = 1'b1;
      end
      default: begin
        issue = 1'b0;
      end
    endcase
    if (!busy) begin
      issue = 1'b0;
    end
  end

  // Multiplier, two stages, then the accumulator
  always_ff @(posedge gated_clk) begin
    mul_a <= issue_a;
    mul_b <= issue_b;
    partial_low <= mul_a * mul_b[7:0];
    partial_high <= mul_a * mul_b[15:8];
    product <= {8'd0, partial_low} + {partial_high, 8'd0};
  end

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      stage_valid <= 3'b000;
    end else begin
      stage_valid <= {stage_valid[1:0], issue};
    end
    stage_clear <= {stage_clear[1:0], issue_clear};
    stage_negate <= {stage_negate[1:0], issue_negate};
    stage_shift[0] <= issue_shift;
    stage_shift[1] <= stage_shift[0];
    stage_shift[2] <= stage_shift[1];
  end

  always_comb begin
    case (stage_shift[2])
      SHIFT_16: addend = {18'd0, product, 16'd0};
      SHIFT_17: addend = {17'd0, product, 17'd0};
      SHIFT_32: addend = {2'd0, product, 32'd0};
      default:  addend = {34'd0, product};
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid[2]) begin
      acc <= (stage_clear[2] ? 66'sd0 : acc) + $signed(stage_negate[2] ? ~addend : addend) + stage_negate[2];
    end else if (busy && step == 6'd40) begin
      acc <= {34'd0, aligned};
    end else if (busy && (step == 6'd41 || step == 6'd42)) begin
      acc <= acc + $signed({34'd0, aligned});
    end
  end

  // Normalizer: leading zeros in the first step, shift in the second, the source held for both
  assign normalize_trace = step == 6'd30 || step == 6'd31;
  assign normalize_source = normalize_trace ? {31'd0, trace} : (acc[65] ? 64'd0 : acc[63:0]);

  always_comb begin
    count = 7'd64;
    for (int i = 0; i < 64; i++) begin
      if (normalize_source[i]) begin
        count = 7'(63 - i);
      end
    end
  end

  assign shifted = normalize_source << leading_zeros[5:0];
  assign length_exp = 9'sd32 - $signed({2'b00, leading_zeros});

  always_ff @(posedge gated_clk) begin
    leading_zeros <= count;
    if (busy) begin
      case (step)
        6'd15: begin
          norm_x <= shifted[63:32];
          term_exp <= (p <<< 1) + length_exp;
          det_nonzero <= leading_zeros != 7'd64;
        end
        6'd22: begin
          norm_x <= shifted[63:32];
          term_exp <= term_exp + length_exp;
        end
        6'd29: begin
          b_x <= shifted[63:32];
          b_exp <= term_exp + length_exp;
        end
        6'd31: begin
          norm_x <= shifted[63:32];
          term_exp <= p + length_exp;
          trace_nonzero <= leading_zeros != 7'd64;
        end
        6'd38: begin
          a_x <= shifted[63:32];
          a_exp <= term_exp + length_exp;
        end
        6'd43: begin
          norm_x <= acc[33] ? acc[33:2] : (acc[32] ? acc[32:1] : acc[31:0]);
          integer_part <= 8'(top_exp + 9'sd31 + (acc[33] ? 9'sd2 : (acc[32] ? 9'sd1 : 9'sd0)));
        end
        default: begin
        end
      endcase
    end
  end

  // Aligned sum of 1, b and a
  assign a_present = trace_nonzero && mantissa != 10'd0;
  assign b_present = det_nonzero && mantissa != 10'd0;

  always_ff @(posedge gated_clk) begin
    if (busy && step == 6'd39) begin
      top_exp <= -9'sd31;
      if (b_present && b_exp > -9'sd31 && !(a_present && a_exp > b_exp)) begin
        top_exp <= b_exp;
      end else if (a_present && a_exp > -9'sd31) begin
        top_exp <= a_exp;
      end
    end
  end

  always_comb begin
    case (step)
      6'd41: begin
        term_x = b_x;
        term_e = b_exp;
        term_present = b_present;
      end
      6'd42: begin
        term_x = a_x;
        term_e = a_exp;
        term_present = a_present;
      end
      default: begin
        term_x = 32'h8000_0000;
        term_e = -9'sd31;
        term_present = 1'b1;
      end
    endcase
  end

  assign align = 10'($signed({top_exp[8], top_exp}) - $signed({term_e[8], term_e}));
  assign aligned = (term_present && align < 10'd32) ? term_x >> align[4:0] : 32'd0;

  // Table and interpolation
  assign table_index = {1'b0, norm_x[30:24]} + {7'd0, step == 6'd45};

  rate_log2_table u_table (
    .index (table_index),
    .value (table_value)
  );

  always_ff @(posedge gated_clk) begin
    if (busy && step == 6'd44) begin
      table_low <= table_value[19:0];
    end
    if (busy && step == 6'd45) begin
      table_step <= 16'(table_value - {1'b0, table_low});
    end
  end

  assign interpolated = {2'b0, table_low} + {8'd0, acc[29:16]} + 22'd8;

  always_ff @(posedge gated_clk) begin
    if (busy && step == 6'd50) begin
      value <= {integer_part, 16'd0} + {6'd0, interpolated[21:4]};
    end
  end

endmodule
