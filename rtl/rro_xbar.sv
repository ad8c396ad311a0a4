module rro_xbar
  import rro_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               wr_valid,
  input  logic [2:0]                         wr_lane,
  input  logic [SLOT_BITS-1:0]               wr_slot,
  input  logic [STORE_BITS-1:0]              wr_data,
  input  logic                               rd_valid,
  input  logic [2:0]                         rd_lane,
  input  logic [SLOT_BITS-1:0]               rd_slot,
  output logic                               rd_hold,
  output logic [STORE_BITS-1:0]              rd_data,
  output logic [MACROS-1:0]                  mem_req,
  output logic [MACROS-1:0]                  mem_write,
  output logic [MACROS-1:0][7:0]             mem_addr,
  output logic [BANKS-1:0][WORD_BITS-1:0]    bank_wdata,
  input  logic [MACROS-1:0][DESC_BITS-1:0]   mem_rdata,
  output logic                               idle
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int PAIR_BITS = (PAIRS_PER_BANK > 1) ? $clog2(PAIRS_PER_BANK) : 1;
  localparam int ROW_BITS = 5;
  localparam int BUFFER_DEPTH = 4;
  localparam int PAIR_INDEX_BITS = $clog2(PAIRS);

  typedef struct packed {
    logic [BANK_BITS-1:0]  bank;
    logic [PAIR_BITS-1:0]  pair;
    logic [7:0]            addr;
  } slot_t;

  // The bank and pair come from the SN's low four bits plus a weight for each row bit, so that records of one
  // TID that lie a multiple of 16 or 64 SNs apart still spread over the banks and pairs. The row is the top of
  // the slot
  function automatic slot_t slot_of(input logic [2:0] lane, input logic [SLOT_BITS-1:0] slot);
    slot_t place;
    logic [8:0] wide;
    logic [3:0] spread;
    wide = 9'(slot);
    spread = wide[3:0] + (wide[5] ? 4'd3 : 4'd0) + (wide[6] ? 4'd4 : 4'd0) + (wide[7] ? 4'd10 : 4'd0) + (wide[8] ? 4'd10 : 4'd0);
    place.bank = spread[BANK_BITS-1:0] + BANK_BITS'(lane);
    place.pair = (PAIRS_PER_BANK > 1) ? spread[BANK_BITS +: PAIR_BITS] : '0;
    place.addr = {lane, slot[SLOT_BITS-1 -: ROW_BITS]};
    return place;
  endfunction

  // request registers at the banks
  logic                        write_valid_q;
  logic [BANKS-1:0]            write_bank_q;
  logic [PAIR_BITS-1:0]        write_pair_q;
  logic [7:0]                  write_addr_q;
  logic [STORE_BITS-1:0]       write_data_q;
  logic                        read_valid_q;
  logic [BANKS-1:0]            read_bank_q;
  logic [PAIR_INDEX_BITS-1:0]  read_index_q;

  // one copy of the read slot at each bank, because the banks span the band
  logic [BANKS-1:0][PAIR_BITS-1:0]  read_pair_q;
  logic [BANKS-1:0][7:0]            read_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      write_bank_q <= '0;
    end else begin
      write_valid_q <= wr_valid;
      write_bank_q <= wr_valid ? BANKS'(1) << slot_of(wr_lane, wr_slot).bank : '0;
    end
  end

  // the slot registers here and in the bank buffers launch the bank
  // arbitration, the crossbar's longest path, so they are left ungated.
  // Only the data words are gated
  always_ff @(posedge clk) begin
    if (wr_valid) begin
      write_pair_q <= slot_of(wr_lane, wr_slot).pair;
      write_addr_q <= slot_of(wr_lane, wr_slot).addr;
    end
  end

  logic write_clk;

  rro_clock_gate u_write_gate (
    .clk(clk),
    .enable(wr_valid || !rst_n),
    .test_enable(scan_en),
    .clk_gated(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= wr_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_bank_q <= '0;
    end else if (!rd_hold) begin
      read_valid_q <= rd_valid;
      read_bank_q <= rd_valid ? BANKS'(1) << slot_of(rd_lane, rd_slot).bank : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rd_hold && rd_valid) begin
      read_index_q <= PAIR_INDEX_BITS'(slot_of(rd_lane, rd_slot).bank * PAIRS_PER_BANK + slot_of(rd_lane, rd_slot).pair);
      for (int b = 0; b < BANKS; b++) begin
        read_pair_q[b] <= slot_of(rd_lane, rd_slot).pair;
        read_addr_q[b] <= slot_of(rd_lane, rd_slot).addr;
      end
    end
  end

  // bank write buffers, oldest entry first
  logic [BANKS-1:0][BUFFER_DEPTH-1:0]                    buffer_valid;
  logic [BANKS-1:0][BUFFER_DEPTH-1:0][PAIR_BITS-1:0]     buffer_pair;
  logic [BANKS-1:0][BUFFER_DEPTH-1:0][7:0]               buffer_addr;
  logic [BANKS-1:0][BUFFER_DEPTH-1:0][STORE_BITS-1:0]    buffer_data;

  logic [BANKS-1:0]                  read_here;
  logic [BANKS-1:0]                  write_here;
  logic [BANKS-1:0]                  buffered;
  logic [BANKS-1:0]                  full;
  logic [BANKS-1:0]                  write_ready;
  logic [BANKS-1:0][PAIR_BITS-1:0]   write_pair;
  logic [BANKS-1:0][7:0]             write_addr;
  logic [BANKS-1:0]                  conflict;
  logic [BANKS-1:0]                  forced;
  logic [BANKS-1:0]                  write_go;
  logic [BANKS-1:0]                  read_go;
  logic [BANKS-1:0]                  pop;
  logic [BANKS-1:0]                  push;
  logic [BANKS-1:0][BUFFER_DEPTH-1:0] last_entry;
  logic [BANKS-1:0][BUFFER_DEPTH-1:0] first_free;
  logic [BANKS-1:0][BUFFER_DEPTH-1:0] valid_above;
  logic [BANKS-1:0][BUFFER_DEPTH-1:0] bypass_match;
  logic [BANKS-1:0][STORE_BITS-1:0]   bypass_data;
  logic [STORE_BITS-1:0]              bypass_word;
  logic [BANKS-1:0][STORE_BITS-1:0]   bank_word;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_here[b] = read_bank_q[b];
      write_here[b] = write_bank_q[b];
      buffered[b] = buffer_valid[b][0];
      full[b] = buffer_valid[b][BUFFER_DEPTH-1];

      // the oldest buffered write goes first, else the arriving one
      write_ready[b] = buffered[b] || write_here[b];
      write_pair[b] = buffered[b] ? buffer_pair[b][0] : write_pair_q;
      write_addr[b] = buffered[b] ? buffer_addr[b][0] : write_addr_q;
      bank_word[b] = buffered[b] ? buffer_data[b][0] : write_data_q;

      // a read wins its pair unless the buffer is full and another write
      // arrives. A decided write cannot wait, so the read pipeline holds
      conflict[b] = read_here[b] && write_ready[b] && write_pair[b] == read_pair_q[b];
      forced[b] = conflict[b] && full[b] && write_here[b];
      write_go[b] = write_ready[b] && (!conflict[b] || forced[b]);
      read_go[b] = read_here[b] && !forced[b];
      pop[b] = write_go[b] && buffered[b];
      push[b] = write_here[b] && !(write_go[b] && !buffered[b]);

      // entries fill from 0 upward, so the push lands behind the last one,
      // or on it when the head leaves in the same cycle
      valid_above[b] = buffer_valid[b] >> 1;
      last_entry[b] = buffer_valid[b] & ~valid_above[b];
      first_free[b] = ~buffer_valid[b] & {buffer_valid[b][BUFFER_DEPTH-2:0], 1'b1};

      // youngest buffered write of the same slot
      bypass_data[b] = buffer_data[b][0];
      for (int k = 0; k < BUFFER_DEPTH; k++) begin
        bypass_match[b][k] = read_here[b] && buffer_valid[b][k] && buffer_pair[b][k] == read_pair_q[b] && buffer_addr[b][k] == read_addr_q[b];
        if (bypass_match[b][k]) begin
          bypass_data[b] = buffer_data[b][k];
        end
      end
    end
  end

  assign rd_hold = |forced;

  always_comb begin
    bypass_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      bypass_word = bypass_word | (bypass_data[b] & {STORE_BITS{read_here[b]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        buffer_valid[b] <= '0;
      end else begin
        if (pop[b]) begin
          buffer_valid[b] <= push[b] ? buffer_valid[b] : valid_above[b];
        end else if (push[b]) begin
          buffer_valid[b] <= buffer_valid[b] | first_free[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < BUFFER_DEPTH; k++) begin
        if (push[b] && (pop[b] ? last_entry[b][k] : first_free[b][k])) begin
          buffer_pair[b][k] <= write_pair_q;
          buffer_addr[b][k] <= write_addr_q;
        end else if (pop[b] && k < BUFFER_DEPTH - 1) begin
          buffer_pair[b][k] <= buffer_pair[b][(k + 1) % BUFFER_DEPTH];
          buffer_addr[b][k] <= buffer_addr[b][(k + 1) % BUFFER_DEPTH];
        end
      end
    end
  end

  // a bank's entries move only on a push, which needs a write at the bank,
  // or a pop, which needs a buffered write. Both are registered, so they
  // open the bank's gate, and push and pop still select the load
  logic [BANKS-1:0] buffer_clk;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_buffer
    logic [BUFFER_DEPTH-1:0][STORE_BITS-1:0]  entry_data;

    rro_clock_gate u_gate (
      .clk(clk),
      .enable(write_bank_q[bank] || buffer_valid[bank][0] || !rst_n),
      .test_enable(scan_en),
      .clk_gated(buffer_clk[bank])
    );

    always_ff @(posedge buffer_clk[bank]) begin
      for (int k = 0; k < BUFFER_DEPTH; k++) begin
        if (push[bank] && (pop[bank] ? last_entry[bank][k] : first_free[bank][k])) begin
          entry_data[k] <= write_data_q;
        end else if (pop[bank] && k < BUFFER_DEPTH - 1) begin
          entry_data[k] <= entry_data[(k + 1) % BUFFER_DEPTH];
        end
      end
    end

    assign buffer_data[bank] = entry_data;
  end

  // macro requests, registered beside each macro in the store. Both macros
  // of a pair take the same access, and the PN word's top bits are zero
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int m = 0; m < MACROS_PER_BANK; m++) begin
        mem_write[b * MACROS_PER_BANK + m] = write_go[b] && write_pair[b] == PAIR_BITS'(m / MACROS_PER_PAIR);
        mem_req[b * MACROS_PER_BANK + m] = mem_write[b * MACROS_PER_BANK + m] || (read_go[b] && read_pair_q[b] == PAIR_BITS'(m / MACROS_PER_PAIR));
        mem_addr[b * MACROS_PER_BANK + m] = mem_write[b * MACROS_PER_BANK + m] ? write_addr[b] : read_addr_q[b];
      end
      bank_wdata[b] = WORD_BITS'(bank_word[b]);
    end
  end

  // read return, in step with the macro and its read register
  logic                         return_valid_q;
  logic [PAIR_INDEX_BITS-1:0]   return_pair_q;
  logic                         return_hit_q;
  logic [STORE_BITS-1:0]        return_data_q;
  logic                         fetch_valid_q;
  logic [PAIR_INDEX_BITS-1:0]   fetch_pair_q;
  logic                         fetch_hit_q;
  logic [STORE_BITS-1:0]        fetch_data_q;
  logic                         out_valid_q;
  logic [PAIRS-1:0]             out_select_q;
  logic                         out_hit_q;
  logic [STORE_BITS-1:0]        out_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_q <= 1'b0;
      fetch_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      return_valid_q <= read_valid_q && !rd_hold;
      fetch_valid_q <= return_valid_q;
      out_valid_q <= fetch_valid_q;
    end
  end

  // return stages, each gated by the valid bit ahead of it. The first one
  // still takes the hold as its select
  logic return_clk;
  logic fetch_clk;
  logic out_clk;
  logic data_clk;

  rro_clock_gate u_return_gate (
    .clk(clk),
    .enable(read_valid_q || !rst_n),
    .test_enable(scan_en),
    .clk_gated(return_clk)
  );

  rro_clock_gate u_fetch_gate (
    .clk(clk),
    .enable(return_valid_q || !rst_n),
    .test_enable(scan_en),
    .clk_gated(fetch_clk)
  );

  rro_clock_gate u_out_gate (
    .clk(clk),
    .enable(fetch_valid_q || !rst_n),
    .test_enable(scan_en),
    .clk_gated(out_clk)
  );

  rro_clock_gate u_data_gate (
    .clk(clk),
    .enable(out_valid_q || !rst_n),
    .test_enable(scan_en),
    .clk_gated(data_clk)
  );

  always_ff @(posedge return_clk) begin
    if (read_valid_q && !rd_hold) begin
      return_pair_q <= read_index_q;
      return_hit_q <= |bypass_match;
      return_data_q <= bypass_word;
    end
  end

  always_ff @(posedge fetch_clk) begin
    fetch_pair_q <= return_pair_q;
    fetch_hit_q <= return_hit_q;
    fetch_data_q <= return_data_q;
  end

  always_ff @(posedge out_clk) begin
    out_select_q <= PAIRS'(1) << fetch_pair_q;
    out_hit_q <= fetch_hit_q;
    out_data_q <= fetch_data_q;
  end

  // the return tree spans the band, so the word is registered once more
  // before the merger
  logic [STORE_BITS-1:0] read_word;
  logic                  unused_top;

  always_comb begin
    read_word = '0;
    for (int p = 0; p < PAIRS; p++) begin
      read_word = read_word | ({mem_rdata[MACROS_PER_PAIR * p + 1][PN_WORD_USED-1:0], mem_rdata[MACROS_PER_PAIR * p]} & {STORE_BITS{out_select_q[p]}});
    end
  end

  always_comb begin
    unused_top = 1'b0;
    for (int p = 0; p < PAIRS; p++) begin
      unused_top = unused_top ^ (^mem_rdata[MACROS_PER_PAIR * p + 1][PN_WORD_BITS-1:PN_WORD_USED]);
    end
  end

  always_ff @(posedge data_clk) begin
    rd_data <= out_hit_q ? out_data_q : read_word;
  end

  // nothing buffered or on its way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !write_valid_q && !read_valid_q && !return_valid_q && !fetch_valid_q && !out_valid_q && !(|buffer_valid);
    end
  end

endmodule
