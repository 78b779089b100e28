// Reset synchronizer: raw active-low reset in, synchronous active-high reset out.
// In test mode the raw pin drives the reset directly, so scan capture controls it.
module reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_synced;

  sync_ff #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n_raw),
    .q   (rst_n_synced)
  );

  assign rst = test_mode ? !rst_n_raw : !rst_n_synced;

endmodule
