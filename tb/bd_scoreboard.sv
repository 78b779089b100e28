// Scoreboard: expected frames by tag, checked word for word against the model's table
module bd_scoreboard (
  input  logic         clk,
  input  logic         frame_strobe,
  input  logic [159:0] frame_words
);

  localparam int TABLE_ENTRIES = 8192;
  localparam logic [23:0] INVALID = 24'hFFFFFF;
  localparam logic [7:0] ENTRY_MARK = 8'hA5;

  // A table entry is {mark, key, values}: key = {snr index, v3, v2, v1, v0,
  // u3, u2, u1, u0} and values = {sum, rate3, rate2, rate1, rate0}.
  logic [191:0] table_lines [TABLE_ENTRIES];
  logic [119:0] table_values [logic [63:0]];

  // What may come back for one tag. Each user position may show version_a or,
  // where its bit in version_choice is set, version_b; the SNR likewise.
  typedef struct {
    bit pending;
    bit invalid;
    logic [5:0] users [4];
    int version_a [4];
    int version_b [4];
    logic [3:0] version_choice;
    int snr_a;
    int snr_b;
    bit snr_choice;
  } expect_t;

  expect_t expected [256];
  int outstanding = 0;
  int frames_checked = 0;
  int frames_valid = 0;
  int frames_invalid = 0;
  int errors = 0;

  // Loop bounds held in variables keep the simulator from unrolling the
  // search into a very large model.
  int combinations = 32;
  int positions = 4;
  int beats = 5;

  initial begin
    int loaded;

    for (int i = 0; i < TABLE_ENTRIES; i++)
      table_lines[i] = '0;
    $readmemh("tests/cases/expected.hex", table_lines);
    loaded = 0;
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      if (table_lines[i][191:184] == ENTRY_MARK) begin
        table_values[table_lines[i][183:120]] = table_lines[i][119:0];
        loaded++;
      end
    end
    if (loaded == 0) begin
      $display("MISMATCH scoreboard: no entries in tests/cases/expected.hex");
      errors++;
    end
    for (int t = 0; t < 256; t++)
      expected[t].pending = 0;
  end

  function automatic logic [63:0] make_key(input logic [5:0] users [4], input int versions [4],
                                           input int snr);
    return {snr[7:0], versions[3][7:0], versions[2][7:0], versions[1][7:0], versions[0][7:0],
            users[3], users[2], users[1], users[0]};
  endfunction

  function automatic void report(input string text);
    $display("MISMATCH %0t scoreboard: %s", $time, text);
    errors++;
  endfunction

  function automatic void add(input int tag, input expect_t entry);
    if (expected[tag].pending)
      report($sformatf("tag %0d issued again while its frame is outstanding", tag));
    else
      outstanding++;
    entry.pending = 1;
    expected[tag] = entry;
  endfunction

  // expected frames
  function automatic void expect_invalid(input int tag, input logic [5:0] users [4]);
    expect_t entry;
    entry.invalid = 1;
    entry.users = users;
    entry.version_choice = '0;
    entry.snr_choice = 0;
    add(tag, entry);
  endfunction

  function automatic void expect_group(input int tag, input logic [5:0] users [4],
                                       input int version_a [4], input int version_b [4],
                                       input logic [3:0] version_choice,
                                       input int snr_a, input int snr_b, input bit snr_choice);
    expect_t entry;
    entry.invalid = 0;
    entry.users = users;
    entry.version_a = version_a;
    entry.version_b = version_b;
    entry.version_choice = version_choice;
    entry.snr_a = snr_a;
    entry.snr_b = snr_b;
    entry.snr_choice = snr_choice;
    add(tag, entry);
    check_keys(tag);
  endfunction

  // every combination a frame may show must have its model entry
  function automatic void check_keys(input int tag);
    for (int combination = 0; combination < combinations; combination++) begin
      int versions [4];
      logic [63:0] key;
      if (!combination_allowed(expected[tag], combination, versions))
        continue;
      key = make_key(expected[tag].users, versions,
                     combination[4] ? expected[tag].snr_b : expected[tag].snr_a);
      if (!table_values.exists(key))
        report($sformatf("no model entry for tag %0d key %016h", tag, key));
    end
  endfunction

  // A combination picks version_b where its bit is set and the SNR from bit
  // 4. A user named twice must show one version in both places.
  function automatic bit combination_allowed(input expect_t entry, input int combination,
                                             output int versions [4]);
    if ((combination[3:0] & ~entry.version_choice) != 0)
      return 0;
    if (combination[4] && !entry.snr_choice)
      return 0;
    for (int p = 0; p < positions; p++)
      versions[p] = combination[p] ? entry.version_b[p] : entry.version_a[p];
    for (int p = 0; p < positions; p++)
      for (int q = 0; q < p; q++)
        if (entry.users[p] == entry.users[q] && versions[p] != versions[q])
          return 0;
    return 1;
  endfunction

  // Frames cut or lost by a core reset are forgotten.
  function automatic void forget_all();
    for (int t = 0; t < 256; t++)
      expected[t].pending = 0;
    outstanding = 0;
  endfunction

  // A write of a user, or of the SNR, that starts while candidates wait may
  // or may not be seen by them. Each outstanding candidate can take one such
  // second value per user and one for the SNR.
  function automatic bit can_allow_version(input logic [5:0] user);
    for (int t = 0; t < 256; t++)
      if (expected[t].pending && !expected[t].invalid)
        for (int p = 0; p < positions; p++)
          if (expected[t].users[p] == user && expected[t].version_choice[p])
            return 0;
    return 1;
  endfunction

  function automatic void allow_version(input logic [5:0] user, input int version);
    for (int t = 0; t < 256; t++)
      if (expected[t].pending && !expected[t].invalid)
        for (int p = 0; p < positions; p++)
          if (expected[t].users[p] == user) begin
            expected[t].version_b[p] = version;
            expected[t].version_choice[p] = 1'b1;
            check_keys(t);
          end
  endfunction

  function automatic bit can_allow_snr();
    for (int t = 0; t < 256; t++)
      if (expected[t].pending && !expected[t].invalid && expected[t].snr_choice)
        return 0;
    return 1;
  endfunction

  function automatic void allow_snr(input int snr);
    for (int t = 0; t < 256; t++)
      if (expected[t].pending && !expected[t].invalid) begin
        expected[t].snr_b = snr;
        expected[t].snr_choice = 1;
        check_keys(t);
      end
  endfunction

  function automatic bit is_pending(input int tag);
    return expected[tag].pending;
  endfunction

  function automatic string show(input logic [119:0] values);
    return $sformatf("%06h %06h %06h %06h sum %06h", values[23:0], values[47:24], values[71:48],
                     values[95:72], values[119:96]);
  endfunction

  // frame check
  always @(posedge clk) begin
    if (frame_strobe) begin
      logic [7:0] tag;
      logic [119:0] got;
      bit matched;
      expect_t entry;

      tag = frame_words[31:24];
      for (int b = 0; b < beats; b++) begin
        got[24 * b +: 24] = frame_words[32 * b +: 24];
        if (frame_words[32 * b + 24 +: 8] !== tag)
          report($sformatf("frame tag %0d: beat %0d carries tag %0d", tag, b,
                           frame_words[32 * b + 24 +: 8]));
      end
      frames_checked++;
      entry = expected[tag];
      if (!entry.pending) begin
        report($sformatf("frame with tag %0d that has no outstanding candidate: %s", tag, show(got)));
      end else begin
        expected[tag].pending = 0;
        outstanding--;
        if (entry.invalid) begin
          frames_invalid++;
          if (got !== {5{INVALID}})
            report($sformatf("tag %0d users %0d %0d %0d %0d: expected five invalid codes, got %s",
                             tag, entry.users[0], entry.users[1], entry.users[2], entry.users[3],
                             show(got)));
        end else begin
          frames_valid++;
          matched = 0;
          for (int combination = 0; combination < combinations && !matched; combination++) begin
            int versions [4];
            logic [63:0] key;
            if (!combination_allowed(entry, combination, versions))
              continue;
            key = make_key(entry.users, versions, combination[4] ? entry.snr_b : entry.snr_a);
            if (table_values.exists(key) && table_values[key] === got)
              matched = 1;
          end
          if (!matched) begin
            logic [63:0] key;
            string alternatives;
            key = make_key(entry.users, entry.version_a, entry.snr_a);
            alternatives = "";
            if (entry.version_choice != 0 || entry.snr_choice)
              alternatives = " or another allowed combination";
            report($sformatf("tag %0d users %0d %0d %0d %0d versions %0d %0d %0d %0d snr %0d: got %s, expected %s%s",
                             tag, entry.users[0], entry.users[1], entry.users[2], entry.users[3],
                             entry.version_a[0], entry.version_a[1], entry.version_a[2],
                             entry.version_a[3], entry.snr_a, show(got),
                             table_values.exists(key) ? show(table_values[key]) : "(no entry)",
                             alternatives));
          end
        end
      end
    end
  end

endmodule
