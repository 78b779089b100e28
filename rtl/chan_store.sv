// Channel store: the latest channel of each of the 64 users in four single-port 256x256 banks.
// Beats from the chest_ port are paired into 256-bit words, and word w of user u is written to bank (u + w) mod 4 at
// row 4u + (w div 4). Each bank serves the write stream and the four load pipelines one access a cycle. A write word
// that has waited one cycle for its bank goes before the loads, then the loads go in lane order. A read word goes to
// its lane as two beats in consecutive cycles, and each pair of banks picks the lanes' beats on its own side, so one
// 128-bit beat a lane crosses between the logic columns instead of the banks' 256-bit words.
// Per user we keep a complete flag and the normalizing shift k_u, and we hold back a write while a load names its user.
module chan_store (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          chest_valid,
  output logic          chest_ready,
  input  logic          chest_first,
  input  logic [5:0]    chest_user,
  input  logic [127:0]  chest_data,

  input  logic [3:0]    read_request,
  input  logic [7:0]    read_bank,
  input  logic [31:0]   read_row,
  output logic [3:0]    read_grant,
  output logic [511:0]  read_beat,

  input  logic [3:0]    load_reading,
  input  logic [95:0]   load_users,

  output logic [2:0]    writing_valid,
  output logic [17:0]   writing_user,
  output logic [63:0]   user_complete,
  output logic [319:0]  user_shift
);

  // input buffer, two beats
  logic [1:0]   fifo_count;
  logic         fifo_write_pointer;
  logic         fifo_read_pointer;
  logic         ready_reg;
  logic         push;
  logic         pop;
  logic [1:0]   fifo_kept;
  logic [1:0]   entry_clk;

  assign chest_ready = ready_reg & core_rst_n;
  assign push = chest_valid & chest_ready;
  assign fifo_kept = fifo_count - {1'b0, pop};

  always_ff @(posedge core_clk) begin
    if (rst) begin
      fifo_count <= '0;
      fifo_write_pointer <= 1'b0;
      fifo_read_pointer <= 1'b0;
      ready_reg <= 1'b0;
    end else begin
      fifo_count <= push ? fifo_kept + 2'd1 : fifo_kept;
      fifo_write_pointer <= fifo_write_pointer ^ push;
      fifo_read_pointer <= fifo_read_pointer ^ pop;
      ready_reg <= push ? fifo_kept == 2'd0 : fifo_kept != 2'd2;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    clk_gate u_gate (
      .clk         (core_clk),
      .enable      ((push & (fifo_write_pointer == 1'(i))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic         first;
    logic [5:0]   user;
    logic [127:0] data;

    always_ff @(posedge entry_clk[i]) begin
      first <= chest_first;
      user <= chest_user;
      data <= chest_data;
    end
  end

  // head beat
  logic         head_valid;
  logic         head_first;
  logic [5:0]   head_user;
  logic [127:0] head_data;
  logic [14:0]  head_magnitude;

  assign head_valid = fifo_count != 2'd0;
  assign head_first = fifo_read_pointer ? g_entry[1].first : g_entry[0].first;
  assign head_user = fifo_read_pointer ? g_entry[1].user : g_entry[0].user;
  assign head_data = fifo_read_pointer ? g_entry[1].data : g_entry[0].data;

  always_comb begin
    head_magnitude = '0;
    for (int v = 0; v < 8; v++)
      head_magnitude |= head_data[16*v+15] ? ~head_data[16*v+:15] : head_data[16*v+:15];
  end

  // beat pairing
  logic         pair_active;
  logic [5:0]   pair_user;
  logic [4:0]   pair_beat;
  logic [14:0]  pair_magnitude;
  logic         same_user;
  logic         needs_word;
  logic         superseded;
  logic         word_free;
  logic         lo_load;
  logic         word_load;
  logic         lo_clk;
  logic [127:0] lo_data;
  logic [14:0]  word_magnitude;

  assign same_user = pair_active & (head_user == pair_user);
  assign needs_word = same_user & pair_beat[0];
  assign lo_load = pop & (head_first | (same_user & ~pair_beat[0]));
  assign word_load = pop & ~head_first & same_user & pair_beat[0];
  assign word_magnitude = pair_magnitude | head_magnitude;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      pair_active <= 1'b0;
      pair_user <= '0;
      pair_beat <= '0;
      pair_magnitude <= '0;
    end else if (pop) begin
      if (head_first) begin
        pair_active <= 1'b1;
        pair_user <= head_user;
        pair_beat <= 5'd1;
        pair_magnitude <= head_magnitude;
      end else if (same_user) begin
        pair_beat <= pair_beat + 5'd1;
        pair_magnitude <= word_magnitude;
        if (pair_beat == 5'd31)
          pair_active <= 1'b0;
      end else begin
        pair_active <= 1'b0;
      end
    end
  end

  clk_gate u_lo_gate (
    .clk         (core_clk),
    .enable      (lo_load | rst),
    .test_enable (scan_en),
    .gated_clk   (lo_clk)
  );

  always_ff @(posedge lo_clk)
    lo_data <= head_data;

  // word register and finish stage
  logic         finish_valid;
  logic [5:0]   finish_user;
  logic [4:0]   finish_shift;
  logic         word_valid;
  logic         word_waited;
  logic [5:0]   word_user;
  logic [3:0]   word_index;
  logic         word_final;
  logic [4:0]   word_shift;
  logic         word_clk;
  logic [255:0] word_data;
  logic [1:0]   word_bank;
  logic [7:0]   word_row;
  logic         word_hold;
  logic         word_contended;
  logic         word_grant;

  function automatic logic [4:0] shift_of(input logic [14:0] magnitude);
    logic [3:0] length;
    length = '0;
    for (int i = 0; i < 15; i++)
      if (magnitude[i])
        length = 4'(i + 1);
    return 5'(5'd11 - {1'b0, length});
  endfunction

  assign word_free = ~word_valid | word_grant;
  assign pop = head_valid & (word_free | ~needs_word);
  assign superseded = pop & head_first & word_valid & (word_user == head_user);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_waited <= 1'b0;
    end else begin
      word_valid <= word_load | (word_valid & ~word_grant);
      word_waited <= word_valid & ~word_hold & ~word_grant;
    end
  end

  // A new write of the same user supersedes a final word still in the register, so that word no longer completes
  // the user.
  always_ff @(posedge core_clk) begin
    if (word_load) begin
      word_user <= pair_user;
      word_index <= pair_beat[4:1];
      word_final <= pair_beat == 5'd31;
      word_shift <= shift_of(word_magnitude);
    end else if (superseded) begin
      word_final <= 1'b0;
    end
  end

  clk_gate u_word_gate (
    .clk         (core_clk),
    .enable      (word_load | rst),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk)
    word_data <= {head_data, lo_data};

  assign word_bank = word_user[1:0] + word_index[1:0];
  assign word_row = {word_user, word_index[3:2]};

  // interlock against loads
  always_comb begin
    word_hold = 1'b0;
    for (int l = 0; l < 4; l++)
      for (int j = 0; j < 4; j++)
        if (load_reading[l] && load_users[24*l+6*j+:6] == word_user)
          word_hold = 1'b1;
  end

  // bank arbitration: the loads look only at a waiting word, so their grants do not wait for the interlock check
  always_comb begin
    word_contended = 1'b0;
    for (int l = 0; l < 4; l++)
      if (read_request[l] && read_bank[2*l+:2] == word_bank)
        word_contended = 1'b1;
  end

  assign word_grant = word_valid & ~word_hold & (word_waited | ~word_contended);

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      read_grant[l] = read_request[l];
      if (word_valid && word_waited && read_bank[2*l+:2] == word_bank)
        read_grant[l] = 1'b0;
      for (int i = 0; i < l; i++)
        if (read_request[i] && read_bank[2*i+:2] == read_bank[2*l+:2])
          read_grant[l] = 1'b0;
    end
  end

  // banks
  logic [255:0] bank_data [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       bank_write;
    logic       bank_enable;
    logic [7:0] bank_address;

    always_comb begin
      bank_write = word_grant & (word_bank == 2'(b));
      bank_enable = bank_write;
      bank_address = word_row;
      for (int l = 3; l >= 0; l--)
        if (read_grant[l] && read_bank[2*l+:2] == 2'(b)) begin
          bank_enable = 1'b1;
          bank_address = read_row[8*l+:8];
        end
    end

    sram_256x256 u_sram (
      .clk        (core_clk),
      .scan_en    (scan_en),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (word_data),
      .read_data  (bank_data[b])
    );
  end

  // read beats
  // Bank b was read at the last edge for lane l when low_select[l][b] is set, and a cycle before when
  // high_select[l][b] is. A lane reads at most every other cycle, so its two selects never meet.
  logic [3:0]   low_select [4];
  logic [3:0]   high_select [4];
  logic [3:0]   bank_read;
  logic [127:0] bank_high [4];

  always_ff @(posedge core_clk) begin
    if (rst) begin
      for (int l = 0; l < 4; l++) begin
        low_select[l] <= '0;
        high_select[l] <= '0;
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        low_select[l] <= {4{read_grant[l]}} & (4'b0001 << read_bank[2*l+:2]);
        high_select[l] <= low_select[l];
      end
    end
  end

  always_comb begin
    bank_read = '0;
    for (int l = 0; l < 4; l++)
      bank_read |= low_select[l];
  end

  for (genvar b = 0; b < 4; b++) begin : g_high
    logic         high_clk;
    logic [127:0] high;

    clk_gate u_gate (
      .clk         (core_clk),
      .enable      (bank_read[b] | rst),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge high_clk)
      high <= bank_data[b][255:128];

    assign bank_high[b] = high;
  end

  // Each side's beat for a lane is kept as a net of its own, so that synthesis cannot merge banks of both sides and
  // bring the full words across the centre again.
  for (genvar side = 0; side < 2; side++) begin : g_side
    (* keep *) logic [127:0] beat [4];

    always_comb begin
      for (int l = 0; l < 4; l++) begin
        beat[l] = '0;
        for (int b = 2 * side; b < 2 * side + 2; b++)
          beat[l] |= ({128{low_select[l][b]}} & bank_data[b][127:0]) | ({128{high_select[l][b]}} & bank_high[b]);
      end
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_beat
    assign read_beat[128*l+:128] = g_side[0].beat[l] | g_side[1].beat[l];
  end

  // finish stage: the final word's user becomes complete with its shift a cycle after the write
  logic       shift_clk;

  always_ff @(posedge core_clk) begin
    if (rst)
      finish_valid <= 1'b0;
    else
      finish_valid <= word_grant & word_final & ~superseded;
  end

  always_ff @(posedge core_clk) begin
    if (word_grant && word_final) begin
      finish_user <= word_user;
      finish_shift <= word_shift;
    end
  end

  // A chest_first beat of the same user in the finish cycle comes later in the stream, so its clear wins.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      user_complete <= '0;
    end else begin
      if (finish_valid)
        user_complete[finish_user] <= 1'b1;
      if (pop && head_first)
        user_complete[head_user] <= 1'b0;
    end
  end

  clk_gate u_shift_gate (
    .clk         (core_clk),
    .enable      (finish_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  // One write per user slot with a constant select. A write through a variable part-select was
  // read by the sign-off's front end as a different slot.
  always_ff @(posedge shift_clk)
    if (finish_valid)
      for (int u = 0; u < 64; u++)
        if (finish_user == 6'(u))
          user_shift[5*u+:5] <= finish_shift;

  // users being written: in pairing, in the word register, or finishing
  assign writing_valid = {finish_valid, word_valid, pair_active};
  assign writing_user = {finish_user, word_user, pair_user};

endmodule
