module rro_lane_seqmap
  import rro_pkg::*;
#(
  parameter int WORD = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [WINDOW_DEPTH/WORD-1:0] word_may,
  input  logic set_en,
  input  logic [SLOT_BITS-1:0] set_slot,
  input  logic set_lap,
  input  logic clear_en,
  input  logic [SLOT_BITS-1:0] clear_slot,
  output logic [WINDOW_DEPTH-1:0] bits,
  output logic [WINDOW_DEPTH-1:0] laps
);

  localparam int WORDS = WINDOW_DEPTH / WORD;

  logic [WINDOW_DEPTH-1:0] set_hit;
  logic [WINDOW_DEPTH-1:0] clear_hit;
  logic [WINDOW_DEPTH-1:0] next_bits;

  always_comb begin
    set_hit = '0;
    set_hit[set_slot] = set_en;
    clear_hit = '0;
    clear_hit[clear_slot] = clear_en;
  end

  assign next_bits = (bits & ~clear_hit) | set_hit;

  // each slot keeps SN bit 9 of the record that set it, which tells a record of the walk's lap from one a
  // window past it. A lap counts only while its slot's bit is set, so it needs no reset
  logic [WINDOW_DEPTH-1:0] next_laps;

  assign next_laps = (laps & ~set_hit) | (set_hit & {WINDOW_DEPTH{set_lap}});

  // words that the next cycle's set or clear can touch, a cycle ahead for the gates
  logic [WORDS-1:0] word_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_open <= '1;
    end else begin
      word_open <= word_may;
    end
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic clk_word;

    rro_clock_gate u_gate (
      .clk(clk),
      .enable(word_open[w] | !rst_n),
      .test_enable(scan_en),
      .clk_gated(clk_word)
    );

    logic [WORD-1:0] word_bits;

    always_ff @(posedge clk_word) begin
      if (!rst_n) begin
        word_bits <= '0;
      end else begin
        word_bits <= next_bits[w*WORD +: WORD];
      end
    end

    assign bits[w*WORD +: WORD] = word_bits;

    logic [WORD-1:0] word_laps;

    always_ff @(posedge clk_word) begin
      word_laps <= next_laps[w*WORD +: WORD];
    end

    assign laps[w*WORD +: WORD] = word_laps;
  end

endmodule
