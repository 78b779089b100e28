// Result sink: drives rate_ready and gathers five-beat frames for the scoreboard
module bd_rate_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rate_valid,
  input  logic         rate_last,
  input  logic [31:0]  rate_data,
  output logic         rate_ready,
  output logic         frame_strobe,
  output logic [159:0] frame_words
);

  // ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  int ready_mode = READY_ALWAYS;
  int ready_percent = 50;
  int stall_length = 1000;
  int stall_period = 3000;
  longint unsigned random_state = 64'hbb67ae8584caa73b;

  longint cycle = 0;
  int beat_count = 0;
  logic [31:0] beats [5];
  longint frame_cycles[$];
  int frames = 0;
  int beats_accepted = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic void seed(input int unsigned value);
    random_state = {32'h510e527f, value} ^ 64'hd6e8feb86659fd93;
    void'(next_random());
  endfunction

  initial begin
    rate_ready = 1'b0;
    frame_strobe = 1'b0;
    frame_words = '0;
  end

  // ready pattern
  always @(posedge clk) begin
    cycle <= cycle + 1;
    case (ready_mode)
      READY_RANDOM: rate_ready <= int'(next_random() % 100) < ready_percent;
      READY_STALLS: rate_ready <= (cycle % stall_period) >= stall_length;
      default:      rate_ready <= 1'b1;
    endcase
  end

  // Frames are gathered beat by beat; a core reset cuts the frame under way,
  // so what was gathered of it is dropped.
  always @(posedge clk) begin
    frame_strobe <= 1'b0;
    if (rst_n !== 1'b1) begin
      beat_count = 0;
    end else if (rate_valid === 1'b1 && rate_ready === 1'b1) begin
      beats[beat_count] = rate_data;
      beat_count++;
      beats_accepted++;
      if (beat_count == 5) begin
        frame_words <= {beats[4], beats[3], beats[2], beats[1], beats[0]};
        frame_strobe <= 1'b1;
        frame_cycles.push_back(cycle);
        frames++;
        beat_count = 0;
      end
    end
  end

endmodule
