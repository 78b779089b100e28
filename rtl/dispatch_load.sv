// Load pipeline of one lane: reads the group's 64 store words once, in column order, and sends 128 normalized beats.
// A word is asked for at most every other cycle, because it leaves as two beats. The store hands over the low beat in
// the cycle after the read and the high beat in the next, and each is normalized on its way into the output register,
// so no beat waits behind the read and a lost bank only leaves a gap.
module dispatch_load (
  input  logic          core_clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          start,
  input  logic [23:0]   start_users,
  input  logic [19:0]   start_shift,

  output logic          read_request,
  output logic [1:0]    read_bank,
  output logic [7:0]    read_row,
  input  logic          read_grant,
  input  logic [127:0]  read_beat,

  output logic          reading,
  output logic [23:0]   users,

  output logic          ld_valid,
  output logic          ld_last,
  output logic [127:0]  ld_data
);

  // group registers
  logic       group_clk;
  logic [4:0] shift [4];

  clk_gate u_group_gate (
    .clk         (core_clk),
    .enable      (start | rst),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    users <= start_users;
    for (int j = 0; j < 4; j++)
      shift[j] <= start_shift[5*j+:5];
  end

  // word reads: the bank and row of the next word are kept in registers, ahead of arbitration
  logic [5:0] word;
  logic       granted_last;
  logic [5:0] next_word;
  logic [5:0] next_user;
  logic [5:0] first_user;

  assign read_request = reading & ~granted_last;
  assign next_word = word + 6'd1;
  assign next_user = users[6*next_word[5:4]+:6];
  assign first_user = start_users[5:0];

  always_ff @(posedge core_clk) begin
    if (rst) begin
      reading <= 1'b0;
      word <= '0;
      granted_last <= 1'b0;
    end else begin
      granted_last <= read_grant;
      if (start) begin
        reading <= 1'b1;
        word <= '0;
      end else if (read_grant) begin
        word <= next_word;
        if (word == 6'd63)
          reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      read_bank <= first_user[1:0];
      read_row <= {first_user, 2'd0};
    end else if (read_grant) begin
      read_bank <= next_user[1:0] + next_word[1:0];
      read_row <= {next_user, next_word[3:2]};
    end
  end

  // beats of the word read
  logic       low_valid;
  logic [4:0] low_shift;
  logic       low_last;
  logic       high_valid;
  logic       high_last;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      low_valid <= 1'b0;
      high_valid <= 1'b0;
    end else begin
      low_valid <= read_grant;
      high_valid <= low_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_grant) begin
      low_shift <= shift[word[5:4]];
      low_last <= word == 6'd63;
    end
    if (low_valid)
      high_last <= low_last;
  end

  // normalization: n = round(x 2^k), half up, from the 17-bit product x 2^(k+4)
  function automatic logic [15:0] normalize(input logic [15:0] x, input logic [4:0] k);
    logic [3:0]  amount;
    logic [16:0] scaled;
    logic [16:0] rounded;
    amount = 4'(k + 5'd4);
    scaled = {x[15], x} << amount;
    rounded = scaled + 17'd8;
    return {{3{rounded[16]}}, rounded[16:4]};
  endfunction

  logic [127:0] beat_out;
  logic         beat_clk;

  // Both beats of a word use low_shift, which holds until the next grant, at least two cycles later.
  always_comb
    for (int v = 0; v < 8; v++)
      beat_out[16*v+:16] = normalize(read_beat[16*v+:16], low_shift);

  // centre output register
  always_ff @(posedge core_clk) begin
    if (rst) begin
      ld_valid <= 1'b0;
      ld_last <= 1'b0;
    end else begin
      ld_valid <= low_valid | high_valid;
      ld_last <= high_valid & high_last;
    end
  end

  clk_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (low_valid | high_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk)
    ld_data <= beat_out;

endmodule
