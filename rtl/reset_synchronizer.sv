module reset_synchronizer (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  synchronizer u_sync (
    .clk  (clk),
    .rst_n(rst_n_in),
    .d    (1'b1),
    .q    (released)
  );

  // scan shifts and captures with the pin in control of every reset
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
