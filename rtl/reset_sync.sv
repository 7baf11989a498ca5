module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  sync_2ff #(
    .WIDTH (1)
  ) u_release (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  // scan controls the reset from the port
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
