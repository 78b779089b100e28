// Self-checking testbench of bd_eval
module bd_eval_tb;

  // minimum reset lengths and the dispatch bound of the interface specification
  localparam int CORE_RESET_CYCLES = 5;
  localparam int RING_RESET_CYCLES = 4;
  localparam int DISPATCH_CYCLES = 8;

  // chest_ready and cand_ready rise at the third core_clk edge after core_rst_n rises, counting its first edge
  localparam int READY_EDGE = 3;

  // A group takes at most 3,700 cycles in a lane, so a frame may take four
  // times that behind a full set of lanes.
  localparam int FRAME_LIMIT = 20000;

  // the ring master drives its inputs this long after a ring edge
  localparam real RING_DRIVE_DELAY = 0.2;

  // SNR register values by index in tests/cases/snr.hex
  localparam int SNR_RESET = 0;
  localparam int SNR_HIGHEST = 1;
  localparam int SNR_MAXIMUM = 2;
  localparam int SNR_LOWEST = 3;
  localparam int SNR_ALTERNATE = 4;
  localparam int SNR_ZERO = 5;

  // register addresses
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CTRL = 7'h01;
  localparam logic [6:0] SNR_LO = 7'h02;
  localparam logic [6:0] SNR_HI = 7'h03;
  localparam logic [6:0] STATUS_LO = 7'h04;
  localparam logic [6:0] STATUS_HI = 7'h05;
  localparam logic [6:0] FRAMES_LO = 7'h06;
  localparam logic [6:0] FRAMES_HI = 7'h07;
  localparam logic [6:0] INVALID_LO = 7'h08;
  localparam logic [6:0] INVALID_HI = 7'h09;
  localparam logic [6:0] DROPPED = 7'h0A;

  // clocks
  real core_period = 1.0;
  real ring_period = 4.0;
  real ring_phase = 1.37;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(ring_phase);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // ports
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         chest_valid;
  logic         chest_ready;
  logic         chest_first;
  logic [5:0]   chest_user;
  logic [127:0] chest_data;
  logic         cand_valid;
  logic         cand_ready;
  logic [31:0]  cand_data;
  logic         rate_valid;
  logic         rate_ready;
  logic         rate_last;
  logic [31:0]  rate_data;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         test_mode;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  bd_eval dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .chest_valid    (chest_valid),
    .chest_ready    (chest_ready),
    .chest_first    (chest_first),
    .chest_user     (chest_user),
    .chest_data     (chest_data),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_data      (cand_data),
    .rate_valid     (rate_valid),
    .rate_ready     (rate_ready),
    .rate_last      (rate_last),
    .rate_data      (rate_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // bench parts
  logic         frame_strobe;
  logic [159:0] frame_words;

  bd_chest_driver u_chest (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .chest_valid (chest_valid),
    .chest_first (chest_first),
    .chest_user  (chest_user),
    .chest_data  (chest_data),
    .chest_ready (chest_ready)
  );

  bd_cand_driver u_cand (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .cand_valid (cand_valid),
    .cand_data  (cand_data),
    .cand_ready (cand_ready)
  );

  bd_rate_sink u_sink (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .rate_valid   (rate_valid),
    .rate_last    (rate_last),
    .rate_data    (rate_data),
    .rate_ready   (rate_ready),
    .frame_strobe (frame_strobe),
    .frame_words  (frame_words)
  );

  bd_scoreboard u_score (
    .clk          (core_clk),
    .frame_strobe (frame_strobe),
    .frame_words  (frame_words)
  );

  bd_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  bd_port_checker u_check (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .chest_valid    (chest_valid),
    .chest_ready    (chest_ready),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .rate_valid     (rate_valid),
    .rate_ready     (rate_ready),
    .rate_last      (rate_last),
    .rate_data      (rate_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // run state
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  int user_version [64];
  int snr_index = SNR_RESET;
  int next_tag = 0;
  logic [15:0] snr_values [16];
  logic [31:0] workload_words [256];
  int frames_since_reset = 0;
  int invalid_since_reset = 0;

  function automatic void report(input string text);
    $display("MISMATCH %0t bench: %s", $time, text);
    errors++;
  endfunction

  function automatic int unsigned next_random();
    return u_cand.next_random();
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // Users 0 to 63 start on channel versions 0 to 63, and a rewrite moves
  // them to versions 64 to 127.
  function automatic int base_version(input int user);
    return user;
  endfunction

  function automatic int second_version(input int user);
    return 64 + user;
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // resets

  // A core reset falls at a random point of the cycle and lasts exactly the
  // given number of cycles. With hold set, the words on chest_ and cand_
  // stay valid through it, and what the caller queues before release goes
  // out in the first cycle after it.
  task automatic begin_core_reset(input bit hold);
    #(core_period * real'(random_below(90) + 5) / 100.0);
    core_rst_n = 1'b0;
    for (int u = 0; u < 64; u++)
      user_version[u] = -1;
    snr_index = SNR_RESET;
    u_score.forget_all();
    u_chest.flush(hold);
    u_cand.flush(hold);
  endtask

  task automatic end_core_reset(input int cycles);
    #(core_period * real'(cycles));
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    begin_core_reset(0);
    end_core_reset(cycles);
  endtask

  // A ring reset starts just after a ring edge, so the next edge is the
  // first to sample it, and covers exactly the given number of edges.
  task automatic ring_reset(input int cycles);
    @(posedge ring_clk);
    #(ring_period * 0.1);
    ring_rst_n = 1'b0;
    #(ring_period * real'(cycles));
    ring_rst_n = 1'b1;
  endtask

  // channel writes
  task automatic write_users(input int first_user, input int count, input bit second);
    for (int u = first_user; u < first_user + count; u++)
      u_chest.write_user(u, second ? second_version(u) : base_version(u));
  endtask

  task automatic wait_writes(input int done, input int limit);
    int waited = 0;
    while (u_chest.writes_done < done) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        report($sformatf("channel writes stalled at %0d of %0d", u_chest.writes_done, done));
        break;
      end
    end
  endtask

  task automatic wait_chest_idle(input int limit);
    int waited = 0;
    while (!u_chest.idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        report("channel writes stalled");
        break;
      end
    end
  endtask

  task automatic write_and_wait(input int user, input int version);
    int target;
    target = u_chest.writes_done + 1;
    u_chest.write_user(user, version);
    wait_writes(target, 4000);
    user_version[user] = version;
  endtask

  task automatic write_range(input int first_user, input int count, input bit second);
    int target;
    target = u_chest.writes_done + count;
    write_users(first_user, count, second);
    wait_writes(target, 200 * count + 2000);
    for (int u = first_user; u < first_user + count; u++)
      user_version[u] = second ? second_version(u) : base_version(u);
  endtask

  // candidates
  function automatic int take_tag();
    for (int i = 0; i < 256; i++) begin
      int tag;
      tag = (next_tag + i) % 256;
      if (!u_score.is_pending(tag)) begin
        next_tag = (tag + 1) % 256;
        return tag;
      end
    end
    report("no free tag");
    return 0;
  endfunction

  function automatic logic [31:0] candidate_word(input int tag, input logic [5:0] users [4]);
    return {tag[7:0], users[3], users[2], users[1], users[0]};
  endfunction

  function automatic void set_users(output logic [5:0] users [4], input int u0, input int u1,
                                    input int u2, input int u3);
    users[0] = u0[5:0];
    users[1] = u1[5:0];
    users[2] = u2[5:0];
    users[3] = u3[5:0];
  endfunction

  // Queue a candidate with what it must return. Each user shows its version
  // now, or else the one in alternative where that is not negative; the SNR
  // is the one in use or else snr_alternative.
  function automatic int push_choice(input logic [5:0] users [4], input int alternative [4],
                                     input int snr_alternative);
    int tag;
    int versions [4];
    int others [4];
    logic [3:0] choice;
    bit incomplete;

    tag = take_tag();
    incomplete = 0;
    choice = '0;
    for (int p = 0; p < 4; p++) begin
      versions[p] = user_version[users[p]];
      others[p] = alternative[p] >= 0 ? alternative[p] : versions[p];
      choice[p] = alternative[p] >= 0;
      if (versions[p] < 0)
        incomplete = 1;
    end
    if (incomplete)
      u_score.expect_invalid(tag, users);
    else
      u_score.expect_group(tag, users, versions, others, choice, snr_index,
                           snr_alternative >= 0 ? snr_alternative : snr_index, snr_alternative >= 0);
    u_cand.push(candidate_word(tag, users));
    return tag;
  endfunction

  function automatic int push_group(input logic [5:0] users [4]);
    int none [4];
    none = '{-1, -1, -1, -1};
    return push_choice(users, none, -1);
  endfunction

  function automatic int push_users(input int u0, input int u1, input int u2, input int u3);
    logic [5:0] users [4];
    set_users(users, u0, u1, u2, u3);
    return push_group(users);
  endfunction

  task automatic wait_accepted(input int count, input int limit);
    int waited = 0;
    while (u_cand.accepted < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        report($sformatf("candidates stalled at %0d of %0d", u_cand.accepted, count));
        break;
      end
    end
  endtask

  task automatic wait_frames_drained(input int limit);
    int waited = 0;
    while (u_score.outstanding > 0 || !u_cand.idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        report($sformatf("%0d frames still outstanding after %0d cycles", u_score.outstanding, limit));
        break;
      end
    end
  endtask

  task automatic wait_tag(input int tag, input int limit);
    int waited = 0;
    while (u_score.is_pending(tag)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        report($sformatf("frame with tag %0d missing after %0d cycles", tag, limit));
        break;
      end
    end
  endtask

  task automatic run_group(input int u0, input int u1, input int u2, input int u3);
    int tag;
    tag = push_users(u0, u1, u2, u3);
    wait_tag(tag, FRAME_LIMIT);
  endtask

  // registers
  task automatic set_snr(input int index);
    u_ring.write_snr(snr_values[index]);
    snr_index = index;
  endtask

  task automatic read_pair(input logic [6:0] low_address, input logic [6:0] high_address,
                           output logic [15:0] value);
    logic [7:0] low;
    logic [7:0] high;
    u_ring.read(low_address, low);
    u_ring.read(high_address, high);
    value = {high, low};
  endtask

  task automatic expect_pair(input logic [6:0] low_address, input logic [6:0] high_address,
                             input logic [15:0] expected, input string what);
    logic [15:0] value;
    read_pair(low_address, high_address, value);
    if (value !== expected)
      report($sformatf("%s reads %04h, expected %04h", what, value, expected));
  endtask

  // The counters count frames taken since the last core reset.
  task automatic expect_counters(input string what);
    expect_pair(FRAMES_LO, FRAMES_HI, 16'(u_sink.frames - frames_since_reset), {what, ": FRAMES"});
    expect_pair(INVALID_LO, INVALID_HI, 16'(u_score.frames_invalid - invalid_since_reset),
                {what, ": INVALID"});
  endtask

  function automatic void mark_counters();
    frames_since_reset = u_sink.frames;
    invalid_since_reset = u_score.frames_invalid;
  endfunction

  task automatic expect_reset_registers(input string what);
    u_ring.expect_register(ID, 8'hBD, what);
    u_ring.expect_register(CTRL, 8'h0F, what);
    u_ring.expect_register(SNR_LO, snr_values[SNR_RESET][7:0], what);
    u_ring.expect_register(SNR_HI, snr_values[SNR_RESET][15:8], what);
  endtask

  // sustained workload
  task automatic test_workload();
    int words;
    int pushed;
    int measured_first;
    int measured_last;
    longint span;
    real group_cycles;

    for (int i = 0; i < 256; i++)
      workload_words[i] = '0;
    $readmemh("tests/cases/workload.hex", workload_words);
    words = 0;
    while (words < 256 && workload_words[words][24] == 1'b1)
      words++;
    if (words < 24)
      report($sformatf("workload list holds %0d candidates, 24 needed", words));

    write_range(0, 64, 0);

    // Users go on being rewritten with the same channels while the groups
    // run, so the store and its interlocks stay busy.
    for (int u = 0; u < 64; u++)
      u_chest.write_user(u, base_version(u));

    pushed = 0;
    while (pushed < words) begin
      if (u_cand.queued() < 4) begin
        logic [5:0] users [4];
        for (int p = 0; p < 4; p++)
          users[p] = workload_words[pushed][6 * p +: 6];
        void'(push_group(users));
        pushed++;
      end
      @(posedge core_clk);
    end
    // every candidate is queued at once, so the last frame comes about
    // words / 4 group times later
    wait_frames_drained(FRAME_LIMIT + words * 1000);

    measured_first = 4;
    measured_last = words - 4;
    if (measured_last - measured_first < 16)
      report("too few frames for the steady-state measurement");
    if (u_sink.frame_cycles.size() > measured_last) begin
      span = u_sink.frame_cycles[measured_last] - u_sink.frame_cycles[measured_first];
      group_cycles = 4.0 * real'(span) / real'(measured_last - measured_first);
      $display("FIGURE group_cycles %0d", int'(group_cycles + 0.5));
      $display("FIGURE lane_macs %0d", bd_pkg::LANE_MACS);
      $display("FIGURE steady_start_ns %0d",
               int'(real'(u_sink.frame_cycles[measured_first]) * core_period));
      $display("FIGURE steady_end_ns %0d",
               int'(real'(u_sink.frame_cycles[measured_last]) * core_period));
      if (group_cycles * real'(bd_pkg::LANE_MACS) / 4.0 > 3700.0)
        report($sformatf("%0.0f cycles a group at %0d MACs is over the 3,700-cycle target",
                         group_cycles, bd_pkg::LANE_MACS));
    end
    expect_counters("workload");
  endtask

  // R1: each group sees one version of each user, its content at dispatch
  task automatic test_consistency();
    int tag;
    int done;
    int alternative [4];
    logic [5:0] users [4];

    write_range(0, 40, 0);

    // One user rewritten just after the load starts, at each position, then
    // all four. The write's chest_first comes after the dispatch, so the
    // frame shows the old channels, and the next frame the new ones.
    for (int round = 0; round < 5; round++) begin
      int first;
      int accepted;
      first = 4 * round;
      accepted = u_cand.accepted;
      tag = push_users(first, first + 1, first + 2, first + 3);
      wait_accepted(accepted + 1, 2000);
      core_cycles(DISPATCH_CYCLES + 2);
      done = u_chest.writes_done;
      for (int p = 0; p < 4; p++) begin
        if (round == 4 || p == round) begin
          u_chest.write_user(first + p, second_version(first + p));
          done++;
        end
      end
      wait_writes(done, 4000);
      for (int p = 0; p < 4; p++)
        if (round == 4 || p == round)
          user_version[first + p] = second_version(first + p);
      wait_tag(tag, FRAME_LIMIT);
      run_group(first, first + 1, first + 2, first + 3);
    end

    // A candidate that arrives while one of its users is being written waits
    // for the write and sees the new channel.
    done = u_chest.beats_accepted;
    u_chest.write_user(22, second_version(22));
    while (u_chest.beats_accepted < done + 10)
      @(posedge core_clk);
    user_version[22] = second_version(22);
    run_group(20, 21, 22, 23);

    // With every lane busy, a candidate waits in the queue while one of its
    // users is rewritten, so it may see either version. So may the group
    // ahead of it that names user 30, since its dispatch can come up to 8
    // cycles after the one before it, behind the write's chest_first.
    for (int g = 0; g < 4; g++)
      void'(push_users(24 + 4 * g, 25 + 4 * g, 26 + 4 * g, 27 + 4 * g));
    set_users(users, 25, 30, 35, 38);
    alternative = '{-1, -1, -1, -1};
    alternative[1] = second_version(30);
    done = u_cand.accepted;
    tag = push_choice(users, alternative, -1);
    wait_accepted(done + 5, 4000);
    u_score.allow_version(6'd30, second_version(30));
    write_and_wait(30, second_version(30));
    wait_tag(tag, 2 * FRAME_LIMIT);
    run_group(25, 30, 35, 38);
    wait_frames_drained(FRAME_LIMIT);
  endtask

  // R5: cut-short and never-written users return five invalid codes
  task automatic test_incomplete();
    int tag;
    int first_tag;
    int done;

    write_range(0, 12, 0);

    // never written, also when repeated
    run_group(0, 1, 2, 40);
    run_group(40, 40, 1, 2);

    // An invalid frame goes out as soon as the port is free, ahead of a
    // group still in its lane.
    first_tag = push_users(0, 1, 2, 3);
    tag = push_users(41, 1, 2, 3);
    wait_tag(tag, 200);
    if (!u_score.is_pending(first_tag)) begin
      report("the invalid frame did not pass the group ahead of it");
    end
    wait_tag(first_tag, FRAME_LIMIT);

    // early chest_first: user 3 stops at beat 12 and user 4 starts over
    done = u_chest.writes_done;
    u_chest.write_cut(3, second_version(3), 12, -1);
    u_chest.write_user(4, second_version(4));
    wait_writes(done + 2, 4000);
    user_version[3] = -1;
    user_version[4] = second_version(4);
    void'(push_users(0, 1, 2, 3));
    void'(push_users(4, 5, 6, 7));
    wait_frames_drained(FRAME_LIMIT);

    // early chest_first of the same user: only the second write counts
    done = u_chest.writes_done;
    u_chest.write_cut(5, second_version(5), 20, -1);
    u_chest.write_user(5, base_version(5));
    wait_writes(done + 2, 4000);
    run_group(5, 6, 7, 8);

    // A beat of another user without chest_first cuts user 6 short and is
    // discarded with the rest, so user 9 keeps its channel.
    done = u_chest.writes_done;
    u_chest.write_cut(6, second_version(6), 16, 9);
    wait_writes(done + 1, 4000);
    user_version[6] = -1;
    run_group(6, 7, 8, 10);
    run_group(9, 7, 8, 10);

    // beats that belong to no write are discarded
    done = u_chest.writes_done;
    u_chest.write_stray(7, second_version(7), 16);
    wait_writes(done + 1, 4000);
    run_group(7, 8, 10, 1);

    // the cut users written whole again
    write_and_wait(3, base_version(3));
    write_and_wait(6, base_version(6));
    run_group(3, 6, 7, 8);

    // Core reset in the middle of a write of user 11; user 0 is written from
    // the first cycle after it.
    done = u_chest.beats_accepted;
    u_chest.write_user(11, second_version(11));
    while (u_chest.beats_accepted < done + 14)
      @(posedge core_clk);
    begin_core_reset(1);
    done = u_chest.writes_done;
    u_chest.write_user(0, base_version(0));
    end_core_reset(CORE_RESET_CYCLES);
    mark_counters();
    wait_writes(done + 1, 4000);
    user_version[0] = base_version(0);
    run_group(0, 11, 1, 2);
    run_group(0, 0, 0, 0);
    expect_counters("incomplete");
  endtask

  // R7 and rank-deficient groups, at the extremes of the SNR register
  task automatic test_special();
    write_range(0, 64, 0);

    set_snr(SNR_HIGHEST);
    void'(push_users(24, 24, 25, 26));
    void'(push_users(25, 24, 26, 24));
    void'(push_users(27, 27, 27, 28));
    void'(push_users(29, 29, 29, 29));
    void'(push_users(59, 59, 60, 61));
    void'(push_users(56, 57, 30, 31));
    void'(push_users(58, 1, 2, 3));
    void'(push_users(62, 63, 4, 5));
    wait_frames_drained(3 * FRAME_LIMIT);

    set_snr(SNR_MAXIMUM);
    void'(push_users(24, 24, 25, 26));
    void'(push_users(59, 59, 60, 61));
    void'(push_users(62, 63, 4, 5));
    void'(push_users(56, 57, 30, 31));
    wait_frames_drained(FRAME_LIMIT);

    set_snr(SNR_LOWEST);
    void'(push_users(0, 1, 2, 3));
    void'(push_users(59, 59, 60, 61));
    set_snr(SNR_ZERO);
    void'(push_users(0, 1, 2, 3));
    wait_frames_drained(FRAME_LIMIT);

    set_snr(SNR_RESET);
    run_group(59, 59, 60, 61);
  endtask

  // R8: the SNR is written while groups are in flight
  int snr_next = -1;

  task automatic test_snr();
    int pushed;
    int order [4];

    write_range(0, 32, 0);
    order = '{SNR_ALTERNATE, SNR_HIGHEST, SNR_RESET, SNR_ALTERNATE};

    // A candidate waits at most one group's time, so announcing a write
    // 4,000 cycles ahead covers every candidate that may be dispatched
    // across it.
    fork
      begin
        for (int w = 0; w < 4; w++) begin
          core_cycles(1500);
          snr_next = order[w];
          core_cycles(4000);
          set_snr(order[w]);
          snr_next = -1;
        end
      end
      begin
        pushed = 0;
        while (pushed < 40) begin
          if (u_cand.queued() == 0 && u_score.outstanding < 5) begin
            logic [5:0] users [4];
            int none [4];
            none = '{-1, -1, -1, -1};
            set_users(users, (pushed * 7) % 32, (pushed * 7 + 3) % 32, (pushed * 7 + 13) % 32,
                      (pushed * 7 + 22) % 32);
            void'(push_choice(users, none, snr_next));
            pushed++;
          end
          @(posedge core_clk);
        end
      end
    join
    wait_frames_drained(FRAME_LIMIT);
  endtask

  // long stalls on every port
  task automatic test_backpressure();
    u_chest.gap_percent = 30;
    u_chest.gap_longest = 20;
    u_cand.gap_percent = 50;
    u_cand.gap_longest = 200;
    u_sink.ready_mode = 2;
    u_sink.stall_length = 6000;
    u_sink.stall_period = 7000;

    write_range(0, 16, 0);

    for (int i = 0; i < 12; i++)
      void'(push_users((i * 5) % 16, (i * 5 + 1) % 16, (i * 5 + 7) % 16, (i * 5 + 11) % 16));
    wait_frames_drained(4 * FRAME_LIMIT);

    u_sink.ready_mode = 1;
    u_sink.ready_percent = 10;
    for (int i = 0; i < 8; i++)
      void'(push_users((i * 3) % 16, (i * 3 + 2) % 16, (i * 3 + 5) % 16, (i * 3 + 9) % 16));
    wait_frames_drained(4 * FRAME_LIMIT);
  endtask

  // register map, message rules, counters and lane enables
  task automatic test_ring();
    logic [7:0] bytes [4];
    logic [7:0] value;
    logic [15:0] pair;
    longint trailing;
    int tag;

    // reset values, and a message in the first cycle after the ring reset
    u_ring.expect_register(ID, 8'hBD, "ID after power-up");
    expect_reset_registers("power-up");
    expect_pair(STATUS_LO, STATUS_HI, 16'h0000, "STATUS at power-up");
    expect_counters("power-up");
    u_ring.expect_register(DROPPED, 8'h00, "power-up");
    u_ring.expect_register(7'h0B, 8'h00, "unlisted address");
    u_ring.expect_register(7'h7F, 8'h00, "unlisted address");

    // writes
    u_ring.write(CTRL, 8'hA5);
    u_ring.expect_register(CTRL, 8'h05, "CTRL upper bits");
    u_ring.write(CTRL, 8'h0F);
    u_ring.write(ID, 8'h12);
    u_ring.expect_register(ID, 8'hBD, "write to ID");
    u_ring.write(7'h20, 8'h34);
    u_ring.expect_register(7'h20, 8'h00, "write to an unlisted address");
    u_ring.write(SNR_LO, 8'h11);
    u_ring.expect_register(SNR_LO, 8'h20, "SNR_LO held until SNR_HI");
    u_ring.write(SNR_HI, 8'h55);
    u_ring.expect_register(SNR_LO, 8'h11, "SNR after SNR_HI");
    u_ring.expect_register(SNR_HI, 8'h55, "SNR after SNR_HI");
    u_ring.write(SNR_HI, 8'h66);
    u_ring.expect_register(SNR_LO, 8'h11, "SNR_HI alone keeps the held byte");
    u_ring.expect_register(SNR_HI, 8'h66, "SNR_HI alone");
    set_snr(SNR_RESET);

    // wrong lengths
    bytes = '{8'h83, 8'h00, 8'h00, 8'h00};
    u_ring.expect_dropped(bytes, 1, "write of one byte");
    bytes = '{8'h00, 8'h01, 8'h00, 8'h00};
    u_ring.expect_dropped(bytes, 2, "read of two bytes");
    bytes = '{8'h81, 8'h0F, 8'h0F, 8'h00};
    u_ring.expect_dropped(bytes, 3, "three bytes");
    bytes = '{8'h02, 8'h03, 8'h04, 8'h05};
    u_ring.expect_dropped(bytes, 4, "four bytes");
    u_ring.expect_register(CTRL, 8'h0F, "after dropped messages");
    u_ring.expect_register(DROPPED, 8'h04, "four wrong lengths");

    // A request whose trailing idle cycle comes before the previous answer's
    // last byte is dropped; one at or after it is taken.
    for (int gap = 0; gap < 12; gap++) begin
      longint first_trailing;
      longint second_trailing;
      logic [7:0] dropped_before;
      bit found;
      bit taken;
      u_ring.read(DROPPED, dropped_before);
      bytes = '{{1'b0, ID}, 8'h00, 8'h00, 8'h00};
      u_ring.send_run(bytes, 1, first_trailing);
      u_ring.idle(gap);
      bytes = '{{1'b0, CTRL}, 8'h00, 8'h00, 8'h00};
      u_ring.send_run(bytes, 1, second_trailing);
      u_ring.idle(40);
      if (u_ring.answers.size() == 0) begin
        report($sformatf("busy test %0d: no answer to the first read", gap));
      end else begin
        taken = second_trailing >= u_ring.answers[0].last_edge;
        if (u_ring.answers[0].second_byte !== 8'hBD)
          report($sformatf("busy test %0d: first read answered %02h", gap, u_ring.answers[0].second_byte));
        if (u_ring.answers.size() != (taken ? 2 : 1))
          report($sformatf("busy test %0d: %0d answers where %0d are due", gap, u_ring.answers.size(),
                           taken ? 2 : 1));
        else if (taken && u_ring.answers[1].second_byte !== 8'h0F)
          report($sformatf("busy test %0d: second read answered %02h", gap, u_ring.answers[1].second_byte));
        void'(u_ring.discard_answers());
        u_ring.expect_register(DROPPED, dropped_before + (taken ? 8'd0 : 8'd1),
                               $sformatf("busy test %0d", gap));
      end
    end

    // DROPPED stops at 255
    bytes = '{8'h81, 8'h0F, 8'h0F, 8'h00};
    for (int i = 0; i < 260; i++)
      u_ring.send_run(bytes, 3, trailing);
    u_ring.idle(20);
    if (u_ring.discard_answers() != 0)
      report("dropped messages were answered");
    u_ring.expect_register(DROPPED, 8'hFF, "DROPPED held at 255");

    // counters, and invalid frames with every lane disabled
    write_range(0, 16, 0);
    for (int i = 0; i < 3; i++)
      run_group(i, i + 4, i + 8, i + 12);
    u_ring.write(CTRL, 8'h00);
    run_group(40, 1, 2, 3);
    run_group(1, 2, 3, 41);
    expect_counters("after five frames");

    // With every lane disabled, valid candidates stay in the queue.
    for (int i = 0; i < 3; i++)
      void'(push_users(i, i + 1, i + 2, i + 3));
    core_cycles(200);
    expect_pair(STATUS_LO, STATUS_HI, 16'h0003, "STATUS with three held");

    // Lane 2 alone takes them one at a time.
    u_ring.write(CTRL, 8'h04);
    core_cycles(300);
    expect_pair(STATUS_LO, STATUS_HI, 16'h4002, "STATUS with lane 2 busy");
    wait_frames_drained(4 * FRAME_LIMIT);

    // A group already in a lane finishes after its lane is disabled.
    u_ring.write(CTRL, 8'h0F);
    tag = push_users(5, 6, 7, 8);
    core_cycles(300);
    u_ring.write(CTRL, 8'h00);
    wait_tag(tag, FRAME_LIMIT);

    // The queue takes exactly 256 candidates; the 257th waits on the port.
    // It has no tag to spare, and the reset below replaces it.
    for (int i = 0; i < 256; i++)
      void'(push_users(i % 16, (i + 1) % 16, (i + 2) % 16, (i + 3) % 16));
    u_cand.push(32'h0);
    for (int waited = 0; waited < 4000; waited++) begin
      @(posedge core_clk);
      if (u_cand.queued() == 1 && cand_valid && !cand_ready)
        break;
    end
    core_cycles(100);
    if (u_cand.queued() != 1)
      report($sformatf("%0d candidates left unsent where one must wait", u_cand.queued()));
    expect_pair(STATUS_LO, STATUS_HI, 16'h0100, "STATUS with a full queue");

    // A core reset empties the queue; its candidates get no frame. The
    // waiting 257th goes in after the reset and finds its users incomplete.
    begin_core_reset(1);
    void'(push_users(0, 1, 2, 3));
    end_core_reset(CORE_RESET_CYCLES);
    mark_counters();
    wait_frames_drained(2000);
    core_cycles(200);
    expect_reset_registers("after the core reset");
    expect_pair(STATUS_LO, STATUS_HI, 16'h0000, "STATUS after the core reset");
    expect_counters("after the core reset");
  endtask

  // R6: a core reset alone in mid-traffic, and in each cycle of a ring transfer
  logic [31:0] traffic_words [64];
  int traffic_count = 0;

  task automatic traffic(input int groups);
    if (traffic_count == 0) begin
      for (int i = 0; i < 64; i++)
        traffic_words[i] = '0;
      $readmemh("tests/cases/traffic.hex", traffic_words);
      while (traffic_count < 64 && traffic_words[traffic_count][24] == 1'b1)
        traffic_count++;
      if (traffic_count == 0) begin
        report("no candidates in tests/cases/traffic.hex");
        return;
      end
    end
    for (int i = 0; i < groups; i++) begin
      logic [31:0] word;
      word = traffic_words[random_below(traffic_count)];
      void'(push_users(word[5:0], word[11:6], word[17:12], word[23:18]));
    end
  endtask

  task automatic test_core_reset();
    int done;
    logic [7:0] value;
    logic [7:0] bytes [4];
    longint trailing;
    realtime trailing_time;
    realtime rise_time;
    bit found;

    u_sink.ready_mode = 1;
    u_sink.ready_percent = 70;

    for (int round = 0; round < 3; round++) begin
      write_range(0, 16, 0);
      set_snr(SNR_ALTERNATE);
      for (int u = 0; u < 16; u++)
        u_chest.write_user(u, base_version(u));
      traffic(8);
      core_cycles(500 + random_below(3000));

      // Valid words stay on chest_ and cand_ through the reset: user 20 is
      // written and a candidate sent from the first cycle after it.
      begin_core_reset(1);
      done = u_chest.writes_done;
      u_chest.write_user(20, base_version(20));
      void'(push_users(1, 2, 3, 4));
      end_core_reset(CORE_RESET_CYCLES);
      mark_counters();
      wait_writes(done + 1, 4000);
      user_version[20] = base_version(20);
      wait_frames_drained(FRAME_LIMIT);
      expect_reset_registers("after a core reset in traffic");
      expect_counters("after a core reset in traffic");

      // the SNR in use is the reset value again
      write_range(0, 4, 0);
      run_group(0, 1, 2, 20);
    end

    // A ring write meets a core reset at each ring cycle of its transfer.
    // It is lost if its trailing idle cycle comes 3 ring cycles or more
    // before core_rst_n rises, and kept if it comes after the rise.
    for (int offset = 0; offset < 20; offset++) begin
      logic [7:0] high;
      high = 8'h40 + 8'(offset);
      fork
        begin
          bytes = '{{1'b1, SNR_HI}, high, 8'h00, 8'h00};
          u_ring.send_run(bytes, 2, trailing);
          trailing_time = $realtime - RING_DRIVE_DELAY;
        end
        begin
          @(posedge ring_clk);
          #(ring_period * real'(offset) / 2.0);
          begin_core_reset(0);
          end_core_reset(CORE_RESET_CYCLES);
          rise_time = $realtime;
          mark_counters();
        end
      join
      u_ring.idle(30);
      if (u_ring.discard_answers() != 1)
        report($sformatf("core reset at offset %0d: the write was not answered once", offset));
      u_ring.read(SNR_HI, value);
      if (trailing_time > rise_time) begin
        if (value !== high)
          report($sformatf("core reset at offset %0d: write after the reset lost (%02h)", offset, value));
      end else if (trailing_time < rise_time - 3.0 * ring_period) begin
        if (value !== snr_values[SNR_RESET][15:8])
          report($sformatf("core reset at offset %0d: write before the reset kept (%02h)", offset, value));
      end else if (value !== high && value !== snr_values[SNR_RESET][15:8]) begin
        report($sformatf("core reset at offset %0d: SNR_HI reads %02h", offset, value));
      end
      set_snr(SNR_RESET);
    end

    // Reads during a long core reset return reset values and are answered.
    set_snr(SNR_ALTERNATE);
    u_ring.write(CTRL, 8'h03);
    begin_core_reset(0);
    fork
      end_core_reset(120);
      begin
        u_ring.idle(4);
        u_ring.expect_register(SNR_HI, snr_values[SNR_RESET][15:8], "read during a core reset");
        u_ring.expect_register(CTRL, 8'h0F, "read during a core reset");
      end
    join
    mark_counters();
    expect_reset_registers("after a long core reset");
    write_range(0, 4, 0);
    run_group(0, 1, 2, 3);
  endtask

  // R6: a ring reset alone, in mid-traffic and at each cycle of a transfer
  task automatic test_ring_reset();
    logic [7:0] bytes [4];
    logic [7:0] value;
    longint trailing;
    longint reset_edge;

    write_range(0, 16, 0);
    set_snr(SNR_ALTERNATE);
    u_ring.write(CTRL, 8'h0B);
    bytes = '{8'h83, 8'h00, 8'h00, 8'h00};
    u_ring.expect_dropped(bytes, 1, "write of one byte");

    // Core traffic goes on through a ring reset, with the SNR and lane
    // enables kept, while a read is being answered.
    traffic(10);
    core_cycles(1000);
    fork
      begin
        bytes = '{{1'b0, ID}, 8'h00, 8'h00, 8'h00};
        u_ring.send_run(bytes, 1, trailing);
      end
      begin
        ring_cycles(3);
        ring_reset(RING_RESET_CYCLES);
      end
    join
    u_ring.idle(20);
    void'(u_ring.discard_answers());
    u_ring.expect_register(DROPPED, 8'h00, "DROPPED after a ring reset");
    u_ring.expect_register(CTRL, 8'h0B, "CTRL kept by a ring reset");
    u_ring.expect_register(SNR_HI, snr_values[SNR_ALTERNATE][15:8], "SNR kept by a ring reset");
    traffic(6);
    wait_frames_drained(2 * FRAME_LIMIT);

    // A run that begins in the reset is ignored to its end and not counted,
    // and a message whose first byte meets the first edge after the reset
    // is taken.
    @(posedge ring_clk);
    #(ring_period * 0.1);
    ring_rst_n = 1'b0;
    #(ring_period * 2.0);
    fork
      begin
        bytes = '{8'h81, 8'h0F, 8'h0F, 8'h00};
        u_ring.send_run(bytes, 4, trailing);
      end
      begin
        #(ring_period * 2.0);
        ring_rst_n = 1'b1;
      end
    join
    u_ring.idle(20);
    if (u_ring.discard_answers() != 0)
      report("a run begun in the ring reset was answered");
    u_ring.expect_register(DROPPED, 8'h00, "a run begun in the ring reset");

    @(posedge ring_clk);
    #(ring_period * 0.1);
    ring_rst_n = 1'b0;
    #(ring_period * real'(RING_RESET_CYCLES));
    ring_rst_n = 1'b1;
    u_ring.expect_register(ID, 8'hBD, "read in the first cycle after a ring reset");

    // A write meets a ring reset at each cycle of its transfer. It is taken
    // when its bytes and trailing idle cycle all come before the reset, and
    // then completes in the core even if its answer is lost.
    for (int offset = 0; offset < 20; offset++) begin
      logic [7:0] high;
      logic [7:0] previous;
      bit taken;
      u_ring.read(SNR_HI, previous);
      high = 8'h40 + 8'(offset);
      fork
        begin
          bytes = '{{1'b1, SNR_HI}, high, 8'h00, 8'h00};
          u_ring.send_run(bytes, 2, trailing);
        end
        begin
          ring_cycles(offset);
          #(ring_period * 0.1);
          reset_edge = u_ring.edge_count;
          ring_rst_n = 1'b0;
          #(ring_period * real'(RING_RESET_CYCLES));
          ring_rst_n = 1'b1;
        end
      join
      u_ring.idle(30);
      taken = reset_edge > trailing;
      void'(u_ring.discard_answers());
      u_ring.read(SNR_HI, value);
      if (value !== (taken ? high : previous))
        report($sformatf("ring reset at offset %0d: SNR_HI reads %02h, expected %02h", offset, value,
                         taken ? high : previous));
      u_ring.expect_register(DROPPED, 8'h00, $sformatf("ring reset at offset %0d", offset));
    end
    set_snr(SNR_ALTERNATE);
    run_group(0, 1, 2, 3);
  endtask

  // Ready rise after each core reset, in cycles from the first edge that samples core_rst_n high. The level seen
  // at an edge is what the edge before it set.
  int release_edges = -1;
  int chest_seen = -1;
  int cand_seen = -1;
  bit release_in_test_mode = 1'b0;
  int func_rises [$];
  int test_mode_rises [$];

  function automatic string listed(input int values [$]);
    string text;
    text = "";
    foreach (values[i])
      text = {text, $sformatf(" %0d", values[i])};
    return text;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      release_edges = 0;
      chest_seen = -1;
      cand_seen = -1;
      release_in_test_mode = test_mode;
    end else if (release_edges >= 0) begin
      if (chest_seen < 0 && chest_ready === 1'b1)
        chest_seen = release_edges;
      if (cand_seen < 0 && cand_ready === 1'b1)
        cand_seen = release_edges;
      release_edges++;
      if (chest_seen >= 0 && cand_seen >= 0) begin
        if (release_in_test_mode) begin
          test_mode_rises.push_back(chest_seen - 1);
          test_mode_rises.push_back(cand_seen - 1);
        end else begin
          func_rises.push_back(chest_seen - 1);
          func_rises.push_back(cand_seen - 1);
        end
        release_edges = -1;
      end
    end
  end

  // Test mode with scan_en low, raised during a core reset. Each raw reset then skips the first flop of its
  // synchronizer, and the block must work as in func.
  task automatic test_test_mode();
    int done;

    write_range(0, 16, 0);
    traffic(4);
    wait_frames_drained(FRAME_LIMIT);

    // core reset with groups in flight, and a write and a candidate from the first cycle after it
    traffic(4);
    core_cycles(1500);
    begin_core_reset(1);
    done = u_chest.writes_done;
    u_chest.write_user(20, base_version(20));
    void'(push_users(1, 2, 3, 20));
    end_core_reset(CORE_RESET_CYCLES);
    mark_counters();
    wait_writes(done + 1, 4000);
    user_version[20] = base_version(20);
    wait_frames_drained(FRAME_LIMIT);
    expect_reset_registers("after a core reset in test mode");
    expect_counters("after a core reset in test mode");

    // ring reset
    ring_reset(RING_RESET_CYCLES);
    expect_reset_registers("after a ring reset in test mode");
    u_ring.expect_register(DROPPED, 8'h00, "after a ring reset in test mode");

    // Every lane takes a group alone, so a lane held in reset loses its frame.
    write_range(0, 16, 0);
    for (int lane = 0; lane < 4; lane++) begin
      u_ring.write(CTRL, 8'(1 << lane));
      run_group(4 * lane, 4 * lane + 1, 4 * lane + 2, 4 * lane + 3);
    end
    u_ring.write(CTRL, 8'h0F);
    expect_counters("after the lanes in test mode");

    // Drop test_mode during one more core reset to measure the same rise in func.
    begin_core_reset(0);
    test_mode = 1'b0;
    end_core_reset(CORE_RESET_CYCLES);
    mark_counters();
    core_cycles(2 * READY_EDGE);

    $display("chest_ready and cand_ready rise after the release edge in cycles: func%s, test mode%s",
             listed(func_rises), listed(test_mode_rises));
    if (func_rises.size() == 0 || test_mode_rises.size() == 0)
      report("ready rise not measured both in func and in test mode");
    foreach (func_rises[i])
      if (func_rises[i] != READY_EDGE - 1)
        report($sformatf("ready rose %0d cycles after the release edge in func, %0d expected", func_rises[i],
                         READY_EDGE - 1));
    foreach (test_mode_rises[i])
      if (func_rises.size() == 0 || test_mode_rises[i] != func_rises[$] - 1)
        report($sformatf("ready rose %0d cycles after the release edge in test mode, one fewer than in func expected",
                         test_mode_rises[i]));
  endtask

  // R6: resets at their minimum length, alone and together, from random states
  task automatic test_resets();
    logic [7:0] bytes [4];
    longint trailing;

    for (int round = 0; round < 6; round++) begin
      int kind;
      write_range(0, 16, 0);
      set_snr(round % 2 == 0 ? SNR_ALTERNATE : SNR_RESET);
      u_sink.ready_mode = 1;
      u_sink.ready_percent = 30 + random_below(70);
      for (int u = 0; u < 16; u++)
        u_chest.write_user(u, base_version(u));
      traffic(6);
      core_cycles(random_below(4000));

      kind = round % 3;
      fork
        if (kind != 1) begin
          begin_core_reset(1);
          u_chest.write_user(30, base_version(30));
          void'(push_users(1, 2, 3, 30));
          end_core_reset(CORE_RESET_CYCLES);
          mark_counters();
        end
        if (kind != 0) begin
          #(ring_period * real'(random_below(100)) / 100.0);
          ring_rst_n = 1'b0;
          #(ring_period * real'(RING_RESET_CYCLES));
          ring_rst_n = 1'b1;
        end
        begin
          bytes = '{{1'b0, CTRL}, 8'h00, 8'h00, 8'h00};
          u_ring.send_run(bytes, 1, trailing);
        end
      join
      u_ring.idle(30);
      void'(u_ring.discard_answers());
      wait_frames_drained(2 * FRAME_LIMIT);
      wait_chest_idle(4000);
      if (kind != 1) begin
        user_version[30] = base_version(30);
        expect_reset_registers($sformatf("round %0d", round));
      end else begin
        u_ring.expect_register(SNR_HI, snr_values[snr_index][15:8], $sformatf("round %0d", round));
      end
      if (kind != 0)
        u_ring.expect_register(DROPPED, 8'h00, $sformatf("round %0d", round));
      expect_counters($sformatf("round %0d", round));
      write_range(0, 4, 0);
      run_group(0, 1, 2, 3);
    end
  endtask

  // Random traffic with rewrites of users and SNR changes while groups wait
  // and run. Each outstanding group may see the version before or after one
  // write of each of its users, and the SNR before or after one change.
  int pending_version [64];

  task automatic test_random();
    int steps;
    int writes_queued;

    write_range(0, 16, 0);
    for (int u = 0; u < 64; u++)
      pending_version[u] = -1;
    u_chest.gap_percent = 10;
    u_chest.gap_longest = 8;
    u_cand.gap_percent = 20;
    u_cand.gap_longest = 50;
    u_sink.ready_mode = 1;
    u_sink.ready_percent = 60;

    writes_queued = 0;
    for (steps = 0; steps < 400; steps++) begin
      int choice;
      choice = random_below(100);

      // a finished write settles its user
      for (int u = 0; u < 16; u++)
        if (pending_version[u] >= 0 && u_chest.idle()) begin
          user_version[u] = pending_version[u];
          pending_version[u] = -1;
        end

      if (choice < 20) begin
        int user;
        int version;
        user = random_below(16);
        version = user_version[user] == base_version(user) ? second_version(user) : base_version(user);
        if (pending_version[user] < 0 && u_chest.idle() && u_score.can_allow_version(user[5:0])) begin
          u_score.allow_version(user[5:0], version);
          pending_version[user] = version;
          u_chest.write_user(user, version);
          writes_queued++;
        end
      end else if (choice < 23) begin
        int next;
        next = snr_index == SNR_RESET ? SNR_ALTERNATE : SNR_RESET;
        if (u_score.can_allow_snr()) begin
          u_score.allow_snr(next);
          set_snr(next);
        end
      end else if (choice < 60 && u_score.outstanding < 10) begin
        logic [31:0] word;
        logic [5:0] users [4];
        int alternative [4];
        if (traffic_count == 0)
          traffic(0);
        word = traffic_words[random_below(traffic_count)];
        for (int p = 0; p < 4; p++) begin
          users[p] = word[6 * p +: 6];
          alternative[p] = pending_version[users[p]];
        end
        void'(push_choice(users, alternative, -1));
      end else if (choice < 62) begin
        u_sink.ready_mode = random_below(2) + 1;
        u_sink.stall_length = 50 + random_below(400);
        u_sink.stall_period = u_sink.stall_length + 50 + random_below(500);
      end
      core_cycles(20 + random_below(200));
    end
    wait_chest_idle(8000);
    wait_frames_drained(4 * FRAME_LIMIT);
    if (writes_queued == 0)
      report("no rewrites in the random run");
  endtask

  // run end
  task automatic finish_run();
    int total;

    core_cycles(20);
    if (u_score.outstanding != 0)
      report($sformatf("%0d frames outstanding at the end", u_score.outstanding));
    if (u_check.core_reset_handshakes != 0)
      report($sformatf("%0d handshakes completed in core reset", u_check.core_reset_handshakes));
    if (u_ring.answers.size() != 0)
      report($sformatf("%0d ring answers that no request asked for", u_ring.answers.size()));
    total = errors + u_score.errors + u_check.errors + u_ring.errors;
    $display("run %s seed %0d: %0d frames checked (%0d valid, %0d invalid), %0d ring answers, %0d errors",
             test_name, seed, u_score.frames_checked, u_score.frames_valid, u_score.frames_invalid,
             u_ring.answers_taken, total);
    if (total != 0 || u_score.frames_checked == 0) begin
      $display("BENCH FAIL");
      $error("%0d mismatches", total);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    int limit_us;
    limit_us = 400;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    report($sformatf("watchdog: run %s still going after %0d us", test_name, limit_us));
    finish_run();
  end

  // main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    u_chest.seed(seed);
    u_cand.seed(seed);
    u_sink.seed(seed);
    for (int i = 0; i < 16; i++)
      snr_values[i] = '0;
    $readmemh("tests/cases/snr.hex", snr_values);

    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int u = 0; u < 64; u++)
      user_version[u] = -1;

    // both resets together at power-up, each at its minimum length
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      #(core_period * real'(CORE_RESET_CYCLES) + 0.3) core_rst_n = 1'b1;
      #(ring_phase + ring_period * real'(RING_RESET_CYCLES) - 0.5) ring_rst_n = 1'b1;
    join
    core_cycles(4);

    case (test_name)
      "workload":     test_workload();
      "consistency":  test_consistency();
      "incomplete":   test_incomplete();
      "special":      test_special();
      "snr":          test_snr();
      "backpressure": test_backpressure();
      "ring":         test_ring();
      "core_reset": begin
        test_core_reset();
        wait_frames_drained(FRAME_LIMIT);
        begin_core_reset(0);
        test_mode = 1'b1;
        end_core_reset(CORE_RESET_CYCLES);
        mark_counters();
        core_cycles(4);
        test_test_mode();
      end
      "ring_reset":   test_ring_reset();
      "resets":       test_resets();
      "random":       test_random();
      default:        report($sformatf("unknown test %s", test_name));
    endcase
    wait_frames_drained(FRAME_LIMIT);
    finish_run();
  end

endmodule
