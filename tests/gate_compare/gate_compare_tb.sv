`timescale 1ns / 1ps

package gate_compare_pkg;

  real period_ns = 0.952;
  int unsigned gated_macros = 0;
  int unsigned reference_macros = 0;
  longint unsigned macro_write_read = 0;

endpackage

// bound into every fakeram_256x64, so that it follows the macros through
// renames of the store's wrappers; only the gated side's macros count
module gate_compare_macro_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  bit gated_side = 0;
  bit wrote = 0;
  realtime write_time = 0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 5 <= path.len(); i++)
      if (path.substr(i, i + 4) == ".dut.")
        gated_side = 1;
    if (gated_side)
      gate_compare_pkg::gated_macros++;
    else
      gate_compare_pkg::reference_macros++;
  end

  // a read one core cycle after a write, at the macro's own clock pin
  always @(posedge clk) begin
    if (gated_side && ce_in && !we_in && wrote && $realtime - write_time < 1.5 * gate_compare_pkg::period_ns)
      gate_compare_pkg::macro_write_read++;
    wrote = ce_in && we_in;
    write_time = $realtime;
  end

endmodule

bind fakeram_256x64 gate_compare_macro_probe u_gate_compare_probe (
  .clk(clk),
  .ce_in(ce_in),
  .we_in(we_in)
);

module gate_compare_tb;

  localparam int LANES = 8;

  // shared inputs
  logic clk_root = 0;
  logic scan_clk = 0;
  logic div_align = 0;
  logic core_rst_n = 0;
  logic axi_rst_n = 0;
  logic io_rst_n = 0;
  logic in_valid = 0;
  logic [3:0] in_keep = 0;
  logic [511:0] in_data = 0;
  logic out_ready = 0;
  logic axi_awvalid = 0;
  logic [15:0] axi_awaddr = 0;
  logic axi_wvalid = 0;
  logic [31:0] axi_wdata = 0;
  logic [3:0] axi_wstrb = 0;
  logic axi_bready = 0;
  logic axi_arvalid = 0;
  logic [15:0] axi_araddr = 0;
  logic axi_rready = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;

  // outputs of each side
  wire gated_in_ready, reference_in_ready;
  wire gated_out_valid, reference_out_valid;
  wire [3:0] gated_out_keep, reference_out_keep;
  wire [511:0] gated_out_data, reference_out_data;
  wire gated_axi_awready, reference_axi_awready;
  wire gated_axi_wready, reference_axi_wready;
  wire gated_axi_bvalid, reference_axi_bvalid;
  wire [1:0] gated_axi_bresp, reference_axi_bresp;
  wire gated_axi_arready, reference_axi_arready;
  wire gated_axi_rvalid, reference_axi_rvalid;
  wire [31:0] gated_axi_rdata, reference_axi_rdata;
  wire [1:0] gated_axi_rresp, reference_axi_rresp;
  wire [15:0] gated_scan_out, reference_scan_out;

  rro_top dut (
    .clk_root(clk_root),
    .scan_clk(scan_clk),
    .div_align(div_align),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .io_rst_n(io_rst_n),
    .in_valid(in_valid),
    .in_ready(gated_in_ready),
    .in_keep(in_keep),
    .in_data(in_data),
    .out_valid(gated_out_valid),
    .out_ready(out_ready),
    .out_keep(gated_out_keep),
    .out_data(gated_out_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(gated_axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(gated_axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(gated_axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(gated_axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(gated_axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(gated_axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(gated_axi_rdata),
    .axi_rresp(gated_axi_rresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(gated_scan_out)
  );

  ref_top reference (
    .clk_root(clk_root),
    .scan_clk(scan_clk),
    .div_align(div_align),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .io_rst_n(io_rst_n),
    .in_valid(in_valid),
    .in_ready(reference_in_ready),
    .in_keep(in_keep),
    .in_data(in_data),
    .out_valid(reference_out_valid),
    .out_ready(out_ready),
    .out_keep(reference_out_keep),
    .out_data(reference_out_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(reference_axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(reference_axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(reference_axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(reference_axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(reference_axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(reference_axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(reference_axi_rdata),
    .axi_rresp(reference_axi_rresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(reference_scan_out)
  );

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_TICK = 16'h000C;
  localparam logic [15:0] REG_PASSED = 16'h0010;
  localparam logic [7:0] LANE_AGREEMENT = 8'h00;
  localparam logic [7:0] LANE_TIMEOUT = 8'h04;
  localparam logic [7:0] LANE_WINDOW = 8'h30;
  localparam logic [7:0] LANE_COUNTERS = 8'h40;

  function automatic logic [15:0] lane_register(int lane, logic [7:0] offset);
    return 16'h1000 + 16'(lane) * 16'h100 + 16'(offset);
  endfunction

  function automatic logic [15:0] key_register(int lane, int slot, logic [3:0] offset);
    return lane_register(lane, 8'h10 + 8'(slot) * 8'h10 + 8'(offset));
  endfunction

  // random numbers from the seed plusarg alone
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % longint'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [511:0] random_data();
    logic [511:0] data;
    for (int k = 0; k < 8; k++)
      data[64 * k +: 64] = random_word();
    return data;
  endfunction

  // run state
  int seed = 1;
  longint run_cycles = 40000;
  longint cyc = 0;
  longint core_cyc = 0;
  bit compare_on = 0;
  event engine_done;

  always #(gate_compare_pkg::period_ns / 2.0) clk_root = ~clk_root;

  // event counts
  longint unsigned retry_two_behind = 0;
  longint unsigned back_to_back = 0;
  longint unsigned config_between_records = 0;
  longint unsigned egress_backpressure = 0;
  longint unsigned reset_with_records[3] = '{0, 0, 0};
  longint unsigned records_sent = 0;
  longint unsigned beats_taken = 0;
  longint unsigned beats_out = 0;
  longint unsigned axi_done = 0;
  longint unsigned status_count[16] = '{default: 0};
  longint unsigned reset_asserted[3] = '{0, 0, 0};
  string reset_name[3] = '{"core_rst_n", "axi_rst_n", "io_rst_n"};
  bit reset_held_records[3] = '{0, 0, 0};
  bit reset_awaits_traffic[3] = '{0, 0, 0};

  function automatic void mismatch(string port, string gated_value, string reference_value);
    $display("MISMATCH root cycle %0d (%0.3f ns): %s gated %s reference %s", cyc, $realtime, port, gated_value, reference_value);
    $display("COMPARE FAIL");
    $display("BENCH FAIL");
    $fatal(1, "outputs differ");
  endfunction

`define COMPARE_PORT(port) \
  if (gated_``port !== reference_``port) \
    mismatch(`"port`", $sformatf("%h", gated_``port), $sformatf("%h", reference_``port));

  // under +valid_only, data outputs count only while their valid is high,
  // because registers without a reset start from different random values
  bit valid_only = 0;

  task automatic compare_outputs();
    `COMPARE_PORT(in_ready)
    `COMPARE_PORT(out_valid)
    if (!valid_only || reference_out_valid) begin
      `COMPARE_PORT(out_keep)
      `COMPARE_PORT(out_data)
    end
    `COMPARE_PORT(axi_awready)
    `COMPARE_PORT(axi_wready)
    `COMPARE_PORT(axi_bvalid)
    if (!valid_only || reference_axi_bvalid) begin
      `COMPARE_PORT(axi_bresp)
    end
    `COMPARE_PORT(axi_arready)
    `COMPARE_PORT(axi_rvalid)
    if (!valid_only || reference_axi_rvalid) begin
      `COMPARE_PORT(axi_rdata)
      `COMPARE_PORT(axi_rresp)
    end
    `COMPARE_PORT(scan_out)
  endtask

  // records
  typedef struct {
    logic [3:0] keep;
    logic [511:0] data;
  } beat_t;

  beat_t beat_queue[$];
  logic [127:0] beat_fill[$];
  int unsigned next_handle = 1;
  int sn_next[16];
  longint pn_next[LANES][2];
  // the sign-off starts the bench's own variables at random, so the stimulus
  // state is cleared here to keep the traffic of a seed the same everywhere
  int lane_slot_id[LANES][2] = '{default: '{default: 0}};
  bit lane_slot_valid[LANES][2] = '{default: '{default: 0}};
  int lane_window[LANES] = '{default: 0};
  int skipped[LANES][$];
  logic [127:0] recent[LANES][$];

  function automatic logic [127:0] make_record(int tid, int sn, longint pn, int key_id, bit bar);
    logic [15:0] flags;
    flags = 16'(random_word());
    flags[0] = bar;
    records_sent++;
    next_handle++;
    return {4'(tid), 12'(sn), 48'(pn), 32'(next_handle), 14'(random_word()), flags, 2'(key_id)};
  endfunction

  // a record of a lane under one of its keys, mostly slot 0
  function automatic logic [127:0] lane_record(int tid, int sn);
    int slot;
    int key_id;
    longint pn;
    logic [127:0] record;
    slot = (lane_slot_valid[tid][1] && chance(20)) ? 1 : 0;
    key_id = chance(3) ? random_below(4) : lane_slot_id[tid][slot];
    pn_next[tid][slot] += 1 + (chance(10) ? random_below(3000) : 0);
    pn = pn_next[tid][slot];
    if (chance(3))
      pn -= random_below(2000);
    record = make_record(tid, sn, pn, key_id, 0);
    recent[tid].push_back(record);
    if (recent[tid].size() > 24)
      void'(recent[tid].pop_front());
    return record;
  endfunction

  function automatic logic [127:0] fresh_record(int tid);
    int sn;
    sn = sn_next[tid];
    sn_next[tid] = (sn + 1) % 4096;
    if (tid >= LANES)
      return make_record(tid, sn, random_word(), random_below(4), chance(10));
    return lane_record(tid, sn);
  endfunction

  function automatic logic [127:0] copy_of(logic [127:0] record);
    logic [127:0] copy;
    copy = record;
    next_handle++;
    copy[63:32] = next_handle;
    records_sent++;
    return copy;
  endfunction

  function automatic void put(logic [127:0] record);
    beat_t beat;
    beat_fill.push_back(record);
    if (beat_fill.size() < 4)
      return;
    beat.keep = 4'hF;
    beat.data = random_data();
    for (int k = 0; k < 4; k++)
      beat.data[128 * k +: 128] = beat_fill[k];
    // a few beats with gaps, whose records the ingress packs
    if (chance(8)) begin
      beat.keep = 4'(1 + random_below(15));
      for (int k = 0; k < 4; k++)
        if (!beat.keep[k])
          records_sent--;
    end
    beat_queue.push_back(beat);
    beat_fill.delete();
  endfunction

  function automatic void flush_beat();
    while (beat_fill.size() > 0 && beat_fill.size() < 4)
      put(fresh_record(LANES + random_below(8)));
  endfunction

  function automatic int any_lane();
    return random_below(LANES);
  endfunction

  // one group of records, of a kind picked at random
  function automatic void traffic_group();
    int tid;
    int kind;
    int order[4];
    logic [127:0] held[4];
    logic [127:0] record;
    tid = any_lane();
    kind = random_below(100);
    if (kind < 25) begin
      // back to back, in order
      for (int k = 0; k < 4; k++)
        put(fresh_record(tid));
    end else if (kind < 40) begin
      // one lane in reverse or shuffled
      for (int k = 0; k < 4; k++)
        held[k] = fresh_record(tid);
      for (int k = 0; k < 4; k++)
        order[k] = k;
      for (int k = 3; k > 0; k--) begin
        int other;
        int swap;
        other = random_below(k + 1);
        swap = order[k];
        order[k] = order[other];
        order[other] = swap;
      end
      for (int k = 0; k < 4; k++)
        put(held[order[k]]);
    end else if (kind < 55) begin
      // the original and its retry two places apart
      record = fresh_record(tid);
      put(record);
      put(fresh_record(chance(50) ? tid : any_lane()));
      put(copy_of(record));
      put(fresh_record(chance(50) ? tid : any_lane()));
    end else if (kind < 65) begin
      // a hole, filled later or left to the timeout
      skipped[tid].push_back(sn_next[tid]);
      sn_next[tid] += 1 + random_below(3);
      put(fresh_record(tid));
    end else if (kind < 72) begin
      // a late fill of an earlier hole
      if (skipped[tid].size() > 0)
        put(lane_record(tid, skipped[tid].pop_front()));
      else
        put(fresh_record(tid));
    end else if (kind < 78) begin
      // a retry of an older record
      if (recent[tid].size() > 0)
        put(copy_of(recent[tid][random_below(recent[tid].size())]));
      else
        put(fresh_record(tid));
    end else if (kind < 82) begin
      // a block-ack request ahead of the window start
      sn_next[tid] += random_below(40);
      put(make_record(tid, sn_next[tid], pn_next[tid][0], lane_slot_id[tid][0], 1));
    end else if (kind < 86) begin
      // a window move ahead, or a record far behind
      if (chance(50)) begin
        sn_next[tid] += lane_window[tid] + random_below(200);
        put(fresh_record(tid));
      end else begin
        put(lane_record(tid, sn_next[tid] - 1500 - random_below(500)));
      end
    end else if (kind < 92) begin
      put(fresh_record(LANES + random_below(8)));
    end else begin
      for (int k = 0; k < 4; k++)
        put(fresh_record(any_lane()));
    end
  endfunction

  // axi master, one access at a time
  typedef struct {
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    bit config_write;
  } axi_request_t;

  axi_request_t axi_queue[$];
  axi_request_t axi_current;
  bit axi_busy = 0;
  bit aw_take = 0;
  bit w_take = 0;
  bit ar_take = 0;
  bit b_take = 0;
  bit r_take = 0;
  bit b_wait = 0;
  bit r_wait = 0;
  int axi_ready_percent = 90;

  function automatic void axi_write(logic [15:0] addr, logic [31:0] data, bit config_write = 0);
    axi_request_t request;
    request.write = 1;
    request.addr = addr;
    request.data = data;
    request.strb = 4'hF;
    request.config_write = config_write;
    axi_queue.push_back(request);
  endfunction

  function automatic void axi_read(logic [15:0] addr);
    axi_request_t request;
    request.write = 0;
    request.addr = addr;
    request.data = '0;
    request.strb = '0;
    request.config_write = 0;
    axi_queue.push_back(request);
  endfunction

  function automatic void write_key(int lane, int slot, bit valid);
    longint start;
    lane_slot_id[lane][slot] = random_below(4);
    if (slot == 1 && lane_slot_id[lane][1] == lane_slot_id[lane][0])
      lane_slot_id[lane][1] = (lane_slot_id[lane][0] + 1) % 4;
    lane_slot_valid[lane][slot] = valid;
    start = pn_next[lane][slot] + random_below(64);
    pn_next[lane][slot] = start;
    axi_write(key_register(lane, slot, 4'h0), start[31:0]);
    axi_write(key_register(lane, slot, 4'h4), {16'h0, start[47:32]});
    axi_write(key_register(lane, slot, 4'h8), {29'h0, 2'(lane_slot_id[lane][slot]), valid}, 1);
  endfunction

  function automatic void write_agreement(int lane, bit enable);
    int size;
    case (random_below(5))
      0: size = 8;
      1: size = 32;
      2: size = 64;
      3: size = 512;
      default: size = 1 + random_below(600);
    endcase
    lane_window[lane] = size > 512 ? 512 : size;
    axi_write(lane_register(lane, LANE_AGREEMENT), {4'h0, 12'(sn_next[lane]), 4'h0, 11'(size), enable}, 1);
  endfunction

  function automatic void configure_lane(int lane);
    axi_write(lane_register(lane, LANE_TIMEOUT), 32'(1 + random_below(6)));
    write_key(lane, 0, 1);
    if (chance(60))
      write_key(lane, 1, chance(90));
    write_agreement(lane, chance(85));
  endfunction

  function automatic void configure_globals();
    axi_write(REG_TICK, 32'(3 + random_below(12)));
    axi_write(REG_CONTROL, chance(80) ? 32'h1 : 32'h0);
  endfunction

  function automatic void random_read();
    int lane;
    lane = any_lane();
    case (random_below(6))
      0: axi_read(REG_PASSED);
      1: axi_read(lane_register(lane, LANE_WINDOW));
      2: axi_read(chance(50) ? REG_STATUS : REG_ID);
      3: axi_read(16'(random_word()));
      default: axi_read(lane_register(lane, LANE_COUNTERS + 8'(4 * random_below(8))));
    endcase
  endfunction

  // a key or agreement write among the records
  function automatic void config_change();
    int lane;
    lane = any_lane();
    case (random_below(4))
      0: write_key(lane, 0, 1);
      1: write_key(lane, 1, chance(80));
      2: write_agreement(lane, 1);
      default: write_agreement(lane, chance(50));
    endcase
  endfunction

  // probes of the reference, whose names are frozen with the release
  bit qtr_next;
  bit half_next;
  bit core_next;
  bit lane_entry_last[LANES];
  longint lane_entry_cycle[LANES][2] = '{default: '{default: 0}};
  logic [59:0] lane_entry_record[LANES][2] = '{default: '{default: 0}};
  longint last_take_cycle = -1000;

  task automatic watch_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      if (reference.rec_valid[lane] && reference.rec_ready[lane]) begin
        logic [59:0] entry;
        entry = {reference.rec_sn, reference.rec_pn};
        if (lane_entry_cycle[lane][1] == core_cyc - 1)
          back_to_back++;
        if (lane_entry_cycle[lane][0] == core_cyc - 2 && lane_entry_record[lane][0] == entry)
          retry_two_behind++;
        lane_entry_cycle[lane][0] = lane_entry_cycle[lane][1];
        lane_entry_record[lane][0] = lane_entry_record[lane][1];
        lane_entry_cycle[lane][1] = core_cyc;
        lane_entry_record[lane][1] = entry;
      end
    end
  endtask

  // egress policy: 0 stalled, 1 always ready, 2 random
  int out_mode = 1;
  bit in_take = 0;
  int in_gap_percent = 0;

  task automatic ingress_engine();
    if (in_take) begin
      in_take = 0;
      in_valid = 0;
      beats_taken++;
      last_take_cycle = cyc;
      for (int k = 0; k < 3; k++)
        if (reset_awaits_traffic[k]) begin
          reset_awaits_traffic[k] = 0;
          reset_with_records[k]++;
        end
    end
    if (!in_valid) begin
      in_keep = 4'(random_word());
      in_data = random_data();
    end
    if (qtr_next) begin
      if (!in_valid && beat_queue.size() > 0 && !chance(in_gap_percent)) begin
        in_valid = 1;
        in_keep = beat_queue[0].keep;
        in_data = beat_queue[0].data;
        void'(beat_queue.pop_front());
      end
      in_take = in_valid && reference_in_ready;
    end
  endtask

  task automatic egress_engine();
    if (!qtr_next)
      return;
    case (out_mode)
      0: out_ready = 0;
      1: out_ready = 1;
      default: out_ready = chance(50);
    endcase
    if (reference_out_valid && !out_ready)
      egress_backpressure++;
    if (reference_out_valid && out_ready) begin
      beats_out++;
      for (int k = 0; k < 4; k++)
        if (reference_out_keep[k])
          status_count[reference_out_data[128 * k + 64 +: 4]]++;
    end
  endtask

  task automatic axi_engine();
    if (!axi_rst_n) begin
      axi_busy = 0;
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_arvalid = 0;
      {aw_take, w_take, ar_take, b_take, r_take, b_wait, r_wait} = '0;
      return;
    end

    // handshakes of the edge just passed
    if (aw_take)
      axi_awvalid = 0;
    if (w_take)
      axi_wvalid = 0;
    if (ar_take)
      axi_arvalid = 0;
    if (b_take || r_take) begin
      axi_busy = 0;
      axi_done++;
      if (b_take && axi_current.config_write && cyc - last_take_cycle < 40 && beat_queue.size() > 0)
        config_between_records++;
    end
    {aw_take, w_take, ar_take, b_take, r_take} = '0;

    if (!axi_awvalid)
      axi_awaddr = 16'(random_word());
    if (!axi_wvalid) begin
      axi_wdata = 32'(random_word());
      axi_wstrb = 4'(random_word());
    end
    if (!axi_arvalid)
      axi_araddr = 16'(random_word());

    if (!axi_busy && axi_queue.size() > 0 && chance(70)) begin
      axi_current = axi_queue.pop_front();
      axi_busy = 1;
      if (axi_current.write) begin
        axi_awvalid = 1;
        axi_awaddr = axi_current.addr;
        axi_wvalid = 1;
        axi_wdata = axi_current.data;
        axi_wstrb = axi_current.strb;
      end else begin
        axi_arvalid = 1;
        axi_araddr = axi_current.addr;
      end
    end

    if (half_next) begin
      axi_bready = chance(axi_ready_percent);
      axi_rready = chance(axi_ready_percent);
      aw_take = axi_awvalid && reference_axi_awready;
      w_take = axi_wvalid && reference_axi_wready;
      ar_take = axi_arvalid && reference_axi_arready;
      b_take = axi_busy && axi_current.write && reference_axi_bvalid && axi_bready;
      r_take = axi_busy && !axi_current.write && reference_axi_rvalid && axi_rready;
    end
  endtask

  // port engine, once a root cycle at the falling edge
  always @(negedge clk_root) begin
    cyc++;
    // watchdog, well past the longest drain
    if (cyc > run_cycles + 40000) begin
      $display("COMPARE FAIL: no end after %0d root cycles", cyc);
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
    if (compare_on)
      compare_outputs();

    // which clocks rise at the coming root edge
    qtr_next = reference.u_clocks.qtr_enable;
    half_next = reference.u_clocks.half_enable;
    core_next = reference.core_clock_enable;

    if (core_next) begin
      core_cyc++;
      watch_lanes();
    end

    ingress_engine();
    egress_engine();
    axi_engine();
    -> engine_done;
  end

  task automatic step(int cycles);
    repeat (cycles) @(engine_done);
  endtask

  function automatic bit lanes_hold_records();
    return reference.lane_idle != '1;
  endfunction

  // one reset in mid-traffic, held past the 32 root cycles that the ports require
  task automatic mid_traffic_reset(int which);
    int tries;
    int length;
    tries = 0;
    while (!lanes_hold_records() && tries < 40) begin
      for (int k = 0; k < 3; k++)
        traffic_group();
      flush_beat();
      step(8);
      tries++;
    end
    reset_asserted[which]++;
    reset_held_records[which] = lanes_hold_records() && (cyc - last_take_cycle < 40 || beat_queue.size() > 0);
    case (which)
      0: core_rst_n = 0;
      1: axi_rst_n = 0;
      default: io_rst_n = 0;
    endcase
    length = 32 + random_below(24);
    $display("%s asserted at root cycle %0d for %0d root cycles, lanes %0s", reset_name[which], cyc, length,
             reset_held_records[which] ? "holding records" : "idle");
    step(length);
    core_rst_n = 1;
    axi_rst_n = 1;
    io_rst_n = 1;
    if (reset_held_records[which])
      reset_awaits_traffic[which] = 1;
    if (which == 0) begin
      for (int lane = 0; lane < LANES; lane++)
        configure_lane(lane);
    end else if (which == 1) begin
      configure_globals();
    end
  endtask

  task automatic wait_queues(int limit);
    int waited;
    waited = 0;
    while ((beat_queue.size() > 0 || axi_queue.size() > 0 || axi_busy) && waited < limit) begin
      step(1);
      waited++;
    end
  endtask

  // +sweep=pn: every key slot of every lane takes the 1,024 PNs of its window,
  // and then each of them again, which must leave as REPLAY
  localparam logic [3:0] STATUS_IN_ORDER = 4'h0;
  localparam logic [3:0] STATUS_REPLAY = 4'hA;
  string sweep = "";
  longint unsigned sweep_records = 0;

  function automatic void put_whole(logic [127:0] record);
    beat_t beat;
    beat_fill.push_back(record);
    if (beat_fill.size() < 4)
      return;
    beat.keep = 4'hF;
    beat.data = '0;
    for (int k = 0; k < 4; k++)
      beat.data[128 * k +: 128] = beat_fill[k];
    beat_queue.push_back(beat);
    beat_fill.delete();
    sweep_records += 4;
  endfunction

  task automatic pn_sweep();
    longint base[LANES][2];
    int sn[LANES];
    longint unsigned expected;

    // keys from an even PN, agreements of the full depth, no timeout
    for (int lane = 0; lane < LANES; lane++) begin
      sn[lane] = random_below(4096);
      lane_slot_id[lane][0] = random_below(4);
      lane_slot_id[lane][1] = (lane_slot_id[lane][0] + 1 + random_below(3)) % 4;
      axi_write(lane_register(lane, LANE_TIMEOUT), 32'h0);
      for (int slot = 0; slot < 2; slot++) begin
        lane_slot_valid[lane][slot] = 1;
        base[lane][slot] = longint'(random_word() % (64'h1 << 46)) & ~longint'(1);
        axi_write(key_register(lane, slot, 4'h0), base[lane][slot][31:0]);
        axi_write(key_register(lane, slot, 4'h4), {16'h0, base[lane][slot][47:32]});
        axi_write(key_register(lane, slot, 4'h8), {29'h0, 2'(lane_slot_id[lane][slot]), 1'b1}, 1);
      end
      lane_window[lane] = 512;
      axi_write(lane_register(lane, LANE_AGREEMENT), {4'h0, 12'(sn[lane]), 4'h0, 11'(512), 1'b1}, 1);
    end
    wait_queues(5000);
    status_count = '{default: 0};
    sweep_records = 0;

    // first pass in pairs, the higher PN held one SN ahead, so that pn_top
    // rises by two from an even PN and the lower PN lands below it
    for (int k = 0; k < 512; k++)
      for (int lane = 0; lane < LANES; lane++)
        for (int slot = 0; slot < 2; slot++) begin
          put_whole(make_record(lane, sn[lane] + 1, base[lane][slot] + 2 * k + 2, lane_slot_id[lane][slot], 0));
          put_whole(make_record(lane, sn[lane], base[lane][slot] + 2 * k + 1, lane_slot_id[lane][slot], 0));
          sn[lane] += 2;
        end

    // second pass into the hole at the window start, every PN bit set
    for (int offset = 1; offset <= 1024; offset++)
      for (int lane = 0; lane < LANES; lane++)
        for (int slot = 0; slot < 2; slot++)
          put_whole(make_record(lane, sn[lane], base[lane][slot] + offset, lane_slot_id[lane][slot], 0));

    wait_queues(120000);
    step(2000);

    expected = LANES * 2 * 1024;
    $display("seed %0d, %0d root cycles, %0d core cycles", seed, cyc, core_cyc);
    $display("sweep records %0d, beats taken %0d, beats out %0d", sweep_records, beats_taken, beats_out);
    $display("EVENT pn_sweep_in_order %0d", status_count[STATUS_IN_ORDER]);
    $display("EVENT pn_sweep_replay %0d", status_count[STATUS_REPLAY]);
    if (status_count[STATUS_IN_ORDER] != expected || status_count[STATUS_REPLAY] != expected || sweep_records != 2 * expected
        || beat_queue.size() != 0) begin
      $display("COMPARE FAIL: the PN sweep expects %0d records IN_ORDER and %0d REPLAY", expected, expected);
      $display("BENCH FAIL");
      $fatal(1, "sweep incomplete");
    end
    $display("COMPARE PASS");
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    int reset_order[$];
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    valid_only = $test$plusargs("valid_only");
    void'($value$plusargs("sweep=%s", sweep));
    if (sweep != "" && sweep != "pn") begin
      $display("COMPARE FAIL: unknown sweep %s", sweep);
      $display("BENCH FAIL");
      $fatal(1, "unknown sweep");
    end
    random_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    repeat (4) void'(random_word());
    for (int tid = 0; tid < 16; tid++)
      sn_next[tid] = random_below(4096);
    for (int lane = 0; lane < LANES; lane++) begin
      pn_next[lane][0] = longint'(random_below(1 << 20));
      pn_next[lane][1] = longint'(random_below(1 << 20));
    end

    // power-up reset, identical on both sides
    step(40);
    core_rst_n = 1;
    axi_rst_n = 1;
    io_rst_n = 1;
    compare_on = 1;
    out_mode = 1;
    configure_globals();
    if (sweep == "pn") begin
      pn_sweep();
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        configure_lane(lane);
      wait_queues(5000);

      // each reset twice, in a random order through the run
      reset_order = '{0, 1, 2, 0, 1, 2};
      for (int k = reset_order.size() - 1; k > 0; k--) begin
        int other;
        int swap;
        other = random_below(k + 1);
        swap = reset_order[k];
        reset_order[k] = reset_order[other];
        reset_order[other] = swap;
      end

      while (cyc < run_cycles) begin
        int action;
        action = random_below(100);
        if (action < 55) begin
          in_gap_percent = chance(50) ? 0 : random_below(40);
          repeat (2 + random_below(12))
            traffic_group();
          flush_beat();
          step(4 + random_below(30));
        end else if (action < 65) begin
          config_change();
          repeat (2 + random_below(6))
            traffic_group();
          flush_beat();
          step(8);
        end else if (action < 72) begin
          repeat (1 + random_below(4))
            random_read();
          step(8);
        end else if (action < 80) begin
          out_mode = random_below(3);
          step(random_below(60));
        end else if (action < 83) begin
          out_mode = 1;
          wait_queues(2000);
          step(200 + random_below(600));
        end else if (action < 87 && reset_order.size() > 0 && cyc > run_cycles * (7 - reset_order.size()) / 8) begin
          mid_traffic_reset(reset_order.pop_front());
        end else begin
          axi_ready_percent = chance(50) ? 100 : 50 + random_below(50);
          step(4 + random_below(20));
        end
      end

      // drain, still comparing
      out_mode = 1;
      axi_ready_percent = 100;
      wait_queues(20000);
      step(2000);

      $display("seed %0d, %0d root cycles, %0d core cycles", seed, cyc, core_cyc);
      $display("records sent %0d, beats taken %0d, beats out %0d, axi accesses %0d", records_sent, beats_taken, beats_out, axi_done);
      $write("egress statuses");
      for (int code = 0; code < 16; code++)
        if (status_count[code] != 0)
          $write(" %h:%0d", code, status_count[code]);
      $display("");
      $display("resets asserted: core %0d, axi %0d, io %0d", reset_asserted[0], reset_asserted[1], reset_asserted[2]);
      $display("gated macros probed %0d, reference macros %0d", gate_compare_pkg::gated_macros, gate_compare_pkg::reference_macros);
      // the two macros of a pair see every access of the pair
      $display("write then read at one macro %0d times", gate_compare_pkg::macro_write_read);
      $display("EVENT pair_write_read %0d", gate_compare_pkg::macro_write_read / 2);
      for (int k = 0; k < 3; k++)
        $display("EVENT reset_%s_with_records %0d", reset_name[k], reset_with_records[k]);
      $display("EVENT config_between_records %0d", config_between_records);
      $display("EVENT retry_two_behind %0d", retry_two_behind);
      $display("EVENT back_to_back %0d", back_to_back);
      $display("EVENT out_ready_backpressure %0d", egress_backpressure);

      if (gate_compare_pkg::gated_macros == 0 || gate_compare_pkg::macro_write_read < 2 || config_between_records == 0
          || retry_two_behind == 0 || back_to_back == 0 || egress_backpressure == 0 || reset_with_records[0] == 0
          || reset_with_records[1] == 0 || reset_with_records[2] == 0) begin
        $display("COMPARE FAIL: a required event did not occur");
        $display("BENCH FAIL");
        $fatal(1, "missing event");
      end
      $display("COMPARE PASS");
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
