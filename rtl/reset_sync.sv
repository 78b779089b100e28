// Reset synchronizer: raw active-low reset in, synchronous active-high reset out.
// In test mode the raw pin feeds the second stage directly, so scan capture controls the reset
// one cycle later while no combinational path runs from the pin to the reset logic.
module reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_meta;
  logic rst_n_synced;

  always_ff @(posedge clk) begin
    rst_n_meta <= rst_n_raw;
    rst_n_synced <= test_mode ? rst_n_raw : rst_n_meta;
  end

  assign rst = !rst_n_synced;

endmodule
