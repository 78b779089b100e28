// Self-checking testbench of qr_lane at its own ports
`timescale 1ns / 1ps

module lane_tb;

  localparam int MACS = bd_pkg::LANE_MACS;
  localparam int LINES = 133;
  localparam int MAX_GROUPS = 32;
  localparam int MAX_LOADS = 64;

  // interface rules and limits
  localparam int RESET_CYCLES = 5;
  localparam int POWER_UP_CYCLES = 8;
  localparam int STUCK_CYCLES = 20000;
  localparam int DRAIN_CYCLES = 40;

  // clock
  real  period = 1.0;
  logic core_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever #(period / 2.0) core_clk = ~core_clk;
  end

  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ports
  logic         core_rst_n = 1'b0;
  logic         ld_valid = 1'b0;
  logic         ld_ready;
  logic         ld_last = 1'b0;
  logic [127:0] ld_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [127:0] res_data;
  logic [7:0]   scan_out;
  logic         test_mode = 1'b0;

  qr_lane dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ld_valid   (ld_valid),
    .ld_ready   (ld_ready),
    .ld_last    (ld_last),
    .ld_data    (ld_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // -------------------------------------------------------------------------------------------------------------------
  // run settings

  string test_name = "";
  string set_name = "";
  int    seed = 1;
  int    errors = 0;

  bit timed = 1'b0;
  bit noise = 1'b0;
  int gap_percent = 0;
  int long_gap_percent = 0;
  int delay_percent = 0;
  int long_delay_percent = 0;
  int long_delay_min = 0;
  int long_delay_max = 0;
  int hold_short_percent = 100;
  int hold_medium_percent = 0;
  int hold_long_percent = 0;
  int late_first_percent = 0;
  int early_drop_percent = 100;
  int reset_percent = 0;
  int idle_reset_percent = 0;
  int load_count = 0;
  int factor_reset_load = -1;

  task automatic configure();
    case (test_name)
      "workload", "full_scale", "rank", "corner": begin
        set_name = test_name;
        timed = 1'b1;
      end
      "random": begin
        set_name = "random";
        noise = 1'b1;
        gap_percent = 10;
        long_gap_percent = 1;
        delay_percent = 50;
        long_delay_percent = 3;
        long_delay_min = 200;
        long_delay_max = 3000;
        hold_short_percent = 40;
        hold_medium_percent = 40;
        hold_long_percent = 15;
        late_first_percent = 20;
        early_drop_percent = 50;
      end
      "stalls": begin
        set_name = "full_scale";
        noise = 1'b1;
        gap_percent = 3;
        long_gap_percent = 30;
        delay_percent = 30;
        long_delay_percent = 10;
        long_delay_min = 1000;
        long_delay_max = 5000;
        hold_short_percent = 20;
        hold_medium_percent = 20;
        hold_long_percent = 40;
        late_first_percent = 100;
        early_drop_percent = 50;
      end
      "resets": begin
        set_name = "random";
        noise = 1'b1;
        gap_percent = 5;
        long_gap_percent = 2;
        delay_percent = 30;
        long_delay_percent = 5;
        long_delay_min = 50;
        long_delay_max = 400;
        hold_short_percent = 50;
        hold_medium_percent = 40;
        hold_long_percent = 10;
        late_first_percent = 20;
        early_drop_percent = 50;
        reset_percent = 80;
        load_count = 24;
      end
      "test_mode": begin
        set_name = "workload";
        timed = 1'b1;
        test_mode = 1'b1;
        load_count = 3;
        factor_reset_load = 1;
      end
      "idle": begin
        set_name = "rank";
        timed = 1'b1;
        delay_percent = 100;
        long_delay_percent = 100;
        long_delay_min = 300;
        long_delay_max = 3000;
        idle_reset_percent = 40;
      end
      default: begin
        report($sformatf("unknown test '%s'", test_name));
        finish_run();
      end
    endcase
  endtask

  // own generator, so that a run repeats whatever seeds the simulator
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % $unsigned(limit));
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic logic [127:0] garbage();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  function automatic void report(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endfunction

  // -------------------------------------------------------------------------------------------------------------------
  // loads and expected results from the model

  logic [127:0] vectors [1 + MAX_GROUPS * LINES];
  int           group_count = 0;
  int           order [MAX_LOADS];

  function automatic logic [127:0] beat_of(int group, int beat);
    return vectors[1 + group * LINES + beat];
  endfunction

  function automatic logic [127:0] result_of(int group, int slot);
    return vectors[1 + group * LINES + 128 + slot];
  endfunction

  function automatic int cycles_of(int group);
    logic [127:0] line;
    line = vectors[1 + group * LINES + 132];
    case (MACS)
      3: return int'(line[15:0]);
      4: return int'(line[31:16]);
      default: return int'(line[47:32]);
    endcase
  endfunction

  task automatic read_cases();
    string folder;
    string path;
    folder = "tests/cases";
    void'($value$plusargs("cases=%s", folder));
    path = {folder, "/lane_bench_", set_name, ".hex"};
    for (int i = 0; i < 1 + MAX_GROUPS * LINES; i++) begin
      vectors[i] = '0;
    end
    $readmemh(path, vectors);
    group_count = int'(vectors[0]);
    if (group_count < 1 || group_count > MAX_GROUPS) begin
      report($sformatf("no groups in %s", path));
      finish_run();
    end

    // every group once, shuffled in the random runs
    if (load_count == 0) begin
      load_count = group_count;
    end
    for (int n = 0; n < load_count; n++) begin
      order[n] = n % group_count;
    end
    if (noise) begin
      for (int n = load_count - 1; n > 0; n--) begin
        int other;
        int kept;
        other = below(n + 1);
        kept = order[n];
        order[n] = order[other];
        order[other] = kept;
      end
    end
  endtask

  // expected results in arrival order, as 4 x group + slot (slot 0 is user 3)
  int expected [$];
  int results_checked = 0;
  bit res_valid_before = 1'b0;
  int last_progress = 0;

  function automatic int expected_slot();
    return expected.size() == 0 ? 0 : expected[0] % 4;
  endfunction

  // -------------------------------------------------------------------------------------------------------------------
  // reset plans, one drawn for each load

  typedef enum {
    RESET_NONE,
    RESET_IN_LOAD,        // instead of beat N
    RESET_IN_FACTOR,      // N cycles after the last beat
    RESET_HELD_RESULT,    // reservation withheld, N cycles after the last beat
    RESET_AT_RESULT,      // in the cycle of result beat N
    RESET_AFTER_RESULT,   // N cycles after result beat 0 to 3
    RESET_WHILE_IDLE      // ld_ready high and no load sent yet
  } reset_kind_t;

  reset_kind_t reset_kind = RESET_NONE;
  int          reset_at = 0;
  int          reset_result = 0;
  int          reset_countdown = -1;
  int          reset_left = 0;
  int          double_countdown = -1;
  int          resets = 0;
  int          resets_of_kind [7] = '{default: 0};

  // ld_ready rise after a release, in cycles from the first edge that samples core_rst_n high
  int          release_cycle = 0;
  bit          rise_pending = 1'b0;
  int          func_rise = -1;
  int          test_mode_rises [$];
  int          resumed_results = 0;

  task automatic draw_reset_plan();
    reset_kind = RESET_NONE;
    if (!chance(reset_percent)) begin
      return;
    end
    case (below(6))
      0: begin
        reset_kind = RESET_IN_LOAD;
        case (below(4))
          0: reset_at = 0;
          1: reset_at = 127;
          default: reset_at = between(1, 126);
        endcase
      end
      1: begin
        reset_kind = RESET_IN_FACTOR;
        reset_at = chance(30) ? between(0, 3) : between(4, 2500);
      end
      2: begin
        reset_kind = RESET_HELD_RESULT;
        reset_at = between(1500, 4000);
      end
      3: begin
        reset_kind = RESET_AT_RESULT;
        reset_result = below(4);
      end
      4: begin
        reset_kind = RESET_AFTER_RESULT;
        reset_result = below(4);
        reset_at = chance(50) ? between(0, 3) : between(4, 200);
      end
      default: begin
        reset_kind = RESET_WHILE_IDLE;
        reset_at = between(0, 20);
      end
    endcase
  endtask

  // -------------------------------------------------------------------------------------------------------------------
  // load driver

  typedef enum {
    LOAD_WAIT,            // for ld_ready low after the last load, then high
    LOAD_DELAY,
    LOAD_SEND,
    LOAD_END
  } load_state_t;

  load_state_t load_state = LOAD_WAIT;
  bit          low_seen = 1'b1;
  int          next_load = 0;
  int          load_group = 0;
  int          load_beat = 0;
  int          load_gap = 0;
  bit          load_clean = 1'b1;
  int          delay_left = 0;

  // timing of the load in flight: first beat and whether its cycles are checked
  int          start_cycle = 0;
  bit          start_timed = 1'b0;
  int          timed_group = 0;
  bit          timing_pending = 1'b0;
  int          timing_checks = 0;
  int          first_measured = -1;

  int          loads_done = 0;
  int          loads_dropped = 0;
  int          beats_sent = 0;

  function automatic int draw_delay();
    if (!chance(delay_percent)) begin
      return 0;
    end
    if (chance(long_delay_percent)) begin
      return between(long_delay_min, long_delay_max);
    end
    return between(1, 50);
  endfunction

  function automatic int draw_gap();
    if (!chance(gap_percent)) begin
      return 0;
    end
    if (chance(long_gap_percent)) begin
      return between(50, 1500);
    end
    return between(1, 4);
  endfunction

  task automatic idle_inputs();
    ld_valid = 1'b0;
    ld_data = noise ? garbage() : '0;
    ld_last = noise ? chance(20) : 1'b0;
  endtask

  task automatic drive_load();
    idle_inputs();
    case (load_state)
      LOAD_WAIT: begin
        if (!ld_ready) begin
          low_seen = 1'b1;
        end else if (low_seen) begin
          window_open();
        end
      end
      LOAD_DELAY: begin
        if (delay_left > 0) begin
          delay_left--;
        end else begin
          start_load();
        end
      end
      LOAD_SEND: begin
        send_beat();
      end
      default: begin
      end
    endcase
  endtask

  // the lane offers room for a load
  task automatic window_open();
    low_seen = 1'b0;
    last_progress = cycle;

    // cycles of the load before, with the result port reserved throughout
    if (timing_pending) begin
      int measured;
      measured = cycle - start_cycle;
      timing_checks++;
      if (first_measured < 0) begin
        first_measured = measured;
      end
      if (measured != cycles_of(timed_group)) begin
        report($sformatf("group %0d took %0d cycles, the schedule model gives %0d", timed_group, measured,
                         cycles_of(timed_group)));
      end
      timing_pending = 1'b0;
    end

    if (next_load >= load_count) begin
      load_state = LOAD_END;
      return;
    end
    load_group = order[next_load];
    draw_reset_plan();
    if (next_load == factor_reset_load) begin
      reset_kind = RESET_IN_FACTOR;
      reset_at = 300;
    end
    next_load++;
    if (idle_reset_percent > 0 && chance(idle_reset_percent)) begin
      reset_kind = RESET_WHILE_IDLE;
      reset_at = between(0, 200);
    end
    delay_left = draw_delay();
    if (reset_kind == RESET_WHILE_IDLE) begin
      delay_left = reset_at + 10;
      reset_countdown = reset_at;
    end
    load_state = LOAD_DELAY;
    if (delay_left == 0) begin
      start_load();
    end
  endtask

  task automatic start_load();
    load_beat = 0;
    load_clean = timed;
    start_cycle = cycle;
    load_state = LOAD_SEND;
    send_beat();
  endtask

  task automatic send_beat();
    if (load_gap > 0) begin
      load_gap--;
      return;
    end
    if (reset_kind == RESET_IN_LOAD && load_beat == reset_at) begin
      start_reset();
      return;
    end
    ld_valid = 1'b1;
    ld_data = beat_of(load_group, load_beat);
    ld_last = (load_beat == 127);
    load_beat++;
    if (load_beat == 128) begin
      load_state = LOAD_WAIT;
    end else if (load_beat % 2 == 0) begin
      // beats 2i and 2i + 1 are one store word, so the top leaves no gap between them
      load_gap = draw_gap();
      if (load_gap != 0) begin
        load_clean = 1'b0;
      end
    end
  endtask

  // -------------------------------------------------------------------------------------------------------------------
  // result sink: one reservation a result

  typedef enum {
    SINK_HOLD,
    SINK_RESERVED,
    SINK_RELEASE
  } sink_state_t;

  sink_state_t sink_state = SINK_HOLD;
  int          hold_left = 0;
  bit          reserved = 1'b0;
  bit          withheld = 1'b0;
  int          group_results = 0;

  function automatic int draw_hold(bit group_end);
    int pick;
    if (group_end && chance(late_first_percent)) begin
      return between(2000, 7000);
    end
    pick = below(100);
    if (pick < hold_short_percent) begin
      return 1;
    end else if (pick < hold_short_percent + hold_medium_percent) begin
      return between(2, 60);
    end else if (pick < hold_short_percent + hold_medium_percent + hold_long_percent) begin
      return between(100, 1500);
    end
    return between(2000, 4000);
  endfunction

  task automatic drive_results();
    case (sink_state)
      SINK_RESERVED: begin
        if (res_valid) begin
          // taken at the coming edge; released at once or a cycle later
          hold_left = draw_hold(expected_slot() == 3);
          if (chance(early_drop_percent)) begin
            res_ready = 1'b0;
            sink_state = SINK_HOLD;
          end else begin
            sink_state = SINK_RELEASE;
          end
        end
      end
      SINK_RELEASE: begin
        res_ready = 1'b0;
        sink_state = SINK_HOLD;
      end
      default: begin
        if (hold_left > 1) begin
          hold_left--;
        end else if (!withheld) begin
          res_ready = 1'b1;
          reserved = 1'b1;
          sink_state = SINK_RESERVED;
        end
      end
    endcase
  endtask

  // -------------------------------------------------------------------------------------------------------------------
  // resets

  task automatic start_reset();
    core_rst_n = 1'b0;
    reset_left = RESET_CYCLES + (chance(10) ? between(15, 60) : below(4));
    resets++;
    resets_of_kind[reset_kind]++;
    last_progress = cycle;

    // a load in flight and the results not yet taken are dropped
    if (load_state == LOAD_SEND || expected.size() != 0) begin
      loads_dropped++;
    end
    expected.delete();
    reserved = 1'b0;
    withheld = 1'b0;
    timing_pending = 1'b0;
    res_ready = 1'b0;
    sink_state = SINK_HOLD;
    hold_left = 0;
    ld_valid = 1'b0;
    ld_last = 1'b0;
    load_gap = 0;
    low_seen = 1'b1;
    reset_kind = RESET_NONE;
    reset_countdown = -1;
    rise_pending = 1'b0;
    resumed_results = 0;
    if (load_state == LOAD_DELAY) begin
      next_load--;
    end
    if (load_state != LOAD_END) begin
      load_state = LOAD_WAIT;
    end
    double_countdown = chance(20) ? between(0, 6) : -1;
  endtask

  task automatic end_reset();
    core_rst_n = 1'b1;
    release_cycle = cycle + 1;
    rise_pending = 1'b1;

    // an access in the first cycle after the reset in most cases
    if (chance(70)) begin
      res_ready = 1'b1;
      reserved = 1'b1;
      sink_state = SINK_RESERVED;
    end else begin
      hold_left = between(1, 300);
    end
  endtask

  // -------------------------------------------------------------------------------------------------------------------
  // scoreboard

  task automatic sample();
    if (!core_rst_n) begin
      if (ld_ready !== 1'b0) begin
        report("ld_ready high while core_rst_n is low");
      end
      if (res_valid !== 1'b0) begin
        report("res_valid high while core_rst_n is low");
      end
      res_valid_before = 1'b0;
      return;
    end
    if ($isunknown(ld_ready) || $isunknown(res_valid)) begin
      report("ld_ready or res_valid unknown after reset");
    end

    if (rise_pending && ld_ready === 1'b1) begin
      rise_pending = 1'b0;
      if (test_mode) begin
        test_mode_rises.push_back(cycle - release_cycle);
      end else begin
        func_rise = cycle - release_cycle;
      end
    end

    // the lane keeps ld_ready high from the time it rises until the last beat
    if ((load_state == LOAD_DELAY || load_state == LOAD_SEND) && ld_ready !== 1'b1) begin
      report($sformatf("ld_ready fell before the last beat of group %0d (beat %0d)", load_group, load_beat));
    end

    // load beats
    if (ld_valid && ld_ready) begin
      beats_sent++;
      last_progress = cycle;
      if (ld_last) begin
        for (int slot = 0; slot < 4; slot++) begin
          expected.push_back(4 * load_group + slot);
        end
        loads_done++;
        if (load_clean) begin
          timing_pending = 1'b1;
          timed_group = load_group;
        end
        if (reset_kind == RESET_IN_FACTOR || reset_kind == RESET_HELD_RESULT) begin
          reset_countdown = reset_at + 1;
        end
        if (reset_kind == RESET_HELD_RESULT) begin
          withheld = 1'b1;
        end
        group_results = 0;
      end
    end

    // result beats
    if (res_valid === 1'b1) begin
      if (res_valid_before) begin
        report("res_valid high for more than one cycle");
      end else if (!reserved) begin
        report("result beat without a reservation");
      end else if (expected.size() == 0) begin
        report("result beat with no load outstanding");
      end else begin
        int entry;
        int group;
        int slot;
        entry = expected.pop_front();
        group = entry / 4;
        slot = entry % 4;
        results_checked++;
        resumed_results++;
        last_progress = cycle;
        if (res_data !== result_of(group, slot)) begin
          report($sformatf("group %0d user %0d: res_data %032x, model %032x", group, 3 - slot, res_data,
                           result_of(group, slot)));
        end
        if (reset_kind == RESET_AFTER_RESULT && slot == reset_result) begin
          reset_countdown = reset_at + 1;
        end
      end
      reserved = 1'b0;
    end
    res_valid_before = (res_valid === 1'b1);
  endtask

  // -------------------------------------------------------------------------------------------------------------------
  // cycle step: inputs change on the falling edge, outputs are judged a quarter period before the rising edge

  bit started = 1'b0;
  int drain_left = -1;

  task automatic step();
    // reset in progress
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        end_reset();
      end
      return;
    end

    // planned resets
    if (double_countdown >= 0) begin
      if (double_countdown == 0) begin
        double_countdown = -1;
        start_reset();
        return;
      end
      double_countdown--;
    end
    if (reset_countdown >= 0) begin
      if (reset_countdown == 0) begin
        start_reset();
        return;
      end
      reset_countdown--;
    end
    if (reset_kind == RESET_AT_RESULT && res_valid && reserved && expected_slot() == reset_result) begin
      start_reset();
      return;
    end

    drive_load();
    drive_results();

    // run end: every load done, every result in and the lane ready again
    if (drain_left < 0 && load_state == LOAD_END && expected.size() == 0) begin
      drain_left = DRAIN_CYCLES;
    end
    if (drain_left == 0) begin
      if (!ld_ready) begin
        report("ld_ready low at the end of the run");
      end

      // The functional figure comes from one more reset, released with test_mode low, so that the run holds
      // test_mode high through all of its traffic.
      if (test_mode) begin
        if (resets == 0 || resumed_results < 4) begin
          report("no group completed after a core reset in test mode");
        end
        start_reset();
        test_mode = 1'b0;
        drain_left = -1;
        return;
      end
      finish_run();
    end else if (drain_left > 0) begin
      drain_left--;
    end

    if (cycle - last_progress > STUCK_CYCLES) begin
      report($sformatf("no load beat, result or ld_ready rise for %0d cycles (%0d results outstanding)",
                       STUCK_CYCLES, expected.size()));
      finish_run();
    end
  endtask

  always @(negedge core_clk) begin
    if (started) begin
      step();
      #(period / 4.0);
      sample();
    end
  end

  // -------------------------------------------------------------------------------------------------------------------
  // run

  task automatic finish_run();
    $display("run %s seed %0d: %0d loads, %0d results checked, %0d loads dropped by %0d resets, %0d group cycle checks",
             test_name, seed, loads_done, results_checked, loads_dropped, resets, timing_checks);
    if (resets != 0) begin
      $display("resets: %0d in a load, %0d while factoring, %0d with a result held, %0d at a result beat,",
               resets_of_kind[RESET_IN_LOAD], resets_of_kind[RESET_IN_FACTOR], resets_of_kind[RESET_HELD_RESULT],
               resets_of_kind[RESET_AT_RESULT]);
      $display("  %0d after one, %0d while idle, %0d repeated", resets_of_kind[RESET_AFTER_RESULT],
               resets_of_kind[RESET_WHILE_IDLE], resets_of_kind[RESET_NONE]);
    end
    if (test_name == "workload" && first_measured > 0) begin
      $display("FIGURE group_cycles %0d", first_measured);
      $display("FIGURE lane_macs %0d", MACS);
    end
    if (errors == 0 && results_checked == 0) begin
      report("no result checked");
    end
    if (timed && timing_checks == 0) begin
      report("no group cycles checked");
    end

    // the test-mode bypass skips the first synchronizer flop
    if (test_name == "test_mode") begin
      string figures;
      figures = "";
      foreach (test_mode_rises[i]) begin
        figures = {figures, $sformatf(" %0d", test_mode_rises[i])};
      end
      $display("ld_ready rise after the release edge in cycles: %0d with test_mode low,%s with it high", func_rise,
               figures);
      if (func_rise < 0 || test_mode_rises.size() == 0) begin
        report("ld_ready rise not measured in both settings");
      end
      foreach (test_mode_rises[i]) begin
        if (test_mode_rises[i] != func_rise - 1) begin
          report($sformatf("ld_ready rose %0d cycles after a release in test mode, %0d expected", test_mode_rises[i],
                           func_rise - 1));
        end
      end
    end
    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    int limit_us;
    limit_us = 2000;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    report($sformatf("watchdog: still running after %0d us", limit_us));
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ ($unsigned(seed) * 32'h9e37_79b9);
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = (random_state ^ 32'(test_name[i])) * 32'h0100_0193;
    end
    if (random_state == 0) begin
      random_state = 1;
    end
    configure();
    read_cases();

    // power-up reset, released on a falling edge like every other
    reset_left = POWER_UP_CYCLES;
    hold_left = 1;
    started = 1'b1;
  end

endmodule
