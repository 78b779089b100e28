// QR lane partition. A group of 128 load beats is written into copies A and B of H, factored as two prefixes and four
// finishes, and returned as four Grams (users 3, 2, 1, 0) on the result port. Every port is registered right behind
// its pin, and the lane synchronizes its own reset.
module qr_lane (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic         ld_last,
  input  logic [127:0] ld_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int MACS = bd_pkg::LANE_MACS;
  localparam int GROUPS = (64 + MACS - 1) / MACS;
  localparam int GROUP_W = $clog2(GROUPS);

  logic rst;

  reset_sync u_reset (
    .clk       (core_clk),
    .rst_n_raw (core_rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  assign scan_out = '0;

  // port registers
  logic         ld_valid_q;
  logic         ld_last_q;
  logic [127:0] ld_data_q;
  logic         res_ready_q;
  logic         ld_ready_q;
  logic         res_valid_q;
  logic         port_clk;

  clk_gate u_port_gate (
    .clk         (core_clk),
    .enable      (ld_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge core_clk) begin
    if (rst) begin
      ld_valid_q <= 1'b0;
      ld_last_q <= 1'b0;
      res_ready_q <= 1'b0;
    end else begin
      ld_valid_q <= ld_valid;
      ld_last_q <= ld_last;
      res_ready_q <= res_ready;
    end
  end

  always_ff @(posedge port_clk) begin
    ld_data_q <= ld_data;
  end

  // handshake outputs drop with the raw reset
  assign ld_ready = ld_ready_q && core_rst_n;
  assign res_valid = res_valid_q && core_rst_n;

  // load
  logic         seq_idle;
  logic         load_write;
  logic [2:0]   load_column;
  logic [3:0]   load_beat;
  logic         load_first;
  logic         load_last;
  logic [127:0] load_data;
  logic         load_done;

  lane_load u_load (
    .clk         (core_clk),
    .rst         (rst),
    .rst_n_raw   (core_rst_n),
    .beat_valid  (ld_valid_q),
    .beat_last   (ld_last_q),
    .beat_data   (ld_data_q),
    .seq_idle    (seq_idle),
    .ready       (ld_ready_q),
    .load_write  (load_write),
    .load_column (load_column),
    .load_beat   (load_beat),
    .load_first  (load_first),
    .load_last   (load_last),
    .load_data   (load_data),
    .load_done   (load_done)
  );

  // sequencer
  logic               decision_valid;
  logic               decision_identity;
  logic               reflector_start;
  logic               weight_valid;
  logic [23:0]        weight_mantissa;
  logic [4:0]         weight_shift;
  logic               weight_take;
  logic               result_free;
  logic               read_valid;
  logic               read_copy;
  logic [2:0]         read_column;
  logic [GROUP_W-1:0] read_group;
  logic               s2_copy;
  logic [GROUP_W-1:0] s2_group;
  logic               mac_active;
  logic               s3_update;
  logic [23:0]        s3_weight;
  logic               s4_update;
  logic [MACS-1:0]    s6_accumulate;
  logic               s6_first;
  logic [4:0]         s6_shift;
  logic               s7_update;
  logic               s7_dot_last;
  logic               s7_gram;
  logic               s8_valid;
  logic               s8_write;
  logic               s8_copy;
  logic [2:0]         s8_column;
  logic [GROUP_W-1:0] s8_group;
  logic [5:0]         s8_first_row;
  logic               s8_square;
  logic               s8_refill;
  logic               s8_first;
  logic               s8_last;
  logic               s8_dot;
  logic               s8_gram;
  logic [2:0]         s8_phys_column;

  lane_seq #(.MACS(MACS)) u_seq (
    .clk               (core_clk),
    .rst               (rst),
    .rst_n_raw         (core_rst_n),
    .scan_en           (scan_en),
    .load_done         (load_done),
    .idle              (seq_idle),
    .decision_valid    (decision_valid),
    .decision_identity (decision_identity),
    .reflector_start   (reflector_start),
    .weight_valid      (weight_valid),
    .weight_mantissa   (weight_mantissa),
    .weight_shift      (weight_shift),
    .weight_take       (weight_take),
    .result_free       (result_free),
    .read_valid        (read_valid),
    .read_copy         (read_copy),
    .read_column       (read_column),
    .read_group        (read_group),
    .s2_copy           (s2_copy),
    .s2_group          (s2_group),
    .mac_active        (mac_active),
    .s3_update         (s3_update),
    .s3_weight         (s3_weight),
    .s4_update         (s4_update),
    .s6_accumulate     (s6_accumulate),
    .s6_first          (s6_first),
    .s6_shift          (s6_shift),
    .s7_update         (s7_update),
    .s7_dot_last       (s7_dot_last),
    .s7_gram           (s7_gram),
    .s8_valid          (s8_valid),
    .s8_write          (s8_write),
    .s8_copy           (s8_copy),
    .s8_column         (s8_column),
    .s8_group          (s8_group),
    .s8_first_row      (s8_first_row),
    .s8_square         (s8_square),
    .s8_refill         (s8_refill),
    .s8_first          (s8_first),
    .s8_last           (s8_last),
    .s8_dot            (s8_dot),
    .s8_gram           (s8_gram),
    .s8_phys_column    (s8_phys_column)
  );

  // memory
  logic [31:0] lane_data [MACS];
  logic [31:0] lane_result [MACS];

  lane_mem #(.MACS(MACS)) u_mem (
    .clk          (core_clk),
    .rst          (rst),
    .rst_n_raw    (core_rst_n),
    .scan_en      (scan_en),
    .read_valid   (read_valid),
    .read_copy    (read_copy),
    .read_column  (read_column),
    .read_group   (read_group),
    .s2_copy      (s2_copy),
    .s2_group     (s2_group),
    .lane_data    (lane_data),
    .s8_write     (s8_write),
    .s8_copy      (s8_copy),
    .s8_column    (s8_column),
    .s8_group     (s8_group),
    .s8_first_row (s8_first_row),
    .lane_result  (lane_result),
    .load_write   (load_write),
    .load_column  (load_column),
    .load_beat    (load_beat),
    .load_data    (load_data)
  );

  // reflector buffer
  logic [23:0]        vector [MACS];
  logic [23:0]        operand [MACS];
  logic               operand_write;
  logic [GROUP_W-1:0] operand_group;

  lane_refl_buf #(.MACS(MACS)) u_buffer (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .read_group   (s2_group),
    .read_data    (vector),
    .write_enable (operand_write),
    .write_group  (operand_group),
    .write_data   (operand)
  );

  // MACs
  logic [63:0] accumulator [MACS];

  for (genvar k = 0; k < MACS; k++) begin : gen_mac
    lane_mac u_mac (
      .clk           (core_clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .active        (mac_active),
      .read_data     (lane_data[k]),
      .vector        (vector[k]),
      .s3_update     (s3_update),
      .s3_weight     (s3_weight),
      .s4_update     (s4_update),
      .s6_accumulate (s6_accumulate[k]),
      .s6_first      (s6_first),
      .s6_shift      (s6_shift),
      .s7_update     (s7_update),
      .result        (lane_result[k]),
      .accumulator   (accumulator[k])
    );
  end

  // norm unit
  logic         gram_valid;
  logic [127:0] gram;

  lane_norm #(.MACS(MACS)) u_norm (
    .clk               (core_clk),
    .rst               (rst),
    .rst_n_raw         (core_rst_n),
    .scan_en           (scan_en),
    .lane_result       (lane_result),
    .s8_valid          (s8_valid),
    .s8_square         (s8_square),
    .s8_refill         (s8_refill),
    .s8_first          (s8_first),
    .s8_last           (s8_last),
    .s8_dot            (s8_dot),
    .s8_gram           (s8_gram),
    .s8_group          (s8_group),
    .s8_first_row      (s8_first_row),
    .s8_column         (s8_phys_column),
    .load_valid        (load_write),
    .load_first        (load_first),
    .load_last         (load_last),
    .load_column       (load_column),
    .load_data         (load_data),
    .operand           (operand),
    .operand_write     (operand_write),
    .operand_group     (operand_group),
    .s7_dot_last       (s7_dot_last),
    .s7_gram           (s7_gram),
    .accumulator       (accumulator),
    .decision_valid    (decision_valid),
    .decision_identity (decision_identity),
    .reflector_start   (reflector_start),
    .weight_valid      (weight_valid),
    .weight_mantissa   (weight_mantissa),
    .weight_shift      (weight_shift),
    .weight_take       (weight_take),
    .gram_valid        (gram_valid),
    .gram              (gram)
  );

  // result port
  lane_result u_result (
    .clk        (core_clk),
    .rst        (rst),
    .rst_n_raw  (core_rst_n),
    .scan_en    (scan_en),
    .gram_valid (gram_valid),
    .gram       (gram),
    .free       (result_free),
    .reserve    (res_ready_q),
    .valid      (res_valid_q),
    .data       (res_data)
  );

endmodule
