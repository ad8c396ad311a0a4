module rro_merge
  import rro_pkg::*;
#(
  parameter int DROP_DEPTH = 16
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [LANES-1:0]                   rel_valid,
  output logic [LANES-1:0]                   rel_ready,
  input  logic [LANES-1:0][SN_BITS-1:0]      rel_sn,
  input  logic [LANES-1:0][3:0]              rel_status,
  output logic [LANES-1:0]                   rel_done,
  input  logic                               drop_valid,
  input  logic [3:0]                         drop_tid,
  input  logic [SN_BITS-1:0]                 drop_sn,
  input  logic [3:0]                         drop_status,
  input  logic [DESC_BITS-1:0]               drop_desc,
  input  logic [PN_BITS-1:0]                 drop_pn,
  input  logic                               drop_key_slot,
  input  logic                               drop_key_gen,
  input  logic                               drop_check,
  output logic                               drop_credit,
  output logic                               rd_valid,
  output logic [2:0]                         rd_lane,
  output logic [SLOT_BITS-1:0]               rd_slot,
  input  logic                               rd_hold,
  input  logic [STORE_BITS-1:0]              rd_data,
  input  logic [LANES-1:0]                   cfg_valid,
  input  logic [LANES-1:0]                   cfg_ready,
  input  logic [2:0]                         cfg_sel,
  input  logic [PN_BITS-1:0]                 cfg_pn,
  input  logic [LANES-1:0][1:0]              cfg_done,
  output logic [LANES-1:0]                   chk_valid,
  output logic [LANES-1:0]                   chk_slot,
  output logic [LANES-1:0]                   chk_gen,
  output logic [LANES-1:0]                   chk_replay,
  output logic                               passed_inc,
  output logic                               out_valid,
  output logic [REC_BITS-1:0]                out_record,
  input  logic                               out_ready,
  output logic                               idle
);

  localparam int DROP_BITS = $clog2(DROP_DEPTH);
  localparam int OUT_DEPTH = 8;
  localparam int OUT_BITS = $clog2(OUT_DEPTH);
  localparam int SOURCES = LANES + 1;
  localparam int DROP_SOURCE = LANES;

  typedef struct packed {
    logic [3:0]            tid;
    logic [SN_BITS-1:0]    sn;
    logic [3:0]            status;
    logic [DESC_BITS-1:0]  desc;
  } record_t;

  typedef struct packed {
    record_t               record;
    logic [PN_BITS-1:0]    pn;
    logic                  key_slot;
    logic                  key_gen;
    logic                  check;
  } drop_t;

  typedef struct packed {
    logic                  valid;
    logic                  drop;
    logic [2:0]            lane;
    logic [SN_BITS-1:0]    sn;
    logic [3:0]            status;
  } token_t;

  // drop queue, claimed at the grant and freed when its token returns
  logic [DROP_BITS:0]                 drop_push_ptr;
  logic [DROP_BITS:0]                 drop_claim_ptr;
  logic [DROP_BITS:0]                 drop_pop_ptr;
  drop_t [DROP_DEPTH-1:0]             drop_entry;
  logic                               drop_waiting;
  logic                               drop_pop;

  assign drop_waiting = drop_claim_ptr != drop_push_ptr;

  // each entry's gate opens for a push onto it, from a one-hot copy of the
  // push pointer
  logic [DROP_DEPTH-1:0]  drop_push_hot;
  logic [DROP_DEPTH-1:0]  drop_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_push_hot <= DROP_DEPTH'(1);
    end else if (drop_valid) begin
      drop_push_hot <= {drop_push_hot[DROP_DEPTH-2:0], drop_push_hot[DROP_DEPTH-1]};
    end
  end

  for (genvar entry = 0; entry < DROP_DEPTH; entry++) begin : g_drop
    drop_t entry_q;

    rro_clock_gate u_gate (
      .clk(clk),
      .enable((drop_valid && drop_push_hot[entry]) || !rst_n),
      .test_enable(scan_en),
      .clk_gated(drop_clk[entry])
    );

    always_ff @(posedge drop_clk[entry]) begin
      entry_q <= '{record: '{tid: drop_tid, sn: drop_sn, status: drop_status, desc: drop_desc},
                   pn: drop_pn, key_slot: drop_key_slot, key_gen: drop_key_gen, check: drop_check};
    end

    assign drop_entry[entry] = entry_q;
  end

  // release buffers of two entries a lane. rel_ready leaves the buffer's
  // own register, because the lanes sit across the die from the merger and
  // their release queue needs most of the cycle after rel_ready
  logic [LANES-1:0]                 hold_valid;
  logic [LANES-1:0][SN_BITS-1:0]    hold_sn;
  logic [LANES-1:0][3:0]            hold_status;
  logic [LANES-1:0]                 spare_valid;
  logic [LANES-1:0][SN_BITS-1:0]    spare_sn;
  logic [LANES-1:0][3:0]            spare_status;
  logic [LANES-1:0]                 hold_push;

  assign rel_ready = ~spare_valid;
  assign hold_push = rel_valid & rel_ready;

  // round robin over the lanes and the drop queue
  logic [OUT_BITS:0]      out_count;
  logic                   grant_allowed;
  logic [SOURCES-1:0]     request;
  logic [SOURCES-1:0]     request_above;
  logic [SOURCES-1:0]     grant;
  logic [SOURCES-1:0]     last_grant;
  logic [SOURCES-1:0]     after_last;
  logic                   granted;
  token_t                 granted_token;
  token_t                 skid_q;

  assign grant_allowed = !skid_q.valid && out_count < (OUT_BITS + 1)'(OUT_DEPTH);
  assign request = {drop_waiting, hold_valid};

  always_comb begin
    after_last = '0;
    for (int i = SOURCES - 2; i >= 0; i--) begin
      after_last[i + 1] = after_last[i] || last_grant[i];
    end
  end

  assign request_above = request & after_last;

  always_comb begin
    grant = '0;
    for (int i = SOURCES - 1; i >= 0; i--) begin
      if (request[i]) begin
        grant = '0;
        grant[i] = grant_allowed;
      end
    end
    for (int i = SOURCES - 1; i >= 0; i--) begin
      if (request_above[i]) begin
        grant = '0;
        grant[i] = grant_allowed;
      end
    end
  end

  assign granted = |grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
      spare_valid <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (grant[i]) begin
          hold_valid[i] <= spare_valid[i] || hold_push[i];
          spare_valid[i] <= 1'b0;
        end else if (hold_push[i]) begin
          hold_valid[i] <= 1'b1;
          spare_valid[i] <= hold_valid[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (grant[i] || !hold_valid[i]) begin
        hold_sn[i] <= spare_valid[i] ? spare_sn[i] : rel_sn[i];
        hold_status[i] <= spare_valid[i] ? spare_status[i] : rel_status[i];
      end
      if (!spare_valid[i]) begin
        spare_sn[i] <= rel_sn[i];
        spare_status[i] <= rel_status[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= SOURCES'(1) << DROP_SOURCE;
    end else if (granted) begin
      last_grant <= grant;
    end
  end

  // a drop carries the lane of its TID, for the check at release
  always_comb begin
    granted_token = '0;
    granted_token.valid = granted;
    granted_token.drop = grant[DROP_SOURCE];
    granted_token.lane = drop_entry[drop_claim_ptr[DROP_BITS-1:0]].record.tid[2:0];
    for (int i = 0; i < LANES; i++) begin
      if (grant[i]) begin
        granted_token.lane = 3'(i);
        granted_token.sn = hold_sn[i];
        granted_token.status = hold_status[i];
      end
    end
  end

  // a release reaches its bank two cycles after its grant at the earliest,
  // as a decided write does after its own. The lane releases a slot only
  // after its decision was granted, so the read finds the write at the
  // macro or in the bank buffer. A grant made while the crossbar holds the
  // reads waits in the skid register, so that the hold never reaches the
  // arbiter in the same cycle
  token_t grant_q;
  token_t bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      bank_q <= '0;
      skid_q <= '0;
    end else if (!rd_hold) begin
      grant_q <= skid_q.valid ? skid_q : granted_token;
      bank_q <= grant_q;
      skid_q.valid <= 1'b0;
    end else if (granted) begin
      skid_q <= granted_token;
    end
  end

  assign rd_valid = grant_q.valid && !grant_q.drop;
  assign rd_lane = grant_q.lane;
  assign rd_slot = grant_q.sn[SLOT_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_done <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        rel_done[i] <= bank_q.valid && !bank_q.drop && !rd_hold && bank_q.lane == 3'(i);
      end
    end
  end

  // in step with the macro access and the read register
  token_t macro_q;
  token_t read_q;
  token_t return_q;
  token_t gather_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_q <= '0;
      read_q <= '0;
      return_q <= '0;
      gather_q <= '0;
    end else begin
      macro_q <= bank_q;
      macro_q.valid <= bank_q.valid && !rd_hold;
      read_q <= macro_q;
      return_q <= read_q;
      gather_q <= return_q;
    end
  end

  // record rebuild
  logic     rebuilt_valid;
  record_t  rebuilt;
  drop_t    drop_head;
  logic [DROP_BITS:0] drop_next_ptr;

  assign drop_pop = gather_q.valid && gather_q.drop;
  assign drop_next_ptr = drop_pop_ptr + (DROP_BITS + 1)'(drop_pop);

  // the head entry is read a cycle ahead. An entry is claimed only after
  // its push and pops several cycles after its claim, so the copy is
  // current by the time it is used
  always_ff @(posedge clk) begin
    drop_head <= drop_entry[drop_next_ptr[DROP_BITS-1:0]];
  end

  // replay check at release: last_pn of each lane, key slot and key
  // generation, and the merger's copy of each slot's generation
  logic [LANES-1:0][1:0][1:0][PN_BITS-1:0]  last_pn;
  logic [LANES-1:0][1:0]                    key_gen;

  // the key write that each lane took for each slot, applied at its cfg_done
  logic [LANES-1:0][1:0]               key_take;
  logic [LANES-1:0][1:0][PN_BITS-1:0]  cfg_start;
  logic [LANES-1:0][1:0][1:0]          cfg_apply;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      key_take[i] = {cfg_sel == CFG_KEY1, cfg_sel == CFG_KEY0} & {2{cfg_valid[i] && cfg_ready[i]}};
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_cfg
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic                clk_start;
      logic [PN_BITS-1:0]  start_q;

      rro_clock_gate u_gate (
        .clk(clk),
        .enable(key_take[lane][slot] || !rst_n),
        .test_enable(scan_en),
        .clk_gated(clk_start)
      );

      always_ff @(posedge clk_start) begin
        start_q <= cfg_pn;
      end

      assign cfg_start[lane][slot] = start_q;
    end
  end

  // a key write taken and not yet done, for each lane and slot. A lane takes
  // a further write of a slot only while the one before still waits for its
  // generation, which it replaces, or from the cycle of that one's cfg_done,
  // so start_q holds the PN of the write that acted at each cfg_done
  logic [LANES-1:0][1:0] key_open;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (!rst_n) begin
        key_open[i] <= '0;
      end else begin
        key_open[i] <= key_take[i] | (key_open[i] & ~cfg_done[i]);
      end
    end
  end

  // a key write sets last_pn of the generation that it opens
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int k = 0; k < 2; k++) begin
        for (int g = 0; g < 2; g++) begin
          cfg_apply[i][k][g] = cfg_done[i][k] && key_gen[i][k] != g[0];
        end
      end
    end
  end

  // the last_pn values of the lane in the return stage are picked a cycle
  // ahead. A check's update is registered and written a cycle later, so the
  // pick takes the registered update, and the check compares against it
  // as well, for the record checked in the cycle before. A key write opens
  // a generation that no record in flight carries, so its update needs no
  // forwarding
  logic [1:0][1:0][PN_BITS-1:0]  near_pn;
  logic                          update_valid;
  logic [2:0]                    update_lane;
  logic                          update_slot;
  logic                          update_gen;
  logic [PN_BITS-1:0]            update_pn;
  logic [PN_BITS-1:0]            check_pn;
  logic                          check_slot;
  logic                          check_gen;
  logic                          check_valid;
  logic [1:0][1:0]               check_above;
  logic                          check_above_update;
  logic                          check_hit;
  logic                          check_pass;
  logic [3:0]                    drop_status_out;

  assign check_pn = gather_q.drop ? drop_head.pn : rd_data[DESC_BITS +: PN_BITS];
  assign check_slot = gather_q.drop ? drop_head.key_slot : rd_data[DESC_BITS + PN_WORD_SLOT];
  assign check_gen = gather_q.drop ? drop_head.key_gen : rd_data[DESC_BITS + PN_WORD_GEN];
  assign check_valid = gather_q.valid && (!gather_q.drop || drop_head.check);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int g = 0; g < 2; g++) begin
        check_above[k][g] = check_pn > near_pn[k][g];
      end
    end
  end

  assign check_above_update = check_pn > update_pn;
  assign check_hit = update_valid && update_lane == gather_q.lane && update_slot == check_slot && update_gen == check_gen;
  assign check_pass = check_hit ? check_above_update : check_above[check_slot][check_gen];
  assign drop_status_out = drop_head.check && !check_pass ? ST_REPLAY : drop_head.record.status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= check_valid && check_pass;
    end
  end

  always_ff @(posedge clk) begin
    update_lane <= gather_q.lane;
    update_slot <= check_slot;
    update_gen <= check_gen;
    update_pn <= check_pn;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int g = 0; g < 2; g++) begin
        if (update_valid && update_lane == return_q.lane && update_slot == k[0] && update_gen == g[0]) begin
          near_pn[k][g] <= update_pn;
        end else begin
          near_pn[k][g] <= last_pn[return_q.lane][k][g];
        end
      end
    end
  end

  // a row's gate opens in the cycle after any check of its lane, slot and
  // generation, whether or not the check passes, and while a key write to
  // the slot is pending. The compare decides the load, too late for a gate
  logic [LANES-1:0][1:0][1:0] row_checked;
  logic [LANES-1:0][1:0][1:0] row_clk;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      for (int k = 0; k < 2; k++) begin
        for (int g = 0; g < 2; g++) begin
          if (!rst_n) begin
            row_checked[i][k][g] <= 1'b0;
          end else begin
            row_checked[i][k][g] <= check_valid && gather_q.lane == 3'(i) && check_slot == k[0] && check_gen == g[0];
          end
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_last_lane
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      for (genvar gen = 0; gen < 2; gen++) begin : g_gen
        logic [PN_BITS-1:0] row_q;

        rro_clock_gate u_gate (
          .clk(clk),
          .enable(row_checked[lane][slot][gen] || key_open[lane][slot] || !rst_n),
          .test_enable(scan_en),
          .clk_gated(row_clk[lane][slot][gen])
        );

        always_ff @(posedge row_clk[lane][slot][gen]) begin
          if (!rst_n) begin
            row_q <= '0;
          end else if (cfg_apply[lane][slot][gen]) begin
            row_q <= cfg_start[lane][slot];
          end else if (update_valid && update_lane == 3'(lane) && update_slot == 1'(slot) && update_gen == 1'(gen)) begin
            row_q <= update_pn;
          end
        end

        assign last_pn[lane][slot][gen] = row_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      for (int k = 0; k < 2; k++) begin
        if (!rst_n) begin
          key_gen[i][k] <= 1'b0;
        end else if (cfg_done[i][k]) begin
          key_gen[i][k] <= !key_gen[i][k];
        end
      end
    end
  end

  // one pulse to the lane for each record checked
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (!rst_n) begin
        chk_valid[i] <= 1'b0;
      end else begin
        chk_valid[i] <= check_valid && gather_q.lane == 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (check_valid && gather_q.lane == 3'(i)) begin
        chk_slot[i] <= check_slot;
        chk_gen[i] <= check_gen;
        chk_replay[i] <= !check_pass;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebuilt_valid <= 1'b0;
      passed_inc <= 1'b0;
    end else begin
      rebuilt_valid <= gather_q.valid;
      passed_inc <= drop_pop && drop_status_out == ST_PASSED;
    end
  end

  // a window release that fails leaves as RELEASE_REPLAY in its place, a
  // passed record as REPLAY
  logic rebuild_clk;

  rro_clock_gate u_rebuild_gate (
    .clk(clk),
    .enable(gather_q.valid || !rst_n),
    .test_enable(scan_en),
    .clk_gated(rebuild_clk)
  );

  always_ff @(posedge rebuild_clk) begin
    if (gather_q.drop) begin
      rebuilt <= '{tid: drop_head.record.tid, sn: drop_head.record.sn, status: drop_status_out, desc: drop_head.record.desc};
    end else begin
      rebuilt <= '{tid: {1'b0, gather_q.lane}, sn: gather_q.sn, status: check_pass ? gather_q.status : ST_RELEASE_REPLAY,
                   desc: rd_data[DESC_BITS-1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_push_ptr <= '0;
      drop_claim_ptr <= '0;
      drop_pop_ptr <= '0;
      drop_credit <= 1'b0;
    end else begin
      drop_push_ptr <= drop_push_ptr + (DROP_BITS + 1)'(drop_valid);
      drop_claim_ptr <= drop_claim_ptr + (DROP_BITS + 1)'(grant[DROP_SOURCE]);
      drop_pop_ptr <= drop_next_ptr;
      drop_credit <= drop_pop;
    end
  end

  // output queue behind the egress pack, sized by the grants in flight
  record_t [OUT_DEPTH-1:0]  out_entry;
  logic [OUT_BITS:0]        out_head;
  logic [OUT_BITS:0]        out_tail;
  logic                     out_queued;
  logic                     out_take;
  logic                     out_push;
  record_t                  out_selected;
  logic [OUT_BITS:0]        out_head_next;
  logic [OUT_BITS:0]        out_tail_next;

  // out_queued is registered, so that out_valid can open the egress pack's
  // clock gate
  assign out_head_next = out_head + (OUT_BITS + 1)'(out_take && out_queued);
  assign out_tail_next = out_tail + (OUT_BITS + 1)'(out_push);

  assign out_valid = out_queued || rebuilt_valid;
  assign out_selected = out_queued ? out_entry[out_head[OUT_BITS-1:0]] : rebuilt;
  assign out_take = out_valid && out_ready;
  assign out_push = rebuilt_valid && (out_queued || !out_ready);
  assign out_record = {out_selected.tid, out_selected.sn, 44'd0, out_selected.status, out_selected.desc};

  // an entry's gate opens when a rebuilt record may be pushed onto it.
  // out_ready arrives late from the egress pack, so out_push stays the select
  logic [OUT_DEPTH-1:0]  out_tail_hot;
  logic [OUT_DEPTH-1:0]  out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_tail_hot <= OUT_DEPTH'(1);
    end else if (out_push) begin
      out_tail_hot <= {out_tail_hot[OUT_DEPTH-2:0], out_tail_hot[OUT_DEPTH-1]};
    end
  end

  for (genvar entry = 0; entry < OUT_DEPTH; entry++) begin : g_out
    record_t entry_q;

    rro_clock_gate u_gate (
      .clk(clk),
      .enable((rebuilt_valid && out_tail_hot[entry]) || !rst_n),
      .test_enable(scan_en),
      .clk_gated(out_clk[entry])
    );

    always_ff @(posedge out_clk[entry]) begin
      if (out_push && out_tail[OUT_BITS-1:0] == OUT_BITS'(entry)) begin
        entry_q <= rebuilt;
      end
    end

    assign out_entry[entry] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_head <= '0;
      out_tail <= '0;
      out_queued <= 1'b0;
      out_count <= '0;
    end else begin
      out_head <= out_head_next;
      out_tail <= out_tail_next;
      out_queued <= out_head_next != out_tail_next;
      out_count <= out_count + (OUT_BITS + 1)'(granted) - (OUT_BITS + 1)'(out_take);
    end
  end

  // nothing granted, in the pipeline or queued, no check pulse or key
  // write pending
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= out_count == '0 && !(|hold_valid) && drop_push_ptr == drop_pop_ptr && !drop_valid && !(|chk_valid) && !(|key_open) && !passed_inc;
    end
  end

endmodule
