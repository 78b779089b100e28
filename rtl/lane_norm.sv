// Norm unit. Squarers accumulate the squared norm of every column that streams into the reflector buffer (a fill or
// the last update pass of a reflector) and of each load column, and a compare against the column's original norm
// decides whether the next reflector is the identity. A scalar unit with one shared multiplier then forms sigma and
// K = (sigma + sgn conj x0) / (sigma D') by seed tables and Newton steps while the dot passes run, turns each dot
// product into T = S + sgn sigma a_p, and hands the MACs one weight w = K T per update pass.
module lane_norm #(
  parameter int MACS = bd_pkg::LANE_MACS,
  parameter int GROUPS = (64 + MACS - 1) / MACS,
  parameter int GROUP_W = $clog2(GROUPS),
  parameter int SQUARERS = (MACS > 4) ? MACS : 4,
  parameter int LANE_W = $clog2(SQUARERS)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_n_raw,
  input  logic               scan_en,

  // stage 8: lane results and pass flags
  input  logic [31:0]        lane_result [MACS],
  input  logic               s8_valid,
  input  logic               s8_square,
  input  logic               s8_refill,
  input  logic               s8_first,
  input  logic               s8_last,
  input  logic               s8_dot,
  input  logic               s8_gram,
  input  logic [GROUP_W-1:0] s8_group,
  input  logic [5:0]         s8_first_row,
  input  logic [2:0]         s8_column,

  // load beat
  input  logic               load_valid,
  input  logic               load_first,
  input  logic               load_last,
  input  logic [2:0]         load_column,
  input  logic [127:0]       load_data,

  // stage 9: operands into the reflector buffer
  output logic [23:0]        operand [MACS],
  output logic               operand_write,
  output logic [GROUP_W-1:0] operand_group,

  // stage 7: dot products
  input  logic               s7_dot_last,
  input  logic               s7_gram,
  input  logic [63:0]        accumulator [MACS],

  // reflector control
  output logic               decision_valid,
  output logic               decision_identity,
  input  logic               reflector_start,
  output logic               weight_valid,
  output logic [23:0]        weight_mantissa,
  output logic [4:0]         weight_shift,
  input  logic               weight_take,

  // Gram of the last finish
  output logic               gram_valid,
  output logic [127:0]       gram
);

  logic               dot_valid;
  logic               dot_gram;
  logic signed [31:0] dot_re;
  logic signed [31:0] dot_im;

  // helpers
  function automatic logic signed [11:0] operand_of(input logic signed [15:0] x);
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

  function automatic logic [5:0] magnitude_length(input logic signed [35:0] x);
    logic [35:0] magnitude;
    magnitude = x[35] ? ~x : x;
    magnitude_length = '0;
    for (int i = 0; i < 36; i++) begin
      if (magnitude[i]) begin
        magnitude_length = 6'(i + 1);
      end
    end
  endfunction

  logic datapath_clk;
  logic datapath_active;

  // -------------------------------------------------------------------------------------------------------------------
  // squarers

  logic [23:0]        s9_operand [SQUARERS];
  logic [SQUARERS-1:0] s9_row_valid;
  logic               s9_square;
  logic               s10_square;
  logic               s9_refill;
  logic               s9_first;
  logic               s9_last;
  logic               s9_load;
  logic               s9_gram;
  logic               s9_capture_x0;
  logic               s9_capture_pivot;
  logic [LANE_W-1:0]  s9_capture_lane;
  logic [2:0]         s9_column;
  logic [GROUP_W-1:0] s9_group;

  assign datapath_active = s8_valid || load_valid || s9_square || s10_square || s9_capture_pivot;

  clk_gate u_gate (
    .clk         (clk),
    .enable      (datapath_active || rst),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // stage 8: operands of the lane results or of the load samples
  logic [6:0] s8_lane_base;
  logic [LANE_W-1:0] s8_pivot_lane;

  assign s8_lane_base = 7'(MACS * s8_group);
  assign s8_pivot_lane = LANE_W'(7'(s8_first_row) - s8_lane_base);

  always_ff @(posedge datapath_clk) begin
    for (int k = 0; k < SQUARERS; k++) begin
      if (load_valid) begin
        s9_operand[k] <= (k < 4) ? {operand_of(load_data[32*k+16 +: 16]), operand_of(load_data[32*k +: 16])} : '0;
        s9_row_valid[k] <= (k < 4);
      end else if (k < MACS) begin
        s9_operand[k] <= {operand_of(lane_result[k][31:16]), operand_of(lane_result[k][15:0])};
        s9_row_valid[k] <= (s8_lane_base + 7'(k) >= 7'(s8_first_row)) && (s8_lane_base + 7'(k) < 7'd64);
      end else begin
        s9_operand[k] <= '0;
        s9_row_valid[k] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s9_square <= 1'b0;
      s9_refill <= 1'b0;
      s9_load <= 1'b0;
      s9_capture_x0 <= 1'b0;
      s9_capture_pivot <= 1'b0;
    end else begin
      s9_square <= (s8_valid && s8_square) || load_valid;
      s9_refill <= s8_valid && s8_refill;
      s9_load <= load_valid;
      s9_capture_x0 <= s8_valid && s8_refill && s8_first;
      s9_capture_pivot <= s8_valid && s8_dot && s8_first;
    end
    s9_first <= load_valid ? load_first : s8_first;
    s9_last <= load_valid ? load_last : s8_last;
    s9_gram <= s8_gram;
    s9_column <= load_valid ? load_column : s8_column;
    s9_capture_lane <= s8_pivot_lane;
    s9_group <= s8_group;
  end

  for (genvar k = 0; k < MACS; k++) begin : gen_operand
    assign operand[k] = s9_operand[k];
  end

  assign operand_write = s9_refill;
  assign operand_group = s9_group;

  // stage 9: half squares
  logic signed [18:0] s10_high [SQUARERS];
  logic signed [19:0] s10_low [SQUARERS];
  logic        s10_first;
  logic        s10_last;
  logic        s10_load;
  logic        s10_gram;
  logic        s10_capture;
  logic [LANE_W-1:0] s10_capture_lane;
  logic [2:0]  s10_column;

  for (genvar k = 0; k < SQUARERS; k++) begin : gen_square
    logic signed [11:0] re;
    logic signed [11:0] im;
    logic signed [17:0] re_high;
    logic signed [18:0] re_low;
    logic signed [17:0] im_high;
    logic signed [18:0] im_low;

    assign re = s9_operand[k][11:0];
    assign im = s9_operand[k][23:12];
    assign re_high = re * $signed(re[11:6]);
    assign re_low = re * $signed({1'b0, re[5:0]});
    assign im_high = im * $signed(im[11:6]);
    assign im_low = im * $signed({1'b0, im[5:0]});

    always_ff @(posedge datapath_clk) begin
      if (s9_row_valid[k]) begin
        s10_high[k] <= 19'(re_high + im_high);
        s10_low[k] <= 20'(re_low + im_low);
      end else begin
        s10_high[k] <= '0;
        s10_low[k] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s10_square <= 1'b0;
      s10_capture <= 1'b0;
    end else begin
      s10_square <= s9_square;
      s10_capture <= s9_capture_x0;
    end
    s10_first <= s9_first;
    s10_last <= s9_last;
    s10_load <= s9_load;
    s10_gram <= s9_gram;
    s10_capture_lane <= s9_capture_lane;
    s10_column <= s9_column;
  end

  // x0 and a_p captures
  logic [23:0] pivot_x0;
  logic [23:0] pivot_operand;

  always_ff @(posedge datapath_clk) begin
    if (s9_capture_x0) begin
      pivot_x0 <= s9_operand[s9_capture_lane];
    end
    if (s9_capture_pivot) begin
      pivot_operand <= s9_operand[s9_capture_lane];
    end
  end

  // stage 10: squares of each lane
  logic [23:0] s11_square [SQUARERS];
  logic        s11_valid;
  logic        s11_first;
  logic        s11_last;
  logic        s11_load;
  logic        s11_gram;
  logic        s11_capture;
  logic [LANE_W-1:0] s11_capture_lane;
  logic [2:0]  s11_column;

  always_ff @(posedge datapath_clk) begin
    for (int k = 0; k < SQUARERS; k++) begin
      s11_square[k] <= 24'((24'(s10_high[k]) << 6) + 24'(s10_low[k]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s11_valid <= 1'b0;
      s11_capture <= 1'b0;
    end else begin
      s11_valid <= s10_square;
      s11_capture <= s10_capture;
    end
    s11_first <= s10_first;
    s11_last <= s10_last;
    s11_load <= s10_load;
    s11_gram <= s10_gram;
    s11_capture_lane <= s10_capture_lane;
    s11_column <= s10_column;
  end

  // stage 11: accumulate
  logic [29:0] norm_acc;
  logic [29:0] lane_sum;
  logic [23:0] pivot_square;
  logic        s12_last;
  logic        s12_load;
  logic        s12_gram;
  logic [2:0]  s12_column;

  always_comb begin
    lane_sum = '0;
    for (int k = 0; k < SQUARERS; k++) begin
      lane_sum = lane_sum + 30'(s11_square[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s12_last <= 1'b0;
    end else begin
      s12_last <= s11_valid && s11_last;
    end
    if (s11_valid) begin
      norm_acc <= (s11_first ? 30'd0 : norm_acc) + lane_sum;
    end
    if (s11_capture) begin
      pivot_square <= s11_square[s11_capture_lane];
    end
    s12_load <= s11_load;
    s12_gram <= s11_gram;
    s12_column <= s11_column;
  end

  // stage 12: column norm, identity decision, original norms of the load
  logic [17:0] threshold [8];
  logic [29:0] norm;
  logic [29:0] norm_previous;

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid <= 1'b0;
      gram_valid <= 1'b0;
    end else begin
      decision_valid <= s12_last && !s12_load;
      gram_valid <= s12_last && !s12_load && s12_gram;
    end
    if (s12_last && s12_load) begin
      threshold[s12_column] <= norm_acc[29:12];
    end
    if (s12_last && !s12_load) begin
      norm <= norm_acc;
      norm_previous <= norm;
      decision_identity <= (norm_acc <= 30'(threshold[s12_column]));
    end
  end

  // the Gram pass is the last dot pass and the last norm pass of a finish, so its registers hold until the result
  // is taken
  assign gram = {dot_im, dot_re, 2'b00, norm, 2'b00, norm_previous};

  // -------------------------------------------------------------------------------------------------------------------
  // dot products

  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;

  always_comb begin
    sum_re = '0;
    sum_im = '0;
    for (int k = 0; k < MACS; k++) begin
      sum_re = sum_re + $signed(accumulator[k][31:0]);
      sum_im = sum_im + $signed(accumulator[k][63:32]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dot_valid <= 1'b0;
    end else begin
      dot_valid <= s7_dot_last;
    end
    if (s7_dot_last) begin
      dot_re <= sum_re;
      dot_im <= sum_im;
      dot_gram <= s7_gram;
    end
  end

  // -------------------------------------------------------------------------------------------------------------------
  // scalar unit: one 18x18 multiplier, product two cycles after its operands

  typedef enum logic [1:0] {
    SCALAR_IDLE,
    SCALAR_REFLECTOR,
    SCALAR_WEIGHT
  } scalar_state_t;

  scalar_state_t      scalar_state;
  logic [4:0]         step;
  logic signed [17:0] mul_a;
  logic signed [17:0] mul_b;
  logic signed [24:0] mul_low;
  logic signed [24:0] mul_middle;
  logic signed [24:0] mul_high;
  logic signed [35:0] product;

  logic scalar_clk;

  clk_gate u_scalar_gate (
    .clk         (clk),
    .enable      ((scalar_state != SCALAR_IDLE) || rst),
    .test_enable (scan_en),
    .gated_clk   (scalar_clk)
  );

  always_ff @(posedge scalar_clk) begin
    mul_low <= mul_a * $signed({1'b0, mul_b[5:0]});
    mul_middle <= mul_a * $signed({1'b0, mul_b[11:6]});
    mul_high <= mul_a * $signed(mul_b[17:12]);
    product <= (36'(mul_high) <<< 12) + (36'(mul_middle) <<< 6) + 36'(mul_low);
  end

  // reflector scalars
  logic [3:0]         exponent;
  logic [15:0]        v;
  logic [15:0]        y0;
  logic [15:0]        b;
  logic [16:0]        newton;
  logic [16:0]        y1;
  logic [14:0]        sigma;
  logic               sigma_ready;
  logic               sign_positive;
  logic [14:0]        xrn;
  logic signed [15:0] xin;
  logic [15:0]        n0n;
  logic [17:0]        d;
  logic [4:0]         d_length;
  logic [15:0]        dn;
  logic [14:0]        z0;
  logic [16:0]        f;
  logic [16:0]        h;
  logic [16:0]        gain;
  logic [15:0]        cr;
  logic signed [15:0] ci;
  logic signed [17:0] kr;
  logic signed [17:0] ki;

  logic [15:0]        rsqrt_seed;
  logic [14:0]        reciprocal_seed;

  lane_seeds u_seeds (
    .rsqrt_index      (v[15:9]),
    .rsqrt_seed       (rsqrt_seed),
    .reciprocal_index (dn[14:8]),
    .reciprocal_seed  (reciprocal_seed)
  );

  function automatic logic [4:0] bit_length(input logic [29:0] x);
    bit_length = '0;
    for (int i = 0; i < 30; i++) begin
      if (x[i]) begin
        bit_length = 5'(i + 1);
      end
    end
  endfunction

  // T queue, one entry a later column of the reflector
  logic signed [15:0] queue_re [7];
  logic signed [15:0] queue_im [7];
  logic [4:0]         queue_exponent [7];
  logic [2:0]         queue_head;
  logic [2:0]         queue_tail;
  logic [3:0]         queue_count;
  logic               queue_push;
  logic               queue_pop;
  logic signed [15:0] push_re;
  logic signed [15:0] push_im;
  logic [4:0]         push_exponent;
  logic signed [15:0] head_re;
  logic signed [15:0] head_im;
  logic [4:0]         head_exponent;

  assign head_re = queue_re[queue_head];
  assign head_im = queue_im[queue_head];
  assign head_exponent = queue_exponent[queue_head];

  // The head wraps from entry 6 to 0 and is cleared by reset, so entry 7 past the end is never read. Unlike the
  // lane's other checks this one is no implication, so it waits for both resets to be known released.
  queue_head_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0 || rst_n_raw !== 1'b1)
    queue_head <= 3'd6);

  // weight steps
  logic signed [35:0] weight_re;
  logic signed [35:0] weight_im;
  logic [5:0]         weight_length;

  // multiplier operands
  always_comb begin
    mul_a = '0;
    mul_b = '0;
    if (scalar_state == SCALAR_REFLECTOR) begin
      case (step)
        5'd3: begin
          mul_a = 18'(v);
          mul_b = 18'(y0);
        end
        5'd6: begin
          mul_a = 18'(b);
          mul_b = 18'(y0);
        end
        5'd9: begin
          mul_a = 18'(y0);
          mul_b = 18'(newton);
        end
        5'd10: begin
          mul_a = 18'(b);
          mul_b = 18'(newton);
        end
        5'd13: begin
          mul_a = 18'(sigma);
          mul_b = 18'(xrn);
        end
        5'd18: begin
          mul_a = 18'(dn);
          mul_b = 18'(z0);
        end
        5'd19: begin
          mul_a = 18'(y1);
          mul_b = 18'(z0);
        end
        5'd22: begin
          mul_a = 18'(h);
          mul_b = 18'(f);
        end
        5'd25: begin
          mul_a = 18'(cr);
          mul_b = 18'(gain);
        end
        5'd26: begin
          mul_a = 18'(ci);
          mul_b = 18'(gain);
        end
        default: begin
        end
      endcase
    end else if (scalar_state == SCALAR_WEIGHT) begin
      case (step)
        5'd1: begin
          mul_a = kr;
          mul_b = 18'(head_re);
        end
        5'd2: begin
          mul_a = ki;
          mul_b = 18'(head_im);
        end
        5'd3: begin
          mul_a = kr;
          mul_b = 18'(head_im);
        end
        5'd4: begin
          mul_a = ki;
          mul_b = 18'(head_re);
        end
        default: begin
        end
      endcase
    end
  end

  // reflector and weight sequence
  logic [5:0]         normalize_shift;
  logic signed [8:0]  weight_exponent;
  logic signed [5:0]  mantissa_shift;

  logic [14:0]        x0_magnitude;
  logic signed [15:0] x0_imaginary;

  assign normalize_shift = 6'(30) - {1'b0, exponent, 1'b0};
  assign x0_magnitude = pivot_x0[11] ? 15'(-$signed(pivot_x0[11:0])) : 15'(pivot_x0[11:0]);
  assign x0_imaginary = 16'($signed(pivot_x0[23:12]));
  assign mantissa_shift = 6'($signed({1'b0, weight_length}) - 7'sd11);
  assign weight_exponent = 9'(d_length) + 9'({exponent, 1'b0}) + 9'sd14 - 9'(weight_length) - 9'(head_exponent);

  always_ff @(posedge clk) begin
    queue_pop <= 1'b0;
    if (rst) begin
      scalar_state <= SCALAR_IDLE;
      step <= '0;
      sigma_ready <= 1'b0;
      weight_valid <= 1'b0;
    end else begin
      if (weight_take) begin
        weight_valid <= 1'b0;
      end
      if (reflector_start) begin
        scalar_state <= SCALAR_REFLECTOR;
        step <= '0;
        sigma_ready <= 1'b0;
        weight_valid <= 1'b0;
      end else if (decision_valid) begin
        scalar_state <= SCALAR_IDLE;
        step <= '0;
      end else if (scalar_state == SCALAR_REFLECTOR) begin
        step <= step + 5'd1;
        case (step)
          5'd0: begin
            exponent <= 4'((bit_length(norm) + 5'd1) >> 1);
          end
          5'd1: begin
            v <= 16'((norm << normalize_shift) >> 14);
            xrn <= x0_magnitude << (4'd15 - exponent);
            xin <= x0_imaginary <<< (4'd15 - exponent);
            n0n <= 16'((30'(pivot_square) << normalize_shift) >> 14);
            sign_positive <= !pivot_x0[11];
          end
          5'd2: begin
            y0 <= rsqrt_seed;
          end
          5'd5: begin
            b <= 16'(product >>> 16);
          end
          5'd8: begin
            newton <= 17'(36'sd98304 - (product >>> 15));
          end
          5'd11: begin
            y1 <= 17'(product >>> 16);
          end
          5'd12: begin
            sigma <= 15'(product >>> 16);
            sigma_ready <= 1'b1;
          end
          5'd13: begin
            cr <= 16'(sigma) + 16'(xrn);
            ci <= sign_positive ? -xin : xin;
          end
          5'd15: begin
            d <= 18'(v) + 18'(n0n) + 18'(product >>> 13);
          end
          5'd16: begin
            d_length <= 5'(bit_length(30'(d)));
            if (d[17]) begin
              dn <= d[17:2];
            end else if (d[16]) begin
              dn <= d[16:1];
            end else if (d[15]) begin
              dn <= d[15:0];
            end else begin
              dn <= {d[14:0], 1'b0};
            end
          end
          5'd17: begin
            z0 <= reciprocal_seed;
          end
          5'd20: begin
            f <= 17'(36'sd65536 - (product >>> 15));
          end
          5'd21: begin
            h <= 17'(product >>> 15);
          end
          5'd24: begin
            gain <= 17'(product >>> 15);
          end
          5'd27: begin
            kr <= 18'(product >>> 15);
          end
          5'd28: begin
            ki <= 18'(product >>> 15);
            scalar_state <= SCALAR_WEIGHT;
            step <= '0;
          end
          default: begin
          end
        endcase
      end else if (scalar_state == SCALAR_WEIGHT) begin
        case (step)
          5'd0: begin
            if (queue_count != 0 && !weight_valid) begin
              step <= 5'd1;
            end
          end
          5'd3: begin
            weight_re <= product;
            step <= step + 5'd1;
          end
          5'd4: begin
            weight_re <= weight_re - product;
            step <= step + 5'd1;
          end
          5'd5: begin
            weight_im <= product;
            step <= step + 5'd1;
          end
          5'd6: begin
            weight_im <= weight_im + product;
            step <= step + 5'd1;
          end
          5'd7: begin
            weight_length <= (magnitude_length(weight_re) > magnitude_length(weight_im))
                             ? magnitude_length(weight_re) : magnitude_length(weight_im);
            step <= step + 5'd1;
          end
          5'd8: begin
            if (mantissa_shift >= 0) begin
              weight_mantissa <= {12'(weight_im >>> mantissa_shift), 12'(weight_re >>> mantissa_shift)};
            end else begin
              weight_mantissa <= {12'(weight_im <<< (-mantissa_shift)), 12'(weight_re <<< (-mantissa_shift))};
            end
            if (weight_exponent < 0) begin
              weight_shift <= 5'd0;
            end else if (weight_exponent > 31) begin
              weight_shift <= 5'd31;
            end else begin
              weight_shift <= 5'(weight_exponent);
            end
            weight_valid <= 1'b1;
            queue_pop <= 1'b1;
            step <= '0;
          end
          default: begin
            step <= step + 5'd1;
          end
        endcase
      end
    end
  end

  // -------------------------------------------------------------------------------------------------------------------
  // column terms: T = S + sgn sigma a_p, normalized

  logic               term_valid [4];
  logic signed [22:0] term_re_high;
  logic signed [22:0] term_re_low;
  logic signed [22:0] term_im_high;
  logic signed [22:0] term_im_low;
  logic signed [26:0] term_re_product;
  logic signed [26:0] term_im_product;
  logic signed [32:0] term_re;
  logic signed [32:0] term_im;
  logic [4:0]         term_exponent;
  logic signed [11:0] ap_re;
  logic signed [11:0] ap_im;
  logic signed [15:0] sigma_signed;
  logic [3:0]         term_shift;
  logic signed [26:0] shifted_re;
  logic signed [26:0] shifted_im;
  logic [5:0]         term_length;

  assign ap_re = pivot_operand[11:0];
  assign ap_im = pivot_operand[23:12];
  assign sigma_signed = {1'b0, sigma};
  assign term_shift = 4'd15 - exponent;
  assign shifted_re = term_re_product >>> term_shift;
  assign shifted_im = term_im_product >>> term_shift;
  assign term_length = (magnitude_length(36'(term_re)) > magnitude_length(36'(term_im)))
                       ? magnitude_length(36'(term_re)) : magnitude_length(36'(term_im));

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        term_valid[i] <= 1'b0;
      end
    end else begin
      term_valid[0] <= dot_valid && !dot_gram;
      term_valid[1] <= term_valid[0];
      term_valid[2] <= term_valid[1];
      term_valid[3] <= term_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    if (dot_valid && !dot_gram) begin
      term_re_high <= sigma_signed * $signed(ap_re[11:6]);
      term_re_low <= sigma_signed * $signed({1'b0, ap_re[5:0]});
      term_im_high <= sigma_signed * $signed(ap_im[11:6]);
      term_im_low <= sigma_signed * $signed({1'b0, ap_im[5:0]});
    end
    if (term_valid[0]) begin
      term_re_product <= (27'(term_re_high) <<< 6) + 27'(term_re_low);
      term_im_product <= (27'(term_im_high) <<< 6) + 27'(term_im_low);
    end
    if (term_valid[1]) begin
      term_re <= 33'(dot_re) + (sign_positive ? 33'(shifted_re) : -33'(shifted_re));
      term_im <= 33'(dot_im) + (sign_positive ? 33'(shifted_im) : -33'(shifted_im));
    end
    if (term_valid[2]) begin
      term_exponent <= (term_length > 15) ? 5'(term_length - 6'd15) : 5'd0;
    end
  end

  assign queue_push = term_valid[3];
  assign push_re = 16'(term_re >>> term_exponent);
  assign push_im = 16'(term_im >>> term_exponent);
  assign push_exponent = term_exponent;

  always_ff @(posedge clk) begin
    if (rst || reflector_start) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_re[queue_tail] <= push_re;
        queue_im[queue_tail] <= push_im;
        queue_exponent[queue_tail] <= push_exponent;
        queue_tail <= (queue_tail == 3'd6) ? 3'd0 : queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == 3'd6) ? 3'd0 : queue_head + 3'd1;
      end
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
    end
  end

endmodule
