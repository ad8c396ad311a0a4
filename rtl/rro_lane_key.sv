module rro_lane_key
  import rro_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic load_pending,
  input  logic [PN_WINDOW/32-1:0] seen_may,
  input  logic top_may,
  input  logic floor_may,
  input  logic checks_may,
  input  logic load,
  input  logic load_valid,
  input  logic [1:0] load_id,
  input  logic [PN_BITS-1:0] load_pn,
  input  logic raise_top,
  input  logic raise_floor,
  input  logic [PN_BITS-1:0] record_pn,
  input  logic set_en,
  input  logic clear_en,
  input  logic [PN_WINDOW-1:0] clear_mask,
  input  logic check_add,
  input  logic check_done,
  input  logic check_gen,
  output logic valid,
  output logic [1:0] id,
  output logic [PN_BITS-1:0] pn_top,
  output logic [PN_BITS-1:0] pn_floor,
  output logic [PN_WINDOW-1:0] seen,
  output logic gen,
  output logic reuse_free,
  output logic reuse_next,
  output logic checks_clear
);

  localparam int PN_SLOT_BITS = 10;
  // four windows, more than the window, the tags, the drop queue and the merger can hold
  localparam int CHECK_BITS = SLOT_BITS + 2;

  logic [PN_WINDOW-1:0] set_hit;
  logic [PN_WINDOW-1:0] clear_hit;

  always_comb begin
    set_hit = '0;
    set_hit[record_pn[PN_SLOT_BITS-1:0]] = set_en;
    clear_hit = clear_mask & {PN_WINDOW{clear_en}};
  end

  // gates: the PN window by word, pn_top with the key's ID, pn_floor and the check counts;
  // each opens a cycle ahead for what the next stage-3 record can write, for a pending
  // key write and in reset
  localparam int WORD = 32;
  localparam int WORDS = PN_WINDOW / WORD;

  logic [WORDS-1:0] seen_open;
  logic top_open;
  logic floor_open;
  logic checks_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_open <= '1;
      top_open <= 1'b1;
      floor_open <= 1'b1;
      checks_open <= 1'b1;
    end else begin
      seen_open <= seen_may;
      top_open <= top_may;
      floor_open <= floor_may;
      checks_open <= checks_may;
    end
  end

  logic clk_top;
  logic clk_floor;
  logic clk_checks;

  rro_clock_gate u_gate_top (
    .clk(clk),
    .enable(top_open | load_pending | !rst_n),
    .test_enable(scan_en),
    .clk_gated(clk_top)
  );

  rro_clock_gate u_gate_floor (
    .clk(clk),
    .enable(floor_open | load_pending | !rst_n),
    .test_enable(scan_en),
    .clk_gated(clk_floor)
  );

  rro_clock_gate u_gate_checks (
    .clk(clk),
    .enable(checks_open | !rst_n),
    .test_enable(scan_en),
    .clk_gated(clk_checks)
  );

  always_ff @(posedge clk_top) begin
    if (!rst_n) begin
      valid <= 1'b0;
      id <= '0;
      pn_top <= '0;
      gen <= 1'b0;
    end else if (load) begin
      valid <= load_valid;
      id <= load_id;
      pn_top <= load_pn;
      gen <= !gen;
    end else if (raise_top) begin
      pn_top <= record_pn;
    end
  end

  always_ff @(posedge clk_floor) begin
    if (!rst_n) begin
      pn_floor <= '0;
    end else if (load) begin
      pn_floor <= load_pn;
    end else if (raise_floor) begin
      pn_floor <= record_pn;
    end
  end

  logic [PN_WINDOW-1:0] next_seen;

  assign next_seen = load ? '0 : (seen & ~clear_hit) | set_hit;

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic clk_word;

    rro_clock_gate u_gate (
      .clk(clk),
      .enable(seen_open[w] | load_pending | !rst_n),
      .test_enable(scan_en),
      .clk_gated(clk_word)
    );

    logic [WORD-1:0] word_seen;

    always_ff @(posedge clk_word) begin
      if (!rst_n) begin
        word_seen <= '0;
      end else begin
        word_seen <= next_seen[w*WORD +: WORD];
      end
    end

    assign seen[w*WORD +: WORD] = word_seen;
  end

  // records awaiting the check at release, for each generation
  logic [1:0][CHECK_BITS-1:0] checks;
  logic [1:0][CHECK_BITS-1:0] checks_kept;
  logic [1:0][CHECK_BITS-1:0] checks_added;
  logic [1:0] checks_zero;

  // the late decision only selects
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      checks_kept[g] = checks[g] - CHECK_BITS'(check_done && check_gen == 1'(g));
      checks_added[g] = checks_kept[g] + CHECK_BITS'(1);
    end
  end

  always_ff @(posedge clk_checks) begin
    if (!rst_n) begin
      checks <= '0;
      checks_zero <= '1;
    end else begin
      for (int g = 0; g < 2; g++) begin
        if (check_add && gen == 1'(g)) begin
          checks[g] <= checks_added[g];
          checks_zero[g] <= checks_added[g] == '0;
        end else begin
          checks[g] <= checks_kept[g];
          checks_zero[g] <= checks_kept[g] == '0;
        end
      end
    end
  end

  // a write reuses the generation of the write before the last
  assign reuse_free = gen ? checks_zero[0] : checks_zero[1];

  // records add checks only to the current generation, so the reused one's next count needs no add
  assign reuse_next = gen ? checks_kept[0] == '0 : checks_kept[1] == '0;
  assign checks_clear = &checks_zero;

endmodule
