module rro_desc_store
  import rro_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [MACROS-1:0]                  mem_req,
  input  logic [MACROS-1:0]                  mem_write,
  input  logic [MACROS-1:0][7:0]             mem_addr,
  input  logic [BANKS-1:0][WORD_BITS-1:0]    bank_wdata,
  output logic [MACROS-1:0][DESC_BITS-1:0]   mem_rdata
);

  // macro m of bank b is entry b * MACROS_PER_BANK + m. Macros 2p and
  // 2p + 1 of a bank are pair p: the descriptor macro, then the PN macro
  logic [MACROS-1:0] access;
  logic [MACROS-1:0] read_done;
  logic [PAIRS-1:0]  macro_clk;
  logic [PAIRS-1:0]  read_clk;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar macro = 0; macro < MACROS_PER_BANK; macro++) begin : g_macro
      localparam int INDEX = bank * MACROS_PER_BANK + macro;
      localparam int HALF = macro % MACROS_PER_PAIR;
      localparam int PAIR = INDEX / MACROS_PER_PAIR;

      rro_sram u_sram (
        .clk(clk),
        .rst_n(rst_n),
        .macro_clk(macro_clk[PAIR]),
        .read_clk(read_clk[PAIR]),
        .req(mem_req[INDEX]),
        .write(mem_write[INDEX]),
        .addr(mem_addr[INDEX]),
        .wdata(bank_wdata[bank][HALF * DESC_BITS +: DESC_BITS]),
        .rdata(mem_rdata[INDEX]),
        .access(access[INDEX]),
        .read_done(read_done[INDEX])
      );
    end

    // pair clock gates, driven from the descriptor macro's registers. Both
    // macros of a pair take one request, so the PN macro's copies are equal
    for (genvar pair = 0; pair < PAIRS_PER_BANK; pair++) begin : g_pair
      localparam int PAIR = bank * PAIRS_PER_BANK + pair;

      rro_clock_gate u_macro_gate (
        .clk(clk),
        .enable(access[MACROS_PER_PAIR * PAIR]),
        .test_enable(scan_en),
        .clk_gated(macro_clk[PAIR])
      );

      rro_clock_gate u_read_gate (
        .clk(clk),
        .enable(read_done[MACROS_PER_PAIR * PAIR]),
        .test_enable(scan_en),
        .clk_gated(read_clk[PAIR])
      );
    end
  end

  logic unused_copies;

  always_comb begin
    unused_copies = 1'b0;
    for (int p = 0; p < PAIRS; p++) begin
      unused_copies = unused_copies ^ access[MACROS_PER_PAIR * p + 1] ^ read_done[MACROS_PER_PAIR * p + 1];
    end
  end

endmodule
