// Reflector buffer: the 12-bit complex operands of the active pivot column, 64 rows, read and written as row groups
// of MACS rows. Each row group sits behind its own clock gate, so a refill clocks only the group it writes.
module lane_refl_buf #(
  parameter int MACS = bd_pkg::LANE_MACS,
  parameter int GROUPS = (64 + MACS - 1) / MACS,
  parameter int GROUP_W = $clog2(GROUPS)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [GROUP_W-1:0] read_group,
  output logic [23:0]        read_data [MACS],
  input  logic               write_enable,
  input  logic [GROUP_W-1:0] write_group,
  input  logic [23:0]        write_data [MACS]
);

  logic [GROUPS-1:0][MACS-1:0][23:0] rows;

  // one gate a row group
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic group_clk;
    logic group_enable;

    assign group_enable = (write_enable && (write_group == g)) || rst;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar k = 0; k < MACS; k++) begin : gen_row
      if (g * MACS + k < 64) begin : gen_real
        logic [23:0] row;

        always_ff @(posedge group_clk) begin
          row <= write_data[k];
        end

        assign rows[g][k] = row;
      end else begin : gen_pad
        assign rows[g][k] = '0;
      end
    end
  end

  // read port
  for (genvar k = 0; k < MACS; k++) begin : gen_read
    always_comb begin
      read_data[k] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (read_group == GROUP_W'(g)) begin
          read_data[k] = rows[g][k];
        end
      end
    end
  end

endmodule
