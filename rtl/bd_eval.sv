// Group rate evaluator: channel store, dispatcher, four QR lanes behind bus stages, rate unit and register ring.
// Each domain's reset is synchronized here, and the handshake outputs at the ports are also gated by the raw resets.
// Scan chains 0 to 7 thread lanes 0 and 1, the top's own segment and lanes 2 and 3; chain 8 is the ring domain.
// The top's own flops and the ring chain are stitched in the layout, so in the RTL those segments are plain wires.
module bd_eval (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  input  logic         chest_valid,
  output logic         chest_ready,
  input  logic         chest_first,
  input  logic [5:0]   chest_user,
  input  logic [127:0] chest_data,

  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [31:0]  cand_data,

  output logic         rate_valid,
  input  logic         rate_ready,
  output logic         rate_last,
  output logic [31:0]  rate_data,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,

  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // resets
  logic core_rst;
  logic ring_rst;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_raw (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_raw (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // channel store
  logic [3:0]    read_request;
  logic [7:0]    read_bank;
  logic [31:0]   read_row;
  logic [3:0]    read_grant;
  logic [511:0]  read_beat;
  logic [3:0]    load_reading;
  logic [95:0]   load_users;
  logic [2:0]    writing_valid;
  logic [17:0]   writing_user;
  logic [63:0]   user_complete;
  logic [319:0]  user_shift;

  chan_store u_store (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .chest_valid   (chest_valid),
    .chest_ready   (chest_ready),
    .chest_first   (chest_first),
    .chest_user    (chest_user),
    .chest_data    (chest_data),
    .read_request  (read_request),
    .read_bank     (read_bank),
    .read_row      (read_row),
    .read_grant    (read_grant),
    .read_beat     (read_beat),
    .load_reading  (load_reading),
    .load_users    (load_users),
    .writing_valid (writing_valid),
    .writing_user  (writing_user),
    .user_complete (user_complete),
    .user_shift    (user_shift)
  );

  // dispatcher
  logic [3:0]   centre_ld_valid;
  logic [3:0]   centre_ld_last;
  logic [511:0] centre_ld_data;
  logic [3:0]   centre_ld_ready;
  logic         ctx_valid;
  logic         ctx_ready;
  logic [1:0]   ctx_lane;
  logic         ctx_bad;
  logic [7:0]   ctx_tag;
  logic [15:0]  ctx_snr;
  logic [19:0]  ctx_shift;
  logic [3:0]   ctx_dup;
  logic [15:0]  cfg_snr;
  logic [3:0]   cfg_lane_enable;
  logic [8:0]   stat_queue_level;
  logic [3:0]   stat_lanes_busy;
  logic [15:0]  stat_frames;
  logic [15:0]  stat_invalid_frames;

  dispatch u_dispatch (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .cand_valid       (cand_valid),
    .cand_ready       (cand_ready),
    .cand_data        (cand_data),
    .read_request     (read_request),
    .read_bank        (read_bank),
    .read_row         (read_row),
    .read_grant       (read_grant),
    .read_beat        (read_beat),
    .load_reading     (load_reading),
    .load_users       (load_users),
    .writing_valid    (writing_valid),
    .writing_user     (writing_user),
    .user_complete    (user_complete),
    .user_shift       (user_shift),
    .ld_valid         (centre_ld_valid),
    .ld_last          (centre_ld_last),
    .ld_data          (centre_ld_data),
    .ld_ready         (centre_ld_ready),
    .ctx_valid        (ctx_valid),
    .ctx_ready        (ctx_ready),
    .ctx_lane         (ctx_lane),
    .ctx_bad          (ctx_bad),
    .ctx_tag          (ctx_tag),
    .ctx_snr          (ctx_snr),
    .ctx_shift        (ctx_shift),
    .ctx_dup          (ctx_dup),
    .cfg_snr          (cfg_snr),
    .cfg_lane_enable  (cfg_lane_enable),
    .stat_queue_level (stat_queue_level),
    .stat_lanes_busy  (stat_lanes_busy)
  );

  // lanes behind their bus stages
  logic [3:0]   res_valid;
  logic [3:0]   res_ready;
  logic [511:0] res_data;
  logic [3:0]   lane_ld_valid;
  logic [3:0]   lane_ld_last;
  logic [511:0] lane_ld_data;
  logic [3:0]   lane_ld_ready;
  logic [3:0]   lane_res_valid;
  logic [511:0] lane_res_data;
  logic [3:0]   lane_res_ready;
  logic [7:0]   chain [5];

  // the top's own segment of chains 0 to 7 is stitched behind lane 3 in the layout
  assign chain[0] = scan_in[7:0];
  assign scan_out[7:0] = chain[4];

  for (genvar l = 0; l < 4; l++) begin : g_stage
    lane_stage u_stage (
      .core_clk         (core_clk),
      .rst              (core_rst),
      .scan_en          (scan_en),
      .centre_ld_valid  (centre_ld_valid[l]),
      .centre_ld_last   (centre_ld_last[l]),
      .centre_ld_data   (centre_ld_data[128*l+:128]),
      .centre_ld_ready  (centre_ld_ready[l]),
      .centre_res_valid (res_valid[l]),
      .centre_res_data  (res_data[128*l+:128]),
      .centre_res_ready (res_ready[l]),
      .lane_ld_valid    (lane_ld_valid[l]),
      .lane_ld_last     (lane_ld_last[l]),
      .lane_ld_data     (lane_ld_data[128*l+:128]),
      .lane_ld_ready    (lane_ld_ready[l]),
      .lane_res_valid   (lane_res_valid[l]),
      .lane_res_data    (lane_res_data[128*l+:128]),
      .lane_res_ready   (lane_res_ready[l])
    );
  end

  qr_lane u_lane0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ld_valid   (lane_ld_valid[0]),
    .ld_ready   (lane_ld_ready[0]),
    .ld_last    (lane_ld_last[0]),
    .ld_data    (lane_ld_data[127:0]),
    .res_valid  (lane_res_valid[0]),
    .res_ready  (lane_res_ready[0]),
    .res_data   (lane_res_data[127:0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (chain[0]),
    .scan_out   (chain[1])
  );

  qr_lane u_lane1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ld_valid   (lane_ld_valid[1]),
    .ld_ready   (lane_ld_ready[1]),
    .ld_last    (lane_ld_last[1]),
    .ld_data    (lane_ld_data[255:128]),
    .res_valid  (lane_res_valid[1]),
    .res_ready  (lane_res_ready[1]),
    .res_data   (lane_res_data[255:128]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (chain[1]),
    .scan_out   (chain[2])
  );

  qr_lane u_lane2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ld_valid   (lane_ld_valid[2]),
    .ld_ready   (lane_ld_ready[2]),
    .ld_last    (lane_ld_last[2]),
    .ld_data    (lane_ld_data[383:256]),
    .res_valid  (lane_res_valid[2]),
    .res_ready  (lane_res_ready[2]),
    .res_data   (lane_res_data[383:256]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (chain[2]),
    .scan_out   (chain[3])
  );

  qr_lane u_lane3 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ld_valid   (lane_ld_valid[3]),
    .ld_ready   (lane_ld_ready[3]),
    .ld_last    (lane_ld_last[3]),
    .ld_data    (lane_ld_data[511:384]),
    .res_valid  (lane_res_valid[3]),
    .res_ready  (lane_res_ready[3]),
    .res_data   (lane_res_data[511:384]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (chain[3]),
    .scan_out   (chain[4])
  );

  // rate unit
  rate_unit u_rate (
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .ctx_valid           (ctx_valid),
    .ctx_ready           (ctx_ready),
    .ctx_lane            (ctx_lane),
    .ctx_bad             (ctx_bad),
    .ctx_tag             (ctx_tag),
    .ctx_snr             (ctx_snr),
    .ctx_shift           (ctx_shift),
    .ctx_dup             (ctx_dup),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_data            (res_data),
    .rate_valid          (rate_valid),
    .rate_ready          (rate_ready),
    .rate_last           (rate_last),
    .rate_data           (rate_data),
    .stat_frames         (stat_frames),
    .stat_invalid_frames (stat_invalid_frames)
  );

  // register ring; its scan chain 8 is stitched in the layout
  ring_node u_ring (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .ring_rst            (ring_rst),
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .cfg_snr             (cfg_snr),
    .cfg_lane_enable     (cfg_lane_enable),
    .stat_queue_level    (stat_queue_level),
    .stat_lanes_busy     (stat_lanes_busy),
    .stat_frames         (stat_frames),
    .stat_invalid_frames (stat_invalid_frames)
  );

  assign scan_out[8] = scan_in[8];

`ifndef SYNTHESIS
  // Load path check: the two beats of a store word reach each lane's pins exactly 3 and 4 cycles after its bank
  // grant, so the lane's input register takes them at edges 3 and 4 after the read edge. Checked once two reset
  // cycles in a row have cleared the random start state.
  logic [4:1] grant_history [4];
  logic [1:0] reset_cycles;

  initial
    reset_cycles = 2'd0;

  always_ff @(posedge core_clk) begin
    if (reset_cycles != 2'd2)
      reset_cycles <= core_rst ? reset_cycles + 2'd1 : 2'd0;
    for (int l = 0; l < 4; l++) begin
      grant_history[l] <= {grant_history[l][3:1], read_grant[l] & ~core_rst};
      if (reset_cycles == 2'd2 && !core_rst && lane_ld_valid[l] != (grant_history[l][3] | grant_history[l][4]))
        $error("lane %0d load beat off the 3 and 4 cycle load path", l);
    end
  end
`endif

endmodule
