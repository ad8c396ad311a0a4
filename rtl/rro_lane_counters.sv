module rro_lane_counters
  import rro_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [COUNTERS-1:0] count_may,
  input  logic [COUNTERS-1:0][1:0] increment,
  input  logic [3:0] sts_sel,
  input  logic sts_clear,
  input  logic [31:0] window,
  output logic [31:0] sts_data
);

  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0][31:0] plus_one;
  logic [COUNTERS-1:0][31:0] plus_two;
  logic [31:0] sample;

  // both sums ahead of the late increment, which only selects
  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      plus_one[k] = (count[k] == '1) ? '1 : count[k] + 32'd1;
      plus_two[k] = (count[k][31:1] == '1) ? '1 : count[k] + 32'd2;
    end
  end

  // a gate a counter, open a cycle ahead where the next cycle may count, for a clear and in reset
  logic [COUNTERS-1:0] count_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_open <= '1;
    end else begin
      count_open <= count_may;
    end
  end

  // saturating, and an increment that meets the clear counts after it
  for (genvar k = 0; k < COUNTERS; k++) begin : g_count
    logic clk_count;

    rro_clock_gate u_gate (
      .clk(clk),
      .enable(count_open[k] | sts_clear | !rst_n),
      .test_enable(scan_en),
      .clk_gated(clk_count)
    );

    logic [31:0] value;

    always_ff @(posedge clk_count) begin
      if (!rst_n) begin
        value <= '0;
      end else if (sts_clear && sts_sel == 4'(k)) begin
        value <= {30'b0, increment[k]};
      end else if (increment[k][1]) begin
        value <= plus_two[k];
      end else if (increment[k][0]) begin
        value <= plus_one[k];
      end
    end

    assign count[k] = value;
  end

  // value sampled in the cycle of the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample <= '0;
      sts_data <= '0;
    end else begin
      if (sts_sel < 4'(COUNTERS)) begin
        sample <= count[sts_sel[2:0]];
      end else if (sts_sel == 4'(COUNTERS)) begin
        sample <= window;
      end else begin
        sample <= '0;
      end
      sts_data <= sample;
    end
  end

endmodule
