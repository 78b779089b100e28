// Candidate source: plays queued candidate words onto the cand_ port
module bd_cand_driver (
  input  logic        clk,
  input  logic        rst_n,
  output logic        cand_valid,
  output logic [31:0] cand_data,
  input  logic        cand_ready
);

  logic [31:0] words[$];
  int accepted = 0;
  int gap_percent = 0;
  int gap_longest = 1;
  bit abandon = 0;
  bit hold_beat = 0;
  bit busy = 0;
  longint unsigned random_state = 64'h3c6ef372fe94f82b;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic void seed(input int unsigned value);
    random_state = {32'h7f4a7c15, value} ^ 64'h94d049bb133111eb;
    void'(next_random());
  endfunction

  function automatic void push(input logic [31:0] word);
    words.push_back(word);
  endfunction

  // as for the channel source, hold keeps the word on the port through a reset
  function automatic void flush(input bit hold);
    words.delete();
    abandon = 1;
    hold_beat = hold;
  endfunction

  function automatic bit idle();
    return words.size() == 0 && !busy;
  endfunction

  function automatic int queued();
    return words.size() + (busy ? 1 : 0);
  endfunction

  // ports change a little after the clock edge
  localparam real DRIVE_DELAY = 0.05;

  initial begin
    logic [31:0] word;
    bit done;
    int gap;

    cand_valid = 1'b0;
    cand_data = '0;
    forever begin
      if (words.size() == 0) begin
        if (!(abandon && hold_beat))
          cand_valid = 1'b0;
        @(posedge clk);
        #(DRIVE_DELAY);
        continue;
      end
      abandon = 0;
      busy = 1;
      word = words.pop_front();
      if (gap_percent > 0 && int'(next_random() % 100) < gap_percent) begin
        gap = 1 + int'(next_random() % gap_longest);
        cand_valid = 1'b0;
        repeat (gap) begin
          @(posedge clk);
          #(DRIVE_DELAY);
        end
      end
      cand_valid = 1'b1;
      cand_data = word;
      done = 0;
      while (!done) begin
        @(posedge clk);
        done = cand_ready === 1'b1 && !abandon;
        if (done)
          accepted++;
        #(DRIVE_DELAY);
        if (abandon)
          break;
      end
      busy = 0;
    end
  end

endmodule
