// Reset synchronizer, asserted at once, released after two clk edges
module reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output rst_n_out
);

  wire synced_rst_n;

  sync_cell u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (synced_rst_n)
  );

  // The test-mode bypass is one kit mux cell, so synthesis cannot merge it into other logic.
  // test_mode changes only while rst_n is low, when both mux inputs are low, so it cannot pulse.
  clock_mux u_bypass (
    .clk0    (synced_rst_n),
    .clk1    (rst_n),
    .select  (test_mode),
    .clk_out (rst_n_out)
  );

endmodule
