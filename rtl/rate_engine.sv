// Rate of one user from its Gram, log2(1 + M t 2^p + M^2 d 2^2p) in Q8.16. One 16x16 multiplier, split over three
// stages, feeds a 66-bit accumulator through an addend register, and the two work through a fixed schedule of
// steps: the determinant d from ten partial products, then M times the normalized d (twice) and the normalized
// trace t, each renormalized to a 32-bit mantissa, then the aligned sum with the 1, and log2 of its mantissa from a
// table with linear interpolation. A product issued in step s is in the accumulator from step s + 5.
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

  // schedule
  localparam logic [5:0] DET_NORM = 6'd16;
  localparam logic [5:0] D1_FIRST = 6'd17;
  localparam logic [5:0] D1_SECOND = 6'd18;
  localparam logic [5:0] D1_NORM = 6'd24;
  localparam logic [5:0] D2_FIRST = 6'd25;
  localparam logic [5:0] D2_SECOND = 6'd26;
  localparam logic [5:0] B_CAPTURE = 6'd32;
  localparam logic [5:0] TRACE_COUNT = 6'd33;
  localparam logic [5:0] TRACE_NORM = 6'd34;
  localparam logic [5:0] T_FIRST = 6'd35;
  localparam logic [5:0] T_SECOND = 6'd36;
  localparam logic [5:0] A_CAPTURE = 6'd42;
  localparam logic [5:0] TOP_CHOICE = 6'd43;
  localparam logic [5:0] SUM_ONE = 6'd44;
  localparam logic [5:0] SUM_B = 6'd45;
  localparam logic [5:0] SUM_A = 6'd46;
  localparam logic [5:0] SUM_NORM = 6'd48;
  localparam logic [5:0] TABLE_LOW = 6'd49;
  localparam logic [5:0] TABLE_HIGH = 6'd50;
  localparam logic [5:0] INTERPOLATE = 6'd51;
  localparam logic [5:0] VALUE_STEP = 6'd56;
  localparam logic [5:0] LAST_STEP = 6'd57;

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
  logic [4:0]         user_shift;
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
  logic [19:0]        quarter [4];
  logic [23:0]        half_low;
  logic [23:0]        half_high;
  logic [31:0]        product;
  logic [2:0]         stage_valid;
  logic [2:0]         stage_clear;
  logic [2:0]         stage_negate;
  logic [1:0]         stage_shift [3];
  logic [65:0]        shifted_product;
  logic               summing;
  logic               add_valid;
  logic               add_clear;
  logic               add_negate;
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
  logic [20:0]        table_high;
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
  // The start cycle only captures the chosen Gram and SNR. Magnitudes of g01 and the exponent offset p are worked
  // out in step 1, so the arbitration in front of the engine does not run into a negation or a subtraction.
  always_ff @(posedge gated_clk) begin
    if (start) begin
      g00 <= gram[31:0];
      g11 <= gram[63:32];
      re_abs <= gram[95:64];
      im_abs <= gram[127:96];
      mantissa <= snr[9:0];
      user_shift <= shift;
      p <= 9'sd14 - $signed({3'b000, snr[15:10]});
    end else if (busy && step == 6'd1) begin
      re_abs <= re_abs[31] ? -re_abs : re_abs;
      im_abs <= im_abs[31] ? -im_abs : im_abs;
      p <= p - $signed({{3{user_shift[4]}}, user_shift, 1'b0});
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
      D1_FIRST, D2_FIRST, T_FIRST: begin
        issue_clear = 1'b1;
      end
      D1_SECOND, D2_SECOND, T_SECOND: begin
        issue_a = norm_x[31:16];
        issue_shift = SHIFT_16;
      end
      INTERPOLATE: begin
        issue_a = 16'(table_high - {1'b0, table_low});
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

  // Multiplier: operands, four 16x4 products, two 16x8 sums, then the full product
  always_ff @(posedge gated_clk) begin
    mul_a <= issue_a;
    mul_b <= issue_b;
    for (int k = 0; k < 4; k++) begin
      quarter[k] <= mul_a * mul_b[4*k +: 4];
    end
    half_low <= {4'd0, quarter[0]} + {quarter[1], 4'd0};
    half_high <= {4'd0, quarter[2]} + {quarter[3], 4'd0};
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

  assign product = {8'd0, half_low} + {half_high, 8'd0};

  always_comb begin
    case (stage_shift[2])
      SHIFT_16: shifted_product = {18'd0, product, 16'd0};
      SHIFT_17: shifted_product = {17'd0, product, 17'd0};
      SHIFT_32: shifted_product = {2'd0, product, 32'd0};
      default:  shifted_product = {34'd0, product};
    endcase
  end

  // Addend register: a shifted product, or a term of the aligned sum
  assign summing = busy && (step == SUM_ONE || step == SUM_B || step == SUM_A);

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= stage_valid[2] || summing;
    end
    if (stage_valid[2]) begin
      add_clear <= stage_clear[2];
      add_negate <= stage_negate[2];
      addend <= stage_negate[2] ? ~shifted_product : shifted_product;
    end else if (summing) begin
      add_clear <= step == SUM_ONE;
      add_negate <= 1'b0;
      addend <= {34'd0, aligned};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (add_valid) begin
      acc <= (add_clear ? 66'sd0 : acc) + $signed(addend) + add_negate;
    end
  end

  // Normalizer: leading zeros in the first step, shift in the second, the source held for both
  always_ff @(posedge gated_clk) begin
    normalize_trace <= busy && (step == TRACE_COUNT - 6'd1 || step == TRACE_COUNT);
  end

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
        DET_NORM: begin
          norm_x <= shifted[63:32];
          term_exp <= (p <<< 1) + length_exp;
          det_nonzero <= leading_zeros != 7'd64;
        end
        D1_NORM: begin
          norm_x <= shifted[63:32];
          term_exp <= term_exp + length_exp;
        end
        B_CAPTURE: begin
          b_x <= shifted[63:32];
          b_exp <= term_exp + length_exp;
        end
        TRACE_NORM: begin
          norm_x <= shifted[63:32];
          term_exp <= p + length_exp;
          trace_nonzero <= leading_zeros != 7'd64;
        end
        A_CAPTURE: begin
          a_x <= shifted[63:32];
          a_exp <= term_exp + length_exp;
        end
        SUM_NORM: begin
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
    if (busy && step == TOP_CHOICE) begin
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
      SUM_B: begin
        term_x = b_x;
        term_e = b_exp;
        term_present = b_present;
      end
      SUM_A: begin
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

  // Table and interpolation: the entry and the next one, whose difference is the multiplier's operand
  assign table_index = {1'b0, norm_x[30:24]} + {7'd0, step == TABLE_HIGH};

  rate_log2_table u_table (
    .index (table_index),
    .value (table_value)
  );

  always_ff @(posedge gated_clk) begin
    if (busy && step == TABLE_LOW) begin
      table_low <= table_value[19:0];
    end
    if (busy && step == TABLE_HIGH) begin
      table_high <= table_value;
    end
  end

  assign interpolated = {2'b0, table_low} + {8'd0, acc[29:16]} + 22'd8;

  always_ff @(posedge gated_clk) begin
    if (busy && step == VALUE_STEP) begin
      value <= {integer_part, 16'd0} + {6'd0, interpolated[21:4]};
    end
  end

endmodule
