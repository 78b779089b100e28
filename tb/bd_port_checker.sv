// Protocol checks on every port of bd_eval, from the pins alone
module bd_port_checker (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        chest_valid,
  input  logic        chest_ready,
  input  logic        cand_valid,
  input  logic        cand_ready,
  input  logic        rate_valid,
  input  logic        rate_ready,
  input  logic        rate_last,
  input  logic [31:0] rate_data,
  input  logic        ring_in_valid,
  input  logic        ring_out_valid,
  input  logic [7:0]  ring_out_data
);

  int errors = 0;
  int core_reset_handshakes = 0;
  bit rate_held = 0;
  logic rate_last_held;
  logic [31:0] rate_data_held;
  int rate_beat = 0;
  int edges_since_release = 0;
  int candidates_taken = 0;
  int frames_taken = 0;

  function automatic void report(input string text);
    if (errors < 50)
      $display("MISMATCH %0t port: %s", $time, text);
    errors++;
  endfunction

  // core ports
  always @(posedge core_clk) begin
    if ($isunknown({chest_ready, cand_ready, rate_valid}))
      report($sformatf("unknown handshake output chest_ready %b cand_ready %b rate_valid %b",
                       chest_ready, cand_ready, rate_valid));

    if (core_rst_n !== 1'b1) begin
      if (chest_ready !== 1'b0 || cand_ready !== 1'b0 || rate_valid !== 1'b0)
        report($sformatf("handshake output high in core reset: chest_ready %b cand_ready %b rate_valid %b",
                         chest_ready, cand_ready, rate_valid));
      if ((chest_valid && chest_ready) || (cand_valid && cand_ready) || (rate_valid && rate_ready))
        core_reset_handshakes++;
      rate_held <= 0;
      rate_beat <= 0;
      edges_since_release <= 0;
      candidates_taken <= 0;
      frames_taken <= 0;
    end else begin
      // the synchronized reset holds the ports for two more edges
      if (edges_since_release < 2 && (chest_ready !== 1'b0 || cand_ready !== 1'b0 || rate_valid !== 1'b0))
        report($sformatf("handshake output high %0d edges after core_rst_n rose: %b %b %b",
                         edges_since_release + 1, chest_ready, cand_ready, rate_valid));
      if (edges_since_release < 1000)
        edges_since_release <= edges_since_release + 1;

      // fewer than 256 candidates held means cand_ready is high
      if (edges_since_release >= 4 && candidates_taken - frames_taken < 256 && cand_ready !== 1'b1)
        report($sformatf("cand_ready low with at most %0d candidates held",
                         candidates_taken - frames_taken));
      // With no group outstanding no load is reading, so chest_ready is high.
      if (edges_since_release >= 4 && candidates_taken == frames_taken && chest_ready !== 1'b1)
        report("chest_ready low with no group outstanding");

      if (cand_valid === 1'b1 && cand_ready === 1'b1)
        candidates_taken <= candidates_taken + 1;
      if (rate_valid === 1'b1 && rate_ready === 1'b1 && rate_last === 1'b1)
        frames_taken <= frames_taken + 1;

      if (rate_valid === 1'b1 && $isunknown({rate_last, rate_data}))
        report($sformatf("rate_valid with unknown rate_last %b or rate_data %h", rate_last, rate_data));

      // rate_ holds its beat until taken
      if (rate_held) begin
        if (rate_valid !== 1'b1)
          report("rate_valid dropped before its beat was taken");
        else if (rate_data !== rate_data_held || rate_last !== rate_last_held)
          report($sformatf("rate beat changed before it was taken: %h/%b became %h/%b",
                           rate_data_held, rate_last_held, rate_data, rate_last));
      end
      rate_held <= rate_valid === 1'b1 && rate_ready !== 1'b1;
      rate_data_held <= rate_data;
      rate_last_held <= rate_last;

      // five beats a frame, rate_last on the fifth
      if (rate_valid === 1'b1 && rate_ready === 1'b1) begin
        if (rate_last !== (rate_beat == 4))
          report($sformatf("rate_last %b on beat %0d of a frame", rate_last, rate_beat));
        rate_beat <= rate_last === 1'b1 ? 0 : (rate_beat + 1) % 5;
      end
    end
  end

  // Handshake outputs must drop as soon as core_rst_n falls, ahead of any clock edge.
  always @(negedge core_rst_n) begin
    #0.01;
    if (core_rst_n === 1'b0 && (chest_ready !== 1'b0 || cand_ready !== 1'b0 || rate_valid !== 1'b0))
      report($sformatf("handshake output still high 10 ps after core_rst_n fell: %b %b %b",
                       chest_ready, cand_ready, rate_valid));
  end

  // ring ports
  always @(posedge ring_clk) begin
    if ($isunknown(ring_out_valid))
      report("unknown ring_out_valid");
    if (ring_rst_n !== 1'b1) begin
      if (ring_out_valid !== 1'b0)
        report("ring_out_valid high in ring reset");
    end else if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
      report($sformatf("ring_out_valid with unknown ring_out_data %h", ring_out_data));
    end
  end

  always @(negedge ring_rst_n) begin
    #0.01;
    if (ring_rst_n === 1'b0 && ring_out_valid !== 1'b0)
      report("ring_out_valid still high 10 ps after ring_rst_n fell");
  end

endmodule
