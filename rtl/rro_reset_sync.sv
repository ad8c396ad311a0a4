module rro_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_n
);

  logic synced_n;

  // both edges pass the two flops, so that rst_n changes just after an edge
  // of clk and every register that reads it, in any related domain, sees
  // the change at one edge
  rro_sync u_sync (
    .clk(clk),
    .d(rst_in_n),
    .q(synced_n)
  );

  // scan controls the reset from the pin. The bypass is the cell mux of
  // the clock wrappers: a mux built by synthesis may add the term
  // (rst_in_n | synced_n), which test_mode does not block, and the pin
  // would then reach every register behind the synchronizer
  rro_clock_mux u_bypass (
    .clk0(synced_n),
    .clk1(rst_in_n),
    .select(test_mode),
    .clk_out(rst_n)
  );

endmodule
