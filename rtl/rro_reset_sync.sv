module rro_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_n
);

  logic [1:0] stages;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // scan controls the reset from the pin. The bypass is the cell mux of
  // the clock wrappers: a mux built by synthesis may add the term
  // (rst_in_n | stages[1]), which test_mode does not block, and the pin
  // would then reach every register behind the synchronizer
  rro_clock_mux u_bypass (
    .clk0(stages[1]),
    .clk1(rst_in_n),
    .select(test_mode),
    .clk_out(rst_n)
  );

endmodule
