module rro_lane_timer (
  input  logic clk,
  input  logic rst_n,
  input  logic restart,
  input  logic holding,
  input  logic tick,
  input  logic [15:0] timeout,
  output logic expired,
  output logic expire_may
);

  logic [15:0] count;

  // the count stops at the timeout until the window moves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (restart || !holding) begin
      count <= '0;
    end else if (tick && count != timeout) begin
      count <= count + 16'd1;
    end
  end

  assign expired = (timeout != '0) && (count == timeout);
  // the next cycle can be expired only if the count is at or one below the timeout now
  assign expire_may = holding && (timeout != '0) && (count == timeout || count + 16'd1 == timeout);

endmodule
