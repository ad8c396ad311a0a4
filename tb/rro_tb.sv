`timescale 1ns / 1ps

typedef struct {
  logic [3:0] keep;
  logic [511:0] data;
} beat_t;

// record source and the bench's record of what was sent
class rro_stimulus;

  logic [127:0] sent_record[int unsigned];
  bit relaxed[int unsigned];
  bit latency_probe[int unsigned];
  int unsigned next_handle = 1;
  bit relax_new = 0;
  bit probe_new = 0;
  bit defer_new = 0;
  beat_t in_queue[$];
  logic [127:0] beat_fill[$];
  int unsigned sn_next[16];
  longint pn_next[4];
  int lane_key[16];
  bit deferred_mark[int unsigned];

  function logic [127:0] make_record(int tid, int sn, longint pn, int id, bit bar = 0);
    logic [127:0] record;
    int unsigned handle;
    logic [15:0] flags;
    handle = next_handle++;
    flags = 16'($urandom);
    flags[0] = bar;
    record = {4'(tid), 12'(sn), 48'(pn), 32'(handle), 14'($urandom), flags, 2'(id)};
    sent_record[handle] = record;
    if (relax_new)
      relaxed[handle] = 1;
    if (probe_new)
      latency_probe[handle] = 1;
    if (defer_new)
      deferred_mark[handle] = 1;
    return record;
  endfunction

  function logic [127:0] next_record(int tid);
    int id;
    longint pn;
    id = lane_key[tid];
    pn = pn_next[id]++;
    return make_record(tid, int'(sn_next[tid]++), pn, id);
  endfunction

  function void put(logic [127:0] record);
    beat_t beat;
    beat_fill.push_back(record);
    if (beat_fill.size() == 4) begin
      beat.keep = 4'hF;
      for (int k = 0; k < 4; k++)
        beat.data[128 * k +: 128] = beat_fill[k];
      in_queue.push_back(beat);
      beat_fill.delete();
    end
  endfunction

  function void flush_beat();
    beat_t beat;
    if (beat_fill.size() == 0)
      return;
    beat.keep = 0;
    beat.data = '0;
    for (int k = 0; k < beat_fill.size(); k++) begin
      beat.keep[k] = 1;
      beat.data[128 * k +: 128] = beat_fill[k];
    end
    in_queue.push_back(beat);
    beat_fill.delete();
  endfunction

  function void put_beat(logic [3:0] keep, logic [127:0] records[4]);
    beat_t beat;
    beat.keep = keep;
    beat.data = '0;
    for (int k = 0; k < 4; k++)
      if (keep[k])
        beat.data[128 * k +: 128] = records[k];
    in_queue.push_back(beat);
  endfunction

  function logic [127:0] copy_record(logic [127:0] record, int sn = -1, bit bar = 0);
    return make_record(int'(record[127:124]), sn < 0 ? int'(record[123:112]) : sn, longint'(record[111:64]),
      int'(record[1:0]), bar);
  endfunction

endclass

module rro_tb;

  import rro_pkg::*;
  import rro_ref_model::*;

  logic clk_root = 0;
  logic scan_clk = 0;
  logic div_align = 0;
  logic core_rst_n = 0;
  logic axi_rst_n = 0;
  logic io_rst_n = 0;

  logic in_valid = 0;
  wire in_ready;
  logic [3:0] in_keep = 0;
  logic [511:0] in_data = 0;
  wire out_valid;
  logic out_ready = 0;
  wire [3:0] out_keep;
  wire [511:0] out_data;

  logic axi_awvalid = 0;
  wire axi_awready;
  logic [15:0] axi_awaddr = 0;
  logic axi_wvalid = 0;
  wire axi_wready;
  logic [31:0] axi_wdata = 0;
  logic [3:0] axi_wstrb = 0;
  wire axi_bvalid;
  logic axi_bready = 1;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 0;
  wire axi_arready;
  logic [15:0] axi_araddr = 0;
  wire axi_rvalid;
  logic axi_rready = 1;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  rro_top dut (.*);

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_TICK = 16'h000C;
  localparam logic [15:0] REG_PASSED = 16'h0010;
  localparam logic [15:0] LANE_AGREEMENT = 16'h00;
  localparam logic [15:0] LANE_TIMEOUT = 16'h04;
  localparam logic [15:0] LANE_KEY_PN_LOW = 16'h10;
  localparam logic [15:0] LANE_KEY_PN_HIGH = 16'h14;
  localparam logic [15:0] LANE_KEY_CONTROL = 16'h18;
  localparam logic [15:0] LANE_WINDOW = 16'h30;
  localparam logic [15:0] LANE_COUNTERS = 16'h40;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  rro_model model = new();
  rro_stimulus stimulus = new();

  string test_name = "workload";
  real period_ns = 0.952;
  int seed = 1;
  int errors = 0;
  longint watchdog_cycles = 60000;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_root = ~clk_root;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t ns cycle %0d: %s", $realtime, cyc, message);
  endfunction

  // cycle count and clock phases seen at the ports
  longint cyc = 0;
  event engine_done;
  bit monitor_on = 0;
  bit qtr_known = 0;
  longint qtr_ref = 0;
  longint qtr_last_change = -1000;
  bit half_known = 0;
  bit half_seen = 0;
  longint half_ref = 0;
  longint half_last_change = -1000;
  longint align_cycle = -1000;
  logic [517:0] qtr_outputs_last = '0;
  logic [40:0] axi_outputs_last = '0;
  longint out_launch = 0;
  logic out_valid_last = 0;

  function automatic bit qtr_edge(longint cycle);
    return qtr_known && (((cycle - qtr_ref) & 3) == 0);
  endfunction

  function automatic bit half_edge(longint cycle);
    return half_known && (((cycle - half_ref) & 1) == 0);
  endfunction

  // scoreboard
  longint take_cycle[int unsigned];
  int seen_count[int unsigned];
  logic [3:0] seen_status[int unsigned];
  longint seen_cycle[int unsigned];
  int unsigned seen_index[int unsigned];
  // statuses fixed by the test itself, from the interface document and the design review, checked beside the model's
  logic [3:0] fixed_status[int unsigned];
  string fixed_reason[int unsigned];
  logic [3:0] alternative_status[int unsigned];
  int unsigned seen_release[LANES][$];
  int unsigned seen_arrival[$];
  int unsigned seen_unique = 0;
  bit lost_allowed[int unsigned];
  int unsigned lost_allowance = 0;
  logic [127:0] deferred[$];
  longint latency_worst = 0;
  int latency_count = 0;
  longint last_egress_cycle = 0;

  // throughput window
  bit rate_open = 0;
  longint rate_start = 0;
  longint rate_end = 0;
  longint rate_records = 0;

  // ingress driver
  bit in_take_pending = 0;
  int unsigned beats_taken = 0;
  longint last_take_cycle = 0;
  bit ingress_hold = 0;
  bit scanner_settled = 0;

  // beats taken at quarter edges in this window are discarded by a reset and never reach the model
  longint discard_first = 0;
  longint discard_last = -1;
  bit discarded[int unsigned];

  // quarter edges after a reset pin falls, as the reset probes drive and sample them
  localparam int PROBE_EDGES = 9;
  longint probe_edge[PROBE_EDGES];
  bit probe_offer[PROBE_EDGES];
  logic [127:0] probe_record[PROBE_EDGES];
  bit probe_out_ready[PROBE_EDGES];
  bit probe_ready[PROBE_EDGES];
  bit probe_valid[PROBE_EDGES];

  // egress policy: 0 low, 1 high, 2 random, 3 ready on about 30% of quarter edges
  int out_mode = 1;
  bit change_capture = 0;

  // axi master
  typedef struct {
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int unsigned ticket;
  } axi_request_t;
  axi_request_t axi_queue[$];
  axi_request_t axi_current;
  bit axi_busy = 0;
  bit aw_done = 0;
  bit w_done = 0;
  bit aw_hs = 0;
  bit w_hs = 0;
  bit ar_hs = 0;
  bit b_hs = 0;
  bit r_hs = 0;
  logic [1:0] hs_resp = 0;
  logic [31:0] hs_data = 0;
  int unsigned axi_issued = 0;
  logic [31:0] axi_result_data[int unsigned];
  logic [1:0] axi_result_resp[int unsigned];
  bit axi_result_aborted[int unsigned];
  bit axi_stream = 0;
  bit axi_stream_stop = 0;
  bit axi_calibrating = 0;
  longint axi_ignore_until = 0;

  // stimulus state
  longint completion_cycle = 0;


  function automatic void take_scan_notes();
    while (model.scan_notes.size() > 0)
      fail($sformatf("stimulus: %s", model.scan_notes.pop_front()));
  endfunction

  function automatic void take_beat(logic [3:0] keep, logic [511:0] data, longint edge_cycle);
    logic [127:0] record;
    int unsigned handle;
    beats_taken++;
    last_take_cycle = edge_cycle;
    if (edge_cycle >= discard_first && edge_cycle <= discard_last) begin
      for (int k = 0; k < 4; k++)
        if (keep[k]) begin
          handle = data[128 * k + 32 +: 32];
          take_cycle[handle] = edge_cycle;
          discarded[handle] = 1;
        end
      return;
    end
    for (int k = 0; k < 4; k++) begin
      if (!keep[k])
        continue;
      record = data[128 * k +: 128];
      handle = record[63:32];
      take_cycle[handle] = edge_cycle;
      // The lane decides one record a cycle and its scanner steps one a cycle. With scanner_settled, a lane that left
      // at most one record at win_start to the scanner has stepped past it before its next record is decided.
      if (scanner_settled && record[127:124] < LANES && model.scan_lag(int'(record[127:124])) <= 1)
        model.observe_window(int'(record[127:124]), model.win_start[record[127:124]]);
      if (stimulus.deferred_mark.exists(handle))
        deferred.push_back(record);
      else
        void'(model.process(record));
      take_scan_notes();
      if (model.free_duplicate.exists(handle))
        alternative_status[handle] = ST_DUPLICATE;
    end
  endfunction

  function automatic void check_record(logic [127:0] record, longint launch, longint edge_cycle);
    int unsigned handle;
    logic [3:0] status;
    int tid;
    handle = record[63:32];
    status = record[67:64];
    tid = int'(record[127:124]);
    if (!stimulus.sent_record.exists(handle)) begin
      fail($sformatf("egress record with unknown handle %0d (tid %0d sn %0d status %h)", handle, tid, record[123:112], status));
      return;
    end
    if (discarded.exists(handle))
      fail($sformatf("record %0d (tid %0d sn %0d) leaves, its beat was taken after a reset pin fell and is discarded", handle,
        tid, record[123:112]));
    if (record[127:112] != stimulus.sent_record[handle][127:112] || record[63:0] != stimulus.sent_record[handle][63:0])
      fail($sformatf("record %0d leaves with tid %0d sn %0d desc %h, sent tid %0d sn %0d desc %h", handle, tid, record[123:112],
        record[63:0], stimulus.sent_record[handle][127:124], stimulus.sent_record[handle][123:112], stimulus.sent_record[handle][63:0]));
    if (record[111:68] != '0)
      fail($sformatf("record %0d leaves with nonzero bits 111:68 (%h)", handle, record[111:68]));
    if (!(status inside {ST_IN_ORDER, ST_MOVED, ST_TIMEOUT, RM_RELEASE_REPLAY, ST_BAR_DONE, ST_PASSED, ST_DUPLICATE, ST_OLD, ST_REPLAY,
                         ST_UNKNOWN_KEY}))
      fail($sformatf("record %0d leaves with undefined status %h", handle, status));
    if (seen_count.exists(handle)) begin
      seen_count[handle]++;
      fail($sformatf("record %0d (tid %0d sn %0d) leaves a second time", handle, tid, record[123:112]));
      return;
    end
    seen_count[handle] = 1;
    seen_unique++;
    seen_status[handle] = status;
    seen_cycle[handle] = launch;
    seen_index[handle] = seen_unique;
    if (alternative_status.exists(handle) && tid < LANES)
      allow_alternative(handle, tid, status);
    if (status inside {ST_IN_ORDER, ST_MOVED, ST_TIMEOUT, RM_RELEASE_REPLAY}) begin
      if (tid < LANES) begin
        seen_release[tid].push_back(handle);
        model.observe_release(tid, record[123:112], status);
      end
      else
        fail($sformatf("record %0d of tid %0d leaves with window status %h", handle, tid, status));
    end else begin
      seen_arrival.push_back(handle);
    end
    if (stimulus.latency_probe.exists(handle) && status == ST_IN_ORDER) begin
      latency_count++;
      if (launch - take_cycle[handle] > latency_worst)
        latency_worst = launch - take_cycle[handle];
    end
    if (rate_open && edge_cycle > rate_start)
      rate_records++;
    last_egress_cycle = edge_cycle;
  endfunction

  function automatic void capture_beat(longint edge_cycle);
    if (!(out_keep inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}))
      fail($sformatf("egress beat with keep %b is not packed from record 0", out_keep));
    for (int k = 0; k < 4; k++) begin
      if (out_keep[k])
        check_record(out_data[128 * k +: 128], out_launch, edge_cycle);
      else if (out_data[128 * k +: 128] != '0)
        fail($sformatf("absent egress record %0d is not zero", k));
    end
  endfunction

  // port engine, once a root cycle at the falling edge
  always @(negedge clk_root) begin
    logic [517:0] qtr_outputs;
    logic [40:0] axi_outputs;

    cyc++;

    // phase of the divided clocks from output changes
    qtr_outputs = {in_ready, out_valid, out_keep, out_data};
    if (monitor_on && qtr_outputs != qtr_outputs_last) begin
      if (cyc - qtr_last_change < 4)
        fail($sformatf("quarter-clock outputs changed %0d root cycles apart", cyc - qtr_last_change));
      if (qtr_known && ((cyc - qtr_ref) & 3) != 0 && cyc - align_cycle > 24)
        fail("quarter-clock output changed off the quarter edge");
      qtr_known = 1;
      qtr_ref = cyc;
      qtr_last_change = cyc;
      if (out_valid && (!out_valid_last || qtr_outputs[515:0] != qtr_outputs_last[515:0])) begin
        out_launch = cyc;
        if (change_capture)
          capture_beat(cyc + 4);
      end
    end
    qtr_outputs_last = qtr_outputs;
    out_valid_last = out_valid;

    axi_outputs = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp};
    if (monitor_on && axi_outputs != axi_outputs_last) begin
      if (cyc - half_last_change < 2)
        fail($sformatf("half-clock outputs changed %0d root cycles apart", cyc - half_last_change));
      if (half_seen && ((cyc - half_ref) & 1) != 0 && cyc - align_cycle > 24)
        fail("half-clock output changed off the half edge");
      half_seen = 1;
      half_known = 1;
      half_ref = cyc;
      half_last_change = cyc;
    end
    axi_outputs_last = axi_outputs;

    // ingress
    if (in_take_pending) begin
      in_take_pending = 0;
      in_valid = 0;
      in_keep = 0;
      in_data = '0;
    end
    if (qtr_edge(cyc + 1)) begin
      if (!in_valid && stimulus.in_queue.size() > 0 && !ingress_hold) begin
        in_valid = 1;
        in_keep = stimulus.in_queue[0].keep;
        in_data = stimulus.in_queue[0].data;
        void'(stimulus.in_queue.pop_front());
      end
      if (in_valid && in_ready) begin
        take_beat(in_keep, in_data, cyc + 1);
        in_take_pending = 1;
      end
    end

    // egress
    if (qtr_edge(cyc + 1) || out_mode < 2) begin
      case (out_mode)
        0: out_ready = 0;
        1: out_ready = 1;
        2: out_ready = $urandom_range(1, 0);
        default: out_ready = $urandom_range(9, 0) < 3;
      endcase
    end
    if (qtr_edge(cyc + 1) && out_valid && out_ready && !change_capture)
      capture_beat(cyc + 1);

    axi_engine();

    -> engine_done;
  end

  task automatic axi_engine();
    if (!axi_rst_n) begin
      if (axi_busy) begin
        axi_result_aborted[axi_current.ticket] = 1;
        axi_result_resp[axi_current.ticket] = 2'bxx;
        axi_result_data[axi_current.ticket] = 'x;
        axi_busy = 0;
      end
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_arvalid = 0;
      aw_hs = 0;
      w_hs = 0;
      ar_hs = 0;
      b_hs = 0;
      r_hs = 0;
      while (axi_queue.size() > 0) begin
        axi_result_aborted[axi_queue[0].ticket] = 1;
        axi_result_resp[axi_queue[0].ticket] = 2'bxx;
        void'(axi_queue.pop_front());
      end
      return;
    end

    // handshakes of the edge just passed
    if (aw_hs) begin
      axi_awvalid = 0;
      aw_done = 1;
      aw_hs = 0;
    end
    if (w_hs) begin
      axi_wvalid = 0;
      w_done = 1;
      w_hs = 0;
    end
    if (ar_hs) begin
      ar_hs = 0;
      if (!axi_stream || axi_stream_stop)
        axi_arvalid = 0;
      if (axi_stream && axi_stream_stop) begin
        axi_stream = 0;
        axi_stream_stop = 0;
        axi_ignore_until = cyc + 40;
      end
    end
    if (b_hs) begin
      b_hs = 0;
      axi_result_resp[axi_current.ticket] = hs_resp;
      axi_busy = 0;
    end
    if (r_hs) begin
      r_hs = 0;
      if (axi_busy && !axi_current.write) begin
        axi_result_resp[axi_current.ticket] = hs_resp;
        axi_result_data[axi_current.ticket] = hs_data;
        axi_busy = 0;
      end
    end

    // read stream that keeps the half-clock outputs moving
    if (axi_stream && !axi_busy && !axi_arvalid && !axi_stream_stop) begin
      axi_arvalid = 1;
      axi_araddr = REG_ID;
    end

    // next request
    if (!axi_busy && axi_queue.size() > 0 && (!axi_stream || axi_queue[0].write) && (half_known || axi_calibrating)) begin
      axi_current = axi_queue.pop_front();
      axi_busy = 1;
      if (axi_current.write) begin
        axi_awvalid = 1;
        axi_awaddr = axi_current.addr;
        axi_wvalid = 1;
        axi_wdata = axi_current.data;
        axi_wstrb = axi_current.strb;
        aw_done = 0;
        w_done = 0;
      end else begin
        axi_arvalid = 1;
        axi_araddr = axi_current.addr;
      end
    end

    // handshakes at the coming half edge
    if (half_edge(cyc + 1)) begin
      if (axi_awvalid && axi_awready)
        aw_hs = 1;
      if (axi_wvalid && axi_wready)
        w_hs = 1;
      if (axi_arvalid && axi_arready)
        ar_hs = 1;
      if (axi_bvalid && axi_bready) begin
        if (axi_busy && axi_current.write && aw_done && w_done) begin
          b_hs = 1;
          hs_resp = axi_bresp;
        end else begin
          fail("write response without a write in flight");
        end
      end
      if (axi_rvalid && axi_rready) begin
        if (axi_busy && !axi_current.write && !axi_arvalid) begin
          r_hs = 1;
          hs_resp = axi_rresp;
          hs_data = axi_rdata;
        end else if (!axi_stream && cyc > axi_ignore_until) begin
          fail("read response without a read in flight");
        end
      end
    end
  endtask

  task automatic step(int count = 1);
    repeat (count) @(engine_done);
  endtask

  task automatic axi_access(input bit write, input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output logic [31:0] read_data, output logic [1:0] resp, output bit aborted);
    axi_request_t request;
    longint start;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    request.ticket = axi_issued++;
    axi_queue.push_back(request);
    start = cyc;
    while (!axi_result_resp.exists(request.ticket)) begin
      step();
      if (cyc - start > 4000) begin
        fail($sformatf("axi access to %h does not complete", addr));
        break;
      end
    end
    aborted = axi_result_aborted.exists(request.ticket);
    resp = axi_result_resp.exists(request.ticket) ? axi_result_resp[request.ticket] : 2'bxx;
    read_data = axi_result_data.exists(request.ticket) ? axi_result_data[request.ticket] : '0;
    completion_cycle = cyc;
  endtask

  task automatic write_register(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    logic [1:0] resp;
    bit aborted;
    axi_access(1, addr, data, 4'hF, unused, resp, aborted);
    if (resp !== RESP_OKAY)
      fail($sformatf("write of %h to %h answered %b", data, addr, resp));
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit aborted;
    axi_access(0, addr, '0, 4'hF, data, resp, aborted);
    if (resp !== RESP_OKAY)
      fail($sformatf("read of %h answered %b", addr, resp));
  endtask

  task automatic expect_register(logic [15:0] addr, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF, string what = "");
    logic [31:0] data;
    read_register(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h %s reads %h, expected %h (mask %h)", addr, what, data, value, mask));
  endtask

  function automatic logic [15:0] lane_base(int tid);
    return 16'h1000 + 16'(tid) * 16'h100;
  endfunction

  // configuration, applied to the model once the lane has taken it
  task automatic set_agreement(int tid, bit enable, int size, int start, int ticks = 0);
    write_register(lane_base(tid) + LANE_TIMEOUT, ticks);
    write_register(lane_base(tid) + LANE_AGREEMENT, {4'b0, 12'(start), 4'b0, 11'(size), enable});
    step(40);
    model.agreement(tid, enable, size, 12'(start), ticks);
    take_scan_notes();
  endtask

  task automatic set_key(int tid, int slot, bit valid, int id, longint pn);
    logic [15:0] base;
    base = lane_base(tid) + 16'(slot * 16);
    write_register(base + LANE_KEY_PN_LOW, pn[31:0]);
    write_register(base + LANE_KEY_PN_HIGH, {16'b0, pn[47:32]});
    write_register(base + LANE_KEY_CONTROL, {29'b0, 2'(id), valid});
    step(40);
    model.key(tid, slot, valid, 2'(id), pn);
  endtask

  task automatic configure_lane(int tid, int size, int start, int id, longint pn, int ticks = 0);
    set_key(tid, 0, 1, id, pn);
    set_agreement(tid, 1, size, start, ticks);
    stimulus.sn_next[tid] = start;
    stimulus.lane_key[tid] = id;
    if (stimulus.pn_next[id] <= pn)
      stimulus.pn_next[id] = pn + 1;
  endtask

  task automatic check_lane_counters(int tid);
    logic [31:0] data;
    int unsigned expected;
    for (int index = 0; index < COUNTERS; index++) begin
      expected = model.read_counter(tid, index);
      read_register(lane_base(tid) + LANE_COUNTERS + 16'(4 * index), data);
      if (data !== expected)
        fail($sformatf("lane %0d counter %0d reads %0d, model %0d", tid, index, data, expected));
    end
  endtask

  task automatic check_all_counters();
    logic [31:0] data;
    int unsigned expected;
    for (int tid = 0; tid < LANES; tid++)
      for (int index = 0; index < COUNTERS; index++) begin
        expected = model.read_counter(tid, index);
        read_register(lane_base(tid) + LANE_COUNTERS + 16'(4 * index), data);
        if (data !== expected)
          fail($sformatf("lane %0d counter %0d reads %0d, model %0d", tid, index, data, expected));
      end
    expected = model.read_passed();
    read_register(REG_PASSED, data);
    if (data !== expected)
      fail($sformatf("PASSED reads %0d, model %0d", data, expected));
  endtask

  // a status that the test fixes from the interface document, checked against the egress and against the model
  function automatic void fix(logic [127:0] record, logic [3:0] status, string reason);
    fixed_status[record[63:32]] = status;
    fixed_reason[record[63:32]] = reason;
  endfunction

  // one counter read and cleared, against a value that the test fixes and against the model
  task automatic expect_counter(int tid, int index, int unsigned value, string what);
    logic [31:0] data;
    int unsigned modelled;
    modelled = model.read_counter(tid, index);
    read_register(lane_base(tid) + LANE_COUNTERS + 16'(4 * index), data);
    if (data !== value)
      fail($sformatf("%s: lane %0d counter %0d reads %0d, expected %0d", what, tid, index, data, value));
    if (modelled != value)
      fail($sformatf("%s: model has lane %0d counter %0d at %0d, expected %0d", what, tid, index, modelled, value));
  endtask

  // egress order of two records, checked at the end
  typedef struct {
    int unsigned first;
    int unsigned second;
    string what;
  } order_pair_t;
  order_pair_t fixed_order[$];

  function automatic void fix_order(logic [127:0] first, logic [127:0] second, string what);
    order_pair_t pair;
    pair.first = first[63:32];
    pair.second = second[63:32];
    pair.what = what;
    fixed_order.push_back(pair);
  endfunction

  task automatic check_window(int tid);
    logic [31:0] data;
    read_register(lane_base(tid) + LANE_WINDOW, data);
    model.observe_window(tid, data[11:0]);
    if (data[11:0] !== model.win_start[tid] || data[27:16] !== model.win_start[tid])
      fail($sformatf("lane %0d WINDOW reads win_start %0d rd_ptr %0d after drain, model win_start %0d", tid, data[11:0],
        data[27:16], model.win_start[tid]));
  endtask

  // scanner progress seen at the ports, for stimulus whose outcome needs it
  task automatic wait_window(int tid, int limit = 4000);
    logic [31:0] data;
    longint start;
    start = cyc;
    forever begin
      read_register(lane_base(tid) + LANE_WINDOW, data);
      model.observe_window(tid, data[11:0]);
      if (data[11:0] == model.win_start[tid])
        break;
      if (cyc - start > limit) begin
        fail($sformatf("lane %0d win_start stays at %0d, model %0d", tid, data[11:0], model.win_start[tid]));
        break;
      end
      step(16);
    end
  endtask

  // records

  task automatic wait_sent(int limit = 20000);
    longint start;
    stimulus.flush_beat();
    start = cyc;
    while (stimulus.in_queue.size() > 0 || in_valid) begin
      step();
      if (cyc - start > limit) begin
        fail($sformatf("ingress does not take %0d queued beats", stimulus.in_queue.size() + 1));
        stimulus.in_queue.delete();
        break;
      end
    end
  endtask

  // every decided record out, then a quiet egress
  task automatic drain(int limit = 8000);
    longint start;
    wait_sent(limit);
    start = cyc;
    while (seen_unique + lost_allowance < model.decided || cyc - last_egress_cycle < 48) begin
      step();
      if (cyc - start > limit) begin
        fail($sformatf("drain: %0d decided records have not left", model.decided - seen_unique - lost_allowance));
        report_missing();
        break;
      end
    end
  endtask

  function automatic void report_missing();
    int shown;
    shown = 0;
    foreach (model.status_of[handle])
      if (!seen_count.exists(handle) && !lost_allowed.exists(handle) && shown < 8) begin
        shown++;
        $display("  missing record %0d: tid %0d sn %0d taken at cycle %0d, model status %h", handle,
          stimulus.sent_record[handle][127:124], stimulus.sent_record[handle][123:112], take_cycle[handle],
          model.status_of[handle]);
      end
  endfunction

  // relaxed drain for runs that may lose records by reset
  task automatic settle_egress(int quiet = 200, int limit = 20000);
    longint start;
    start = cyc;
    while (cyc - last_egress_cycle < quiet && cyc - start < limit)
      step();
  endtask

  // deferred records are decided by the model once the lane's outcome is seen
  task automatic resolve_deferred(int tid, bit expire_on_old);
    logic [127:0] record;
    int unsigned handle;
    logic [3:0] expected;
    while (deferred.size() > 0) begin
      record = deferred.pop_front();
      handle = record[63:32];
      stimulus.deferred_mark.delete(handle);
      if (expire_on_old && seen_status.exists(handle) && seen_status[handle] == ST_OLD)
        model.expire(tid);
      expected = model.process(record);
      take_scan_notes();
      if (alternative_status.exists(handle) && seen_status.exists(handle) && seen_status[handle] == alternative_status[handle]
          && expected != ST_HELD && expected != alternative_status[handle]) begin
        model.status_of[handle] = alternative_status[handle];
        if (expected == ST_OLD && alternative_status[handle] == ST_DUPLICATE) begin
          model.counter[tid][CNT_OLD]--;
          model.counter[tid][CNT_DUPLICATE]++;
        end
      end
    end
  endtask

  // records that may be lost by a reset: everything decided that has not left
  function automatic void relax_in_flight();
    foreach (stimulus.sent_record[handle])
      if (take_cycle.exists(handle) && !seen_count.exists(handle)) begin
        stimulus.relaxed[handle] = 1;
        if (model.status_of.exists(handle) && !lost_allowed.exists(handle)) begin
          lost_allowed[handle] = 1;
          lost_allowance++;
        end
      end
  endfunction

  function automatic int unseen_count();
    int count;
    count = 0;
    foreach (model.status_of[handle])
      if (!seen_count.exists(handle))
        count++;
    return count;
  endfunction

  task automatic final_check();
    int unsigned expected_order[$];
    int missing;
    missing = 0;
    foreach (stimulus.sent_record[handle]) begin
      if (stimulus.deferred_mark.exists(handle))
        continue;
      if (!model.status_of.exists(handle)) begin
        if (seen_count.exists(handle))
          fail($sformatf("record %0d (tid %0d sn %0d) left with status %h while the model holds it", handle,
            stimulus.sent_record[handle][127:124], stimulus.sent_record[handle][123:112], seen_status[handle]));
        continue;
      end
      if (!seen_count.exists(handle)) begin
        if (!stimulus.relaxed.exists(handle) || !stimulus.relaxed[handle]) begin
          missing++;
          if (missing <= 10)
            fail($sformatf("record %0d (tid %0d sn %0d, taken at cycle %0d) never left, model status %h", handle,
              stimulus.sent_record[handle][127:124], stimulus.sent_record[handle][123:112], take_cycle.exists(handle) ? take_cycle[handle] : -1,
              model.status_of[handle]));
        end
        continue;
      end
      if (seen_status[handle] != model.status_of[handle])
        fail($sformatf("record %0d (tid %0d sn %0d) left with status %h, model %h", handle, stimulus.sent_record[handle][127:124],
          stimulus.sent_record[handle][123:112], seen_status[handle], model.status_of[handle]));
    end
    if (missing > 10)
      fail($sformatf("%0d records never left in all", missing));

    // statuses and orders that the test fixes itself
    foreach (fixed_status[handle]) begin
      if (!seen_count.exists(handle))
        fail($sformatf("%s: record %0d never left, status %h due", fixed_reason[handle], handle, fixed_status[handle]));
      else if (seen_status[handle] != fixed_status[handle])
        fail($sformatf("%s: record %0d (tid %0d sn %0d) left with status %h, %h due", fixed_reason[handle], handle,
          stimulus.sent_record[handle][127:124], stimulus.sent_record[handle][123:112], seen_status[handle], fixed_status[handle]));
      if (model.status_of.exists(handle) && model.status_of[handle] != fixed_status[handle])
        fail($sformatf("%s: the model gives record %0d status %h, %h due", fixed_reason[handle], handle,
          model.status_of[handle], fixed_status[handle]));
    end
    foreach (fixed_order[index])
      if (!seen_index.exists(fixed_order[index].first) || !seen_index.exists(fixed_order[index].second) ||
          seen_index[fixed_order[index].first] > seen_index[fixed_order[index].second])
        fail($sformatf("%s: record %0d does not leave before record %0d", fixed_order[index].what, fixed_order[index].first,
          fixed_order[index].second));

    // release order of each tid
    for (int tid = 0; tid < LANES; tid++) begin
      expected_order.delete();
      foreach (model.release_order[tid][index])
        if (seen_count.exists(model.release_order[tid][index]) &&
            seen_status[model.release_order[tid][index]] inside {ST_IN_ORDER, ST_MOVED, ST_TIMEOUT, RM_RELEASE_REPLAY})
          expected_order.push_back(model.release_order[tid][index]);
      compare_order($sformatf("tid %0d releases", tid), expected_order, seen_release[tid]);
    end

    // drops, BAR_DONE and PASSED in arrival order
    expected_order.delete();
    foreach (model.arrival_order[index])
      if (seen_count.exists(model.arrival_order[index]) &&
          !(seen_status[model.arrival_order[index]] inside {ST_IN_ORDER, ST_MOVED, ST_TIMEOUT, RM_RELEASE_REPLAY}))
        expected_order.push_back(model.arrival_order[index]);
    compare_order("drops, BAR_DONE and PASSED", expected_order, seen_arrival);
  endtask

  function automatic void compare_order(string what, int unsigned expected[$], int unsigned actual[$]);
    int filtered[$];
    foreach (actual[index])
      if (model.status_of.exists(actual[index]))
        filtered.push_back(actual[index]);
    for (int index = 0; index < expected.size() && index < filtered.size(); index++)
      if (expected[index] != filtered[index]) begin
        fail($sformatf("%s out of order at position %0d: record %0d (sn %0d) left where record %0d (sn %0d) was due", what,
          index, filtered[index], stimulus.sent_record[filtered[index]][123:112], expected[index], stimulus.sent_record[expected[index]][123:112]));
        return;
      end
    if (expected.size() != filtered.size())
      fail($sformatf("%s: %0d records left, %0d expected", what, filtered.size(), expected.size()));
  endfunction

  // Activity window for power analysis. With +activity=FILE a run raises
  // activity_on over one window and ends there, before its checks. The bench
  // writes no file: the activity wrapper (tb/rro_activity_tb.sv), built only
  // for the power check, dumps the design while activity_on is high.
  string activity_file = "";
  bit activity_on = 0;
  real activity_start_ns = 0;
  longint activity_start_cycle = 0;

  task automatic activity_open();
    if (!$value$plusargs("activity=%s", activity_file))
      return;
    activity_on = 1;
    activity_start_ns = $realtime;
    activity_start_cycle = cyc;
  endtask

  task automatic activity_close();
    if (activity_file == "")
      return;
    $display("ACTIVITY %s window %0.3f ns to %0.3f ns, %0d root cycles, period %0.3f ns", test_name,
      activity_start_ns, $realtime, cyc - activity_start_cycle, period_ns);
    $finish;
  endtask

  task automatic finish_run();
    $display("run %s: %0d root cycles, %0d records made, %0d decided, %0d left the egress", test_name, cyc,
      stimulus.next_handle - 1, model.decided, seen_unique);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // watchdog
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    wait (cyc > 0);
    while (cyc < watchdog_cycles)
      step();
    fail($sformatf("watchdog: run %s did not finish in %0d root cycles", test_name, watchdog_cycles));
    finish_run();
  end

  // bring-up from power-on
  task automatic bring_up();
    longint start;
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;

    for (int tid = 0; tid < 16; tid++) begin
      stimulus.sn_next[tid] = 0;
      stimulus.lane_key[tid] = tid % 4;
    end
    for (int id = 0; id < 4; id++)
      stimulus.pn_next[id] = 1000;

    step(4);
    div_align = 1;
    step(1);
    div_align = 0;
    align_cycle = cyc;
    step(40);
    qtr_outputs_last = {in_ready, out_valid, out_keep, out_data};
    axi_outputs_last = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp};
    monitor_on = 1;
    core_rst_n = 1;
    axi_rst_n = 1;
    io_rst_n = 1;

    start = cyc;
    while (!qtr_known && cyc - start < 200)
      step();
    if (!qtr_known)
      fail("in_ready never rises after reset");
    while (!half_known && cyc - start < 40)
      step();

    // a read of ID shows the half-clock phase when no output moved by itself
    axi_calibrating = !half_known;
    axi_access(0, REG_ID, '0, 4'hF, data, resp, aborted);
    axi_calibrating = 0;
    if (data !== 32'h5252_4F01 || resp !== RESP_OKAY)
      fail($sformatf("ID reads %h with response %b", data, resp));
  endtask

  task automatic start_lanes(int size = 64, int ticks = 0, int first = 0, int last = LANES - 1);
    for (int tid = first; tid <= last; tid++)
      configure_lane(tid, size, 16 * tid + 3, stimulus.lane_key[tid], 999, ticks);
  endtask

  task automatic wait_clock_stopped(int limit = 2000);
    logic [31:0] data;
    longint start;
    start = cyc;
    data = 0;
    while (cyc - start < limit) begin
      read_register(REG_STATUS, data);
      if (data[0])
        break;
      step(24);
    end
    if (!data[0])
      fail("core clock does not stop when idle");
  endtask

  function automatic void allow_alternative(int unsigned handle, int tid, logic [3:0] status);
    if (seen_status.exists(handle) && seen_status[handle] == status && model.status_of.exists(handle)
        && model.status_of[handle] == ST_OLD && status == ST_DUPLICATE) begin
      model.status_of[handle] = ST_DUPLICATE;
      model.counter[tid][CNT_OLD]--;
      model.counter[tid][CNT_DUPLICATE]++;
    end
  endfunction

  // out-of-order mix for one tid: a swap, a duplicate of the held one, a replay, an old copy
  function automatic void mix_swap(int tid, bit extras);
    logic [127:0] first;
    logic [127:0] second;
    first = stimulus.next_record(tid);
    second = stimulus.next_record(tid);
    stimulus.put(second);
    if (extras)
      stimulus.put(stimulus.copy_record(second));
    stimulus.put(first);
    if (extras) begin
      stimulus.put(stimulus.make_record(tid, int'(stimulus.sn_next[tid] + 3), longint'(first[111:64]), stimulus.lane_key[tid]));
      stimulus.put(stimulus.copy_record(first, int'(first[123:112]) - 300));
      stimulus.put(stimulus.make_record(tid, int'(stimulus.sn_next[tid]), stimulus.pn_next[stimulus.lane_key[tid]], (stimulus.lane_key[tid] + 2) % 4));
    end
  endfunction

  // workload
  task automatic run_workload();
    int records;
    int segment;
    int tid;
    void'($value$plusargs("records=%d", records));
    if (records == 0)
      records = 4096;
    start_lanes(128);
    out_mode = 1;

    segment = 0;
    while (stimulus.next_handle < records) begin
      case (segment % 4)
        0: begin
          for (int round = 0; round < 8; round++)
            for (int lane = 0; lane < LANES; lane++)
              stimulus.put(stimulus.next_record(lane));
        end
        1: begin
          for (int lane = 0; lane < LANES; lane++)
            for (int count = 0; count < 12; count++)
              stimulus.put(stimulus.next_record((lane + segment) % LANES));
        end
        2: begin
          for (int count = 0; count < 64; count++) begin
            tid = $urandom_range(15, 0);
            if (tid >= LANES)
              stimulus.put(stimulus.make_record(tid, $urandom_range(4095, 0), 48'($urandom), $urandom_range(3, 0)));
            else if (count % 16 == 5)
              mix_swap(tid, 1);
            else if (count % 8 == 3)
              mix_swap(tid, 0);
            else
              stimulus.put(stimulus.next_record(tid));
          end
        end
        default: begin
          for (int count = 0; count < 64; count++) begin
            tid = count % 10;
            if (tid >= LANES)
              stimulus.put(stimulus.make_record(8 + $urandom_range(7, 0), $urandom_range(4095, 0), 48'($urandom), 0));
            else
              stimulus.put(stimulus.next_record(tid));
          end
        end
      endcase
      segment++;
    end
    stimulus.flush_beat();

    // steady window from the 64th beat to the last
    fork
      begin
        while (beats_taken < 64)
          step();
        rate_start = last_take_cycle;
        rate_records = 0;
        rate_open = 1;
        activity_open();
        wait_sent();
        rate_end = last_take_cycle;
        rate_open = 0;
        activity_close();
      end
    join
    drain();
    final_check();
    check_all_counters();
    if (rate_end > rate_start)
      $display("FIGURE records_per_cycle %0.3f", real'(rate_records) / real'(rate_end - rate_start));
    else
      fail("no steady window for records_per_cycle");
  endtask

  // back-to-back records of one tid are taken at one a core cycle
  task automatic single_tid_rate(int tid, bit forged = 0);
    int unsigned first_beat;
    longint burst_start;
    real rate;
    int id;
    longint pn;
    stimulus.flush_beat();
    first_beat = beats_taken + 1;
    id = stimulus.lane_key[tid];
    // forged: odd records carry an unused PN just below the PN released before them, so each leaves as RELEASE_REPLAY
    pn = stimulus.pn_next[id] + 10;
    for (int count = 0; count < 256; count++)
      if (forged)
        stimulus.put(stimulus.make_record(tid, int'(stimulus.sn_next[tid]++), count % 2 == 1 ? pn + count - 2 : pn + count, id));
      else
        stimulus.put(stimulus.next_record(tid));
    if (forged)
      stimulus.pn_next[id] = pn + 266;
    while (beats_taken < first_beat)
      step();
    burst_start = last_take_cycle;
    wait_sent();
    rate = real'(4 * (beats_taken - first_beat)) / real'(last_take_cycle - burst_start);
    $display("tid %0d alone: %0.3f records a core cycle", tid, rate);
    if (rate < 0.99)
      fail($sformatf("tid %0d alone is taken at %0.3f records a cycle, one a cycle due", tid, rate));
    drain();
  endtask

  // latency from idle and in traffic
  task automatic run_latency();
    start_lanes(64);
    write_register(REG_CONTROL, 1);

    for (int iteration = 0; iteration < 8; iteration++) begin
      wait_clock_stopped();
      stimulus.probe_new = 1;
      for (int count = 0; count <= iteration % 4; count++)
        stimulus.put(stimulus.next_record((iteration + count) % LANES));
      stimulus.flush_beat();
      stimulus.probe_new = 0;
      drain();
    end

    stimulus.probe_new = 1;
    for (int count = 0; count < 1024; count++)
      stimulus.put(stimulus.next_record(count % LANES));
    stimulus.probe_new = 0;
    drain();

    single_tid_rate(0);
    // the same with the check at release failing on every other record of the burst's tid
    single_tid_rate(1, 1);
    final_check();
    if (latency_count == 0)
      fail("no in-order record was timed");
    if (latency_worst > 24)
      fail($sformatf("in-order latency %0d core cycles, at most 24 due", latency_worst));
    $display("FIGURE latency_cycles %0d", latency_worst);
  endtask

  // descriptor slots: moves of 512 to 2,047, skipped slots, long stalls
  task automatic run_slots();
    logic [127:0] lost;
    logic [127:0] ahead;
    int base;
    localparam int D = RM_DEPTH;
    configure_lane(0, D, 0, 0, 999);
    configure_lane(1, D, 0, 1, 999);
    configure_lane(2, D, 0, 2, 999);
    configure_lane(3, 64, 0, 3, 999);
    out_mode = 1;

    // SN 0 lost, 1 to 511 held, SN 512 moves the window at once
    lost = stimulus.next_record(0);
    for (int count = 1; count < D; count++)
      stimulus.put(stimulus.next_record(0));
    wait_sent();
    step(100);
    stimulus.put(stimulus.next_record(0));
    drain();

    // SN 513 lost, 514 to 1023 held, SN 1026 moves by d 513 onto the slot of 514
    void'(stimulus.next_record(0));
    for (int count = D + 2; count < 2 * D; count++)
      stimulus.put(stimulus.next_record(0));
    wait_sent();
    step(100);
    stimulus.sn_next[0] = 2 * D + 2;
    stimulus.put(stimulus.next_record(0));
    wait_sent();

    // wait for the scanner's climb from 515 to 1024, one record a cycle, because 1027 on would move the window again
    wait_window(0);
    for (int count = 2 * D + 3; count < 2 * D + 52; count++)
      stimulus.put(stimulus.next_record(0));
    wait_sent();
    step(100);

    // d 2047 from win_start 1024, then a BAR past it
    wait_window(0);
    stimulus.put(stimulus.make_record(0, 2 * D + 2047, stimulus.pn_next[0]++, 0));
    wait_sent();
    step(50);
    stimulus.put(stimulus.make_record(0, 0, stimulus.pn_next[0]++, 0, 1));
    stimulus.sn_next[0] = 0;
    for (int count = 0; count < 16; count++)
      stimulus.put(stimulus.next_record(0));
    drain();

    // moves of d 512 to 2,047 onto held records and holes, each d in turn across the range
    for (int step_d = 0; step_d < 6; step_d++) begin
      int d;
      d = D + step_d * 307;
      base = int'(stimulus.sn_next[0]);
      void'(stimulus.next_record(0));
      for (int count = 1; count < 40; count++)
        stimulus.put(stimulus.next_record(0));
      wait_sent();
      step(60);
      stimulus.put(stimulus.make_record(0, base + d, stimulus.pn_next[0]++, 0));
      stimulus.sn_next[0] = base + d + 1;
      wait_sent();
      wait_window(0);
      for (int count = 0; count < 4; count++)
        stimulus.put(stimulus.next_record(0));
      wait_sent();
      wait_window(0);
      stimulus.put(stimulus.make_record(0, int'(stimulus.sn_next[0]), stimulus.pn_next[0]++, 0, 1));
      drain();
      wait_window(0);
    end

    // a record back to back into a slot that a move skips, at several gaps
    for (int gap = 0; gap < 4; gap++) begin
      base = int'(stimulus.sn_next[1]);
      lost = stimulus.next_record(1);
      for (int count = 1; count <= 10; count++)
        stimulus.put(stimulus.next_record(1));
      wait_sent();
      step(40);
      stimulus.put(stimulus.make_record(1, base + D + 6, stimulus.pn_next[1]++, 1));
      for (int count = 0; count < gap; count++)
        stimulus.put(stimulus.next_record(3));
      stimulus.put(stimulus.make_record(1, base + D + 1, stimulus.pn_next[1]++, 1));
      stimulus.flush_beat();
      wait_sent();
      step(60);
      stimulus.put(stimulus.make_record(1, base + D + 7, stimulus.pn_next[1]++, 1, 1));
      stimulus.sn_next[1] = base + D + 7;
      for (int count = 0; count < 4; count++)
        stimulus.put(stimulus.next_record(1));
      drain();
    end

    // long egress stall with a full window, then SN + 512 after it
    out_mode = 0;
    base = int'(stimulus.sn_next[2]);
    for (int count = 0; count < D + 76; count++) begin
      stimulus.put(stimulus.next_record(2));
      if (count % 8 == 0)
        stimulus.put(stimulus.next_record(3));
    end
    stimulus.flush_beat();
    step(3000);
    out_mode = 1;
    drain();

    // lane 0 waits for reads while tid 1 traffic goes on, egress backpressure at random
    base = int'(stimulus.sn_next[0]);
    lost = stimulus.next_record(0);
    for (int count = 1; count < D; count++)
      stimulus.put(stimulus.next_record(0));
    wait_sent();
    step(50);

    // egress held back while the scanner climbs, so each later record of lane 0 meets an unread slot
    out_mode = 0;
    stimulus.put(stimulus.next_record(0));
    wait_sent();
    wait_window(0);
    out_mode = 2;
    for (int count = 0; count < 150; count++) begin
      stimulus.put(stimulus.next_record(0));
      stimulus.put(stimulus.next_record(1));
    end
    wait_sent();
    out_mode = 1;
    drain();

    dispatcher_wait_case();

    // Eight tids on a diagonal, so that each round writes and then reads a single bank. The bank also depends on
    // SN[8:5], so each tid steps to its next SN on the round's bank, up to 8 on at a group of 32, with a win_size of
    // 1 that releases every record as it arrives.
    for (int tid = 0; tid < LANES; tid++)
      restart_lane(tid, 1, int'(stimulus.sn_next[tid] % 4096), stimulus.lane_key[tid],
        stimulus.pn_next[stimulus.lane_key[tid]]);
    scanner_settled = 1;
    for (int round = 0; round < 96; round++)
      for (int tid = 0; tid < LANES; tid++) begin
        while (store_bank(tid, int'(stimulus.sn_next[tid])) != round % 8)
          stimulus.sn_next[tid]++;
        stimulus.put(stimulus.next_record(tid));
      end
    drain();
    scanner_settled = 0;

    unread_slot_case(2);
    walk_past_waiting_write(2);

    move_past_waiting_write(0, 0);
    move_past_waiting_write(0, 1);
    move_past_waiting_write(3, 0);

    final_check();
    check_all_counters();
    for (int tid = 0; tid < LANES; tid++)
      check_window(tid);
  endtask

  // A released record of SN S waits behind a stalled egress, and a BAR brings S + 512 into the window. The record of
  // S + 512 must wait for the read of S and leave after it with its own descriptor, and a copy of it sent meanwhile
  // is a duplicate. Then, with the egress ready, S + 512 follows S at each distance up to 11 records, so that it also
  // meets the cycle in which the walk has passed S and the slot's bit is still set.
  task automatic unread_slot_case(int tid);
    logic [127:0] records[$];
    logic [127:0] unread;
    logic [127:0] later;
    logic [127:0] copy;
    logic [31:0] window;
    int start;
    int read_pointer;
    int id;
    id = stimulus.lane_key[tid];
    start = int'(stimulus.sn_next[tid] % 4096);
    restart_lane(tid, 64, start, id, stimulus.pn_next[id]);

    // in-order records behind a stalled egress
    out_mode = 0;
    for (int sn = start; sn < start + 40; sn++) begin
      records.push_back(stimulus.make_record(tid, sn, stimulus.pn_next[id]++, id));
      stimulus.put(records[$]);
    end
    wait_sent();
    step(40);
    read_register(lane_base(tid) + LANE_WINDOW, window);
    read_pointer = int'(window[27:16]);
    if (int'(window[11:0]) != (start + 40) % 4096 || 12'(read_pointer - start) >= 12'd40)
      fail($sformatf("unread slot: WINDOW reads win_start %0d rd_ptr %0d after 40 records from SN %0d", window[11:0],
        read_pointer, start));
    unread = records[(read_pointer - start + 4096) % 4096 % 40];

    // S + 512 inside the window while S is unread
    stimulus.put(stimulus.make_record(tid, read_pointer + 500, stimulus.pn_next[id]++, id, 1));
    later = stimulus.make_record(tid, read_pointer + RM_DEPTH, stimulus.pn_next[id]++, id);
    fix(later, ST_MOVED, "unread slot: record of S + 512");
    fix_order(unread, later, "unread slot: S before S + 512");
    stimulus.put(later);
    wait_sent();
    step(20);
    copy = stimulus.copy_record(later);
    fix(copy, ST_DUPLICATE, "unread slot: copy of S + 512 while it waits");
    stimulus.put(copy);
    wait_sent();
    step(20);
    stimulus.put(stimulus.make_record(tid, read_pointer + RM_DEPTH + 1, stimulus.pn_next[id]++, id, 1));
    stimulus.flush_beat();
    step(100);
    out_mode = 3;
    drain();
    out_mode = 1;

    // S + 512 just behind S
    start = (read_pointer + RM_DEPTH + 1) % 4096;
    restart_lane(tid, RM_DEPTH, start, id, stimulus.pn_next[id]);
    for (int gap = 0; gap < 12; gap++) begin
      unread = stimulus.make_record(tid, start, stimulus.pn_next[id]++, id);
      stimulus.put(unread);
      for (int count = 0; count < gap; count++)
        stimulus.put(stimulus.next_record((tid + 1 + count % 7) % LANES));
      later = stimulus.make_record(tid, start + RM_DEPTH, stimulus.pn_next[id]++, id);
      fix(later, ST_MOVED, $sformatf("unread slot: record of S + 512 %0d records after S", gap));
      fix_order(unread, later, "unread slot: S before S + 512");
      stimulus.put(later);
      stimulus.flush_beat();
      wait_sent();
      step(20);
      copy = stimulus.copy_record(later);
      fix(copy, ST_DUPLICATE, "unread slot: copy of S + 512");
      stimulus.put(copy);
      start = (start + RM_DEPTH + 1) % 4096;
      stimulus.put(stimulus.make_record(tid, start, stimulus.pn_next[id]++, id, 1));
      drain();
    end
    stimulus.sn_next[tid] = start;
  endtask

  // Only the record of S stays unread behind a stalled egress, so the walk is free and reaches win_start. S + 512
  // waits for the read of S, and a BAR past it must wait for that write, because the walk would otherwise pass
  // S + 512 while its bit is still clear. Then records lie a window or more past walk_ptr with a win_size of 1, and
  // the record right behind each one moves the window past it while its write waits for the walk.
  task automatic walk_past_waiting_write(int tid);
    logic [127:0] unread;
    logic [127:0] later;
    logic [127:0] above[2];
    logic [127:0] after;
    logic [127:0] record;
    logic [31:0] window;
    int start;
    int sn;
    int id;
    id = stimulus.lane_key[tid];
    start = int'(stimulus.sn_next[tid] % 4096);
    restart_lane(tid, 64, start, id, stimulus.pn_next[id]);

    // in-order records behind a stalled egress until one stays unread
    out_mode = 0;
    sn = start;
    do begin
      unread = stimulus.make_record(tid, sn, stimulus.pn_next[id]++, id);
      stimulus.put(unread);
      wait_sent();
      step(40);
      read_register(lane_base(tid) + LANE_WINDOW, window);
      sn++;
    end while (int'(window[27:16]) == sn % 4096 && sn < start + 40);
    sn--;
    if (int'(window[27:16]) != sn % 4096 || int'(window[11:0]) != (sn + 1) % 4096)
      fail($sformatf("walk past a waiting write: WINDOW reads win_start %0d rd_ptr %0d after SN %0d", window[11:0],
        window[27:16], sn));

    // S + 512 waits for the read of S, two held records above it, then a BAR past them
    later = stimulus.make_record(tid, sn + RM_DEPTH, stimulus.pn_next[id]++, id);
    fix(later, ST_MOVED, "walk past a waiting write: record of S + 512");
    fix_order(unread, later, "walk past a waiting write: S before S + 512");
    stimulus.put(later);
    for (int index = 0; index < 2; index++) begin
      above[index] = stimulus.make_record(tid, sn + RM_DEPTH + 2 + 2 * index, stimulus.pn_next[id]++, id);
      fix(above[index], ST_MOVED, "walk past a waiting write: held record above S + 512");
      fix_order(later, above[index], "walk past a waiting write: S + 512 before the records above it");
      stimulus.put(above[index]);
    end
    stimulus.put(stimulus.make_record(tid, sn + RM_DEPTH + 88, stimulus.pn_next[id]++, id, 1));
    after = stimulus.make_record(tid, sn + RM_DEPTH + 88, stimulus.pn_next[id]++, id);
    fix(after, ST_IN_ORDER, "walk past a waiting write: record at the BAR's win_start");
    fix_order(above[1], after, "walk past a waiting write: held records before the BAR's win_start");
    stimulus.put(after);
    wait_sent();
    step(40);
    read_register(lane_base(tid) + LANE_WINDOW, window);
    if (int'(window[11:0]) != (sn + RM_DEPTH + 4 - 63) % 4096)
      fail($sformatf("walk past a waiting write: win_start %0d while S + 512 waits, expected %0d", window[11:0],
        (sn + RM_DEPTH + 4 - 63) % 4096));
    out_mode = 1;
    drain();

    // a window or more past walk_ptr, then a move right behind
    start = (sn + RM_DEPTH + 89) % 4096;
    restart_lane(tid, 1, start, id, stimulus.pn_next[id]);
    scanner_settled = 1;
    for (int gap = RM_DEPTH + 1; gap <= RM_DEPTH + 64; gap += 3) begin
      start = (start + gap) % 4096;
      record = stimulus.make_record(tid, start, stimulus.pn_next[id]++, id);
      fix(record, ST_IN_ORDER, $sformatf("walk past a waiting write: record %0d past the last one", gap));
      stimulus.put(record);
      start = (start + 40) % 4096;
      after = stimulus.make_record(tid, start, stimulus.pn_next[id]++, id);
      fix_order(record, after, "walk past a waiting write: far record before the move behind it");
      stimulus.put(after);
      stimulus.flush_beat();
      drain();
    end
    scanner_settled = 0;
    stimulus.sn_next[tid] = start + 1;
  endtask

  // store bank of a tid's SN
  function automatic int store_bank(int tid, int sn);
    logic [8:0] slot;
    int spread;
    slot = 9'(sn);
    spread = (int'(slot[3:0]) + 3 * slot[5] + 4 * slot[6] + 10 * slot[7] + 10 * slot[8]) % 16;
    return (spread % 8 + tid) % 8;
  endfunction

  // Decisions of seven lanes wait at the dispatcher, which grants one a cycle, while tid 4 sends records in order.
  // Each of the seven holds every other SN of a full window, and each of its records moves the window onto a slot
  // whose record the move releases, so that its write waits for that read and reaches the dispatcher late. Tid 4's
  // records then meet those late writes: each is released as it arrives, its write waits its turn, and the walk
  // must not read the slot before the write.
  task automatic dispatcher_wait_case();
    int start[LANES];
    int sn[LANES];
    int id;
    logic [127:0] record;
    for (int tid = 0; tid < LANES; tid++) begin
      id = stimulus.lane_key[tid];
      start[tid] = int'(stimulus.sn_next[tid] % 4096);
      restart_lane(tid, RM_DEPTH, start[tid], id, stimulus.pn_next[id]);
      sn[tid] = start[tid] + RM_DEPTH + 1;
    end
    for (int tid = 0; tid < LANES; tid++) begin
      if (tid == 4)
        continue;
      id = stimulus.lane_key[tid];
      for (int offset = 1; offset < RM_DEPTH; offset += 2) begin
        record = stimulus.make_record(tid, start[tid] + offset, stimulus.pn_next[id]++, id);
        fix(record, ST_MOVED, "dispatcher wait: record filling the window");
        stimulus.put(record);
      end
    end
    stimulus.flush_beat();
    drain();
    for (int burst = 0; burst < 4; burst++) begin
      for (int round = 0; round < 4; round++)
        for (int tid = 0; tid < LANES; tid++) begin
          if (tid == 4)
            continue;
          id = stimulus.lane_key[tid];
          record = stimulus.make_record(tid, sn[tid], stimulus.pn_next[id]++, id);
          fix(record, ST_MOVED, "dispatcher wait: record moving a full window");
          stimulus.put(record);
          sn[tid] += 2;
        end
      for (int count = 0; count < 12; count++) begin
        record = stimulus.next_record(4);
        fix(record, ST_IN_ORDER, "dispatcher wait: record of tid 4 in order");
        stimulus.put(record);
      end
    end
    stimulus.flush_beat();
    wait_sent();
    // a BAR past the last record releases what each window still holds
    for (int tid = 0; tid < LANES; tid++) begin
      if (tid == 4)
        continue;
      id = stimulus.lane_key[tid];
      stimulus.put(stimulus.make_record(tid, sn[tid] - 1, stimulus.pn_next[id]++, id, 1));
      stimulus.sn_next[tid] = (sn[tid] - 1) % 4096;
    end
    stimulus.flush_beat();
    drain();
  endtask

  // A record 532 past rd_ptr moves the window and its write waits for its slot's read. A record or a BAR 2,047 ahead
  // of the new win_start then moves the window again, which must wait until that write is done, since its target lies
  // more than 2,048 SNs past the bound of the waiting write. The waiting record leaves as MOVED with its own SN.
  task automatic move_past_waiting_write(int tid, bit bar);
    logic [31:0] window;
    logic [127:0] waiting;
    logic [127:0] mover;
    int start;
    int read_pointer;
    int id;
    id = stimulus.lane_key[tid];
    start = int'(stimulus.sn_next[tid] % 4096);
    restart_lane(tid, 8, start, id, stimulus.pn_next[id]);
    set_key(tid, 1, 1, (id + 2) % 4, stimulus.pn_next[(id + 2) % 4]);

    // in-order records behind a stalled egress
    out_mode = 0;
    for (int sn = start; sn < start + 40; sn++)
      stimulus.put(stimulus.make_record(tid, sn, stimulus.pn_next[id]++, id));
    wait_sent();
    step(40);
    read_register(lane_base(tid) + LANE_WINDOW, window);
    read_pointer = int'(window[27:16]);
    if (int'(window[11:0]) != (start + 40) % 4096 || 12'(start + 40 - read_pointer) >= 12'(RM_DEPTH - 32))
      fail($sformatf("move past a waiting write: WINDOW reads win_start %0d rd_ptr %0d after 40 records from SN %0d",
        window[11:0], read_pointer, start));

    waiting = stimulus.make_record(tid, read_pointer + RM_DEPTH + 20, stimulus.pn_next[id]++, id);
    fix(waiting, ST_MOVED, "move past a waiting write: record whose write waits");
    stimulus.put(waiting);
    wait_sent();
    step(20);
    mover = stimulus.make_record(tid, read_pointer + RM_DEPTH + 2060, stimulus.pn_next[id]++, id, bar);
    if (!bar) begin
      fix(mover, ST_MOVED, "move past a waiting write: record moving the window");
      fix_order(waiting, mover, "move past a waiting write: SN order");
    end
    stimulus.put(mover);
    wait_sent();
    step(20);

    // reads on about 30% of quarter edges, then a BAR past the moving record
    out_mode = 3;
    drain();
    out_mode = 1;
    if (!bar)
      stimulus.put(stimulus.make_record(tid, int'(mover[123:112]) + 1, stimulus.pn_next[id]++, id, 1));
    stimulus.sn_next[tid] = (int'(mover[123:112]) + (bar ? 0 : 1)) % 4096;
    drain();
  endtask

  // records that meet a scanner advance, a returning read, a BAR or a timeout skip in stage 3
  task automatic run_stage3();
    logic [127:0] lost;
    logic [127:0] held[$];
    logic [127:0] retry;
    int base;
    longint held_take;
    int unsigned retries[$];
    write_register(REG_TICK, 0);
    start_lanes(64, 0, 0, 3);
    configure_lane(4, 64, 0, 0, 999, 48);
    start_lanes(64, 0, 5, 7);

    // scanner advance
    for (int gap = 0; gap < 8; gap++) begin
      base = int'(stimulus.sn_next[0]);
      lost = stimulus.next_record(0);
      held.delete();
      for (int count = 1; count <= 20; count++) begin
        held.push_back(stimulus.next_record(0));
        stimulus.put(held[$]);
      end
      wait_sent();
      step(20);
      stimulus.put(lost);
      for (int count = 0; count < gap; count++)
        stimulus.put(stimulus.next_record(1 + count % 7));
      retry = stimulus.copy_record(held[4]);
      alternative_status[retry[63:32]] = ST_DUPLICATE;
      retries.push_back(retry[63:32]);
      stimulus.put(retry);
      drain();
    end

    // returning read
    for (int gap = 0; gap < 12; gap++) begin
      retry = stimulus.next_record(0);
      stimulus.put(retry);
      for (int count = 0; count < gap; count++)
        stimulus.put(stimulus.next_record(1 + count % 7));
      stimulus.put(stimulus.copy_record(retry));
      drain();
    end

    // BAR
    for (int gap = 0; gap < 8; gap++) begin
      base = int'(stimulus.sn_next[0]);
      lost = stimulus.next_record(0);
      held.delete();
      for (int count = 1; count <= 6; count++) begin
        held.push_back(stimulus.next_record(0));
        stimulus.put(held[$]);
      end
      wait_sent();
      step(20);
      stimulus.put(stimulus.make_record(0, base + 3, stimulus.pn_next[0]++, 0, 1));
      for (int count = 0; count < gap; count++)
        stimulus.put(stimulus.next_record(1 + count % 7));
      stimulus.put(stimulus.copy_record(held[0]));
      retry = stimulus.copy_record(held[3]);
      alternative_status[retry[63:32]] = ST_DUPLICATE;
      retries.push_back(retry[63:32]);
      stimulus.put(retry);
      drain();
    end

    // timeout skip, retry of the hole swept across it; the outcome is chosen by the lane
    for (int offset = -16; offset <= 16; offset += 4) begin
      lost = stimulus.next_record(4);
      for (int count = 1; count <= 3; count++)
        stimulus.put(stimulus.next_record(4));
      wait_sent();
      held_take = last_take_cycle;
      while (cyc < held_take + 48 + offset)
        step();
      stimulus.defer_new = 1;
      retry = stimulus.copy_record(lost);
      stimulus.defer_new = 0;
      stimulus.put(retry);
      wait_sent();
      step(200);
      settle_egress(64);
      resolve_deferred(4, 1);
      drain();
    end

    move_behind_move();
    queued_move_cases();

    foreach (retries[index])
      allow_alternative(retries[index], 0, ST_DUPLICATE);
    final_check();
    check_all_counters();

    queued_move_after_timeout();
    final_check();
    check_all_counters();

    move_rate_cases();
    far_group_walk(0);
    far_group_walk(1, 1);
    own_group_lap_case();
    window_step_case();
    lap_hold_case();
    final_check();
    check_all_counters();
  endtask

  // Records that move the window, a beat of four every quarter edge with the egress ready: each record of a tid lies
  // gap SNs past the one before, and with fill the window is first held at every other SN, so that each record
  // releases one held record as MOVED. The rate is taken after the first 64 beats, since the release queues fill slowly.
  // With kept, the lanes go on from the agreements and keys of the row before. The tids run from first.
  task automatic move_rate(string name, int tids, int size, int gap, bit fill, real due = 0.98, int count = 1280,
                           bit kept = 0, int first = 0);
    int start[LANES];
    int sn[LANES];
    int id;
    int unsigned first_beat;
    longint rate_from;
    real rate;
    logic [127:0] record;

    // agreement with both key slots valid, no timeout
    for (int tid = first; tid < first + tids; tid++) begin
      id = stimulus.lane_key[tid];
      start[tid] = int'(stimulus.sn_next[tid] % 4096);
      if (!kept) begin
        restart_lane(tid, size, start[tid], id, stimulus.pn_next[id]);
        set_key(tid, 1, 1, (id + 2) % 4, stimulus.pn_next[(id + 2) % 4]);
      end
      sn[tid] = start[tid] + gap;
    end

    if (fill) begin
      for (int tid = first; tid < first + tids; tid++) begin
        id = stimulus.lane_key[tid];
        for (int offset = 1; offset < size; offset += 2) begin
          record = stimulus.make_record(tid, start[tid] + offset, stimulus.pn_next[id]++, id);
          // with an odd gap a move can end on a held record, which the scanner then releases in order
          if (gap % 2 == 0)
            fix(record, ST_MOVED, $sformatf("%s: record filling the window", name));
          stimulus.put(record);
        end
        sn[tid] = start[tid] + size + 1;
      end
      drain();
    end

    // records in full beats, the tids in turn
    stimulus.flush_beat();
    scanner_settled = 1;
    first_beat = beats_taken + 64;
    for (int index = 0; index < count; index++) begin
      int tid;
      tid = first + index % tids;
      id = stimulus.lane_key[tid];
      record = stimulus.make_record(tid, sn[tid], stimulus.pn_next[id]++, id);
      fix(record, size == 1 ? ST_IN_ORDER : ST_MOVED, $sformatf("%s: record moving the window", name));
      stimulus.put(record);
      sn[tid] += gap;
    end
    while (beats_taken < first_beat)
      step();
    rate_from = last_take_cycle;
    first_beat = beats_taken;
    wait_sent();
    rate = real'(4 * (beats_taken - first_beat)) / real'(last_take_cycle - rate_from);
    $display("FIGURE move_rate_%s %0.3f", name, rate);
    if (rate < due)
      fail($sformatf("%s: records moving the window are taken at %0.3f records a core cycle, at least %0.3f due", name, rate,
        due));

    // a BAR past the last record releases what the window still holds
    for (int tid = first; tid < first + tids; tid++) begin
      id = stimulus.lane_key[tid];
      stimulus.put(stimulus.make_record(tid, sn[tid] - gap + 1, stimulus.pn_next[id]++, id, 1));
      stimulus.sn_next[tid] = (sn[tid] - gap + 1) % 4096;
    end
    drain();
    scanner_settled = 0;
  endtask

  task automatic move_rate_cases();
    watchdog_cycles = cyc + 80000;
    move_rate("w1_gap2", 1, 1, 2, 0);
    move_rate("w1_gap8", 1, 1, 8, 0);
    move_rate("w64_moved", 1, 64, 2, 1);
    move_rate("w512_moved", 1, RM_DEPTH, 2, 1);
    move_rate("tids8_w1_gap8", LANES, 1, 8, 0);

    // runs of lost SNs that the store's spread and the walk's reach keep at one record a core cycle
    move_rate("w512_lost47", 1, RM_DEPTH, 48, 1, 1.0);
    move_rate("w512_lost64", 1, RM_DEPTH, 65, 1, 1.0);
    move_rate("w1_lost15", 1, 1, 16, 0, 1.0);

    // A lane alone must jump from record to record in one cycle. A far group named without a bit of the lap would
    // cost the walk a cycle, and with 199 lost SNs the next record then waits for its write and the ingress slows.
    move_rate("tid3_w1_lost199", 1, 1, 200, 0, 1.0, 768, 0, 3);

    // the same on every tid, so that each lane's walk jumps to a far group
    move_rate("tids8_w1_lost99", LANES, 1, 100, 0, 1.0);

    // Each lane takes a record every eight cycles here, so the walk keeps up with 199 lost SNs. Runs of 599 put every
    // record a window past its walk, into the slot of a lost SN that the walk has not yet passed.
    move_rate("tids8_w1_lost599", LANES, 1, 600, 0, 1.0, 512, 1);
    lap_step_case();
    move_rate("tids8_w512_lost64", LANES, RM_DEPTH, 65, 1, 1.0);
  endtask

  // Pairs of records on every tid with a win_size of 1, from a drained lane. The first lies lead SNs past the walk and
  // the second follows in the next cycle. Both must leave IN_ORDER with their own SNs: a first record a window or more
  // past the walk needs the scanner's step past one window before the second moves the window, and a second record a
  // window past the first finds the slot set in the cycle before and waits for its read.
  task automatic lap_step_case();
    int pairs[5][2] = '{'{512, 1}, '{513, 3}, '{40, 512}, '{700, 2}, '{1023, 1}};
    logic [127:0] first;
    logic [127:0] second;
    int start;
    int id;
    scanner_settled = 1;
    foreach (pairs[index]) begin
      for (int tid = 0; tid < LANES; tid++) begin
        id = stimulus.lane_key[tid];
        start = int'(stimulus.sn_next[tid]);
        first = stimulus.make_record(tid, start + pairs[index][0], stimulus.pn_next[id]++, id);
        second = stimulus.make_record(tid, start + pairs[index][0] + pairs[index][1], stimulus.pn_next[id]++, id);
        fix(first, ST_IN_ORDER, $sformatf("lap step: record %0d past the walk", pairs[index][0]));
        fix(second, ST_IN_ORDER, $sformatf("lap step: record %0d past the walk, right behind", pairs[index][0] +
          pairs[index][1]));
        fix_order(first, second, "lap step: SN order");
        stimulus.put(first);
        stimulus.put(second);
        stimulus.sn_next[tid] = (start + pairs[index][0] + pairs[index][1] + 1) % 4096;
      end
      stimulus.flush_beat();
      drain();
    end
    scanner_settled = 0;
  endtask

  // The egress is stalled, so every lane's walk stops behind its unread records while win_start climbs over 48
  // records. A BAR then leaves a hole at win_start whose slot still holds the last record's bit, and the records held
  // above the hole write into slots of lost SNs a window below, which the walk has not passed.
  task automatic lap_hold_case();
    logic [127:0] hole[LANES];
    logic [127:0] held[LANES][4];
    logic [127:0] copy;
    logic [31:0] window;
    int last[LANES];
    int id;
    out_mode = 0;
    for (int count = 0; count < 48; count++)
      for (int tid = 0; tid < LANES; tid++)
        stimulus.put(stimulus.next_record(tid));
    wait_sent();
    step(40);

    // the walk lies at most 16 slots past rd_ptr, so the last record's bit is still set
    for (int tid = 0; tid < LANES; tid++) begin
      last[tid] = int'(stimulus.sn_next[tid]) - 1;
      read_register(lane_base(tid) + LANE_WINDOW, window);
      if (int'(window[11:0]) != (last[tid] + 1) % 4096 || 12'(last[tid] - int'(window[27:16])) < 12'd17)
        fail($sformatf("lap hold: lane %0d WINDOW reads win_start %0d rd_ptr %0d, last record %0d", tid, window[11:0],
          window[27:16], last[tid] % 4096));
    end

    // hole at win_start, records above it and a copy
    for (int tid = 0; tid < LANES; tid++) begin
      id = stimulus.lane_key[tid];
      stimulus.put(stimulus.make_record(tid, last[tid] + RM_DEPTH, stimulus.pn_next[id]++, id, 1));
      hole[tid] = stimulus.make_record(tid, last[tid] + RM_DEPTH, stimulus.pn_next[id]++, id);
      for (int index = 0; index < 4; index++) begin
        held[tid][index] = stimulus.make_record(tid, last[tid] + RM_DEPTH + 1 + index, stimulus.pn_next[id]++, id);
        fix(held[tid][index], ST_IN_ORDER, "lap hold: record held a window past the walk");
        fix_order(hole[tid], held[tid][index], "lap hold: hole before the records above it");
        stimulus.put(held[tid][index]);
      end
    end
    wait_sent();
    step(20);
    for (int tid = 0; tid < LANES; tid++) begin
      copy = stimulus.copy_record(held[tid][1]);
      fix(copy, ST_DUPLICATE, "lap hold: copy of a held record a window past the walk");
      stimulus.put(copy);
    end
    wait_sent();
    step(20);
    for (int tid = 0; tid < LANES; tid++) begin
      fix(hole[tid], ST_IN_ORDER, "lap hold: record of the hole, whose slot is unread");
      stimulus.put(hole[tid]);
      stimulus.sn_next[tid] = (last[tid] + RM_DEPTH + 5) % 4096;
    end
    wait_sent();
    step(40);
    out_mode = 1;
    drain();
    for (int tid = 0; tid < LANES; tid++)
      expect_counter(tid, CNT_DUPLICATE, 1, "lap hold: duplicates");
  endtask

  // Records held on every tid, each 32 * d SNs past the one before, and a BAR just past the last record whenever the
  // next one would leave the window. The walk waits at the BAR's win_start, a slot past the last record, and then
  // jumps d groups on to the next held record. The steps take every distance from 1 to 15 out of every group of 32
  // slots. For a d that shares factors with 16 the steps of d close a cycle over one coset of groups, so a short step
  // first moves the walk to each coset in turn. The walk starts in group 0 at the given lap, and a call at each lap
  // takes every step from both tables. With kept, a BAR leaves the hole in the windows of the call before.
  task automatic far_group_walk(int lap, bit kept = 0);
    int steps[$];
    int group;
    int cosets;
    int sn[LANES];
    int span;
    int id;

    // steps in groups
    group = 0;
    for (int distance = 1; distance < 16; distance++) begin
      cosets = distance & -distance;
      for (int coset = 0; coset < cosets; coset++) begin
        if (group % cosets != coset) begin
          steps.push_back((coset - group % cosets + cosets) % cosets);
          group = (group + steps[$]) % 16;
        end
        for (int count = 0; count < 16 / cosets; count++) begin
          steps.push_back(distance);
          group = (group + distance) % 16;
        end
      end
    end

    // each tid at its own offset in group 0, below 31, with a hole at win_start
    for (int tid = 0; tid < LANES; tid++) begin
      id = stimulus.lane_key[tid];
      sn[tid] = (int'(stimulus.sn_next[tid]) / 1024 + 1) * 1024 + RM_DEPTH * lap + 3 + 3 * tid;
      if (kept)
        stimulus.put(stimulus.make_record(tid, sn[tid] + 1, stimulus.pn_next[id]++, id, 1));
      else
        restart_lane(tid, RM_DEPTH, (sn[tid] + 1) % 4096, id, stimulus.pn_next[id]);
    end

    span = 0;
    foreach (steps[index]) begin
      if (span + steps[index] > 15) begin
        for (int tid = 0; tid < LANES; tid++) begin
          id = stimulus.lane_key[tid];
          stimulus.put(stimulus.make_record(tid, sn[tid] + 1, stimulus.pn_next[id]++, id, 1));
        end
        span = 0;
      end
      span += steps[index];
      for (int tid = 0; tid < LANES; tid++) begin
        id = stimulus.lane_key[tid];
        sn[tid] += 32 * steps[index];
        stimulus.put(stimulus.make_record(tid, sn[tid], stimulus.pn_next[id]++, id));
      end
    end
    for (int tid = 0; tid < LANES; tid++) begin
      id = stimulus.lane_key[tid];
      stimulus.put(stimulus.make_record(tid, sn[tid] + 1, stimulus.pn_next[id]++, id, 1));
      stimulus.sn_next[tid] = (sn[tid] + 1) % 4096;
    end
    drain();
  endtask

  // The walk waits below the last slot of a group with no set bit in reach, and a record one window past that slot
  // moves the window beyond the group. With no far group the walk's far look falls on its own group, where the last
  // slot now holds the record with the other lap and must not be taken as the SN a window below. A BAR places the
  // walk, and every lane takes every group at both laps.
  task automatic own_group_lap_case();
    int place;
    int walk[LANES];
    int last;
    int id;
    for (int round = 0; round < 32; round++) begin
      for (int tid = 0; tid < LANES; tid++) begin
        id = stimulus.lane_key[tid];
        place = ((round + 3 * tid) % 32) * 32 + (5 * round + tid) % 31;
        walk[tid] = int'(stimulus.sn_next[tid]);
        walk[tid] += (place - walk[tid] % 1024 + 1024) % 1024;
        stimulus.put(stimulus.make_record(tid, walk[tid], stimulus.pn_next[id]++, id, 1));
      end
      wait_sent();
      step(16);

      for (int tid = 0; tid < LANES; tid++) begin
        id = stimulus.lane_key[tid];
        last = walk[tid] / 32 * 32 + 31 + RM_DEPTH;
        stimulus.put(stimulus.make_record(tid, last, stimulus.pn_next[id]++, id));
        stimulus.put(stimulus.make_record(tid, last + 1, stimulus.pn_next[id]++, id, 1));
        stimulus.sn_next[tid] = (last + 1) % 4096;
      end
    end
    drain();
  endtask

  // The walk waits at a hole at win_start, 8 + tid slots past its group base, and one record is held at that base plus
  // a window plus tid, in the group's slots below the walk. A BAR three windows past the base then leaves no set bit in
  // reach of the walk while win_start lies more than a window on, and the held record must leave before the records
  // that follow in the new window. The BAR and those records fall in the walk's own group, so that they open no word
  // in a far group.
  task automatic window_step_case();
    logic [127:0] held[LANES];
    logic [127:0] record;
    int start[LANES];
    int target[LANES];
    int base;
    int id;
    for (int tid = 0; tid < LANES; tid++) begin
      id = stimulus.lane_key[tid];
      base = (int'(stimulus.sn_next[tid]) / 32 + 1) * 32;
      start[tid] = base + 8 + tid;
      target[tid] = base + 3 * RM_DEPTH + 20;
      restart_lane(tid, RM_DEPTH, start[tid] % 4096, id, stimulus.pn_next[id]);
      held[tid] = stimulus.make_record(tid, base + RM_DEPTH + tid, stimulus.pn_next[id]++, id);
      stimulus.put(held[tid]);
    end
    wait_sent();
    step(40);

    // BAR far ahead, then records from its win_start
    for (int tid = 0; tid < LANES; tid++) begin
      id = stimulus.lane_key[tid];
      stimulus.put(stimulus.make_record(tid, target[tid], stimulus.pn_next[id]++, id, 1));
    end
    wait_sent();
    step(40);
    for (int offset = 0; offset < 4; offset++)
      for (int tid = 0; tid < LANES; tid++) begin
        id = stimulus.lane_key[tid];
        record = stimulus.make_record(tid, target[tid] + offset, stimulus.pn_next[id]++, id);
        fix(record, ST_IN_ORDER, "window step: record in the window after the BAR");
        if (offset == 0)
          fix_order(held[tid], record, "window step: held record before the new window");
        stimulus.put(record);
      end
    drain();
    for (int tid = 0; tid < LANES; tid++)
      stimulus.sn_next[tid] = (target[tid] + 4) % 4096;
  endtask

  // Records that move the window past runs of 64 and 199 lost SNs with a win_size of 1, of 32 to 64 with a full
  // window of RM_DEPTH, and of 33 with a full window of 64. Each leaves as it arrives or releases one held record, so
  // one a core cycle is due. The run stays out of the locked bench runs and runs in make ci (make bench-extra).
  task automatic run_lostruns();
    watchdog_cycles = 400000;
    move_rate("w1_lost64", 1, 1, 65, 0, 1.0);
    move_rate("w1_lost199", 1, 1, 200, 0, 1.0);
    move_rate("w512_lost32", 1, RM_DEPTH, 33, 1, 1.0);
    move_rate("w512_lost33", 1, RM_DEPTH, 34, 1, 1.0);
    move_rate("w512_lost47", 1, RM_DEPTH, 48, 1, 1.0);
    move_rate("w512_lost64", 1, RM_DEPTH, 65, 1, 1.0);
    // this row falls short only from a start one past a 32-slot group
    stimulus.sn_next[0] = 33;
    move_rate("w64_lost33", 1, 64, 34, 1, 1.0);
    final_check();
    check_all_counters();
  endtask

  // moves past 63 to 1,000 lost SNs, which fall short of one a core cycle on the present design; a listed miss,
  // kept out of make ci
  task automatic run_lostfalls();
    watchdog_cycles = 1000000;
    move_rate("w1_lost63", 1, 1, 64, 0, 1.0);
    move_rate("w1_lost127", 1, 1, 128, 0, 1.0);
    move_rate("w1_lost255", 1, 1, 256, 0, 1.0);
    move_rate("w1_lost299", 1, 1, 300, 0, 1.0);
    move_rate("w1_lost511", 1, 1, 512, 0, 1.0);
    move_rate("w1_lost1000", 1, 1, 1001, 0, 1.0);
    move_rate("w64_lost63", 1, 64, 64, 1, 1.0);
    move_rate("w512_lost63", 1, RM_DEPTH, 64, 1, 1.0);
    move_rate("w512_lost127", 1, RM_DEPTH, 128, 1, 1.0);
    move_rate("w512_lost150", 1, RM_DEPTH, 151, 1, 1.0);
    move_rate("w512_lost200", 1, RM_DEPTH, 201, 1, 1.0);
    final_check();
    check_all_counters();
  endtask

  // a window move onto a held record, then a BAR 2048 past the new win_start, which the scanner's advance brings in range
  task automatic move_behind_move();
    int base;
    restart_lane(0, 8, 3000, 0, stimulus.pn_next[0]);
    base = 3000;
    for (int round = 0; round < 3; round++) begin
      stimulus.put(stimulus.make_record(0, base + 1, stimulus.pn_next[0]++, 0));
      stimulus.flush_beat();
      wait_sent();
      step(30);
      stimulus.put(stimulus.make_record(0, base + 8, stimulus.pn_next[0]++, 0));
      stimulus.put(stimulus.make_record(0, base + 2049, stimulus.pn_next[0]++, 0, 1));
      stimulus.flush_beat();
      wait_sent();
      step(30);
      base += 2049;
      stimulus.sn_next[0] = base;
      for (int count = 0; count < 4; count++)
        stimulus.put(stimulus.next_record(0));
      drain();
      base += 4;
    end
  endtask

  // A window move onto a held record and, in the next cycle, a BAR that moves the window again, while the release
  // pointer waits behind unread records, so that both regions of that cycle join a queue that already holds some.
  // The number of queued regions is swept over every place of the region queue.
  task automatic queued_move_cases();
    int base;
    int start;
    int held_sn;
    base = 100;
    for (int queued = 0; queued < 14; queued++) begin
      restart_lane(0, 8, base, 0, stimulus.pn_next[0]);
      stall_egress();
      // records in order, more than the release and read queues take, so that the release pointer stops
      for (int sn = base; sn < base + 40; sn++)
        stimulus.put(stimulus.make_record(0, sn, stimulus.pn_next[0]++, 0));
      wait_sent();
      step(20);
      start = base + 40;
      // one region each: a BAR one past the start, over its hole, then a record at the new start
      for (int region = 0; region < queued; region++) begin
        if (region % 2 == 0) begin
          start = start + 1;
          stimulus.put(stimulus.make_record(0, start, stimulus.pn_next[0]++, 0, 1));
        end else begin
          stimulus.put(stimulus.make_record(0, start, stimulus.pn_next[0]++, 0));
          start = start + 1;
        end
        wait_sent();
        step(10);
      end
      // a held record after a hole, a move onto it, and in the next cycle a BAR 2048 past the held record, which
      // the scanner's advance over the held record brings in range (as in move_behind_move)
      held_sn = start + 1;
      stimulus.put(stimulus.make_record(0, held_sn, stimulus.pn_next[0]++, 0));
      wait_sent();
      step(10);
      stimulus.put(stimulus.make_record(0, held_sn + 7, stimulus.pn_next[0]++, 0));
      stimulus.put(stimulus.make_record(0, held_sn + 2048, stimulus.pn_next[0]++, 0, 1));
      wait_sent();
      step(10);
      out_mode = 1;
      drain();
      base = (held_sn + 2048 + 20) % 4096;
    end
  endtask

  // The queued moves again behind a timeout skip, whose TIMEOUT region shifts both regions of one cycle by one place,
  // so that the second reaches the even places of the region queue. The timeout is long enough for the move onto the
  // held record to come first.
  task automatic queued_move_after_timeout();
    int base;
    int start;
    int held_sn;
    base = 3500;
    for (int queued = 0; queued < 14; queued += 2) begin
      restart_lane(0, 8, base, 0, stimulus.pn_next[0], 60);
      stall_egress();
      for (int sn = base; sn < base + 40; sn++)
        stimulus.put(stimulus.make_record(0, sn, stimulus.pn_next[0]++, 0));
      wait_sent();
      step(20);
      start = base + 40;

      // timeout skip over the hole at the start
      stimulus.put(stimulus.make_record(0, start + 1, stimulus.pn_next[0]++, 0));
      wait_sent();
      step(200);
      model.expire(0);
      wait_window(0);
      start = start + 2;

      for (int region = 0; region < queued; region++) begin
        if (region % 2 == 0) begin
          start = start + 1;
          stimulus.put(stimulus.make_record(0, start, stimulus.pn_next[0]++, 0, 1));
        end else begin
          stimulus.put(stimulus.make_record(0, start, stimulus.pn_next[0]++, 0));
          start = start + 1;
        end
        wait_sent();
        step(10);
      end
      held_sn = start + 1;
      stimulus.put(stimulus.make_record(0, held_sn, stimulus.pn_next[0]++, 0));
      wait_sent();
      step(10);
      stimulus.put(stimulus.make_record(0, held_sn + 7, stimulus.pn_next[0]++, 0));
      stimulus.put(stimulus.make_record(0, held_sn + 2048, stimulus.pn_next[0]++, 0, 1));
      wait_sent();
      step(10);
      out_mode = 1;
      drain();
      base = (held_sn + 2048 + 20) % 4096;
    end
  endtask

  // PN window clearing, late retries under one key, replays into holes, the check at release
  task automatic run_pn();
    logic [127:0] records[$];
    logic [127:0] lost[LANES];
    logic [127:0] record;
    int base;
    out_mode = 1;
    watchdog_cycles = 150000;

    // a lost PN and its retry after pn_top rises. PN 0 equals the starting PN: the accept check takes it (its bit is
    // clear), and the check at release finds it not above last_pn, which the key write set to 0
    configure_lane(0, 64, 0, 0, 0);
    record = stimulus.make_record(0, 0, 0, 0);
    fix(record, RM_RELEASE_REPLAY, "PN equal to the starting PN");
    stimulus.put(record);
    stimulus.put(stimulus.make_record(0, 1, 1000, 0));
    stimulus.put(stimulus.make_record(0, 2, 1023, 0));
    records.push_back(stimulus.make_record(0, 3, 1024, 0));
    fix(records[0], ST_IN_ORDER, "retry of PN 1024 after pn_top rose to 1025 (row 1.4)");
    stimulus.put(stimulus.make_record(0, 4, 1025, 0));
    stimulus.flush_beat();
    wait_sent();
    step(30);
    stimulus.put(records[0]);
    stimulus.put(stimulus.make_record(0, 10, 1000, 0));
    stimulus.put(stimulus.make_record(0, 5, 1026, 0));
    drain();

    // second review case 5: pn_top 5000, retry at PN 2000, then the lost PN 4048
    configure_lane(1, 64, 0, 1, 1999);
    records.delete();
    records.push_back(stimulus.make_record(1, 0, 2000, 1));
    records.push_back(stimulus.make_record(1, 1, 4048, 1));
    fix(records[0], ST_IN_ORDER, "row 2.5, retry at PN 2000");
    fix(records[1], ST_IN_ORDER, "row 2.5, lost PN 4048");
    stimulus.put(stimulus.make_record(1, 2, 5000, 1));
    stimulus.flush_beat();
    wait_sent();
    step(30);
    stimulus.put(records[0]);
    stimulus.flush_beat();
    wait_sent();
    step(30);
    stimulus.put(records[1]);
    drain();

    forged_sn_case();

    // a replay of a released in-order record into a hole is caught by pn_floor
    configure_lane(3, 64, 0, 3, 999);
    records.delete();
    for (int count = 0; count < 4; count++) begin
      records.push_back(stimulus.make_record(3, count, 1000 + count, 3));
      stimulus.put(records[$]);
    end
    stimulus.put(stimulus.make_record(3, 5, 3000, 3));
    stimulus.flush_beat();
    wait_sent();
    step(30);
    record = stimulus.copy_record(records[2], 4);
    fix(record, ST_REPLAY, "released PN replayed into a hole below pn_floor");
    stimulus.put(record);
    stimulus.flush_beat();
    wait_sent();
    step(30);
    stimulus.put(stimulus.make_record(3, 4, 1004, 3));
    drain();

    shared_counter_case();
    key_rewrite_case();
    agreement_around_passed_case();
    release_replay_order_case();
    pn_floor_cases();
    final_check();
    check_all_counters();

    last_pn_rows();
    pn_window_sweep();
    final_check();
    check_all_counters();

    key_wait_case();
    final_check();
    check_all_counters();

    key_behind_agreement_case(0);
    key_behind_agreement_case(1);
    key_replace_case();
    final_check();
    check_all_counters();
  endtask

  // an enable on disabled lane 0 waits for passed records of the other slot that await the check behind a stalled
  // egress. A key write taken behind it must wait too, so a second write of the slot is answered only after the egress
  // runs again
  task automatic key_behind_agreement_case(int slot);
    longint answered;
    longint resumed;
    longint pn;
    logic [127:0] record;
    int id[2];
    int start;
    id = '{0, 2};
    pn = 48'h0400_0000 + 48'h1000_0000 * slot;
    start = 500 + 100 * slot;
    if (model.enabled[0])
      wait_window(0);
    set_agreement(0, 0, 64, 0);
    set_key(0, slot, 1, id[slot], pn);
    set_key(0, 1 - slot, 1, id[1 - slot], pn + 48'h0100_0000);
    out_mode = 0;
    for (int count = 0; count < 30; count++) begin
      record = stimulus.make_record(0, count, pn + 48'h0100_0001 + count, id[1 - slot]);
      fix(record, ST_PASSED, "passed record of the other slot ahead of the agreement write");
      stimulus.put(record);
    end
    wait_sent();
    step(50);
    answered = 0;
    resumed = 0;
    fork
      begin
        write_register(lane_base(0) + LANE_TIMEOUT, 0);
        write_register(lane_base(0) + LANE_AGREEMENT, {4'b0, 12'(start), 4'b0, 11'(64), 1'b1});
        write_register(lane_base(0) + 16'(slot * 16) + LANE_KEY_PN_LOW, 32'(pn + 48'h0200_0000));
        write_register(lane_base(0) + 16'(slot * 16) + LANE_KEY_CONTROL, {29'b0, 2'(id[slot]), 1'b1});
        write_register(lane_base(0) + 16'(slot * 16) + LANE_KEY_PN_LOW, 32'(pn + 48'h0300_0000));
        write_register(lane_base(0) + 16'(slot * 16) + LANE_KEY_CONTROL, {29'b0, 2'(id[slot]), 1'b1});
        answered = cyc;
      end
      begin
        step(200);
        resumed = cyc;
        out_mode = 1;
      end
    join
    if (answered < resumed)
      fail($sformatf("second write of lane 0 key slot %0d answered at cycle %0d, before the agreement write ahead of the first could act (egress resumed at %0d)",
        slot, answered, resumed));
    step(60);
    model.agreement(0, 1, 64, 12'(start), 0);
    model.key(0, slot, 1, 2'(id[slot]), pn + 48'h0200_0000);
    model.key(0, slot, 1, 2'(id[slot]), pn + 48'h0300_0000);
    take_scan_notes();
    for (int sn = start; sn < start + 4; sn++) begin
      record = stimulus.make_record(0, sn, pn + 48'h0300_0001 + sn - start, id[slot]);
      fix(record, ST_IN_ORDER, "record after the agreement and both key writes");
      stimulus.put(record);
    end
    drain();
    stimulus.sn_next[0] = start + 4;
    stimulus.lane_key[0] = id[0];
  endtask

  // A second write of key slot 0 reuses the generation of records held behind a hole and waits in the lane until the
  // timeout releases them. A write of slot 1 and accesses behind it, queued 100 cycles later, are answered at once.
  task automatic key_wait_case();
    int tid;
    int other;
    int start;
    logic [127:0] held[$];
    logic [127:0] record;
    logic [31:0] window;
    logic [31:0] id_value;
    longint issued;
    longint key_cycles;
    longint window_cycles;
    longint id_cycles;
    longint wait_start;
    bit all_left;
    tid = 6;
    other = 0;
    watchdog_cycles = cyc + 20000;
    write_register(REG_TICK, 0);
    start = int'(stimulus.sn_next[tid] % 4096);
    restart_lane(tid, 64, start, 1, 20000, 4000);
    set_key(tid, 1, 1, 2, 30000);

    // SNs 1 to 3 past win_start held behind the hole
    for (int offset = 1; offset <= 3; offset++) begin
      held.push_back(stimulus.make_record(tid, start + offset, 20000 + offset, 1));
      fix(held[$], ST_TIMEOUT, "record held while a key write waits for its generation");
      stimulus.put(held[$]);
    end
    stimulus.flush_beat();
    wait_sent();
    step(20);

    // a new generation of slot 0, then a write that reuses the held records' generation and waits for them
    write_register(lane_base(tid) + LANE_KEY_CONTROL, {29'b0, 2'd1, 1'b1});
    model.key(tid, 0, 1, 1, 20000);
    write_register(lane_base(tid) + LANE_KEY_PN_LOW, 50000);
    write_register(lane_base(tid) + LANE_KEY_CONTROL, {29'b0, 2'd1, 1'b1});
    write_register(lane_base(tid) + LANE_KEY_PN_LOW + 16, 60000);
    write_register(lane_base(tid) + LANE_KEY_PN_HIGH + 16, 0);
    step(100);

    // slot 1 of the lane, then a lane read of another lane and a global read queued behind it
    issued = cyc;
    key_cycles = -1;
    window_cycles = -1;
    id_cycles = -1;
    fork
      begin
        write_register(lane_base(tid) + LANE_KEY_CONTROL + 16, {29'b0, 2'd3, 1'b1});
        key_cycles = cyc - issued;
      end
      begin
        step(2);
        read_register(lane_base(other) + LANE_WINDOW, window);
        window_cycles = cyc - issued - 2;
      end
      begin
        step(4);
        read_register(REG_ID, id_value);
        id_cycles = cyc - issued - 4;
      end
    join
    $display("key write waiting: KEY1_CONTROL answered in %0d core cycles, WINDOW of lane %0d in %0d, ID in %0d", key_cycles,
      other, window_cycles, id_cycles);
    if (key_cycles > 200)
      fail($sformatf("key write waiting for its generation: KEY1_CONTROL of lane %0d answered %0d core cycles after it was issued, at most 200 due",
        tid, key_cycles));
    if (window_cycles > 200)
      fail($sformatf("key write waiting for its generation: WINDOW read of lane %0d answered %0d core cycles after it was queued, at most 200 due",
        other, window_cycles));
    if (id_cycles > 200)
      fail($sformatf("key write waiting for its generation: ID read answered %0d core cycles after it was queued, at most 200 due",
        id_cycles));
    if (window[11:0] !== model.win_start[other] || window[27:16] !== model.win_start[other])
      fail($sformatf("key write waiting for its generation: lane %0d WINDOW reads %h, win_start %0d due", other, window,
        model.win_start[other]));
    if (id_value !== 32'h5252_4F01)
      fail($sformatf("key write waiting for its generation: ID reads %h", id_value));
    model.key(tid, 1, 1, 3, 60000);

    // the timeout releases the held records, then the waiting write acts
    wait_start = cyc;
    do begin
      step();
      all_left = 1;
      foreach (held[index])
        if (!seen_count.exists(held[index][63:32]))
          all_left = 0;
    end while (!all_left && cyc - wait_start < 6000);
    if (!all_left)
      fail("key write waiting for its generation: the held records do not leave after the timeout");
    model.expire(tid);
    model.key(tid, 0, 1, 1, 50000);
    take_scan_notes();
    wait_window(tid);

    // each slot under its last write
    record = stimulus.make_record(tid, start + 4, 60001, 3);
    fix(record, ST_IN_ORDER, "record under the key ID of slot 1's write");
    stimulus.put(record);
    record = stimulus.make_record(tid, start + 5, 30001, 2);
    fix(record, ST_UNKNOWN_KEY, "record under the key ID that slot 1's write replaced");
    stimulus.put(record);
    record = stimulus.make_record(tid, start + 5, 50001, 1);
    fix(record, ST_IN_ORDER, "record of slot 0 after the waiting write");
    stimulus.put(record);
    record = stimulus.make_record(tid, start + 6, 40000, 1);
    fix(record, ST_REPLAY, "record of slot 0 below the waiting write's starting PN");
    stimulus.put(record);
    stimulus.flush_beat();
    drain();
    stimulus.sn_next[tid] = (start + 6) % 4096;
  endtask

  // With a timeout of 0, a third write of key slot 0 while the second waits for its generation replaces the waiting
  // one. It is answered at once, and so are an ID read and a WINDOW read of another lane queued behind it. A record
  // that fills the hole 300 cycles later releases the held records, and the slot then holds the third write's key ID
  // and starting PN, while the second write never acts.
  task automatic key_replace_case();
    int tid;
    int other;
    int start;
    logic [127:0] held[$];
    logic [127:0] record;
    logic [31:0] window;
    logic [31:0] id_value;
    longint issued;
    longint key_cycles;
    longint window_cycles;
    longint id_cycles;
    longint wait_start;
    bit all_left;
    tid = 6;
    other = 0;
    watchdog_cycles = cyc + 20000;
    write_register(REG_TICK, 0);
    start = int'(stimulus.sn_next[tid] % 4096);
    restart_lane(tid, 64, start, 1, 100000);
    set_key(tid, 1, 1, 2, 110000);

    // SNs 1 to 3 past win_start held behind the hole
    for (int offset = 1; offset <= 3; offset++) begin
      held.push_back(stimulus.make_record(tid, start + offset, 100000 + offset, 1));
      fix(held[$], ST_IN_ORDER, "key write replaced: record held behind the hole");
      stimulus.put(held[$]);
    end
    stimulus.flush_beat();
    wait_sent();
    step(20);

    // a new generation, then a write that reuses the held records' generation and waits for them
    write_register(lane_base(tid) + LANE_KEY_PN_LOW, 120000);
    write_register(lane_base(tid) + LANE_KEY_CONTROL, {29'b0, 2'd1, 1'b1});
    model.key(tid, 0, 1, 1, 120000);
    write_register(lane_base(tid) + LANE_KEY_PN_LOW, 150000);
    write_register(lane_base(tid) + LANE_KEY_CONTROL, {29'b0, 2'd3, 1'b1});
    write_register(lane_base(tid) + LANE_KEY_PN_LOW, 140000);
    step(100);

    // the third write, a global read and a read of another lane queued behind it, and the hole's record well after
    issued = cyc;
    key_cycles = -1;
    window_cycles = -1;
    id_cycles = -1;
    record = stimulus.make_record(tid, start, 120001, 1);
    fix(record, ST_IN_ORDER, "key write replaced: record filling the hole");
    fork
      begin
        write_register(lane_base(tid) + LANE_KEY_CONTROL, {29'b0, 2'd1, 1'b1});
        key_cycles = cyc - issued;
      end
      begin
        step(2);
        read_register(REG_ID, id_value);
        id_cycles = cyc - issued - 2;
      end
      begin
        step(4);
        read_register(lane_base(other) + LANE_WINDOW, window);
        window_cycles = cyc - issued - 4;
      end
      begin
        step(300);
        stimulus.put(record);
        stimulus.flush_beat();
      end
    join
    $display("key write replaced: KEY0_CONTROL answered in %0d core cycles, ID in %0d, WINDOW of lane %0d in %0d", key_cycles,
      id_cycles, other, window_cycles);
    if (key_cycles > 200)
      fail($sformatf("key write replaced: third KEY0_CONTROL write of lane %0d answered %0d core cycles after it was issued, at most 200 due",
        tid, key_cycles));
    if (id_cycles > 200)
      fail($sformatf("key write replaced: ID read answered %0d core cycles after it was queued, at most 200 due", id_cycles));
    if (window_cycles > 200)
      fail($sformatf("key write replaced: WINDOW read of lane %0d answered %0d core cycles after it was queued, at most 200 due",
        other, window_cycles));
    if (window[11:0] !== model.win_start[other] || window[27:16] !== model.win_start[other])
      fail($sformatf("key write replaced: lane %0d WINDOW reads %h, win_start %0d due", other, window, model.win_start[other]));
    if (id_value !== 32'h5252_4F01)
      fail($sformatf("key write replaced: ID reads %h", id_value));

    // the held records leave behind the hole's record, then the third write acts
    wait_start = cyc;
    do begin
      step();
      all_left = seen_count.exists(record[63:32]);
      foreach (held[index])
        if (!seen_count.exists(held[index][63:32]))
          all_left = 0;
    end while (!all_left && cyc - wait_start < 4000);
    if (!all_left)
      fail("key write replaced: the held records do not leave after the hole is filled");
    model.key(tid, 0, 1, 1, 140000);
    take_scan_notes();
    wait_window(tid);

    // slot 0 under the third write, slot 1 unchanged
    record = stimulus.make_record(tid, start + 4, 130000, 1);
    fix(record, ST_REPLAY, "key write replaced: record below the third write's starting PN");
    stimulus.put(record);
    record = stimulus.make_record(tid, start + 4, 140001, 1);
    fix(record, ST_IN_ORDER, "key write replaced: record under the third write");
    stimulus.put(record);
    record = stimulus.make_record(tid, start + 5, 150001, 3);
    fix(record, ST_UNKNOWN_KEY, "key write replaced: record under the replaced write's key ID");
    stimulus.put(record);
    record = stimulus.make_record(tid, start + 5, 110001, 2);
    fix(record, ST_IN_ORDER, "key write replaced: record of slot 1");
    stimulus.put(record);
    stimulus.flush_beat();
    drain();
    stimulus.sn_next[tid] = (start + 6) % 4096;
  endtask

  // last_pn of every lane, key slot and generation as its key write sets it: the starting PN itself fails the check at
  // release and the next PN passes. The starting PNs climb above every PN used before, so a row that misses its key
  // write passes the starting PN, and they alternate odd and even so that no bit of a row's low end stays untried
  task automatic last_pn_rows();
    longint pn;
    int id[2];
    logic [127:0] record;
    for (int tid = 0; tid < LANES; tid++)
      restart_lane(tid, 64, 16 * tid, stimulus.lane_key[tid], stimulus.pn_next[stimulus.lane_key[tid]]);

    for (int slot = 0; slot < 2; slot++)
      for (int write = 0; write < 2; write++) begin
        for (int tid = 0; tid < LANES; tid++) begin
          id[0] = stimulus.lane_key[tid];
          id[1] = (id[0] + 1) % 4;
          pn = (longint'(1) << 40) + 64'(tid) * 48'h10_0000 + 64'(2 * slot + write) * 48'h1_0000 + 64'(write == 0);
          set_key(tid, slot, 1, id[slot], pn);
        end
        for (int tid = 0; tid < LANES; tid++) begin
          id[0] = stimulus.lane_key[tid];
          id[1] = (id[0] + 1) % 4;
          pn = (longint'(1) << 40) + 64'(tid) * 48'h10_0000 + 64'(2 * slot + write) * 48'h1_0000 + 64'(write == 0);
          record = stimulus.make_record(tid, int'(stimulus.sn_next[tid]++), pn, id[slot]);
          fix(record, RM_RELEASE_REPLAY, $sformatf("starting PN of key slot %0d, write %0d", slot, write));
          stimulus.put(record);
          record = stimulus.make_record(tid, int'(stimulus.sn_next[tid]++), pn + 1, id[slot]);
          fix(record, ST_IN_ORDER, $sformatf("PN after the start of key slot %0d, write %0d", slot, write));
          stimulus.put(record);
        end
        drain();
      end
  endtask

  // every PN window bit of every lane and key slot: the 1,024 PNs of the window in pairs, the higher PN one SN ahead so
  // that pn_top rises by two and the lower PN lands below it, then each PN again into the hole at win_start as REPLAY
  task automatic pn_window_sweep();
    longint base[LANES][2];
    int id[LANES][2];
    int sn[LANES];
    logic [127:0] record;
    watchdog_cycles = cyc + 80000;
    for (int tid = 0; tid < LANES; tid++) begin
      id[tid][0] = stimulus.lane_key[tid];
      id[tid][1] = (id[tid][0] + 1) % 4;
      for (int slot = 0; slot < 2; slot++) begin
        base[tid][slot] = (longint'(1) << 41) + 64'(tid) * 48'h10_0000 + 64'(slot) * 48'h8_0000;
        set_key(tid, slot, 1, id[tid][slot], base[tid][slot]);
      end
      sn[tid] = int'(stimulus.sn_next[tid]);
    end

    for (int k = 0; k < PN_WINDOW / 2; k++)
      for (int tid = 0; tid < LANES; tid++) begin
        for (int slot = 0; slot < 2; slot++) begin
          stimulus.put(stimulus.make_record(tid, (sn[tid] + 1) % 4096, base[tid][slot] + 2 * k + 2, id[tid][slot]));
          stimulus.put(stimulus.make_record(tid, sn[tid] % 4096, base[tid][slot] + 2 * k + 1, id[tid][slot]));
          sn[tid] += 2;
        end
      end
    wait_sent();
    step(200);

    for (int offset = 1; offset <= PN_WINDOW; offset++)
      for (int tid = 0; tid < LANES; tid++)
        for (int slot = 0; slot < 2; slot++) begin
          record = stimulus.make_record(tid, sn[tid] % 4096, base[tid][slot] + offset, id[tid][slot]);
          fix(record, ST_REPLAY, "PN window bit set by the sweep");
          stimulus.put(record);
        end

    // the holes filled
    for (int tid = 0; tid < LANES; tid++) begin
      stimulus.put(stimulus.make_record(tid, sn[tid] % 4096, base[tid][0] + PN_WINDOW + 1, id[tid][0]));
      stimulus.sn_next[tid] = (sn[tid] + 1) % 4096;
    end
    drain(40000);
  endtask

  // design review row 2.2 and row 1.5: SN 101 with PN 1001 and SN 103 with PN 3000 accepted, PN 1001 again with its SN
  // forged to the hole 102, then the genuine retry of SN 100 with PN 1000 from below the key window
  task automatic forged_sn_case();
    logic [127:0] first;
    logic [127:0] third;
    logic [127:0] forged;
    logic [127:0] retry;
    configure_lane(2, 64, 100, 2, 999);
    check_lane_counters(2);
    first = stimulus.make_record(2, 101, 1001, 2);
    third = stimulus.make_record(2, 103, 3000, 2);
    stimulus.put(first);
    stimulus.put(third);
    stimulus.flush_beat();
    wait_sent();
    step(30);
    forged = stimulus.copy_record(first, 102);
    stimulus.put(forged);
    stimulus.flush_beat();
    wait_sent();
    step(30);
    retry = stimulus.make_record(2, 100, 1000, 2);
    stimulus.put(retry);
    drain();
    fix(retry, ST_IN_ORDER, "row 1.5, genuine retry below the key window");
    fix(first, ST_IN_ORDER, "row 2.2, SN 101");
    fix(forged, RM_RELEASE_REPLAY, "row 2.2, PN 1001 forged to SN 102");
    fix(third, ST_IN_ORDER, "row 2.2, SN 103");
    fix_order(first, forged, "row 2.2, the replay keeps its SN place after SN 101");
    fix_order(forged, third, "row 2.2, the replay keeps its SN place before SN 103");
    fix_order(retry, first, "row 1.5, SN 100 before SN 101");
    expect_counter(2, CNT_REPLAY, 1, "row 2.2, the replay found at release");
    expect_counter(2, CNT_ACCEPTED, 4, "row 2.2, the forged record is accepted");
  endtask

  // eight tids under one key ID and one starting PN, their PNs from one counter: holes, late retries, SNs forged from
  // the tid's own releases and from another tid's, timeouts and BARs
  task automatic shared_counter_case();
    logic [127:0] first[LANES];
    logic [127:0] hole1[LANES];
    logic [127:0] hole2[LANES];
    logic [127:0] forged;
    int base[LANES];
    write_register(REG_TICK, 0);
    for (int tid = 0; tid < LANES; tid++) begin
      base[tid] = 16 * tid + 500;
      restart_lane(tid, 256, base[tid], 1, 20000, tid >= 4 ? 1500 : 0);
    end
    for (int tid = 0; tid < LANES; tid++)
      check_lane_counters(tid);
    stimulus.pn_next[1] = 20001;

    // SN base + 1 and base + 10 lost on every tid, records interleaved so that the PNs of the tids interleave
    for (int tid = 0; tid < LANES; tid++) begin
      first[tid] = stimulus.next_record(tid);
      stimulus.put(first[tid]);
    end
    for (int round = 1; round <= 40; round++)
      for (int tid = 0; tid < LANES; tid++)
        if (round == 1)
          hole1[tid] = stimulus.next_record(tid);
        else if (round == 10)
          hole2[tid] = stimulus.next_record(tid);
        else
          stimulus.put(stimulus.next_record(tid));

    // forged SNs into the second hole: a released PN of the tid itself on even tids (its bit is set, so the accept check
    // drops it), a released PN of the next tid on odd tids (its bit is clear in this lane, so the check at release
    // must catch it, since it is below the PNs released before the hole)
    for (int tid = 0; tid < LANES; tid++) begin
      forged = stimulus.copy_record(first[tid % 2 == 0 ? tid : (tid + 1) % LANES], base[tid] + 10);
      forged[127:124] = 4'(tid);
      forged[1:0] = 2'd1;
      stimulus.sent_record[forged[63:32]] = forged;
      stimulus.put(forged);
      if (tid % 2 == 0)
        fix(forged, ST_REPLAY, $sformatf("tid %0d, own released PN forged into a hole", tid));
      else
        fix(forged, RM_RELEASE_REPLAY, $sformatf("tid %0d, PN of tid %0d forged into a hole", tid, (tid + 1) % LANES));
    end
    wait_sent();
    step(50);

    // late retries of the first hole on tids 0 to 2; a BAR past both holes on tid 3
    for (int tid = 0; tid < 3; tid++) begin
      stimulus.put(hole1[tid]);
      fix(hole1[tid], ST_IN_ORDER, $sformatf("tid %0d, late retry under a shared PN counter (row 1.5)", tid));
    end
    stimulus.put(stimulus.make_record(3, base[3] + 20, stimulus.pn_next[1]++, 1, 1));
    wait_sent();
    step(100);
    for (int tid = 0; tid < 3; tid++)
      wait_window(tid);
    wait_window(3);

    // tids 4 to 7 time out over both holes, the forged records leaving in their SN places
    step(3600);
    for (int tid = 4; tid < LANES; tid++) begin
      model.expire(tid);
      wait_window(tid);
    end

    // the second hole's genuine retry on every tid, the first hole's on tids 3 to 7 (OLD by now)
    for (int tid = 0; tid < LANES; tid++) begin
      stimulus.put(hole2[tid]);
      if (tid >= 3)
        stimulus.put(hole1[tid]);
    end
    wait_sent();
    step(100);
    for (int tid = 0; tid < LANES; tid++)
      wait_window(tid);
    for (int tid = 0; tid < LANES; tid++) begin
      stimulus.sn_next[tid] = base[tid] + 41;
      for (int count = 0; count < 4; count++)
        stimulus.put(stimulus.next_record(tid));
    end
    drain();
    for (int tid = 0; tid < LANES; tid++)
      restart_lane(tid, 64, 16 * tid + 3, stimulus.lane_key[tid], stimulus.pn_next[stimulus.lane_key[tid]]);
  endtask

  // a key slot rewritten while records of the old key are held in the window and wait, released, for the check at
  // release: the old records are judged against the old generation, the new ones against the new last_pn
  task automatic key_rewrite_case();
    logic [127:0] record;
    logic [127:0] early;
    logic [127:0] forged;
    logic [127:0] filler;
    logic [127:0] late[$];
    logic [127:0] pending_old[$];
    restart_lane(1, 64, 600, 1, 5000);
    out_mode = 0;
    // in order, released and waiting behind a stalled egress
    for (int sn = 600; sn < 660; sn++) begin
      record = stimulus.make_record(1, sn, 5001 + sn - 600, 1);
      if (sn == 600)
        early = record;
      stimulus.put(record);
    end
    // SN 660 lost, 661 to 670 held but for 665, which an old-key record fills with a PN below last_pn
    for (int sn = 661; sn <= 670; sn++)
      if (sn != 665) begin
        record = stimulus.make_record(1, sn, 5001 + sn - 600, 1);
        fix(record, ST_IN_ORDER, "old-key record held across the key write");
        pending_old.push_back(record);
        stimulus.put(record);
      end
    forged = stimulus.make_record(1, 665, 4990, 1);
    fix(forged, RM_RELEASE_REPLAY, "old-key record below the old generation's last_pn");
    stimulus.put(forged);
    wait_sent();
    step(50);

    // the key rewritten with a new starting PN, far below the old key's PNs
    set_key(1, 0, 1, 1, 100);
    filler = stimulus.make_record(1, 660, 101, 1);
    fix(filler, ST_IN_ORDER, "new-key record in the hole, above the new last_pn");
    for (int sn = 671; sn < 681; sn++) begin
      late.push_back(stimulus.make_record(1, sn, 102 + sn - 671, 1));
      fix(late[$], ST_IN_ORDER, "new-key record judged against the new generation");
      stimulus.put(late[$]);
    end
    record = stimulus.make_record(1, 681, 100, 1);
    fix(record, RM_RELEASE_REPLAY, "new-key record at the starting PN");
    stimulus.put(record);
    wait_sent();
    step(30);
    stimulus.put(filler);
    wait_sent();
    step(300);
    out_mode = 1;
    drain();
    fix(early, ST_IN_ORDER, "old-key record released before the key write");

    // two writes of the slot back to back while released records of the generation that the second reuses wait for
    // the check at release: the second write waits for them, so they are judged against their own last_pn
    out_mode = 0;
    for (int sn = 682; sn < 740; sn++)
      stimulus.put(stimulus.make_record(1, sn, 200 + sn, 1));
    wait_sent();
    step(50);
    fork
      begin
        write_register(lane_base(1) + LANE_KEY_PN_LOW, 7000);
        write_register(lane_base(1) + LANE_KEY_PN_HIGH, 0);
        write_register(lane_base(1) + LANE_KEY_CONTROL, {29'b0, 2'd1, 1'b1});
        write_register(lane_base(1) + LANE_KEY_PN_LOW, 50);
        write_register(lane_base(1) + LANE_KEY_CONTROL, {29'b0, 2'd1, 1'b1});
      end
      begin
        step(600);
        out_mode = 1;
      end
    join
    step(60);
    model.key(1, 0, 1, 1, 7000);
    model.key(1, 0, 1, 1, 50);
    take_scan_notes();
    for (int sn = 740; sn < 750; sn++) begin
      record = stimulus.make_record(1, sn, 51 + sn - 740, 1);
      fix(record, ST_IN_ORDER, "record after two key writes, against the second write's starting PN");
      stimulus.put(record);
    end
    drain();
    stimulus.sn_next[1] = 750;
    restart_lane(1, 64, 16 + 3, 1, 100000);
  endtask

  // design review: an agreement switched off with a held record, records passed and checked, switched on again, and a
  // passed frame (SN 150, PN 1,050) replayed with SN 200 into the new window
  task automatic agreement_around_passed_case();
    logic [127:0] record;
    logic [127:0] captured;
    logic [127:0] replay;
    logic [127:0] genuine;
    restart_lane(5, 64, 0, 1, 900);
    for (int sn = 0; sn < 98; sn++)
      stimulus.put(stimulus.make_record(5, sn, 901 + sn, 1));
    record = stimulus.make_record(5, 99, 1000, 1);
    fix(record, ST_MOVED, "held record flushed by the agreement write");
    stimulus.put(record);
    wait_sent();
    step(30);
    set_agreement(5, 0, 64, 0);

    // passed traffic, each record checked at release in arrival order
    for (int sn = 100; sn < 200; sn++) begin
      record = stimulus.make_record(5, sn, 901 + sn, 1);
      if (sn == 150)
        captured = record;
      fix(record, ST_PASSED, "passed record with rising PNs");
      stimulus.put(record);
    end
    record = stimulus.copy_record(captured);
    fix(record, ST_REPLAY, "passed frame replayed, its PN bit set");
    stimulus.put(record);
    record = stimulus.make_record(5, 98, 999, 1);
    fix(record, ST_REPLAY, "PN inside the key window with its bit clear, not above last_pn");
    stimulus.put(record);
    record = stimulus.make_record(5, 98, 999, 3);
    fix(record, ST_UNKNOWN_KEY, "key ID of no slot, without an agreement");
    stimulus.put(record);
    record = stimulus.make_record(5, 98, 999, 1, 1);
    fix(record, ST_PASSED, "BAR without an agreement, unchecked");
    stimulus.put(record);
    wait_sent();
    step(30);

    // switched on at SN 200; the captured frame replayed with SN 200 is not delivered in order
    set_agreement(5, 1, 64, 200);
    replay = stimulus.copy_record(captured, 200);
    fix(replay, ST_REPLAY, "captured SN 150 / PN 1,050 replayed with SN 200");
    stimulus.put(replay);
    record = stimulus.make_record(5, 202, 1102, 1);
    stimulus.put(record);
    record = stimulus.make_record(5, 201, 850, 1);
    fix(record, RM_RELEASE_REPLAY, "unused PN inside the key window forged into the new window");
    stimulus.put(record);
    wait_sent();
    step(30);
    genuine = stimulus.make_record(5, 200, 1101, 1);
    fix(genuine, ST_IN_ORDER, "genuine SN 200 after the replay");
    stimulus.put(genuine);
    drain();
    if (seen_status.exists(replay[63:32]) && seen_status[replay[63:32]] == ST_IN_ORDER)
      fail("the replayed SN 150 / PN 1,050 frame is delivered in order");
    stimulus.sn_next[5] = 203;
  endtask

  // a replay found at release keeps its SN place among the releases, whatever drops fall around it, and counts once in
  // the replay counter, also in a cycle with an accept-check replay of its lane
  task automatic release_replay_order_case();
    logic [127:0] record;
    logic [127:0] hole;
    logic [127:0] prior;
    logic [127:0] forged_first;
    logic [127:0] forged_last;
    logic [127:0] after;
    logic [127:0] held7;
    logic [127:0] duplicate;
    restart_lane(6, 64, 0, 2, 10000);
    restart_lane(7, 64, 0, 3, 29000);
    check_lane_counters(6);
    check_lane_counters(7);
    for (int sn = 0; sn < 32; sn++) begin
      prior = stimulus.make_record(6, sn, 10001 + sn, 2);
      stimulus.put(prior);
    end
    // SN 32 lost; SN 33 to 64 forged with unused PNs inside the key window, below last_pn
    for (int sn = 33; sn <= 64; sn++) begin
      record = stimulus.make_record(6, sn, 9500 + sn, 2);
      fix(record, RM_RELEASE_REPLAY, "forged record accepted behind a hole");
      if (sn == 33)
        forged_first = record;
      forged_last = record;
      stimulus.put(record);
    end
    // a held record of tid 7 and its duplicate, dropped after the forged ones arrived
    held7 = stimulus.make_record(7, 1, 30001, 3);
    stimulus.put(held7);
    wait_sent();
    step(30);
    duplicate = stimulus.copy_record(held7);
    fix(duplicate, ST_DUPLICATE, "duplicate of tid 7");
    stimulus.put(duplicate);
    wait_sent();
    step(30);
    // the hole filled, then accept-check replays of the same tid while the forged ones are released
    hole = stimulus.make_record(6, 32, 10100, 2);
    fix(hole, ST_IN_ORDER, "hole filled above last_pn");
    stimulus.put(hole);
    for (int sn = 65; sn < 97; sn++) begin
      record = stimulus.make_record(6, sn, 10001 + sn - 65, 2);
      fix(record, ST_REPLAY, "accept-check replay");
      stimulus.put(record);
    end
    wait_sent();
    step(60);
    after = stimulus.make_record(6, 65, 10200, 2);
    fix(after, ST_IN_ORDER, "record after the replays");
    stimulus.put(after);
    stimulus.put(stimulus.make_record(7, 0, 29999, 3));
    drain();
    fix_order(hole, forged_first, "release replay after the hole's record");
    fix_order(forged_last, after, "release replay before the next release");
    fix_order(prior, forged_first, "release replay after the earlier releases");
    expect_counter(6, CNT_REPLAY, 64, "32 replays found at release and 32 at the accept check");
    expect_counter(6, CNT_ACCEPTED, 66, "forged records count as accepted");
    expect_counter(7, CNT_DUPLICATE, 1, "duplicate of tid 7");
    stimulus.sn_next[6] = 66;
    stimulus.sn_next[7] = 2;
  endtask

  // pn_floor of a key slot: PNs above 2**31, a held PN replayed, a step right behind a window move
  task automatic pn_floor_cases();
    logic [127:0] record;
    longint pn;

    // starting PN with bit 31 set, a hole filled from below pn_floor and from above it
    pn = 48'h0000_8001_0000;
    restart_lane(0, 64, 700, 0, pn);
    stimulus.put(stimulus.make_record(0, 701, pn + 2000, 0));
    stimulus.flush_beat();
    wait_sent();
    step(30);
    stimulus.put(stimulus.make_record(0, 700, pn - 5, 0));
    stimulus.put(stimulus.make_record(0, 700, pn + 1, 0));
    drain();

    // the PN of a held record, again on the next SN and ahead of the window
    pn += 10000;
    restart_lane(0, 64, 800, 0, pn);
    stimulus.put(stimulus.make_record(0, 802, pn + 10, 0));
    stimulus.flush_beat();
    wait_sent();
    step(30);
    stimulus.put(stimulus.make_record(0, 803, pn + 10, 0));
    stimulus.put(stimulus.make_record(0, 900, pn + 10, 0));
    stimulus.flush_beat();
    wait_sent();
    step(30);
    stimulus.put(stimulus.make_record(0, 800, pn + 11, 0));
    stimulus.put(stimulus.make_record(0, 801, pn + 12, 0));
    drain();

    // a record at the new win_start right behind a window move raises pn_floor, and its PN replayed into a hole is caught
    pn += 10000;
    restart_lane(0, 8, 1000, 0, pn);
    record = stimulus.make_record(0, 1003, pn + 10, 0);
    stimulus.put(stimulus.make_record(0, 1010, pn + 20, 0));
    stimulus.put(record);
    stimulus.flush_beat();
    wait_sent();
    step(30);
    stimulus.put(stimulus.make_record(0, 1005, pn + 3000, 0));
    stimulus.flush_beat();
    wait_sent();
    step(30);
    stimulus.put(stimulus.copy_record(record, 1004));
    stimulus.flush_beat();
    wait_sent();
    step(30);
    for (int sn = 1004; sn < 1010; sn++)
      if (sn != 1005)
        stimulus.put(stimulus.make_record(0, sn, pn + 3000 + sn, 0));
    drain();
  endtask

  // idle clock gate
  task automatic run_idle();
    logic [31:0] data;
    start_lanes(64);
    out_mode = 1;

    // gate held open without idle_enable
    write_register(REG_CONTROL, 0);
    for (int count = 0; count < 16; count++)
      stimulus.put(stimulus.next_record(count % LANES));
    drain();
    step(300);
    expect_register(REG_STATUS, 0, 1, "clock stopped bit with idle_enable clear");
    write_register(REG_CONTROL, 1);
    step(300);
    expect_register(REG_STATUS, 1, 1, "clock stopped bit when idle");

    // idle with the core clock stopped and no traffic, dumped for power analysis
    if ($test$plusargs("activity=")) begin
      activity_open();
      step(2000);
      activity_close();
    end

    // beats while the clock is stopped, the gate closed at four phases against the quarter clock
    for (int phase = 0; phase < 8; phase++) begin
      for (int count = 0; count <= phase % 4; count++)
        stimulus.put(stimulus.next_record((phase + count) % LANES));
      stimulus.flush_beat();
      drain();
      wait_clock_stopped();
      for (int count = 0; count < 12; count++)
        stimulus.put(stimulus.next_record((count + phase) % LANES));
      for (int count = 0; count < phase % 4; count++)
        stimulus.put(stimulus.make_record(8 + count, count, 0, 0));
      drain();
    end

    // accesses to core state wake the clock
    wait_clock_stopped();
    check_window(3);
    wait_clock_stopped();
    read_register(REG_PASSED, data);
    if (data !== model.read_passed())
      fail($sformatf("PASSED reads %0d after a wake", data));
    wait_clock_stopped();
    stimulus.put(stimulus.next_record(5));
    drain();
    step(20);
    expect_register(REG_CONTROL, 1, 1, "idle_enable");

    // a lane holds records behind a hole while the rest of the datapath is idle: the core clock gate stays open
    for (int tid = 2; tid < LANES; tid += 3) begin
      logic [127:0] lost;
      logic [127:0] held[$];
      wait_clock_stopped();
      lost = stimulus.next_record(tid);
      held.delete();
      for (int count = 0; count < 3; count++) begin
        held.push_back(stimulus.next_record(tid));
        stimulus.put(held[$]);
      end
      drain();
      for (int check = 0; check < 6; check++) begin
        step(100);
        expect_register(REG_STATUS, 0, 1, $sformatf("clock stopped bit while lane %0d holds records", tid));
      end
      stimulus.put(lost);
      drain();
      foreach (held[index])
        fix(held[index], ST_IN_ORDER, "record held while the datapath is idle");
      fix(lost, ST_IN_ORDER, "hole filled after an idle stretch");
      step(300);
      expect_register(REG_STATUS, 1, 1, "clock stopped bit once the lane holds nothing");
    end

    // the egress holds a packed record with the host not ready while the rest of the datapath is idle:
    // the core clock gate stays open. One record a beat: the first is presented, the second skids and
    // the third waits in the pack buffer
    wait_clock_stopped();
    out_mode = 0;
    for (int count = 0; count < 3; count++) begin
      stimulus.put(stimulus.next_record(count));
      stimulus.flush_beat();
      wait_sent();
      step(40);
    end
    for (int check = 0; check < 6; check++) begin
      step(100);
      expect_register(REG_STATUS, 0, 1, "clock stopped bit while the egress holds a packed record");
    end
    out_mode = 1;
    drain();
    step(300);
    expect_register(REG_STATUS, 1, 1, "clock stopped bit once the egress holds nothing");

    final_check();
    check_all_counters();
  endtask

  // lane rules: drops, BARs, timeouts, keys, agreements, passed tids, sparse beats
  task automatic run_rules();
    logic [127:0] lost;
    logic [127:0] held[$];
    logic [127:0] records[4];
    int base;
    watchdog_cycles = 250000;
    write_register(REG_TICK, 0);
    start_lanes(32, 0, 0, 5);
    configure_lane(3, 32, 200, 3, 999, 40);
    set_key(1, 1, 1, 2, 5000);
    out_mode = 1;

    // duplicates, replays, old records and unknown keys
    for (int tid = 0; tid < 6; tid++)
      if (tid != 3)
        mix_swap(tid, 1);
    stimulus.put(stimulus.make_record(1, int'(stimulus.sn_next[1]++), 5001, 2));
    stimulus.put(stimulus.make_record(1, int'(stimulus.sn_next[1]++), 5001, 2));
    stimulus.put(stimulus.make_record(0, int'(stimulus.sn_next[0]), stimulus.pn_next[0], 3));
    drain();

    // a PN below the key window that fills no hole, and one below pn_floor
    base = int'(stimulus.sn_next[2]);
    stimulus.put(stimulus.make_record(2, base, 2100, 2));
    stimulus.put(stimulus.make_record(2, base + 1, 500, 2));
    lost = stimulus.make_record(2, base + 2, 2101, 2);
    stimulus.put(stimulus.make_record(2, base + 3, 2102, 2));
    stimulus.flush_beat();
    wait_sent();
    step(30);
    stimulus.put(stimulus.make_record(2, base + 2, 900, 2));
    stimulus.put(lost);
    stimulus.put(stimulus.make_record(2, base + 1, 2099, 2));
    stimulus.sn_next[2] = base + 4;
    stimulus.pn_next[2] = 2200;
    drain();

    // win_size above RM_DEPTH counts as RM_DEPTH, so d 600 moves the window under a win_size of 1,000
    base = int'(stimulus.sn_next[2]);
    set_agreement(2, 1, 1000, base);
    void'(stimulus.next_record(2));
    stimulus.put(stimulus.next_record(2));
    stimulus.put(stimulus.make_record(2, base + 600, stimulus.pn_next[2]++, 2));
    stimulus.put(stimulus.make_record(2, base + 601, stimulus.pn_next[2]++, 2, 1));
    stimulus.sn_next[2] = base + 601;
    stimulus.put(stimulus.next_record(2));
    stimulus.put(stimulus.next_record(2));
    drain();

    // and 2,000 likewise, so d 1500 moves the window
    base = int'(stimulus.sn_next[2]);
    set_agreement(2, 1, 2000, base);
    void'(stimulus.next_record(2));
    stimulus.put(stimulus.next_record(2));
    stimulus.put(stimulus.make_record(2, base + 1500, stimulus.pn_next[2]++, 2));
    stimulus.put(stimulus.make_record(2, base + 1501, stimulus.pn_next[2]++, 2, 1));
    stimulus.sn_next[2] = base + 1501;
    stimulus.put(stimulus.next_record(2));
    stimulus.put(stimulus.next_record(2));
    drain();

    // ahead of the window, BAR inside and behind it, BAR without a key
    base = int'(stimulus.sn_next[0]);
    lost = stimulus.next_record(0);
    for (int count = 1; count <= 8; count++)
      stimulus.put(stimulus.next_record(0));
    stimulus.flush_beat();
    wait_sent();
    step(30);
    stimulus.put(stimulus.make_record(0, base + 36, stimulus.pn_next[0]++, 0));
    stimulus.flush_beat();
    wait_sent();
    wait_window(0);
    stimulus.put(stimulus.make_record(0, base + 40, stimulus.pn_next[0]++, 0, 1));
    stimulus.put(stimulus.make_record(0, base + 40 - 100, stimulus.pn_next[0]++, 0, 1));
    stimulus.sn_next[0] = base + 40;
    for (int count = 0; count < 4; count++)
      stimulus.put(stimulus.next_record(0));
    set_key(5, 0, 0, 1, 0);
    stimulus.put(stimulus.make_record(5, int'(stimulus.sn_next[5]) + 4, 0, 1, 1));
    stimulus.put(stimulus.make_record(5, int'(stimulus.sn_next[5]) + 5, 0, 1));
    drain();

    // timeouts, two single holes behind each other
    base = int'(stimulus.sn_next[3]);
    lost = stimulus.next_record(3);
    stimulus.put(stimulus.next_record(3));
    void'(stimulus.next_record(3));
    stimulus.put(stimulus.next_record(3));
    stimulus.put(stimulus.next_record(3));
    stimulus.flush_beat();
    wait_sent();
    step(400);
    model.expire(3);
    drain();

    // tids without an agreement and tids 8 to 15
    for (int tid = 6; tid < 16; tid++)
      stimulus.put(stimulus.make_record(tid, $urandom_range(4095, 0), 48'($urandom), $urandom_range(3, 0)));
    drain();

    // passed records against a stalled egress until the drop credits and the tags run out
    out_mode = 0;
    for (int count = 0; count < 128; count++)
      stimulus.put(stimulus.make_record(8 + count % 8, count, 0, 0));
    stimulus.flush_beat();
    step(600);
    out_mode = 1;
    drain();

    // agreement switched off with held records, records passed, switched on again
    base = int'(stimulus.sn_next[4]);
    lost = stimulus.next_record(4);
    for (int count = 1; count <= 5; count++)
      stimulus.put(stimulus.next_record(4));
    wait_sent();
    step(30);
    set_agreement(4, 0, 32, 0);
    for (int count = 0; count < 4; count++)
      stimulus.put(stimulus.next_record(4));
    wait_sent();
    step(30);
    set_agreement(4, 1, 32, 3000);
    stimulus.sn_next[4] = 3000;
    for (int count = 0; count < 8; count++)
      stimulus.put(stimulus.next_record(4));
    drain();

    // a key rewrite brings pn_top back to its starting PN
    set_key(4, 0, 1, 0, 100);
    stimulus.pn_next[0] = 101;
    for (int count = 0; count < 4; count++)
      stimulus.put(stimulus.next_record(4));
    drain();

    // agreement off, on and a key write back to back, while the flushed records wait for egress
    out_mode = 0;
    void'(stimulus.next_record(4));
    for (int count = 0; count < 3; count++)
      stimulus.put(stimulus.next_record(4));
    wait_sent();
    step(30);
    fork
      begin
        write_register(lane_base(4) + LANE_AGREEMENT, {4'b0, 12'd0, 4'b0, 11'd32, 1'b0});
        write_register(lane_base(4) + LANE_AGREEMENT, {4'b0, 12'd3500, 4'b0, 11'd32, 1'b1});
        write_register(lane_base(4) + LANE_KEY_CONTROL, {29'b0, 2'd0, 1'b1});
      end
      begin
        step(300);
        out_mode = 1;
      end
    join
    step(40);
    model.agreement(4, 0, 32, 0, 0);
    model.agreement(4, 1, 32, 3500, 0);
    model.key(4, 0, 1, 0, 100);
    take_scan_notes();
    stimulus.sn_next[4] = 3500;
    for (int count = 0; count < 4; count++)
      stimulus.put(stimulus.next_record(4));
    drain();

    // sparse beats, absent records filled with noise
    stimulus.flush_beat();
    for (int k = 0; k < 4; k++)
      records[k] = {$urandom, $urandom, $urandom, $urandom};
    records[1] = stimulus.next_record(1);
    records[3] = stimulus.next_record(1);
    stimulus.put_beat(4'b1010, records);
    for (int k = 0; k < 4; k++)
      records[k] = {$urandom, $urandom, $urandom, $urandom};
    records[0] = stimulus.next_record(1);
    records[3] = stimulus.next_record(1);
    stimulus.put_beat(4'b1001, records);
    for (int k = 0; k < 4; k++)
      records[k] = {$urandom, $urandom, $urandom, $urandom};
    records[2] = stimulus.next_record(2);
    stimulus.put_beat(4'b0100, records);
    for (int k = 0; k < 4; k++)
      records[k] = {$urandom, $urandom, $urandom, $urandom};
    stimulus.put_beat(4'b0000, records);
    stimulus.put(stimulus.next_record(1));
    drain();

    timeout_cases();
    held_range_cases();
    agreement_cases();
    held_climb_cases();
    backlog_drain_case();

    final_check();
    check_all_counters();
    for (int tid = 0; tid < 6; tid++)
      if (tid != 4)
        check_window(tid);

    held_range_walk();
    final_check();
    check_all_counters();
  endtask

  // Every slot of the held range as the only held record, one slot above a hole at win_start, on every lane: a first
  // pass with the holes at even slots, a second one slot further. The hole's own SN follows in the next beats, after
  // the timeout, and must be OLD: a range that misses the slot holds back the skip, and the late record fills the hole.
  // The model takes each skip as soon as the held record is in, ahead of the lane, so that the egress finds it decided.
  task automatic held_range_walk();
    int id;
    int start;
    bit pending;
    write_register(REG_TICK, 0);
    for (int tid = 0; tid < LANES; tid++) begin
      id = stimulus.lane_key[tid];
      restart_lane(tid, 64, 0, id, stimulus.pn_next[id], 1);
    end
    start = 0;
    pending = 0;
    for (int pass = 0; pass < 2; pass++)
      for (int count = 0; count < RM_DEPTH / 2; count++) begin
        for (int tid = 0; tid < LANES; tid++) begin
          id = stimulus.lane_key[tid];
          if (pending)
            stimulus.put(stimulus.make_record(tid, start - 2, stimulus.pn_next[id]++, id));
          if (pass == 1 && count == 0)
            stimulus.put(stimulus.make_record(tid, start, stimulus.pn_next[id]++, id));
          stimulus.put(stimulus.make_record(tid, start + 1 + int'(pass == 1 && count == 0), stimulus.pn_next[id]++, id));
        end
        wait_sent();
        for (int tid = 0; tid < LANES; tid++)
          model.expire(tid);
        step(20);
        if (pass == 1 && count == 0)
          start++;
        start += 2;
        pending = 1;
      end
    for (int tid = 0; tid < LANES; tid++)
      stimulus.put(stimulus.make_record(tid, start - 2, stimulus.pn_next[stimulus.lane_key[tid]]++, stimulus.lane_key[tid]));
    for (int tid = 0; tid < LANES; tid++)
      stimulus.sn_next[tid] = start;
    drain();
  endtask

  // lane 0 timeouts against a slower timebase: a retry well inside the timeout, then the skip
  task automatic timeout_cases();
    logic [127:0] lost;
    write_register(REG_TICK, 99);
    restart_lane(0, 64, 1000, 0, 60000, 10);
    lost = stimulus.make_record(0, 1000, 60001, 0);
    stimulus.put(stimulus.make_record(0, 1001, 60002, 0));
    stimulus.put(stimulus.make_record(0, 1002, 60003, 0));
    stimulus.flush_beat();
    wait_sent();
    step(400);
    stimulus.put(lost);
    drain();

    lost = stimulus.make_record(0, 1003, 60004, 0);
    stimulus.put(stimulus.make_record(0, 1004, 60005, 0));
    stimulus.flush_beat();
    wait_sent();
    step(1300);
    model.expire(0);
    stimulus.put(lost);
    drain();
    write_register(REG_TICK, 0);
  endtask

  // records of tid 1 that fill the egress, so that the reads of lane 0 stay pending
  task automatic stall_egress();
    out_mode = 0;
    for (int count = 0; count < 48; count++)
      stimulus.put(stimulus.next_record(1));
    wait_sent();
    step(100);
  endtask

  // timeouts of lane 0 while released records wait for their reads
  task automatic held_range_cases();
    logic [127:0] lost;
    logic [31:0] window;
    int read_pointer;
    longint pn;
    int first_start[3] = '{515, 1033, 1551};

    restart_lane(1, 64, 0, 1, stimulus.pn_next[1]);

    // unread records from the last slot of a group on, and a hole, nothing held: no timeout skip
    restart_lane(0, 64, 2783, 0, 90000, 200);
    stall_egress();
    for (int sn = 2783; sn < 2848; sn++)
      stimulus.put(stimulus.make_record(0, sn, 90000 + sn, 0));
    wait_sent();
    step(850);
    out_mode = 1;
    drain();
    stimulus.put(stimulus.make_record(0, 2848, 92848, 0));
    drain();

    // one unread record, a hole and one held record, with the hole at slot 9 of each slot group in turn
    for (int group = 0; group < RM_DEPTH / 32; group++) begin
      pn = 100000 + 10000 * group;
      restart_lane(0, 64, 32 * group + 8, 0, pn, 150);
      stall_egress();
      stimulus.put(stimulus.make_record(0, 32 * group + 8, ++pn, 0));
      lost = stimulus.make_record(0, 32 * group + 9, ++pn, 0);
      stimulus.put(stimulus.make_record(0, 32 * group + 10, ++pn, 0));
      wait_sent();
      step(300);
      model.expire(0);
      out_mode = 1;
      stimulus.put(lost);
      drain();
    end

    // rd_ptr at the last slot of group 0, one held record at each slot below it, RM_DEPTH ahead
    for (int slot = 0; slot < 31; slot++) begin
      pn = 500000 + 10000 * slot;
      restart_lane(0, RM_DEPTH, 1055, 0, pn, 150);
      stall_egress();
      stimulus.put(stimulus.make_record(0, 1055, ++pn, 0));
      stimulus.put(stimulus.make_record(0, 1055 + RM_DEPTH - 32 + slot, ++pn, 0, 1));
      stimulus.put(stimulus.make_record(0, 1055 + RM_DEPTH - 31 + slot, ++pn, 0));
      wait_sent();
      step(300);
      model.expire(0);
      out_mode = 1;
      stimulus.put(stimulus.make_record(0, 1055 + RM_DEPTH - 32 + slot, ++pn, 0));
      drain();
    end

    // a held record just below rd_ptr + RM_DEPTH, with rd_ptr in each slot group in turn
    for (int group = 0; group < RM_DEPTH / 32; group++) begin
      pn = 200000 + 10000 * group;
      restart_lane(0, RM_DEPTH, 32 * group, 0, pn, 150);
      out_mode = 0;
      for (int count = 0; count < 40; count++)
        stimulus.put(stimulus.make_record(0, 32 * group + count, ++pn, 0));
      wait_sent();
      step(50);
      read_register(lane_base(0) + LANE_WINDOW, window);
      read_pointer = int'(window[27:16]);
      stimulus.put(stimulus.make_record(0, read_pointer + RM_DEPTH - 2, ++pn, 0, 1));
      stimulus.put(stimulus.make_record(0, read_pointer + RM_DEPTH - 1, ++pn, 0));
      wait_sent();
      step(300);
      model.expire(0);
      out_mode = 1;
      stimulus.put(stimulus.make_record(0, read_pointer + RM_DEPTH - 2, ++pn, 0));
      drain();
    end

    // rd_ptr inside the first sixteen slots and one held record at the window's last SN, whose slot lies below
    // rd_ptr: the held range wraps into the first sixteen slots, and the hole at win_start must still time out. A
    // timeout of one tick lets the climb over the 511 holes end within a drain.
    foreach (first_start[index]) begin
      pn = 300000 + 10000 * index;
      restart_lane(0, RM_DEPTH, first_start[index], 0, pn, 1);
      out_mode = 1;
      read_register(lane_base(0) + LANE_WINDOW, window);
      read_pointer = int'(window[27:16]);
      if (read_pointer != first_start[index] || int'(window[11:0]) != first_start[index])
        $error("held range: win_start %0d and rd_ptr %0d after the agreement write, %0d due", window[11:0], read_pointer,
               first_start[index]);
      stimulus.put(stimulus.make_record(0, first_start[index] + RM_DEPTH - 1, ++pn, 0));
      wait_sent();
      step(100);
      model.expire(0);
      stimulus.put(stimulus.make_record(0, first_start[index], ++pn, 0));
      drain();
    end
  endtask

  // agreement writes on lane 0 while released records wait for egress
  task automatic agreement_cases();
    logic [31:0] window;
    int target;
    // switched off with more held records than the release queue takes, switched on while they wait
    restart_lane(0, 64, 1100, 0, 70000);
    out_mode = 0;
    for (int sn = 1101; sn < 1161; sn++)
      stimulus.put(stimulus.make_record(0, sn, 70000 + sn, 0));
    wait_sent();
    step(30);
    set_agreement(0, 0, 64, 0);
    set_agreement(0, 1, 64, 1200);
    step(100);
    out_mode = 1;
    drain();

    // a move onto the slot of an unread record, RM_DEPTH past rd_ptr
    restart_lane(0, RM_DEPTH, 1300, 0, 80000);
    out_mode = 0;
    for (int sn = 1300; sn < 1500; sn++)
      stimulus.put(stimulus.make_record(0, sn, 80000 + sn, 0));
    wait_sent();
    step(50);
    read_register(lane_base(0) + LANE_WINDOW, window);
    target = int'(window[27:16]) + RM_DEPTH;
    set_agreement(0, 1, RM_DEPTH, target);
    step(100);
    out_mode = 1;
    drain();
    stimulus.put(stimulus.make_record(0, target, 80000 + target, 0));
    stimulus.put(stimulus.make_record(0, target + 1, 80000 + target + 1, 0));
    drain();
  endtask

  // timeout climbs against the window-start rule, with released records unread behind a stalled egress, a hole and
  // held records up to rd_ptr + 511. arrival: the climb stops at rd_ptr + 512, and the record of that SN, sent
  // afterwards, leaves as IN_ORDER. waiter: that record is sent with the others and waits in stage 3 for its slot,
  // which holds the timeout skip until the reads come. An AGREEMENT write whose starting SN equals win_start is no move
  task automatic held_climb_cases();
    logic [31:0] window;
    logic [127:0] next;
    int start;
    int read_pointer;
    int climb_top;
    longint pn;
    bit rewrite;
    bit waiter;
    for (int variant = 0; variant < 4; variant++) begin
      rewrite = variant[0];
      waiter = variant[1];
      start = 1600 + 600 * variant;
      pn = 3000000 + 100000 * variant;
      restart_lane(1, 64, 0, 1, stimulus.pn_next[1]);
      restart_lane(0, RM_DEPTH, start, 0, pn, 1000);
      stall_egress();
      for (int sn = start; sn < start + 100; sn++)
        stimulus.put(stimulus.make_record(0, sn, pn + 1 + sn - start, 0));
      wait_sent();
      step(40);
      read_register(lane_base(0) + LANE_WINDOW, window);
      read_pointer = int'(window[27:16]);
      climb_top = read_pointer + RM_DEPTH;
      for (int sn = start + 101; sn < climb_top; sn++)
        stimulus.put(stimulus.make_record(0, sn, pn + 1 + sn - start, 0));
      next = stimulus.make_record(0, climb_top, pn + 1 + climb_top - start, 0);
      if (waiter)
        stimulus.put(next);
      wait_sent();
      step(1000 + 2 * RM_DEPTH);
      read_register(lane_base(0) + LANE_WINDOW, window);
      if (int'(window[11:0]) != (waiter ? start + 100 : climb_top) % 4096 || int'(window[27:16]) != read_pointer)
        fail($sformatf("timeout climb: WINDOW reads win_start %0d rd_ptr %0d, %0d and %0d due", window[11:0], window[27:16],
          (waiter ? start + 100 : climb_top) % 4096, read_pointer));
      if (!waiter) begin
        model.expire(0);
        model.observe_window(0, window[11:0]);
      end
      if (rewrite)
        set_agreement(0, 1, RM_DEPTH, int'(window[11:0]), 1000);
      if (!waiter) begin
        stimulus.put(next);
        fix(next, ST_IN_ORDER, "record at the SN where a timeout climb stopped for the window-start rule");
      end else begin
        fix(next, ST_TIMEOUT, "record that waited for its slot, and held off the timeout skip");
      end
      wait_sent();
      step(100);
      out_mode = 1;
      if (waiter) begin
        settle_egress(200);
        model.expire(0);
      end
      drain();
      stimulus.put(stimulus.make_record(0, climb_top + 1, pn + 2 + climb_top - start, 0));
      drain();
    end
  endtask

  // A backlog of in-order records drains at one a cycle with nothing held, under a timeout of one tick and a tick
  // every core cycle. No skip is due, so win_start stays past the backlog and the next SN leaves as IN_ORDER.
  task automatic backlog_drain_case();
    logic [31:0] window;
    logic [127:0] next;
    int start;
    int unsigned handle;
    longint pn;
    start = 3800;
    pn = 4000000;
    write_register(REG_TICK, 0);
    restart_lane(0, RM_DEPTH, start, 0, pn, 1);
    check_lane_counters(0);

    // accepted behind a stalled egress
    out_mode = 0;
    for (int sn = start; sn < start + 500; sn++)
      stimulus.put(stimulus.make_record(0, sn, pn + 1 + sn - start, 0));
    wait_sent();
    step(100);

    // drain, pause, then the next sn
    out_mode = 1;
    drain();
    step(200);
    read_register(lane_base(0) + LANE_WINDOW, window);
    if (int'(window[11:0]) != (start + 500) % 4096 || int'(window[27:16]) != (start + 500) % 4096)
      fail($sformatf("backlog drain: WINDOW reads win_start %0d rd_ptr %0d, %0d due for both", window[11:0], window[27:16],
        (start + 500) % 4096));
    expect_counter(0, CNT_TIMEOUT, 0, "backlog drain with nothing held");
    next = stimulus.make_record(0, start + 500, pn + 501, 0);
    handle = next[63:32];
    stimulus.put(next);
    drain();
    if (!seen_status.exists(handle) || seen_status[handle] != ST_IN_ORDER)
      fail($sformatf("backlog drain: record %0d of sn %0d leaves with status %h, IN_ORDER due", handle, (start + 500) % 4096,
        seen_status.exists(handle) ? seen_status[handle] : 4'hx));
    check_lane_counters(0);

    // restarted from disabled, so that a window that moved here holds up none of the later cases
    set_agreement(0, 0, 64, 0);
    configure_lane(0, 64, 0, 0, pn + 600);
  endtask

  // a response must stay valid and unchanged until the master takes it
  task automatic hold_response(bit write);
    logic [33:0] shown;
    longint start;
    start = cyc;
    while (!(write ? axi_bvalid : axi_rvalid) && cyc - start < 400)
      step();
    shown = write ? {axi_bresp, 32'b0} : {axi_rresp, axi_rdata};
    repeat (24) begin
      step();
      if (!(write ? axi_bvalid : axi_rvalid) || shown !== (write ? {axi_bresp, 32'b0} : {axi_rresp, axi_rdata}))
        fail($sformatf("%s response changes while the master holds it", write ? "write" : "read"));
    end
    axi_rready = 1;
    axi_bready = 1;
  endtask

  // registers and counters
  task automatic run_axi();
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    logic [15:0] unlisted[$];
    longint total;
    int unsigned expected;
    logic [127:0] held;
    int base;

    expect_register(REG_ID, 32'h5252_4F01);
    expect_register(REG_CONTROL, 1, 1, "idle_enable after reset");
    expect_register(REG_TICK, 1049, 32'hFFFF, "after reset");
    expect_register(REG_STATUS, 0, 2, "core in reset bit");
    write_register(REG_CONTROL, 0);
    expect_register(REG_CONTROL, 0, 1);
    write_register(REG_TICK, 16'h1234);
    expect_register(REG_TICK, 16'h1234, 32'hFFFF);

    // partial strobes and unlisted addresses
    axi_access(1, REG_TICK, 32'h0000_0077, 4'b0011, data, resp, aborted);
    if (resp !== RESP_SLVERR)
      fail($sformatf("write with partial strobes answered %b", resp));
    expect_register(REG_TICK, 16'h1234, 32'hFFFF, "after a write with partial strobes");
    unlisted = '{16'h0014, 16'h0100, 16'h0FFC, 16'h1008, 16'h1034, 16'h1060, 16'h1800, 16'h2000, 16'hFFFC};
    foreach (unlisted[index]) begin
      axi_access(0, unlisted[index], '0, 4'hF, data, resp, aborted);
      if (resp !== RESP_SLVERR || data !== 0)
        fail($sformatf("read of unlisted %h answered %b with %h", unlisted[index], resp, data));
      axi_access(1, unlisted[index], 32'hFFFF_FFFF, 4'hF, data, resp, aborted);
      if (resp !== RESP_SLVERR)
        fail($sformatf("write of unlisted %h answered %b", unlisted[index], resp));
    end
    axi_access(1, REG_ID, 32'h0, 4'hF, data, resp, aborted);
    expect_register(REG_ID, 32'h5252_4F01, 32'hFFFF_FFFF, "after a write");

    // responses held back by the master
    axi_rready = 0;
    fork
      read_register(REG_TICK, data);
      hold_response(0);
    join
    if (data[15:0] !== 16'h1234)
      fail($sformatf("TICK reads %h after a held read response", data));
    axi_bready = 0;
    fork
      write_register(REG_TICK, 16'h0456);
      hold_response(1);
    join
    expect_register(REG_TICK, 16'h0456, 32'hFFFF, "after a held write response");

    // writes go on while reads keep arvalid high
    axi_stream = 1;
    step(20);
    for (int count = 0; count < 4; count++)
      write_register(REG_TICK, 16'h0500 + count);
    axi_stream_stop = 1;
    while (axi_stream)
      step();
    step(40);
    expect_register(REG_TICK, 16'h0503, 32'hFFFF, "after writes under a read stream");

    // lane registers of every tid
    for (int tid = 0; tid < LANES; tid++) begin
      write_register(lane_base(tid) + LANE_TIMEOUT, 16'h100 + tid);
      write_register(lane_base(tid) + LANE_KEY_PN_LOW, 32'hA000_0000 + tid);
      write_register(lane_base(tid) + LANE_KEY_PN_HIGH, 16'h10 + tid);
      write_register(lane_base(tid) + LANE_KEY_PN_LOW + 16, 32'hB000_0000 + tid);
      write_register(lane_base(tid) + LANE_KEY_PN_HIGH + 16, 16'h20 + tid);
    end
    for (int tid = 0; tid < LANES; tid++) begin
      expect_register(lane_base(tid) + LANE_TIMEOUT, 16'h100 + tid, 32'hFFFF);
      expect_register(lane_base(tid) + LANE_KEY_PN_LOW, 32'hA000_0000 + tid);
      expect_register(lane_base(tid) + LANE_KEY_PN_HIGH, 16'h10 + tid, 32'hFFFF);
      expect_register(lane_base(tid) + LANE_KEY_PN_LOW + 16, 32'hB000_0000 + tid);
      expect_register(lane_base(tid) + LANE_KEY_PN_HIGH + 16, 16'h20 + tid, 32'hFFFF);
    end
    write_register(REG_TICK, 1049);
    start_lanes(64);
    for (int tid = 0; tid < LANES; tid++)
      set_key(tid, 1, 0, (stimulus.lane_key[tid] + 1) % 4, 0);
    for (int tid = 0; tid < LANES; tid++) begin
      expect_register(lane_base(tid) + LANE_AGREEMENT, {4'b0, 12'(16 * tid + 3), 4'b0, 11'd64, 1'b1}, 32'h0FFF_0FFF);
      expect_register(lane_base(tid) + LANE_KEY_CONTROL, {29'b0, 2'(stimulus.lane_key[tid]), 1'b1}, 32'h7);
      expect_register(lane_base(tid) + LANE_KEY_CONTROL + 16, {29'b0, 2'((stimulus.lane_key[tid] + 1) % 4), 1'b0}, 32'h7);
      check_window(tid);
    end

    // counters read and cleared
    for (int tid = 0; tid < LANES; tid++)
      mix_swap(tid, 1);
    for (int tid = 8; tid < 12; tid++)
      stimulus.put(stimulus.make_record(tid, 0, 0, 0));
    stimulus.put(stimulus.make_record(2, int'(stimulus.sn_next[2]) + 2, 0, 2, 1));
    stimulus.sn_next[2] += 2;
    drain();
    check_all_counters();
    check_all_counters();

    // clears that meet increments: duplicates and passed records at full rate under repeated reads
    base = int'(stimulus.sn_next[0]);
    void'(stimulus.next_record(0));
    held = stimulus.next_record(0);
    stimulus.put(held);
    stimulus.flush_beat();
    wait_sent();
    step(20);
    for (int count = 0; count < 600; count++) begin
      stimulus.put(stimulus.copy_record(held));
      stimulus.put(stimulus.make_record(9, count, 0, 0));
    end
    stimulus.flush_beat();
    total = 0;
    expected = 0;
    while (stimulus.in_queue.size() > 0 || in_valid) begin
      read_register(lane_base(0) + LANE_COUNTERS + 4 * CNT_DUPLICATE, data);
      total += data;
      read_register(REG_PASSED, data);
      expected += data;
    end
    step(100);
    read_register(lane_base(0) + LANE_COUNTERS + 4 * CNT_DUPLICATE, data);
    total += data;
    read_register(REG_PASSED, data);
    expected += data;
    if (total != model.read_counter(0, CNT_DUPLICATE))
      fail($sformatf("duplicate counter reads sum to %0d under clears, model %0d", total, model.counter[0][CNT_DUPLICATE]));
    if (expected != model.read_passed())
      fail($sformatf("PASSED reads sum to %0d under clears, expected 600", expected));
    stimulus.sn_next[0] = base;
    stimulus.put(stimulus.make_record(0, base, stimulus.pn_next[0]++, 0));
    drain();

    final_check();
    check_all_counters();
  endtask

  task automatic calibrate_half();
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    half_known = 0;
    half_seen = 0;
    axi_calibrating = 1;
    axi_access(0, REG_ID, '0, 4'hF, data, resp, aborted);
    axi_calibrating = 0;
    if (data !== 32'h5252_4F01 || resp !== RESP_OKAY)
      fail($sformatf("ID reads %h with response %b after a reset", data, resp));
  endtask

  task automatic pulse_align();
    div_align = 1;
    step(1);
    div_align = 0;
    align_cycle = cyc;
  endtask

  // div_align at each offset against the quarter phase while both divided domains are busy
  task automatic run_clocks();
    longint phase_before;
    longint phase_after;
    int unchanged;
    int moved_phase;
    unchanged = 0;
    moved_phase = -1;
    start_lanes(1024);

    for (int trial = 0; trial < 4; trial++) begin
      out_mode = 0;
      for (int count = 0; count < 192; count++)
        stimulus.put(stimulus.next_record(count % LANES));
      wait_sent();
      step(60);
      axi_stream = 1;
      change_capture = 1;
      out_mode = 1;
      if (out_valid)
        capture_beat(cyc + 4);
      step(24);
      while (((cyc + 1 - qtr_ref) & 3) != trial)
        step();
      phase_before = qtr_ref & 3;
      pulse_align();
      step(60);
      phase_after = qtr_ref & 3;
      if (phase_before == phase_after) begin
        unchanged++;
      end else begin
        if (moved_phase >= 0 && moved_phase != ((qtr_ref - align_cycle) & 3))
          fail("out-of-phase div_align pulses leave the quarter clock at different phases");
        moved_phase = int'((qtr_ref - align_cycle) & 3);
      end
      axi_stream_stop = 1;
      while (axi_stream)
        step();
      settle_egress(48);
      change_capture = 0;
      step(50);
      drain();
    end
    if (unchanged != 1)
      fail($sformatf("%0d of four div_align offsets left the quarter phase unchanged, one expected", unchanged));

    for (int count = 0; count < 64; count++)
      stimulus.put(stimulus.next_record(count % LANES));
    drain();
    final_check();
    check_all_counters();
  endtask

  // first quarter edge after a root cycle
  function automatic longint next_qtr_edge(longint after);
    longint edge_cycle;
    edge_cycle = after + 1;
    while (!qtr_edge(edge_cycle))
      edge_cycle++;
    return edge_cycle;
  endfunction

  // The edge (counted from 1 after the pin) from which in_ready is low after core_rst_n falls with the first quarter edge
  // at root edge offset. The core synchronizer changes just after root edge 2, or root edge 5 while the core clock is
  // stopped, and in_ready follows at the next quarter edge.
  function automatic int core_low_edge(int offset, bit stopped);
    int change;
    change = 1;
    while (offset + 4 * (change - 1) <= (stopped ? 5 : 2))
      change++;
    return change + 1;
  endfunction

  // in_ready, and out_valid with egress, low at every quarter edge from first_edge for cycles root cycles
  task automatic expect_low_from(longint first_edge, int cycles, bit egress, string what);
    while (cyc < first_edge - 1)
      step();
    repeat (cycles) begin
      if (qtr_edge(cyc + 1) && (in_ready || (egress && out_valid)))
        fail($sformatf("%s: %s high at the quarter edge %0d root cycles after edge %0d, low from there", what,
          in_ready ? "in_ready" : "out_valid", cyc + 1 - first_edge, first_edge));
      step();
    end
  endtask

  // A reset pin (0 core, 1 io) falls half a root cycle before root edge offset, the first quarter edge after it. A beat
  // is offered at each edge in probe_offer and withdrawn if not taken there, out_ready follows probe_out_ready, and
  // in_ready and out_valid are kept as sampled at each edge. Beats taken from edge discard_from on are discarded. The
  // pin rises after the last edge, at least 33 root cycles after it fell.
  task automatic drop_pin_at(int pin, int offset, int discard_from);
    longint fall;
    ingress_hold = 1;
    while (in_valid || stimulus.in_queue.size() > 0)
      step();
    fall = cyc + 2;
    while (((fall + offset - qtr_ref) & 3) != 0)
      fall++;
    for (int index = 0; index < PROBE_EDGES; index++)
      probe_edge[index] = fall + offset + 4 * index;
    discard_first = probe_edge[discard_from];
    discard_last = longint'(1) << 62;
    while (cyc <= probe_edge[PROBE_EDGES - 1]) begin
      if (cyc == fall) begin
        if (pin == 0)
          core_rst_n = 0;
        else
          io_rst_n = 0;
      end
      for (int index = 0; index < PROBE_EDGES; index++) begin
        if (cyc == probe_edge[index] - 2) begin
          if (probe_offer[index]) begin
            in_valid = 1;
            in_keep = 4'b0001;
            in_data = {384'b0, probe_record[index]};
          end
          out_mode = probe_out_ready[index];
        end
        if (cyc == probe_edge[index] - 1) begin
          probe_ready[index] = in_ready;
          probe_valid[index] = out_valid;
        end
        if (cyc == probe_edge[index] && in_valid) begin
          in_valid = 0;
          in_keep = 0;
          in_data = '0;
        end
      end
      step();
    end
    if (pin == 0)
      core_rst_n = 1;
    else
      io_rst_n = 1;
    discard_last = cyc;
    ingress_hold = 0;
    out_mode = 1;
  endtask

  // a core reset at each quarter phase, with the core clock running and stopped: in_ready stays high to the edge that
  // the synchronizers give and is low from there, and beats taken before it are discarded with the core
  task automatic core_reset_edges();
    int low_edge;
    for (int stopped = 0; stopped < 2; stopped++)
      for (int offset = 1; offset <= 4; offset++) begin
        drain();
        if (stopped) begin
          write_register(REG_CONTROL, 1);
          wait_clock_stopped();
        end else begin
          write_register(REG_CONTROL, 0);
          step(24);
        end
        low_edge = core_low_edge(offset, stopped);
        // two beats at most, so that a full ingress cannot hold in_ready low, and one with the clock stopped, after the
        // reset has opened the gate, so that its wake does not hurry the reset
        for (int index = 0; index < PROBE_EDGES; index++) begin
          probe_offer[index] = stopped ? index == low_edge - 2 : index < low_edge - 1;
          probe_out_ready[index] = 1;
          if (probe_offer[index])
            probe_record[index] = stimulus.next_record(index);
        end
        drop_pin_at(0, offset, 0);
        relax_in_flight();
        model.reset_core();
        for (int index = 0; index < PROBE_EDGES; index++)
          if (probe_ready[index] != (index < low_edge - 1))
            fail($sformatf("core reset %s, first quarter edge at root edge %0d: in_ready %0d at edge %0d, low from edge %0d due",
              stopped ? "with the clock stopped" : "with the clock running", offset, probe_ready[index], index + 1, low_edge));
        settle_egress(100);
        write_register(REG_CONTROL, 1);
        start_lanes(64);
        for (int count = 0; count < 16; count++)
          stimulus.put(stimulus.next_record(count % LANES));
        drain();
        check_all_counters();
      end
  endtask

  // an io reset at each quarter phase with a quiet core: in_ready is high at the first three edges and low from the
  // fourth, the beat of the first edge is copied and kept, and those of the second and third are lost
  task automatic io_reset_ingress_edges();
    logic [31:0] data;
    for (int offset = 1; offset <= 4; offset++) begin
      drain();
      read_register(REG_PASSED, data);
      model.passed_counter = 0;
      for (int index = 0; index < PROBE_EDGES; index++) begin
        probe_offer[index] = index < 3;
        probe_out_ready[index] = 1;
        if (probe_offer[index])
          probe_record[index] = stimulus.next_record(8 + index);
      end
      drop_pin_at(1, offset, 1);
      if (!take_cycle.exists(probe_record[0][63:32]))
        fail("io reset: the beat offered at the first edge is not taken");
      for (int index = 0; index < PROBE_EDGES; index++) begin
        if (probe_ready[index] != (index < 3))
          fail($sformatf("io reset, first quarter edge at root edge %0d: in_ready %0d at edge %0d, low from edge 4 due", offset,
            probe_ready[index], index + 1));
        if (index >= 3 && probe_valid[index])
          fail($sformatf("io reset: out_valid high at edge %0d, low from edge 4 due", index + 1));
      end
      drain();
      for (int count = 0; count < 2000 && !seen_count.exists(probe_record[0][63:32]); count++)
        step();
      if (!seen_count.exists(probe_record[0][63:32]))
        fail($sformatf("io reset: record %0d of the first edge's beat, copied by the core, has not left", probe_record[0][63:32]));
      check_all_counters();
    end
  endtask

  // an io reset with a stalled egress holding two beats: out_valid stays high at the first three edges, the beats
  // taken at the second and third are delivered once, and both outputs are low from the fourth
  task automatic io_reset_egress_edges();
    logic [31:0] data;
    settle_egress(100);
    out_mode = 0;
    for (int count = 0; count < 40; count++)
      stimulus.put(stimulus.make_record(8 + count % 8, 200 + count, count, count % 4));
    wait_sent();
    step(200);
    for (int index = 0; index < PROBE_EDGES; index++) begin
      probe_offer[index] = 0;
      probe_out_ready[index] = index == 1 || index == 2;
    end
    drop_pin_at(1, 2, 1);
    relax_in_flight();
    for (int index = 0; index < PROBE_EDGES; index++) begin
      if (probe_valid[index] != (index < 3))
        fail($sformatf("io reset with a stalled egress: out_valid %0d at edge %0d, high to edge 3 and low from edge 4 due",
          probe_valid[index], index + 1));
      if (probe_ready[index] != (index < 3))
        fail($sformatf("io reset with a stalled egress: in_ready %0d at edge %0d, low from edge 4 due", probe_ready[index],
          index + 1));
    end
    settle_egress(100);
    read_register(REG_PASSED, data);
    model.passed_counter = 0;
  endtask

  // each reset alone in mid-traffic, and an access in the first cycle after it
  task automatic run_resets();
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    longint release_cycle;
    longint start;
    longint section_start;
    longint fall;
    longint first_edge;
    int lost_before;
    logic [127:0] lost;
    start_lanes(64);
    out_mode = 1;

    // core
    for (int count = 0; count < 400; count++)
      if (count % 50 == 7)
        mix_swap(count % LANES, 1);
      else
        stimulus.put(stimulus.next_record(count % LANES));
    stimulus.flush_beat();
    while (beats_taken < 40)
      step();
    core_rst_n = 0;
    fall = cyc;
    first_edge = next_qtr_edge(fall);
    // the engine has already handed the model the beat of the first edge
    foreach (take_cycle[handle])
      if (take_cycle[handle] > fall)
        discarded[handle] = 1;
    discard_first = first_edge;
    discard_last = longint'(1) << 62;
    relax_in_flight();
    model.reset_core();
    fork
      expect_low_from(first_edge + 4 * (core_low_edge(int'(first_edge - fall), 0) - 1), 40, 0, "core reset in traffic");
      begin
        step(8);
        expect_register(REG_STATUS, 2, 2, "core in reset bit during core reset");
      end
    join
    write_register(REG_TICK, 1049);
    if (core_rst_n !== 0)
      fail("TICK write waits for the core reset");
    release_cycle = longint'(1) << 62;
    fork
      begin
        write_register(lane_base(1) + LANE_TIMEOUT, 0);
        if (completion_cycle <= release_cycle)
          fail("lane register write answered while the core is in reset");
        read_register(lane_base(0) + LANE_WINDOW, data);
        if (completion_cycle <= release_cycle)
          fail("lane register read answered while the core is in reset");
      end
      begin
        step(8);
        core_rst_n = 1;
        discard_last = cyc;
        release_cycle = cyc;
      end
    join
    wait_sent();
    settle_egress();
    start_lanes(64);
    for (int count = 0; count < 64; count++)
      stimulus.put(stimulus.next_record(count % LANES));
    drain();
    check_all_counters();

    // axi
    for (int count = 0; count < 600; count++)
      stimulus.put(stimulus.next_record(count % LANES));
    stimulus.flush_beat();
    step(40);
    fork
      axi_access(1, REG_TICK, 77, 4'hF, data, resp, aborted);
      begin
        step(3);
        axi_rst_n = 0;
        step(6);
        for (int count = 0; count < 30; count++) begin
          if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
            fail("AXI4-Lite port active while in reset");
          step();
        end
        axi_rst_n = 1;
      end
    join
    axi_access(0, REG_ID, '0, 4'hF, data, resp, aborted);
    if (data !== 32'h5252_4F01 || resp !== RESP_OKAY)
      fail($sformatf("first read after the AXI reset gives %h with response %b", data, resp));
    expect_register(REG_CONTROL, 1, 1, "after the AXI reset");
    expect_register(REG_TICK, 1049, 32'hFFFF, "after the AXI reset");
    for (int tid = 0; tid < LANES; tid++) begin
      expect_register(lane_base(tid) + LANE_AGREEMENT, 0, 32'hFFFF_FFFF, "after the AXI reset");
      expect_register(lane_base(tid) + LANE_TIMEOUT, 0, 32'hFFFF_FFFF, "after the AXI reset");
      for (int slot = 0; slot < 2; slot++) begin
        expect_register(lane_base(tid) + LANE_KEY_PN_LOW + 16'(16 * slot), 0, 32'hFFFF_FFFF, "after the AXI reset");
        expect_register(lane_base(tid) + LANE_KEY_PN_HIGH + 16'(16 * slot), 0, 32'hFFFF_FFFF, "after the AXI reset");
        expect_register(lane_base(tid) + LANE_KEY_CONTROL + 16'(16 * slot), 0, 32'hFFFF_FFFF, "after the AXI reset");
      end
    end
    drain();
    check_all_counters();

    // io
    lost = stimulus.next_record(0);
    for (int count = 0; count < 20; count++)
      stimulus.put(stimulus.next_record(0));
    stimulus.flush_beat();
    out_mode = 0;
    for (int count = 0; count < 200; count++)
      stimulus.put(stimulus.next_record(1 + count % 7));
    wait_sent();
    step(50);
    stimulus.relax_new = 1;
    for (int count = 0; count < 100; count++)
      stimulus.put(stimulus.make_record(8 + count % 8, count, 0, 0));
    stimulus.relax_new = 0;
    out_mode = 1;
    step(30);
    io_rst_n = 0;
    fall = cyc;
    first_edge = next_qtr_edge(fall);
    discard_first = first_edge + 4;
    discard_last = longint'(1) << 62;
    relax_in_flight();
    stimulus.in_queue.delete();
    expect_low_from(first_edge + 12, 30, 1, "io reset in traffic");
    // a beat of the first edge may have been copied or lost
    relax_in_flight();
    stimulus.put(lost);
    stimulus.flush_beat();
    io_rst_n = 1;
    discard_last = cyc;
    drain();
    read_register(REG_PASSED, data);
    model.passed_counter = 0;

    // a long io reset with passed records waiting in the core, which may lose the presented beat only
    lost_before = unseen_count();
    section_start = cyc;
    out_mode = 0;
    for (int count = 0; count < 12; count++)
      stimulus.put(stimulus.make_record(8 + count % 8, count, 0, 0));
    for (int count = 0; count < 4; count++)
      stimulus.put(stimulus.next_record(count));
    wait_sent();
    step(100);
    io_rst_n = 0;
    relax_in_flight();
    step(300);
    expect_register(REG_STATUS, 0, 1, "clock stopped bit while records wait for egress");
    io_rst_n = 1;
    out_mode = 1;
    start = cyc;
    while (unseen_count() > lost_before + 4 && cyc - start < 4000)
      step();
    if (unseen_count() > lost_before + 4) begin
      fail($sformatf("%0d records lost or still waiting after a long io reset, at most 4 may be lost", unseen_count() - lost_before));
      foreach (model.status_of[handle])
        if (!seen_count.exists(handle) && take_cycle[handle] > section_start)
          $display("  record %0d of tid %0d sn %0d, status %h, taken at cycle %0d, has not left", handle,
            stimulus.sent_record[handle][127:124], stimulus.sent_record[handle][123:112], model.status_of[handle],
            take_cycle[handle]);
    end
    settle_egress(100);
    read_register(REG_PASSED, data);
    model.passed_counter = 0;

    io_reset_keeps_skid();
    core_reset_edges();
    io_reset_ingress_edges();
    io_reset_egress_edges();
    final_check();
    check_all_counters();
  endtask

  // a stalled egress with its register and skid entry full: an io reset loses the presented beat, and the skid beat is
  // presented first after it
  task automatic io_reset_keeps_skid();
    int unsigned presented[$];
    int unsigned section[$];
    int unsigned after_reset;
    int unsigned waiting;
    longint start;
    int unsigned successor;
    int position;
    logic [31:0] data;
    settle_egress(100);
    out_mode = 0;
    for (int count = 0; count < 40; count++) begin
      stimulus.put(stimulus.make_record(8 + count % 8, 100 + count, count, count % 4));
      section.push_back(stimulus.next_handle - 1);
    end
    wait_sent();
    step(200);
    if (!out_valid)
      fail("io reset case: no beat presented under the stalled egress");
    for (int k = 0; k < 4; k++)
      if (out_keep[k])
        presented.push_back(out_data[128 * k + 32 +: 32]);
    io_rst_n = 0;
    // the model reports the presented beat as lost, and nothing else
    foreach (presented[index]) begin
      $display("io reset: record %0d lost with the presented beat", presented[index]);
      stimulus.relaxed[presented[index]] = 1;
      if (!lost_allowed.exists(presented[index])) begin
        lost_allowed[presented[index]] = 1;
        lost_allowance++;
      end
    end
    step(40);
    io_rst_n = 1;
    after_reset = seen_unique;
    out_mode = 1;
    start = cyc;
    do begin
      step();
      waiting = 0;
      foreach (section[index])
        if (!seen_count.exists(section[index]) && !(section[index] inside {presented}))
          waiting++;
    end while (waiting > 0 && cyc - start < 4000);
    if (waiting > 0)
      fail($sformatf("io reset case: %0d records behind the presented beat do not leave after the reset", waiting));
    settle_egress(100);
    foreach (presented[index])
      if (seen_count.exists(presented[index]))
        fail($sformatf("io reset case: record %0d of the presented beat leaves after the reset", presented[index]));
    // the record after the presented beat in arrival order leaves first: it was the skid beat's first record
    position = -1;
    foreach (model.arrival_order[index])
      if (presented.size() > 0 && model.arrival_order[index] == presented[$])
        position = index;
    if (position < 0 || position + 1 >= model.arrival_order.size()) begin
      fail("io reset case: the presented beat is not among the passed records");
    end else begin
      successor = model.arrival_order[position + 1];
      if (!seen_index.exists(successor) || seen_index[successor] != after_reset + 1)
        fail($sformatf("io reset case: record %0d, next after the presented beat, is not the first to leave after the reset",
          successor));
    end
    read_register(REG_PASSED, data);
    model.passed_counter = 0;
  endtask

  // resets at their minimum length, alone and together, at offsets against a crossing
  task automatic run_resetlen();
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    int beats;
    int phase;
    longint first_release;
    start_lanes(64);
    out_mode = 1;

    for (int offset = 0; offset < 8; offset++) begin
      stimulus.relax_new = 1;
      for (int count = 0; count < 4; count++)
        stimulus.put(stimulus.next_record(count));
      stimulus.relax_new = 0;
      beats = beats_taken;
      wait_sent();
      while (cyc < last_take_cycle + offset - 1)
        step();
      core_rst_n = 0;
      relax_in_flight();
      model.reset_core();
      step(32);
      core_rst_n = 1;
      settle_egress(100);
      configure_lane(0, 64, 16 * offset, 0, 999);
      for (int count = 0; count < 8; count++)
        stimulus.put(stimulus.next_record(0));
      drain();
      check_all_counters();
    end
    set_agreement(0, 0, 64, 0);
    start_lanes(64);

    for (int offset = 0; offset < 8; offset++) begin
      stimulus.relax_new = 1;
      for (int count = 0; count < 8; count++)
        stimulus.put(stimulus.make_record(8 + count, count, 0, 0));
      stimulus.relax_new = 0;
      wait_sent();
      while (cyc < last_take_cycle + offset - 1)
        step();
      io_rst_n = 0;
      relax_in_flight();
      step(32);
      io_rst_n = 1;
      settle_egress(100);
      read_register(REG_PASSED, data);
      model.passed_counter = 0;
      for (int count = 0; count < 8; count++)
        stimulus.put(stimulus.next_record(count));
      drain();
      check_all_counters();
    end

    for (int offset = 0; offset < 8; offset++) begin
      fork
        axi_access(0, lane_base(offset) + LANE_WINDOW, '0, 4'hF, data, resp, aborted);
        begin
          step(2 + offset);
          axi_rst_n = 0;
          step(32);
          axi_rst_n = 1;
        end
      join
      check_window(offset);
      for (int count = 0; count < 8; count++)
        stimulus.put(stimulus.next_record(count));
      drain();
    end

    for (int offset = 0; offset < 4; offset++) begin
      stimulus.relax_new = 1;
      for (int count = 0; count < 4; count++)
        stimulus.put(stimulus.next_record(count));
      stimulus.relax_new = 0;
      wait_sent();
      while (cyc < last_take_cycle + offset - 1)
        step();
      core_rst_n = 0;
      axi_rst_n = 0;
      io_rst_n = 0;
      relax_in_flight();
      model.reset_core();
      step(32);
      core_rst_n = 1;
      axi_rst_n = 1;
      io_rst_n = 1;
      align_cycle = cyc;
      step(20);
      calibrate_half();
      settle_egress(100);
      expect_register(REG_TICK, 1049, 32'hFFFF, "after all resets");
      start_lanes(64);
      for (int count = 0; count < 16; count++)
        stimulus.put(stimulus.next_record(count % LANES));
      drain();
      check_all_counters();
    end

    // all three resets released in turn, the dividers restarting at phase zero on the first release
    phase = -1;
    for (int order = 0; order < 4; order++) begin
      core_rst_n = 0;
      axi_rst_n = 0;
      io_rst_n = 0;
      relax_in_flight();
      model.reset_core();
      step(32 + 3 * order);
      first_release = cyc;
      case (order)
        0: begin
          core_rst_n = 1;
          axi_rst_n = 1;
          io_rst_n = 1;
        end
        1: begin
          io_rst_n = 1;
          step(5);
          core_rst_n = 1;
          step(6);
          axi_rst_n = 1;
        end
        2: begin
          axi_rst_n = 1;
          step(7);
          io_rst_n = 1;
          step(2);
          core_rst_n = 1;
        end
        default: begin
          core_rst_n = 1;
          step(3);
          axi_rst_n = 1;
          io_rst_n = 1;
        end
      endcase
      qtr_known = 0;
      align_cycle = cyc;
      while (!qtr_known && cyc - first_release < 400)
        step();
      if (!qtr_known)
        fail("in_ready does not rise after all three resets");
      else if (phase < 0)
        phase = int'((qtr_ref - first_release) & 3);
      else if (phase != int'((qtr_ref - first_release) & 3))
        fail($sformatf("quarter phase %0d after release order %0d, %0d after the first", (qtr_ref - first_release) & 3, order, phase));
      step(20);
      calibrate_half();
      settle_egress(100);
      start_lanes(64);
      for (int count = 0; count < 16; count++)
        stimulus.put(stimulus.next_record(count % LANES));
      drain();
      check_all_counters();
    end
    final_check();
  endtask

  // every PN of a key window from the top down, then small rises across the whole window
  task automatic pn_walk(int tid, int slot, int id, longint base, int first_rise);
    longint top;
    int rise;
    int sn;
    set_key(tid, slot, 1, id, base);
    sn = int'(stimulus.sn_next[tid]);

    stimulus.put(stimulus.make_record(tid, sn++, base + 1024, id));
    for (longint pn = base + 1023; pn > base; pn--)
      stimulus.put(stimulus.make_record(tid, sn++, pn, id));

    // after each rise: a spacer, replays of set PNs, then every PN that entered the window
    drain();
    top = base + 1024;
    rise = first_rise;
    while (top + rise < base + 2048) begin
      if (rise == 2)
        drain();
      stimulus.put(stimulus.make_record(tid, sn++, top + rise, id));
      stimulus.put(stimulus.make_record(tid, sn, base + 1, id));
      stimulus.put(stimulus.make_record(tid, sn, top, id));
      stimulus.put(stimulus.make_record(tid, sn, top + rise - 1023 + (top % 900), id));
      for (longint pn = top + 1; pn < top + rise; pn++)
        stimulus.put(stimulus.make_record(tid, sn++, pn, id));
      top += rise;
      rise = 2 + (rise + 5) % 11;
    end
    stimulus.sn_next[tid] = sn;
    drain();
  endtask

  // a lane restarted from disabled, so that win_start takes the new start in any case
  task automatic restart_lane(int tid, int size, int start, int id, longint pn, int ticks = 0);
    if (model.enabled[tid])
      wait_window(tid);
    set_agreement(tid, 0, size, 0);
    configure_lane(tid, size, start, id, pn, ticks);
  endtask

  // directed lane cases on every tid
  task automatic run_lanes();
    logic [127:0] records[$];
    logic [127:0] lost[LANES];
    int base[LANES];
    int distance[4];
    longint pn;
    int id;
    distance = '{18, 1, 5, 30};
    watchdog_cycles = 300000;
    write_register(REG_TICK, 0);
    out_mode = 1;

    // both key slots of every lane, each slot's top apart from the other's
    for (int tid = 0; tid < LANES; tid++) begin
      configure_lane(tid, 64, 16 * tid, stimulus.lane_key[tid], 999);
      for (int slot = 1; slot >= 0; slot--)
        pn_walk(tid, slot, (stimulus.lane_key[tid] + slot) % 4, 100000 + 8192 * tid + 4096 * slot + 2 * (tid + 5 * slot),
          20 + 9 * tid + 3 * slot);
    end
    for (int index = 0; index < 4; index++)
      stimulus.pn_next[index] = 1000000;

    // a replay of a released in-order record into a hole meets pn_floor
    for (int tid = 0; tid < LANES; tid++) begin
      id = stimulus.lane_key[tid];
      pn = stimulus.pn_next[id];
      stimulus.pn_next[id] += 4000;
      base[tid] = 100 + 16 * tid;
      restart_lane(tid, 64, base[tid], id, pn);
      records.delete();
      for (int count = 0; count < 4; count++) begin
        records.push_back(stimulus.make_record(tid, base[tid] + count, pn + 1 + count, id));
        stimulus.put(records[$]);
      end
      stimulus.put(stimulus.make_record(tid, base[tid] + 5, pn + 3000, id));
      stimulus.flush_beat();
      wait_sent();
      step(30);
      stimulus.put(stimulus.copy_record(records[2], base[tid] + 4));
      stimulus.flush_beat();
      wait_sent();
      step(30);
      stimulus.put(stimulus.make_record(tid, base[tid] + 4, pn + 5, id));
      stimulus.sn_next[tid] = base[tid] + 6;
      drain();
    end

    // a key write after the agreement leaves win_size alone
    for (int tid = 0; tid < LANES; tid++) begin
      set_key(tid, 1, 1, (stimulus.lane_key[tid] + 3) % 4, stimulus.pn_next[0]);
      lost[tid] = stimulus.next_record(tid);
      for (int count = 0; count < 40; count++)
        stimulus.put(stimulus.next_record(tid));
    end
    wait_sent();
    step(40);
    for (int tid = 0; tid < LANES; tid++)
      stimulus.put(lost[tid]);
    drain();

    // egress held back until releases queue in the lanes, so SN + 512 meets an unread slot
    out_mode = 0;
    for (int count = 0; count < 96 * LANES; count++)
      stimulus.put(stimulus.next_record(count % LANES));
    wait_sent();
    step(100);
    for (int tid = 0; tid < LANES; tid++) begin
      records.delete();
      records.push_back(stimulus.next_record(tid));
      stimulus.put(records[0]);
      stimulus.put(stimulus.make_record(tid, int'(records[0][123:112]) + RM_DEPTH, stimulus.pn_next[stimulus.lane_key[tid]]++,
        stimulus.lane_key[tid]));
      stimulus.put(stimulus.make_record(tid, int'(records[0][123:112]) + RM_DEPTH, stimulus.pn_next[stimulus.lane_key[tid]]++,
        stimulus.lane_key[tid], 1));
      stimulus.sn_next[tid] = records[0][123:112] + RM_DEPTH + 1;
    end
    wait_sent();
    step(200);
    out_mode = 1;
    drain();

    // timeout skips up to one held record, at several distances from the window start
    for (int round = 0; round < 4; round++) begin
      for (int tid = 0; tid < LANES; tid++) begin
        restart_lane(tid, 64, 450 + 260 * round, stimulus.lane_key[tid], stimulus.pn_next[stimulus.lane_key[tid]], 40);
        stimulus.sn_next[tid] += distance[round];
        stimulus.put(stimulus.next_record(tid));
      end
      wait_sent();
      step(60 * distance[round] + 200);
      for (int tid = 0; tid < LANES; tid++)
        model.expire(tid);
      drain();
    end

    // a timeout skip with the window start and the held record in one group of 16 slots, each lane in
    // four groups and the eight lanes together in all 32 groups of the window
    for (int round = 0; round < 4; round++) begin
      for (int tid = 0; tid < LANES; tid++) begin
        restart_lane(tid, 64, 4096 - 512 + 16 * (tid + 8 * round) + 4, stimulus.lane_key[tid],
          stimulus.pn_next[stimulus.lane_key[tid]], 40);
        stimulus.sn_next[tid] += 5;
        stimulus.put(stimulus.next_record(tid));
      end
      wait_sent();
      step(60 * 5 + 200);
      for (int tid = 0; tid < LANES; tid++)
        model.expire(tid);
      drain();
    end

    // released records waiting for their reads are not held, so no timeout skips the next hole
    for (int round = 0; round < 2; round++) begin
      for (int tid = 0; tid < LANES; tid++)
        restart_lane(tid, 64, 440 + 420 * round, stimulus.lane_key[tid], stimulus.pn_next[stimulus.lane_key[tid]], 40);
      out_mode = 0;
      for (int count = 0; count < 48; count++)
        for (int tid = 0; tid < LANES; tid++)
          stimulus.put(stimulus.next_record(tid));
      wait_sent();
      step(300);
      for (int tid = 0; tid < LANES; tid++)
        stimulus.put(stimulus.next_record(tid));
      wait_sent();
      out_mode = 1;
      drain();
    end

    // two held records in each slot group, then a BAR moves the window over all of them
    for (int tid = 0; tid < LANES; tid++) begin
      restart_lane(tid, RM_DEPTH, 1024 + 64 * tid, stimulus.lane_key[tid], stimulus.pn_next[stimulus.lane_key[tid]]);
      for (int group = 0; group < 16; group++) begin
        stimulus.put(stimulus.make_record(tid, 1024 + 64 * tid + 32 * group + group, stimulus.pn_next[stimulus.lane_key[tid]]++,
          stimulus.lane_key[tid]));
        stimulus.put(stimulus.make_record(tid, 1024 + 64 * tid + 32 * group + 16 + (7 * group) % 16,
          stimulus.pn_next[stimulus.lane_key[tid]]++, stimulus.lane_key[tid]));
      end
    end
    wait_sent();
    step(40);
    for (int tid = 0; tid < LANES; tid++) begin
      stimulus.put(stimulus.make_record(tid, 1024 + 64 * tid + 512, stimulus.pn_next[stimulus.lane_key[tid]]++,
        stimulus.lane_key[tid], 1));
      stimulus.sn_next[tid] = 1024 + 64 * tid + 512;
    end
    drain();

    // window moves by records and in-order steps that queue behind a stalled egress
    for (int tid = 0; tid < LANES; tid++)
      restart_lane(tid, 64, 2048 + 128 * tid, stimulus.lane_key[tid], stimulus.pn_next[stimulus.lane_key[tid]]);
    out_mode = 0;
    for (int count = 0; count < 24; count++)
      for (int tid = 0; tid < LANES; tid++)
        stimulus.put(stimulus.next_record(tid));
    for (int tid = 0; tid < LANES; tid++) begin
      base[tid] = int'(stimulus.sn_next[tid]);
      id = stimulus.lane_key[tid];
      stimulus.put(stimulus.make_record(tid, base[tid] + 1, stimulus.pn_next[id]++, id));
      stimulus.put(stimulus.make_record(tid, base[tid] + 2, stimulus.pn_next[id]++, id));
      for (int move = 0; move < 6; move++) begin
        stimulus.put(stimulus.make_record(tid, base[tid] + 66 + 2 * move, stimulus.pn_next[id]++, id));
        stimulus.put(stimulus.make_record(tid, base[tid] + 3 + 2 * move, stimulus.pn_next[id]++, id));
      end
      stimulus.put(stimulus.make_record(tid, base[tid] + 77, stimulus.pn_next[id]++, id, 1));
      stimulus.sn_next[tid] = base[tid] + 77;
    end
    wait_sent();
    step(200);
    out_mode = 1;
    drain();

    // duplicates of a held record fill the decision queue while drops wait for egress
    for (int tid = 0; tid < LANES; tid++) begin
      out_mode = 0;
      lost[tid] = stimulus.next_record(tid);
      records.delete();
      records.push_back(stimulus.next_record(tid));
      stimulus.put(records[0]);
      for (int count = 0; count < 48; count++)
        stimulus.put(stimulus.copy_record(records[0]));
      stimulus.flush_beat();
      step(400);
      out_mode = 1;
      stimulus.put(lost[tid]);
      drain();
    end

    // an agreement write that moves the window start to T, with the record of SN T sent around it: the
    // held records below T leave as MOVED and T as IN_ORDER in either order, and when the record meets
    // the move in stage 3 the lane opens two regions in one cycle. The record's beat is swept over
    // eight quarter cycles and four places in the beat, and the host takes nothing until a BAR has
    // opened the next region
    for (int tid = 0; tid < LANES; tid++) begin
      int id;
      int start;
      id = stimulus.lane_key[tid];
      set_agreement(tid, 1, 64, int'(stimulus.sn_next[tid]), 0);
      for (int delay = 0; delay < 8; delay++) begin
        for (int place = 0; place < 4; place++) begin
          logic [127:0] target;
          logic [127:0] held[2];
          start = int'(stimulus.sn_next[tid]);
          for (int k = 0; k < 2; k++) begin
            held[k] = stimulus.make_record(tid, (start + 1 + k) % 4096, stimulus.pn_next[id]++, id);
            fix(held[k], ST_MOVED, "held below the agreement's new start");
            stimulus.put(held[k]);
          end
          stimulus.flush_beat();
          wait_sent();
          step(20);
          target = stimulus.make_record(tid, (start + 10) % 4096, stimulus.pn_next[id]++, id);
          fix(target, ST_IN_ORDER, "record at the agreement's new start");
          out_mode = 0;
          fork
            begin
              step(4 * delay);
              for (int k = 0; k < place; k++)
                stimulus.put(stimulus.next_record((tid + 1 + k) % LANES));
              stimulus.put(target);
              stimulus.flush_beat();
            end
            write_register(lane_base(tid) + LANE_AGREEMENT, {4'b0, 12'((start + 10) % 4096), 4'b0, 11'(64), 1'b1});
          join
          step(40);
          model.agreement(tid, 1, 64, 12'((start + 10) % 4096), 0);
          take_scan_notes();
          wait_window(tid);
          // a BAR to T + 5 opens a MOVED region behind T's before the release reaches T, since the
          // host takes nothing yet
          stimulus.put(stimulus.make_record(tid, (start + 15) % 4096, stimulus.pn_next[id]++, id, 1));
          stimulus.flush_beat();
          wait_sent();
          step(20);
          out_mode = 1;
          stimulus.sn_next[tid] = (start + 15) % 4096;
          drain();
        end
      end
    end

    // counters carry past bit 8: 300 duplicates of a held record on each lane, counted from zero
    for (int tid = 0; tid < LANES; tid++) begin
      check_lane_counters(tid);
      lost[tid] = stimulus.next_record(tid);
      records.delete();
      records.push_back(stimulus.next_record(tid));
      stimulus.put(records[0]);
      for (int count = 0; count < 300; count++)
        stimulus.put(stimulus.copy_record(records[0]));
      stimulus.put(lost[tid]);
      drain();
      expect_counter(tid, CNT_DUPLICATE, 300, "duplicate counter past 256");
    end

    // and 300 old records on each lane, 100 SNs behind the window start, counted from zero
    for (int tid = 0; tid < LANES; tid++) begin
      int id;
      id = stimulus.lane_key[tid];
      check_lane_counters(tid);
      for (int count = 0; count < 300; count++)
        stimulus.put(stimulus.make_record(tid, int'((stimulus.sn_next[tid] - 100) % 4096), stimulus.pn_next[id] + count, id));
      drain();
      expect_counter(tid, CNT_OLD, 300, "old counter past 256");
    end

    // a PN jump of five from an even and from an odd top clears only the PNs that it skips: the top's own
    // PN, sent again under the next SN, is still dropped as REPLAY, and a fresh record then fills that SN
    for (int tid = 0; tid < LANES; tid++) begin
      int id;
      longint top;
      logic [127:0] record;
      id = stimulus.lane_key[tid];
      for (int parity = 0; parity < 2; parity++) begin
        top = stimulus.pn_next[id] + 2;
        if (top % 2 != parity)
          top++;
        stimulus.pn_next[id] = top + 6;
        stimulus.put(stimulus.make_record(tid, int'(stimulus.sn_next[tid]++), top, id));
        stimulus.put(stimulus.make_record(tid, int'(stimulus.sn_next[tid]++), top + 5, id));
        record = stimulus.make_record(tid, int'(stimulus.sn_next[tid]), top, id);
        fix(record, ST_REPLAY, "the top's PN again after a jump of five");
        stimulus.put(record);
        stimulus.put(stimulus.next_record(tid));
      end
      drain();
    end

    final_check();
    check_all_counters();
    for (int tid = 0; tid < LANES; tid++)
      check_window(tid);
  endtask

  initial begin
    wait (cyc > 0);
    bring_up();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "slots": run_slots();
      "stage3": run_stage3();
      "pn": run_pn();
      "idle": run_idle();
      "rules": run_rules();
      "axi": run_axi();
      "clocks": run_clocks();
      "resets": run_resets();
      "resetlen": run_resetlen();
      "lanes": run_lanes();
      "lostruns": run_lostruns();
      "lostfalls": run_lostfalls();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
