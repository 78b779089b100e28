// Channel-estimate source: plays queued user writes onto the chest_ port
module bd_chest_driver (
  input  logic         clk,
  input  logic         rst_n,
  output logic         chest_valid,
  output logic         chest_first,
  output logic [5:0]   chest_user,
  output logic [127:0] chest_data,
  input  logic         chest_ready
);

  localparam int VERSIONS = 256;
  localparam int NO_CUT = 32;

  // channel versions, 32 beats each
  logic [127:0] channel_table [VERSIONS * 32];

  // A write sends beats start_beat..31 of a version, chest_first on beat 0.
  // Beats from cut_beat on go to changed_user, or are not sent when
  // changed_user is negative.
  typedef struct {
    int user;
    int version;
    int start_beat;
    int cut_beat;
    int changed_user;
  } write_t;

  write_t commands[$];
  int writes_done = 0;
  int beats_accepted = 0;
  int gap_percent = 0;
  int gap_longest = 1;
  bit abandon = 0;
  bit hold_beat = 0;
  bit busy = 0;
  longint unsigned random_state = 64'h6a09e667f3bcc908;

  initial begin
    for (int i = 0; i < VERSIONS * 32; i++)
      channel_table[i] = '0;
    $readmemh("tests/cases/channels.hex", channel_table);
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic void seed(input int unsigned value);
    random_state = {32'h9e3779b9, value} ^ 64'hbf58476d1ce4e5b9;
    void'(next_random());
  endfunction

  // command queue
  function automatic void write_user(input int user, input int version);
    commands.push_back('{user, version, 0, NO_CUT, -1});
  endfunction

  function automatic void write_cut(input int user, input int version, input int cut_beat,
                                    input int changed_user);
    commands.push_back('{user, version, 0, cut_beat, changed_user});
  endfunction

  // beats without chest_first, which belong to no write
  function automatic void write_stray(input int user, input int version, input int start_beat);
    commands.push_back('{user, version, start_beat, NO_CUT, -1});
  endfunction

  // Drop the queue and the write under way. With hold, the current beat
  // stays valid until the next queued write replaces it, because a source
  // that holds valid through a reset exposes a ready that is not gated.
  function automatic void flush(input bit hold);
    commands.delete();
    abandon = 1;
    hold_beat = hold;
  endfunction

  function automatic bit idle();
    return commands.size() == 0 && !busy;
  endfunction

  // Ports change a little after the clock edge, never on it, so the bench
  // and the design cannot race.
  localparam real DRIVE_DELAY = 0.05;

  task automatic send_beat(input logic [127:0] data, input logic first, input logic [5:0] user,
                           output bit accepted);
    int gap;

    if (gap_percent > 0 && int'(next_random() % 100) < gap_percent) begin
      gap = 1 + int'(next_random() % gap_longest);
      chest_valid = 1'b0;
      repeat (gap) begin
        @(posedge clk);
        #(DRIVE_DELAY);
      end
    end
    chest_valid = 1'b1;
    chest_first = first;
    chest_user = user;
    chest_data = data;
    accepted = 0;
    while (!accepted) begin
      @(posedge clk);
      accepted = chest_ready === 1'b1 && !abandon;
      #(DRIVE_DELAY);
      if (abandon)
        break;
    end
    if (accepted)
      beats_accepted++;
  endtask

  initial begin
    write_t command;
    bit accepted;
    int beat;

    chest_valid = 1'b0;
    chest_first = 1'b0;
    chest_user = '0;
    chest_data = '0;
    forever begin
      if (commands.size() == 0) begin
        if (!(abandon && hold_beat))
          chest_valid = 1'b0;
        @(posedge clk);
        #(DRIVE_DELAY);
        continue;
      end
      abandon = 0;
      busy = 1;
      command = commands.pop_front();
      for (beat = command.start_beat; beat < 32; beat++) begin
        if (beat >= command.cut_beat && command.changed_user < 0)
          break;
        send_beat(channel_table[command.version * 32 + beat],
                  beat == 0,
                  beat < command.cut_beat ? command.user[5:0] : command.changed_user[5:0],
                  accepted);
        if (!accepted)
          break;
      end
      if (accepted)
        writes_done++;
      busy = 0;
    end
  end

endmodule
