// Dispatcher: candidate queue, lane scheduler and the four load pipelines
module dispatch (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          cand_valid,
  output logic          cand_ready,
  input  logic [31:0]   cand_data,

  output logic [3:0]    read_request,
  output logic [7:0]    read_bank,
  output logic [31:0]   read_row,
  input  logic [3:0]    read_grant,
  input  logic [511:0]  read_beat,

  output logic [3:0]    load_reading,
  output logic [95:0]   load_users,

  input  logic [2:0]    writing_valid,
  input  logic [17:0]   writing_user,
  input  logic [63:0]   user_complete,
  input  logic [319:0]  user_shift,

  output logic [3:0]    ld_valid,
  output logic [3:0]    ld_last,
  output logic [511:0]  ld_data,
  input  logic [3:0]    ld_ready,

  output logic          ctx_valid,
  input  logic          ctx_ready,
  output logic [1:0]    ctx_lane,
  output logic          ctx_bad,
  output logic [7:0]    ctx_tag,
  output logic [15:0]   ctx_snr,
  output logic [19:0]   ctx_shift,
  output logic [3:0]    ctx_dup,

  input  logic [15:0]   cfg_snr,
  input  logic [3:0]    cfg_lane_enable,
  output logic [8:0]    stat_queue_level,
  output logic [3:0]    stat_lanes_busy
);

  logic        head_valid;
  logic [31:0] head_data;
  logic        head_pop;
  logic [3:0]  load_start;
  logic [19:0] start_shift;

  dispatch_queue u_queue (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rst        (rst),
    .scan_en    (scan_en),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_data  (cand_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop),
    .level      (stat_queue_level)
  );

  dispatch_sched u_sched (
    .core_clk        (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_pop        (head_pop),
    .writing_valid   (writing_valid),
    .writing_user    (writing_user),
    .user_complete   (user_complete),
    .user_shift      (user_shift),
    .lane_ready      (ld_ready),
    .cfg_lane_enable (cfg_lane_enable),
    .cfg_snr         (cfg_snr),
    .load_start      (load_start),
    .start_shift     (start_shift),
    .ctx_valid       (ctx_valid),
    .ctx_ready       (ctx_ready),
    .ctx_lane        (ctx_lane),
    .ctx_bad         (ctx_bad),
    .ctx_tag         (ctx_tag),
    .ctx_snr         (ctx_snr),
    .ctx_shift       (ctx_shift),
    .ctx_dup         (ctx_dup),
    .lanes_busy      (stat_lanes_busy)
  );

  for (genvar l = 0; l < 4; l++) begin : g_load
    dispatch_load u_load (
      .core_clk     (core_clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .start        (load_start[l]),
      .start_users  (head_data[23:0]),
      .start_shift  (start_shift),
      .read_request (read_request[l]),
      .read_bank    (read_bank[2*l+:2]),
      .read_row     (read_row[8*l+:8]),
      .read_grant   (read_grant[l]),
      .read_beat    (read_beat[128*l+:128]),
      .reading      (load_reading[l]),
      .users        (load_users[24*l+:24]),
      .ld_valid     (ld_valid[l]),
      .ld_last      (ld_last[l]),
      .ld_data      (ld_data[128*l+:128])
    );
  end

endmodule
