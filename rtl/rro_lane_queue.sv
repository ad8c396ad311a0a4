module rro_lane_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  // entries behind one clock gate, whether the first group has one, whether push_second is used
  parameter int GROUP = 1,
  parameter bit GATE_FIRST = 1'b1,
  parameter bit PUSH_TWO = 1'b0,
  parameter bit POP_TWO = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push_may,
  input  logic flush,
  input  logic push_first,
  input  logic [WIDTH-1:0] data_first,
  input  logic push_second,
  input  logic [WIDTH-1:0] data_second,
  input  logic pop,
  input  logic pop_second,
  output logic [DEPTH-1:0] valid,
  output logic [DEPTH-1:0] next_valid,
  output logic [DEPTH-1:0][WIDTH-1:0] entry
);

  logic [DEPTH+1:0] valid_above;
  logic [DEPTH+1:0][WIDTH-1:0] entry_above;
  logic pop_two;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] kept_below;
  logic [DEPTH-1:0] free_first;
  logic [DEPTH-1:0] free_first_below;
  logic [DEPTH-1:0] free_second;
  logic push_any;
  logic push_both;
  logic [DEPTH-1:0][WIDTH-1:0] next_entry;

  assign valid_above = {2'b00, valid};
  assign entry_above = {{2*WIDTH{1'b0}}, entry};
  assign pop_two = POP_TWO && pop && pop_second;

  // shift down on pop, by two when the second entry goes too
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      kept[i] = pop_two ? valid_above[i+2] : pop ? valid_above[i+1] : valid[i];
    end
  end

  // first and second free positions after the pop
  assign kept_below = {kept[DEPTH-2:0], 1'b1};
  assign free_first = ~kept & kept_below;
  assign free_first_below = {free_first[DEPTH-2:0], 1'b0};
  assign free_second = ~kept & free_first_below;
  assign push_any = push_first | push_second;
  assign push_both = push_first & push_second;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      next_entry[i] = pop_two ? entry_above[i+2] : pop ? entry_above[i+1] : entry[i];
      if (free_first[i] && push_first) begin
        next_entry[i] = data_first;
      end else if (free_first[i] && push_second) begin
        next_entry[i] = data_second;
      end else if (free_second[i] && push_both) begin
        next_entry[i] = data_second;
      end
      next_valid[i] = !flush && (kept[i] || (free_first[i] && push_any) || (free_second[i] && push_both));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= next_valid;
    end
  end

  // Entries past the last valid one hold zeros, since only a pop moves an entry down and the
  // top takes zeros, so an entry changes only on a push into it or a pop while the entry below
  // it is valid. The first group also opens for push_may, a register that covers every push
  // of the cycle.
  localparam int GROUPS = (DEPTH + GROUP - 1) / GROUP;
  logic unused_push_may;

  assign unused_push_may = push_may ^ pop_second;
  localparam int BACK = PUSH_TWO ? 2 : 1;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP;
    localparam int LAST = (FIRST + GROUP > DEPTH) ? DEPTH - 1 : FIRST + GROUP - 1;

    logic clk_group;

    if (g == 0 && !GATE_FIRST) begin : g_open
      assign clk_group = clk;
    end else if (FIRST - BACK < 0) begin : g_first
      rro_clock_gate u_gate (
        .clk(clk),
        .enable(push_may | valid[0] | !rst_n),
        .test_enable(scan_en),
        .clk_gated(clk_group)
      );
    end else begin : g_next
      rro_clock_gate u_gate (
        .clk(clk),
        .enable(valid[FIRST - BACK] | !rst_n),
        .test_enable(scan_en),
        .clk_gated(clk_group)
      );
    end

    logic [LAST-FIRST:0][WIDTH-1:0] group_entry;

    always_ff @(posedge clk_group) begin
      if (!rst_n) begin
        group_entry <= '0;
      end else begin
        group_entry <= next_entry[LAST:FIRST];
      end
    end

    assign entry[LAST:FIRST] = group_entry;
  end

endmodule
