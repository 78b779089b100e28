// Register ring master: sends request runs and gathers answer runs
module bd_ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  // register map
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

  // The first answer byte must be on ring_out at most 12 cycles after the
  // trailing idle cycle, so the master samples it by the 13th edge.
  localparam int ANSWER_EDGES = 13;
  localparam real DRIVE_DELAY = 0.2;

  int errors = 0;
  int answers_taken = 0;
  longint edge_count = 0;

  // answer runs, with the edges at which their first and last bytes were sampled
  typedef struct {
    logic [7:0] first_byte;
    logic [7:0] second_byte;
    int length;
    longint first_edge;
    longint last_edge;
    bit cut;
  } answer_t;

  answer_t answers[$];
  answer_t current;
  bit in_run = 0;

  function automatic void report(input string text);
    $display("MISMATCH %0t ring: %s", $time, text);
    errors++;
  endfunction

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  always @(posedge ring_clk)
    edge_count <= edge_count + 1;

  // answer monitor; a ring reset cuts the run under way
  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      if (in_run) begin
        current.cut = 1;
        answers.push_back(current);
      end
      in_run = 0;
    end else if (ring_out_valid === 1'b1) begin
      if (!in_run) begin
        current.length = 0;
        current.first_edge = edge_count;
        current.cut = 0;
        in_run = 1;
      end
      if (current.length == 0)
        current.first_byte = ring_out_data;
      else if (current.length == 1)
        current.second_byte = ring_out_data;
      current.length++;
      current.last_edge = edge_count;
    end else if (in_run) begin
      answers.push_back(current);
      in_run = 0;
    end
  end

  // request runs

  // Drive a run of length bytes; the edge that samples its trailing idle
  // cycle is returned. The cycle before the run is idle because every run
  // ends with valid low.
  task automatic send_run(input logic [7:0] bytes [4], input int length, output longint trailing_edge);
    for (int i = 0; i < length; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
      @(posedge ring_clk);
      #(DRIVE_DELAY);
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    trailing_edge = edge_count;
    @(posedge ring_clk);
    #(DRIVE_DELAY);
  endtask

  // Wait for the next answer run that ends after the given edge.
  task automatic wait_answer(input longint trailing_edge, input int limit, output answer_t answer,
                             output bit found);
    found = 0;
    for (int waited = 0; waited < limit && !found; waited++) begin
      if (answers.size() > 0) begin
        answer = answers.pop_front();
        found = 1;
      end else begin
        @(posedge ring_clk);
        #(DRIVE_DELAY);
      end
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge ring_clk);
      #(DRIVE_DELAY);
    end
  endtask

  // A read returns {1'b0, addr} and the value; ok is clear if it failed.
  task automatic read_register(input logic [6:0] address, output logic [7:0] value, output bit ok);
    logic [7:0] bytes [4];
    longint trailing;
    answer_t answer;
    bit found;

    bytes[0] = {1'b0, address};
    send_run(bytes, 1, trailing);
    wait_answer(trailing, ANSWER_EDGES + 4, answer, found);
    ok = 0;
    value = 'x;
    if (!found) begin
      report($sformatf("read of %02h: no answer", address));
    end else if (answer.first_edge > trailing + ANSWER_EDGES) begin
      report($sformatf("read of %02h: answer began %0d cycles after the trailing idle cycle", address,
                       answer.first_edge - trailing));
    end else if (answer.cut || answer.length != 2 || answer.first_byte !== {1'b0, address}) begin
      report($sformatf("read of %02h: answer of %0d bytes %02h %02h%s", address, answer.length,
                       answer.first_byte, answer.second_byte, answer.cut ? " cut" : ""));
    end else begin
      value = answer.second_byte;
      ok = 1;
      answers_taken++;
    end
  endtask

  task automatic write_register(input logic [6:0] address, input logic [7:0] data, output bit ok);
    logic [7:0] bytes [4];
    longint trailing;
    answer_t answer;
    bit found;

    bytes[0] = {1'b1, address};
    bytes[1] = data;
    send_run(bytes, 2, trailing);
    wait_answer(trailing, ANSWER_EDGES + 4, answer, found);
    ok = 0;
    if (!found) begin
      report($sformatf("write of %02h: no answer", address));
    end else if (answer.first_edge > trailing + ANSWER_EDGES) begin
      report($sformatf("write of %02h: answer began %0d cycles after the trailing idle cycle", address,
                       answer.first_edge - trailing));
    end else if (answer.cut || answer.length != 1 || answer.first_byte !== {1'b1, address}) begin
      report($sformatf("write of %02h: answer of %0d bytes %02h%s", address, answer.length,
                       answer.first_byte, answer.cut ? " cut" : ""));
    end else begin
      ok = 1;
      answers_taken++;
    end
  endtask

  // checked forms
  task automatic expect_register(input logic [6:0] address, input logic [7:0] expected, input string what);
    logic [7:0] value;
    bit ok;
    read_register(address, value, ok);
    if (ok && value !== expected)
      report($sformatf("%s: register %02h reads %02h, expected %02h", what, address, value, expected));
  endtask

  task automatic write(input logic [6:0] address, input logic [7:0] data);
    bit ok;
    write_register(address, data, ok);
  endtask

  task automatic read(input logic [6:0] address, output logic [7:0] value);
    bit ok;
    read_register(address, value, ok);
  endtask

  task automatic write_snr(input logic [15:0] snr);
    write(SNR_LO, snr[7:0]);
    write(SNR_HI, snr[15:8]);
  endtask

  task automatic read_snr(output logic [15:0] snr);
    logic [7:0] low;
    logic [7:0] high;
    read(SNR_LO, low);
    read(SNR_HI, high);
    snr = {high, low};
  endtask

  // A message that must be dropped gets no answer.
  task automatic expect_dropped(input logic [7:0] bytes [4], input int length, input string what);
    longint trailing;
    answer_t answer;
    bit found;

    send_run(bytes, length, trailing);
    wait_answer(trailing, ANSWER_EDGES + 4, answer, found);
    if (found)
      report($sformatf("%s: dropped message answered with %0d bytes %02h", what, answer.length,
                       answer.first_byte));
  endtask

  // Answers left over, or cut ones, are forgotten after a check.
  function automatic int discard_answers();
    int count;
    count = answers.size();
    answers.delete();
    return count;
  endfunction

endmodule
