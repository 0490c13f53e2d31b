module pipit_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic reset_n_synced;

  pipit_sync u_sync (
    .clk (clk),
    .d   (reset_n),
    .q   (reset_n_synced)
  );

  // the tester drives the reset straight from the pin
  assign reset = test_mode ? !reset_n : !reset_n_synced;

endmodule
