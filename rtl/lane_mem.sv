// Lane memory: four 128x64 register files holding copies A and B of H, two elements a word. Pair r (rows 2r and
// 2r+1) of local column c of copy p is placed in bank (r + 2p) mod 4 at address {p, c, r div 4}, so any MACS
// consecutive rows of one column come from different banks and one load beat fills all four write ports.
module lane_mem #(
  parameter int MACS = bd_pkg::LANE_MACS,
  parameter int GROUPS = (64 + MACS - 1) / MACS,
  parameter int GROUP_W = $clog2(GROUPS)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_n_raw,
  input  logic               scan_en,

  // stage 0 read request
  input  logic               read_valid,
  input  logic               read_copy,
  input  logic [2:0]         read_column,
  input  logic [GROUP_W-1:0] read_group,

  // stage 2 read data to the lanes
  input  logic               s2_copy,
  input  logic [GROUP_W-1:0] s2_group,
  output logic [31:0]        lane_data [MACS],

  // stage 8 update write from the lanes
  input  logic               s8_write,
  input  logic               s8_copy,
  input  logic [2:0]         s8_column,
  input  logic [GROUP_W-1:0] s8_group,
  input  logic [5:0]         s8_first_row,
  input  logic [31:0]        lane_result [MACS],

  // load beat
  input  logic               load_write,
  input  logic [2:0]         load_column,
  input  logic [3:0]         load_beat,
  input  logic [127:0]       load_data
);

  logic        read_enable [4];
  logic [6:0]  read_address [4];
  logic [63:0] read_word [4];
  logic        write_enable [4];
  logic [6:0]  write_address [4];
  logic [63:0] write_data [4];
  logic [1:0]  write_halves [4];

  // read and write registers clocked only around accesses
  logic read_clk;
  logic write_clk;
  logic read_active;
  logic write_active;

  assign read_active = read_valid || read_enable[0];
  assign write_active = load_write || s8_write || write_enable[0] || write_enable[1] || write_enable[2]
                        || write_enable[3];

  clk_gate u_read_gate (
    .clk         (clk),
    .enable      (read_active || rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clk_gate u_write_gate (
    .clk         (clk),
    .enable      (write_active || rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // pair of a row group placed in bank b
  function automatic logic [5:0] bank_pair(input logic [GROUP_W-1:0] group, input logic copy, input int b);
    logic [5:0] first_pair;
    logic [1:0] offset;
    first_pair = 6'((MACS * group) >> 1);
    offset = 2'(b) - {copy, 1'b0} - first_pair[1:0];
    return first_pair + 6'(offset);
  endfunction

  // read addresses
  for (genvar b = 0; b < 4; b++) begin : gen_read
    logic [5:0] pair;

    assign pair = bank_pair(read_group, read_copy, b);

    always_ff @(posedge read_clk) begin
      read_enable[b] <= read_valid;
      read_address[b] <= {read_copy, read_column, pair[4:2]};
    end
  end

  // read crossbar
  for (genvar k = 0; k < MACS; k++) begin : gen_lane
    logic [6:0] row;
    logic [1:0] bank;

    assign row = 7'(MACS * s2_group + k);
    assign bank = row[2:1] + {s2_copy, 1'b0};
    assign lane_data[k] = row[0] ? read_word[bank][63:32] : read_word[bank][31:0];
  end

  // write crossbar and load writes
  for (genvar b = 0; b < 4; b++) begin : gen_write
    logic [5:0] pair;
    logic [6:0] row_low;
    logic [6:0] lane_low;
    logic [6:0] lane_high;
    logic       low_valid;
    logic       high_valid;
    logic [31:0] low_data;
    logic [31:0] high_data;
    logic       load_copy;

    assign pair = bank_pair(s8_group, s8_copy, b);
    assign row_low = {pair, 1'b0};
    assign lane_low = row_low - 7'(MACS * s8_group);
    assign lane_high = lane_low + 7'd1;
    assign low_valid = (lane_low < 7'(MACS)) && (row_low >= 7'(s8_first_row)) && (row_low < 64);
    assign high_valid = (lane_high < 7'(MACS)) && (row_low + 7'd1 >= 7'(s8_first_row)) && (row_low + 7'd1 < 64);

    always_comb begin
      low_data = '0;
      high_data = '0;
      for (int k = 0; k < MACS; k++) begin
        if (lane_low == 7'(k)) begin
          low_data = lane_result[k];
        end
        if (lane_high == 7'(k)) begin
          high_data = lane_result[k];
        end
      end
    end

    // bank pair b div 2 holds copy A when it matches the beat's parity
    assign load_copy = 1'(b / 2) != load_beat[0];

    always_ff @(posedge write_clk) begin
      if (load_write) begin
        write_enable[b] <= 1'b1;
        write_address[b] <= load_copy ? {1'b1, load_column ^ 3'd4, load_beat[3:1]}
                                      : {1'b0, load_column, load_beat[3:1]};
        write_data[b] <= (b % 2 == 1) ? load_data[127:64] : load_data[63:0];
        write_halves[b] <= 2'b11;
      end else begin
        write_enable[b] <= s8_write && (low_valid || high_valid);
        write_address[b] <= {s8_copy, s8_column, pair[4:2]};
        write_data[b] <= {high_data, low_data};
        write_halves[b] <= {high_valid, low_valid};
      end
    end
  end

  // register files
  for (genvar b = 0; b < 4; b++) begin : gen_bank
    sram_rf128x64 u_bank (
      .clk           (clk),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[b]),
      .read_data     (read_word[b]),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b]),
      .write_data    (write_data[b]),
      .write_mask    ({{32{write_halves[b][1]}}, {32{write_halves[b][0]}}})
    );
  end

  // a load beat is written into all four banks in the next cycle
  load_write_latency: assert property (@(posedge clk) disable iff (rst || !rst_n_raw)
    load_write |=> write_enable[0] && write_enable[1] && write_enable[2] && write_enable[3]);

endmodule
