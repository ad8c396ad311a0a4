module rro_lane
  import rro_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input  logic rec_valid,
  output logic rec_ready,
  input  logic [TAG_BITS-1:0] rec_tag,
  input  logic [SN_BITS-1:0] rec_sn,
  input  logic [1:0] rec_key,
  input  logic [PN_BITS-1:0] rec_pn,
  input  logic rec_bar,
  output logic dec_valid,
  input  logic dec_ready,
  output logic [TAG_BITS-1:0] dec_tag,
  output logic [SN_BITS-1:0] dec_sn,
  output logic [3:0] dec_status,
  output logic dec_accept,
  output logic dec_key_slot,
  output logic dec_key_gen,
  output logic dec_check,
  input  logic chk_valid,
  input  logic chk_slot,
  input  logic chk_gen,
  input  logic chk_replay,
  output logic rel_valid,
  input  logic rel_ready,
  output logic [SN_BITS-1:0] rel_sn,
  output logic [3:0] rel_status,
  input  logic rel_done,
  input  logic cfg_valid,
  input  logic [2:0] cfg_sel,
  input  logic [63:0] cfg_data,
  output logic cfg_ready,
  output logic [1:0] cfg_done,
  input  logic [3:0] sts_sel,
  input  logic sts_clear,
  output logic [31:0] sts_data,
  input  logic tick,
  output logic idle
);

  localparam int REC_WIDTH = TAG_BITS + SN_BITS + 2 + PN_BITS + 1;
  localparam int DEC_WIDTH = TAG_BITS + 3 + SN_BITS + 4 + 1;
  localparam int DEC_DEPTH = 4;
  localparam int PN_SLOT_BITS = 10;
  localparam logic [SN_BITS-1:0] DEPTH_SN = SN_BITS'(WINDOW_DEPTH);
  localparam logic [SLOT_BITS:0] DEPTH_SIZE = (SLOT_BITS + 1)'(WINDOW_DEPTH);
  localparam logic [1:0] PASS_IN_ORDER = 2'(ST_IN_ORDER);
  localparam logic [1:0] PASS_MOVED = 2'(ST_MOVED);
  localparam logic [1:0] PASS_TIMEOUT = 2'(ST_TIMEOUT);
  // bitmap and PN window words behind one clock gate
  localparam int GATE_WORD = 32;
  localparam int GATE_WORD_BITS = $clog2(GATE_WORD);

  // scan is stitched in the layout
  logic unused_scan;

  assign unused_scan = ^{test_mode, scan_in};
  assign scan_out = '0;

  // window state
  logic enabled;
  logic [SLOT_BITS:0] win_size;
  logic [SN_BITS-1:0] win_start;
  logic [15:0] timeout;
  logic timeout_run;
  logic [1:0] open_status;
  logic [SN_BITS-1:0] rd_ptr;
  logic [SN_BITS-1:0] walk_ptr;
  logic [WINDOW_DEPTH-1:0] seq_bits;
  logic [WINDOW_DEPTH-1:0] seq_laps;
  logic seq_clear;
  logic [SLOT_BITS-1:0] seq_clear_slot;

  // key slots
  logic [1:0] key_valid;
  logic [1:0][1:0] key_id;
  logic [1:0][PN_BITS-1:0] key_top;
  logic [1:0][PN_BITS-1:0] key_floor;
  logic [1:0][PN_WINDOW-1:0] key_seen;
  logic [1:0] key_gen;
  logic [1:0] key_reuse_free;
  logic [1:0] key_reuse_next;
  logic [1:0] key_checks_clear;

  // stage 1, input register with one spare entry behind rec_ready
  logic rec_ready_q;
  logic [1:0] in_valid;
  logic [1:0] in_next_valid;
  logic [1:0][REC_WIDTH-1:0] in_entry;
  logic s2_load;

  rro_lane_queue #(
    .WIDTH(REC_WIDTH),
    .DEPTH(2),
    .GATE_FIRST(1'b0)
  ) u_input (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_may(1'b0),
    .flush(1'b0),
    .push_first(rec_valid & rec_ready_q),
    .data_first({rec_tag, rec_sn, rec_key, rec_pn, rec_bar}),
    .push_second(1'b0),
    .data_second('0),
    .pop(s2_load),
    .pop_second(1'b0),
    .valid(in_valid),
    .next_valid(in_next_valid),
    .entry(in_entry)
  );

  assign rec_ready = rec_ready_q;

  logic unused_input;

  assign unused_input = ^{in_valid[1], in_next_valid[0], in_entry[1]};

  // stage 2 register
  logic s2_valid;
  logic [TAG_BITS-1:0] s2_tag;
  logic [SN_BITS-1:0] s2_sn;
  logic [1:0] s2_key;
  logic [PN_BITS-1:0] s2_pn;
  logic s2_bar;
  logic s3_load;

  assign s2_load = in_valid[0] & (!s2_valid | s3_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_tag <= '0;
      s2_sn <= '0;
      s2_key <= '0;
      s2_pn <= '0;
      s2_bar <= 1'b0;
    end else if (s2_load) begin
      s2_valid <= 1'b1;
      s2_tag <= in_entry[0][REC_WIDTH-1 -: TAG_BITS];
      s2_sn <= in_entry[0][PN_BITS+3 +: SN_BITS];
      s2_key <= in_entry[0][PN_BITS+1 +: 2];
      s2_pn <= in_entry[0][1 +: PN_BITS];
      s2_bar <= in_entry[0][0];
    end else if (s3_load) begin
      s2_valid <= 1'b0;
    end
  end

  // stage 3 register
  logic s3_valid;
  logic s3_fresh;
  logic [TAG_BITS-1:0] s3_tag;
  logic [SN_BITS-1:0] s3_sn;
  logic [1:0] s3_key;
  logic [PN_BITS-1:0] s3_pn;
  logic s3_bar;
  logic s3_known;
  logic s3_slot_key;
  logic s3_seen;
  logic s3_pn_bit;
  logic s3_above_top;
  logic s3_near_top;
  logic s3_far_top;
  logic s3_above_floor;
  logic s3_above_prev;
  logic s3_near_prev;
  logic s3_far_prev;
  logic s3_same_prev;
  logic [3:0] s3_old;
  logic [3:0] s3_zero;
  logic [3:0] s3_in;
  logic [1:0] s3_jump_old;
  logic [1:0] s3_jump_zero;
  logic [1:0] s3_jump_in;
  logic s3_wait;
  logic s3_wait_hard;
  logic s3_same_set;
  logic s3_waiting;
  logic s3_passes;
  logic s3_move_ok;

  // stalls known from registers
  logic waiter_valid;
  logic dec_full;
  logic [DEC_DEPTH-1:0] dec_entry_valid;
  logic region_room;
  logic flush_wait;
  logic hold;

  logic waiter_full;
  logic waiter_deferred_q;
  logic passes_waiter;

  assign hold = waiter_full | waiter_deferred_q | dec_full | !region_room | flush_wait;

  // stage 2, state read for the record entering stage 3, or again for a held one
  logic refresh;
  logic [SN_BITS-1:0] src_sn;
  logic [PN_BITS-1:0] src_pn;
  logic [1:0] src_key;
  logic src_hit0;
  logic src_unread;
  logic head_unread;
  logic src_hit1;
  logic src_slot_key;
  logic [PN_BITS-1:0] src_top;
  logic [PN_BITS-1:0] src_floor;
  logic [SN_BITS-1:0] src_lead;
  logic src_seen;
  logic src_pn_bit;
  logic [PN_BITS:0] top_minus;
  logic [PN_BITS-1:0] top_plus;
  logic [PN_BITS:0] prev_minus;
  logic [PN_BITS-1:0] prev_plus;
  logic src_above_top;
  logic src_near_top;
  logic src_far_top;
  logic src_above_floor;
  logic src_above_prev;
  logic src_near_prev;
  logic src_far_prev;
  logic src_same_prev;

  assign refresh = s3_valid & (!s3_fresh | hold);
  assign src_sn = refresh ? s3_sn : s2_sn;
  assign src_pn = refresh ? s3_pn : s2_pn;
  assign src_key = refresh ? s3_key : s2_key;

  assign src_hit0 = key_valid[0] && key_id[0] == src_key;
  assign src_hit1 = key_valid[1] && key_id[1] == src_key;
  assign src_slot_key = !src_hit0;
  assign src_top = src_slot_key ? key_top[1] : key_top[0];
  assign src_floor = src_slot_key ? key_floor[1] : key_floor[0];
  assign src_pn_bit = src_slot_key ? key_seen[1][src_pn[PN_SLOT_BITS-1:0]] : key_seen[0][src_pn[PN_SLOT_BITS-1:0]];

  // a set bit is the record's own while the SN lies less than two windows past the walk, the slot's lap is
  // the SN's and the slot's descriptor is not on its way out
  assign src_lead = src_sn - walk_ptr;
  assign src_seen = seq_bits[src_sn[SLOT_BITS-1:0]] && seq_laps[src_sn[SLOT_BITS-1:0]] == src_sn[SLOT_BITS] &&
                    src_lead < SN_BITS'(2 * WINDOW_DEPTH) && !src_unread;

  // PN against the key's top now and against the record ahead, which may raise it
  assign top_minus = {1'b0, src_top} - {1'b0, src_pn};
  assign top_plus = src_pn - src_top;
  assign src_above_top = top_minus[PN_BITS];
  assign src_near_top = top_minus[PN_BITS-1:PN_SLOT_BITS] == '0;
  assign src_far_top = top_plus[PN_BITS-1:PN_SLOT_BITS] != '0;
  assign src_above_floor = src_pn > src_floor;
  assign prev_minus = {1'b0, s3_pn} - {1'b0, src_pn};
  assign prev_plus = src_pn - s3_pn;
  assign src_above_prev = prev_minus[PN_BITS];
  assign src_near_prev = prev_minus[PN_BITS-1:PN_SLOT_BITS] == '0;
  assign src_far_prev = prev_plus[PN_BITS-1:PN_SLOT_BITS] != '0;
  assign src_same_prev = src_pn == s3_pn;

  logic unused_low;

  assign unused_low = ^{top_plus[GATE_WORD_BITS-1:0], prev_plus[PN_SLOT_BITS-1:0]};

  // offsets against every win_start that stage 3 can meet, so the loop holds no subtraction
  logic [SN_BITS-1:0] jump_target;
  logic [SLOT_BITS-1:0] seq_set_slot;
  logic seq_set_lap;
  logic seq_set_q;
  logic [SLOT_BITS-1:0] seq_set_slot_q;
  logic [SN_BITS-1:0] src_base;
  logic [SN_BITS-1:0] src_jump_base;
  logic [3:0][SN_BITS-1:0] base_offset;
  logic [1:0][SN_BITS-1:0] jump_offset;
  logic [3:0] src_old;
  logic [3:0] src_zero;
  logic [3:0] src_in;
  logic [1:0] src_jump_old;
  logic [1:0] src_jump_zero;
  logic [1:0] src_jump_in;
  logic [SN_BITS-1:0] src_write_lead;
  logic src_wait;
  logic src_wait_hard;
  logic src_same_set;
  logic src_waiting;
  logic src_passes;
  logic src_move_ok;

  assign jump_target = s3_bar ? s3_sn : s3_sn - SN_BITS'(win_size) + SN_BITS'(1);
  assign src_base = src_sn - win_start;
  assign src_jump_base = src_sn - jump_target;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      base_offset[k] = src_base - SN_BITS'(k);
      src_old[k] = base_offset[k][SN_BITS-1];
      src_zero[k] = base_offset[k] == '0;
      src_in[k] = base_offset[k] < SN_BITS'(win_size);
    end
    for (int k = 0; k < 2; k++) begin
      jump_offset[k] = src_jump_base - SN_BITS'(k);
      src_jump_old[k] = jump_offset[k][SN_BITS-1];
      src_jump_zero[k] = jump_offset[k] == '0;
      src_jump_in[k] = jump_offset[k] < SN_BITS'(win_size);
    end
  end

  // a record writes at once while its SN lies less than a window past the walk, and up to two windows past it
  // into a slot that holds no record, since the SN a window below lies below the window start and no later
  // record takes it. The slot's lap tells the walk which of the two SNs the bit stands for
  assign src_write_lead = src_sn - walk_ptr;
  assign src_wait = src_write_lead >= DEPTH_SN || src_unread;
  assign src_wait_hard = src_unread || (src_write_lead >= DEPTH_SN && (src_write_lead >= SN_BITS'(2 * WINDOW_DEPTH) ||
                         seq_bits[src_sn[SLOT_BITS-1:0]]));
  assign src_same_set = src_sn == s3_sn;

  logic s3_done;

  assign s3_load = s2_valid & (!s3_valid | s3_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_fresh <= 1'b0;
      s3_tag <= '0;
      s3_sn <= '0;
      s3_key <= '0;
      s3_pn <= '0;
      s3_bar <= 1'b0;
    end else if (s3_load) begin
      s3_valid <= 1'b1;
      s3_fresh <= 1'b1;
      s3_tag <= s2_tag;
      s3_sn <= s2_sn;
      s3_key <= s2_key;
      s3_pn <= s2_pn;
      s3_bar <= s2_bar;
    end else if (s3_done) begin
      s3_valid <= 1'b0;
    end else begin
      s3_fresh <= refresh;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_known <= 1'b0;
      s3_slot_key <= 1'b0;
      s3_seen <= 1'b0;
      s3_pn_bit <= 1'b0;
      s3_above_top <= 1'b0;
      s3_near_top <= 1'b0;
      s3_far_top <= 1'b0;
      s3_above_floor <= 1'b0;
      s3_above_prev <= 1'b0;
      s3_near_prev <= 1'b0;
      s3_far_prev <= 1'b0;
      s3_same_prev <= 1'b0;
      s3_old <= '0;
      s3_zero <= '0;
      s3_in <= '0;
      s3_jump_old <= '0;
      s3_jump_zero <= '0;
      s3_jump_in <= '0;
      s3_wait <= 1'b0;
      s3_wait_hard <= 1'b0;
      s3_same_set <= 1'b0;
      s3_waiting <= 1'b0;
      s3_passes <= 1'b0;
      s3_move_ok <= 1'b0;
    end else if (s3_load || refresh) begin
      s3_known <= src_hit0 | src_hit1;
      s3_slot_key <= src_slot_key;
      s3_seen <= src_seen;
      s3_pn_bit <= src_pn_bit;
      s3_above_top <= src_above_top;
      s3_near_top <= src_near_top;
      s3_far_top <= src_far_top;
      s3_above_floor <= src_above_floor;
      s3_above_prev <= src_above_prev;
      s3_near_prev <= src_near_prev;
      s3_far_prev <= src_far_prev;
      s3_same_prev <= src_same_prev;
      s3_old <= src_old;
      s3_zero <= src_zero;
      s3_in <= src_in;
      s3_jump_old <= src_jump_old;
      s3_jump_zero <= src_jump_zero;
      s3_jump_in <= src_jump_in;
      s3_wait <= src_wait;
      s3_wait_hard <= src_wait_hard;
      s3_same_set <= src_same_set;
      s3_waiting <= src_waiting;
      s3_passes <= src_passes;
      s3_move_ok <= src_move_ok;
    end
  end

  // writes of the previous cycle, which stage 2 did not see
  logic accept_q;
  logic raise_top_q;
  logic raise_floor_q;
  logic pn_set_q;
  logic event_key_q;
  logic moved_q;

  // stage 3, PN check with the previous decision forwarded
  logic forward_top;
  logic forward_floor;
  logic pn_new;
  logic pn_inside;
  logic pn_far;
  logic pn_bit;
  logic above_floor;
  logic seen;

  assign forward_top = raise_top_q && event_key_q == s3_slot_key;
  assign forward_floor = raise_floor_q && event_key_q == s3_slot_key;
  assign pn_new = forward_top ? s3_above_prev : s3_above_top;
  assign pn_inside = !pn_new && (forward_top ? s3_near_prev : s3_near_top);
  assign pn_far = forward_top ? s3_far_prev : s3_far_top;
  assign above_floor = forward_floor ? s3_above_prev : s3_above_floor;
  assign pn_bit = (pn_set_q && event_key_q == s3_slot_key && s3_same_prev) || (s3_pn_bit && !(forward_top && s3_above_top));
  assign seen = s3_seen || s3_waiting || (accept_q && s3_same_set);

  // scanner and timeout skip at win_start, ahead of the record
  logic cfg_go;
  logic timer_expired;
  logic timer_expire_may;
  logic held;
  logic head;
  logic [SN_BITS-1:0] gap_base;
  logic [SN_BITS-1:0] jump_gap;
  logic [3:0] gap_ok;
  logic [1:0] jump_gap_ok;
  logic [3:0] gap_ok_q;
  logic [1:0] jump_gap_ok_q;
  logic [3:0] lap_gap_ok;
  logic jump_lap_gap_ok;
  logic [3:0] lap_gap_ok_q;
  logic jump_lap_gap_ok_q;
  logic lap_scan_ok;
  logic [1:0] step_q;
  logic jumped_q;
  logic cfg_moved_q;
  logic [1:0] step_next;
  logic scan_ok;
  logic scan_ok_next;
  logic move_now;
  logic move_next;
  logic scan_step;
  logic skip;
  logic advance;
  logic scan_hole;
  logic run_after_scan;
  logic [1:0] step_status;

  // the bit at win_start is its own while win_start lies less than two windows past the walk and the slot's
  // lap is win_start's, known from flags of the previous cycle. Only the step onto a present record reads
  // it past one window: the timeout skip and the held records stay within one
  assign head = seq_bits[win_start[SLOT_BITS-1:0]] && seq_laps[win_start[SLOT_BITS-1:0]] == win_start[SLOT_BITS];
  assign gap_base = win_start - walk_ptr;
  assign jump_gap = jump_target - walk_ptr;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      gap_ok[k] = gap_base < DEPTH_SN - SN_BITS'(k);
    end
    for (int k = 0; k < 2; k++) begin
      jump_gap_ok[k] = jump_gap < DEPTH_SN - SN_BITS'(k);
    end
    for (int k = 0; k < 4; k++) begin
      lap_gap_ok[k] = gap_base < SN_BITS'(2 * WINDOW_DEPTH - k);
    end
    jump_lap_gap_ok = jump_gap < SN_BITS'(2 * WINDOW_DEPTH);
  end

  assign step_next = step_q + 2'd1;
  assign scan_ok = !cfg_moved_q && (jumped_q ? jump_gap_ok_q[0] : gap_ok_q[step_q]);
  assign scan_ok_next = !cfg_moved_q && (jumped_q ? jump_gap_ok_q[1] : gap_ok_q[step_next]);
  assign lap_scan_ok = !cfg_moved_q && (jumped_q ? jump_lap_gap_ok_q : lap_gap_ok_q[step_q]);

  // a record's or a BAR's move acts from a start within a window of the walk, or when its new start
  // lies less than 2,048 past the walk
  assign move_now = scan_ok || s3_move_ok;
  assign move_next = scan_ok_next || s3_move_ok;
  assign scan_step = enabled && lap_scan_ok && head && region_room && !cfg_go;
  assign skip = enabled && scan_ok && !head && timer_expired && held && !moved_q && !waiter_valid && region_room && !cfg_go;
  assign advance = scan_step | skip;
  assign scan_hole = enabled && scan_ok && !head && !skip && !cfg_go;
  assign run_after_scan = skip || (timeout_run && !scan_hole);
  assign step_status = run_after_scan ? PASS_TIMEOUT : PASS_IN_ORDER;

  // stage 3, the record against win_start with and without this cycle's advance
  logic now_old;
  logic now_in;
  logic next_old;
  logic next_in;
  logic [3:0] now_status;
  logic now_accept;
  logic now_jump;
  logic now_at_start;
  logic now_stall;
  logic [3:0] next_status;
  logic next_accept;
  logic next_jump;
  logic next_at_start;
  logic next_stall;

  assign now_old = jumped_q ? s3_jump_old[0] : s3_old[step_q];
  assign now_at_start = jumped_q ? s3_jump_zero[0] : s3_zero[step_q];
  assign now_in = jumped_q ? s3_jump_in[0] : s3_in[step_q];
  assign next_old = jumped_q ? s3_jump_old[1] : s3_old[step_next];
  assign next_at_start = jumped_q ? s3_jump_zero[1] : s3_zero[step_next];
  assign next_in = jumped_q ? s3_jump_in[1] : s3_in[step_next];

  rro_lane_classify u_classify_now (
    .bar(s3_bar),
    .known(s3_known),
    .seen(seen),
    .pn_new(pn_new),
    .pn_inside(pn_inside),
    .pn_bit(pn_bit),
    .above_floor(above_floor),
    .old(now_old),
    .at_start(now_at_start),
    .in_window(now_in),
    .movable(move_now),
    .status(now_status),
    .accept(now_accept),
    .jump(now_jump),
    .stall(now_stall)
  );

  rro_lane_classify u_classify_next (
    .bar(s3_bar),
    .known(s3_known),
    .seen(seen),
    .pn_new(pn_new),
    .pn_inside(pn_inside),
    .pn_bit(pn_bit),
    .above_floor(above_floor),
    .old(next_old),
    .at_start(next_at_start),
    .in_window(next_in),
    .movable(move_next),
    .status(next_status),
    .accept(next_accept),
    .jump(next_jump),
    .stall(next_stall)
  );

  logic [3:0] class_status;
  logic class_accept;
  logic class_jump;
  logic class_at_start;
  logic class_stall;
  logic write_wait;
  logic try_decide;
  logic decide_enabled;
  logic record_accept;
  logic record_jump;
  logic record_step;
  logic record_wait;
  logic record_plain;
  logic record_keyed;
  logic [3:0] record_status;

  assign class_status = advance ? next_status : now_status;
  assign class_accept = advance ? next_accept : now_accept;
  assign class_jump = advance ? next_jump : now_jump;
  assign class_at_start = advance ? next_at_start : now_at_start;
  assign class_stall = advance ? next_stall : now_stall;

  // an accepted record whose slot still holds an unread descriptor or a record writes later. A bit set in the
  // last cycle, which stage 2 did not see, holds the slot of a record a window or more past the walk too
  logic lap_slot_set;

  assign lap_slot_set = seq_set_q && seq_set_slot_q == s3_sn[SLOT_BITS-1:0];
  assign write_wait = s3_wait_hard || (s3_wait && lap_slot_set);

  assign try_decide = s3_valid & s3_fresh & !hold;
  assign s3_done = try_decide & !(enabled & (class_stall | (class_jump & passes_waiter)));
  assign decide_enabled = s3_done & enabled;
  assign record_accept = decide_enabled & class_accept;
  assign record_jump = decide_enabled & class_jump;
  assign record_step = record_accept & class_at_start & !write_wait;
  assign record_wait = record_accept & write_wait;

  // without an agreement only the key slot is checked, and a passed record acts on it as one released at once
  logic plain_ok;
  logic [3:0] plain_status;

  assign plain_ok = pn_new | (pn_inside & !pn_bit);

  always_comb begin
    plain_status = ST_PASSED;
    if (!s3_bar && !s3_known) begin
      plain_status = ST_UNKNOWN_KEY;
    end else if (!s3_bar && !plain_ok) begin
      plain_status = ST_REPLAY;
    end
  end

  assign record_plain = s3_done & !enabled & !s3_bar & s3_known & plain_ok;
  assign record_keyed = record_accept | record_plain;
  assign record_status = enabled ? class_status : plain_status;

  logic s3_gen;

  assign s3_gen = s3_slot_key ? key_gen[1] : key_gen[0];

  // waiting writes, oldest first
  localparam int WAIT_DEPTH = 10;
  localparam int WAIT_WIDTH = TAG_BITS + SN_BITS + 2;

  logic wait_open;
  logic [WAIT_DEPTH-1:0] wait_valid;
  logic [WAIT_DEPTH-1:0] wait_next_valid;
  logic [WAIT_DEPTH-1:0][WAIT_WIDTH-1:0] wait_entry;
  logic [WAIT_WIDTH-1:0] wait_push;
  logic [TAG_BITS-1:0] wait_tag;
  logic [SN_BITS-1:0] wait_sn;
  logic wait_slot;
  logic wait_gen;
  logic [SN_BITS-1:0] wait_next_sn;
  logic head_ok_q;
  logic waiter_ready;
  logic waiter_write;

  assign wait_push = {s3_tag, s3_sn, s3_slot_key, s3_gen};

  rro_lane_queue #(
    .WIDTH(WAIT_WIDTH),
    .DEPTH(WAIT_DEPTH),
    .GROUP(2)
  ) u_waiters (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_may(wait_open),
    .flush(1'b0),
    .push_first(record_wait),
    .data_first(wait_push),
    .push_second(1'b0),
    .data_second('0),
    .pop(waiter_write),
    .pop_second(1'b0),
    .valid(wait_valid),
    .next_valid(wait_next_valid),
    .entry(wait_entry)
  );

  assign waiter_valid = wait_valid[0];
  assign waiter_full = wait_valid[WAIT_DEPTH-1];
  assign {wait_tag, wait_sn, wait_slot, wait_gen} = wait_entry[0];

  // the head's slot is free once the walk is within a window of it and the slot's descriptor has been read,
  // known a cycle late
  always_comb begin
    if (waiter_write ? wait_valid[1] : wait_valid[0]) begin
      wait_next_sn = waiter_write ? wait_entry[1][SN_BITS+1:2] : wait_sn;
    end else begin
      wait_next_sn = s3_sn;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ok_q <= 1'b0;
    end else begin
      head_ok_q <= wait_next_sn - walk_ptr < DEPTH_SN && !head_unread;
    end
  end

  // a waiting write and a record's own write share the bitmap's set port. The
  // waiting one gives way to a record that may set a bit for one cycle at most
  assign waiter_ready = waiter_valid && head_ok_q && !dec_entry_valid[DEC_DEPTH-2];
  assign waiter_write = waiter_ready && !(try_decide && !s3_wait_hard);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiter_deferred_q <= 1'b0;
    end else begin
      waiter_deferred_q <= waiter_ready && !waiter_write;
    end
  end

  // a record may pass a waiting one, and the window may not
  assign passes_waiter = waiter_valid && s3_passes;

  // a record whose SN waits is a duplicate
  always_comb begin
    src_waiting = 1'b0;
    for (int w = 0; w < WAIT_DEPTH; w++) begin
      if (wait_valid[w] && wait_entry[w][SN_BITS+1:2] == src_sn) begin
        src_waiting = 1'b1;
      end
    end
  end

  logic unused_wait;

  assign unused_wait = ^wait_next_valid;

  // decision queue
  logic dec_open;
  logic dec_push;
  logic [DEC_WIDTH-1:0] dec_data;
  logic [DEC_DEPTH-1:0] dec_next_valid;
  logic [DEC_DEPTH-1:0][DEC_WIDTH-1:0] dec_entry;

  logic [DEC_WIDTH-1:0] dec_wait_data;

  assign dec_push = s3_done & !record_wait;
  assign dec_data = {s3_tag, s3_slot_key, s3_gen, record_keyed, s3_sn, record_status, record_accept};
  assign dec_wait_data = {wait_tag, wait_slot, wait_gen, 1'b1, wait_sn, ST_IN_ORDER, 1'b1};

  rro_lane_queue #(
    .WIDTH(DEC_WIDTH),
    .DEPTH(DEC_DEPTH),
    .PUSH_TWO(1'b1)
  ) u_decisions (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_may(dec_open),
    .flush(1'b0),
    .push_first(dec_push),
    .data_first(dec_data),
    .push_second(waiter_write),
    .data_second(dec_wait_data),
    .pop(dec_valid & dec_ready),
    .pop_second(1'b0),
    .valid(dec_entry_valid),
    .next_valid(dec_next_valid),
    .entry(dec_entry)
  );

  assign dec_valid = dec_entry_valid[0];
  assign dec_tag = dec_entry[0][DEC_WIDTH-1 -: TAG_BITS];
  assign dec_sn = dec_entry[0][5 +: SN_BITS];
  assign dec_status = dec_entry[0][1 +: 4];
  assign dec_accept = dec_entry[0][0];
  assign dec_check = dec_entry[0][SN_BITS+5];
  assign dec_key_gen = dec_entry[0][SN_BITS+6];
  assign dec_key_slot = dec_entry[0][SN_BITS+7];
  assign dec_full = dec_entry_valid[DEC_DEPTH-1];

  logic unused_dec;

  assign unused_dec = ^dec_next_valid;

  logic [DEC_DEPTH-1:0] pending_valid;
  logic [DEC_DEPTH-1:0][SN_BITS-1:0] pending_sn;

  always_comb begin
    for (int p = 0; p < DEC_DEPTH; p++) begin
      pending_valid[p] = dec_entry_valid[p] & dec_entry[p][0];
      pending_sn[p] = dec_entry[p][5 +: SN_BITS];
    end
  end

  // configuration writes wait for an empty pipeline
  logic cfg_pending;
  logic cfg_take;
  logic cfg_ready_q;
  logic [1:0] key_offer;
  logic [1:0] key_take;
  logic agree_take;
  logic [2:0] cfg_kind;
  logic [39:0] cfg_word;
  logic drained;
  logic release_drained;
  logic agree;
  logic agree_enable;
  logic [10:0] agree_size_raw;
  logic [SLOT_BITS:0] agree_size;
  logic [SN_BITS-1:0] agree_start;
  logic [15:0] agree_timeout;
  logic [SN_BITS-1:0] start_offset;
  logic start_ahead;
  logic cfg_bar_move;
  logic cfg_flush;
  logic cfg_open;
  logic cfg_moves;
  logic cfg_ready_to_apply;
  logic [SN_BITS-1:0] cfg_target;
  logic cfg_move_ok_q;
  logic unused_cfg;

  assign cfg_take = cfg_valid & cfg_ready_q;
  assign key_offer = {cfg_sel == CFG_KEY1, cfg_sel == CFG_KEY0};
  assign key_take = key_offer & {2{cfg_take}};
  assign agree_take = cfg_take && !(|key_offer);
  assign drained = !in_valid[0] && !s2_valid && !s3_valid && !waiter_valid;
  assign agree = cfg_kind == CFG_AGREEMENT;
  assign agree_enable = cfg_word[0];
  assign agree_size_raw = cfg_word[11:1];
  assign agree_start = cfg_word[23:12];
  assign agree_timeout = cfg_word[39:24];
  assign unused_cfg = ^cfg_data[15:12];

  always_comb begin
    if (agree_size_raw == '0) begin
      agree_size = (SLOT_BITS + 1)'(1);
    end else if (agree_size_raw > 11'(WINDOW_DEPTH)) begin
      agree_size = DEPTH_SIZE;
    end else begin
      agree_size = agree_size_raw[SLOT_BITS:0];
    end
  end

  // an agreement on an enabled lane moves win_start as a BAR does
  assign start_offset = agree_start - win_start;
  assign start_ahead = !start_offset[SN_BITS-1] && start_offset != '0;
  assign cfg_bar_move = agree && enabled && agree_enable && start_ahead;
  assign cfg_flush = agree && enabled && !agree_enable;
  assign cfg_open = agree && !enabled && agree_enable;
  assign cfg_moves = cfg_bar_move | cfg_flush;
  assign cfg_target = cfg_flush ? win_start + DEPTH_SN : agree_start;

  // as a record's move, from the previous cycle's walk and with room for the scanner's advance since
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_move_ok_q <= 1'b0;
    end else begin
      cfg_move_ok_q <= cfg_target - walk_ptr < SN_BITS'(2044) && !agree_take;
    end
  end

  // an enable waits for every check
  always_comb begin
    if (cfg_moves) begin
      cfg_ready_to_apply = (scan_ok || cfg_move_ok_q) && region_room;
    end else if (cfg_open) begin
      cfg_ready_to_apply = release_drained && &key_checks_clear;
    end else begin
      cfg_ready_to_apply = 1'b1;
    end
  end

  assign cfg_go = cfg_pending && drained && cfg_ready_to_apply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
      cfg_kind <= '0;
      cfg_word <= '0;
    end else if (agree_take) begin
      cfg_pending <= 1'b1;
      cfg_kind <= cfg_sel;
      cfg_word <= {cfg_data[47:32], cfg_data[27:16], cfg_data[11:0]};
    end else if (cfg_go) begin
      cfg_pending <= 1'b0;
    end
  end

  // key writes park by slot until the generation they reuse has no check left.
  // One taken behind an agreement waits for it, while an agreement may pass a parked one.
  // An agreement and a key write may act in one cycle, as they write different state
  logic [1:0] park_valid;
  logic [1:0] park_behind;
  logic [1:0] park_go;
  logic [1:0] park_key_valid;
  logic [1:0][1:0] park_id;
  logic [1:0][PN_BITS-1:0] park_pn;

  assign park_go = park_valid & key_reuse_free & ~park_behind & {2{drained}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= '0;
      park_behind <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (key_take[k]) begin
          park_valid[k] <= 1'b1;
          park_behind[k] <= cfg_pending && !cfg_go;
        end else begin
          park_valid[k] <= park_valid[k] && !park_go[k];
          park_behind[k] <= park_behind[k] && !cfg_go;
        end
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_park
    logic clk_park;
    logic valid_q;
    logic [1:0] id_q;
    logic [PN_BITS-1:0] pn_q;

    rro_clock_gate u_gate (
      .clk(clk),
      .enable(key_take[k] | !rst_n),
      .test_enable(scan_en),
      .clk_gated(clk_park)
    );

    always_ff @(posedge clk_park) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        id_q <= '0;
        pn_q <= '0;
      end else begin
        valid_q <= cfg_data[0];
        id_q <= cfg_data[2:1];
        pn_q <= cfg_data[63:16];
      end
    end

    assign park_key_valid[k] = valid_q;
    assign park_id[k] = id_q;
    assign park_pn[k] = pn_q;
  end

  // ready is computed from the write on the bus, which holds until a lane takes it.
  // A further write of a slot replaces a parked one whose generation is still in use. Once the
  // generation is free, and so in the cycle that the parked write acts, the slot takes none
  assign cfg_ready = cfg_ready_q;

  // after a flush the next record waits until every release has been read.
  // Records stop for a parked key write once its generation is free, so that the pipeline drains for it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ready_q <= 1'b0;
      rec_ready_q <= 1'b0;
      cfg_done <= '0;
      flush_wait <= 1'b0;
    end else begin
      cfg_done <= park_go;
      flush_wait <= (cfg_go && cfg_flush) || (flush_wait && !release_drained);
      cfg_ready_q <= cfg_valid && !cfg_take && !(!(|key_offer) && cfg_pending && !cfg_go) && !(|(key_offer & park_valid & ~park_go & key_reuse_next));
      rec_ready_q <= !in_next_valid[1] && !cfg_take && !(cfg_pending && !cfg_go) && !(|(park_valid & key_reuse_free & ~park_go));
    end
  end

  // window start and its regions, in the stage 3 order
  logic first_change;
  logic [1:0] first_status;
  logic first_push;
  logic [1:0] open_after_first;
  logic second_change;
  logic [1:0] second_status;
  logic second_push;
  logic [SN_BITS-1:0] start_after_first;
  logic [SN_BITS-1:0] win_start_next;
  logic start_moves;

  assign first_change = advance | (cfg_go & cfg_moves);
  assign first_status = cfg_go ? PASS_MOVED : step_status;
  assign first_push = first_change && first_status != open_status;
  assign open_after_first = first_change ? first_status : open_status;
  assign second_change = record_jump | record_step;
  assign second_status = record_jump ? PASS_MOVED : step_status;
  assign second_push = second_change && second_status != open_after_first;
  assign start_after_first = advance ? win_start + SN_BITS'(1) : win_start;
  assign start_moves = first_change | second_change;

  always_comb begin
    win_start_next = start_after_first;
    if (cfg_go && cfg_moves) begin
      win_start_next = cfg_target;
    end else if (cfg_go && cfg_open) begin
      win_start_next = agree_start;
    end else if (record_jump) begin
      win_start_next = jump_target;
    end else if (record_step) begin
      win_start_next = s3_sn + SN_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      win_size <= DEPTH_SIZE;
      win_start <= '0;
      timeout <= '0;
      timeout_run <= 1'b0;
      open_status <= PASS_IN_ORDER;
      moved_q <= 1'b0;
      gap_ok_q <= '0;
      jump_gap_ok_q <= '0;
      lap_gap_ok_q <= '0;
      jump_lap_gap_ok_q <= 1'b0;
      step_q <= '0;
      jumped_q <= 1'b0;
      cfg_moved_q <= 1'b0;
    end else begin
      win_start <= win_start_next;
      moved_q <= start_moves | cfg_go;
      gap_ok_q <= gap_ok;
      jump_gap_ok_q <= jump_gap_ok;
      lap_gap_ok_q <= lap_gap_ok;
      jump_lap_gap_ok_q <= jump_lap_gap_ok;
      step_q <= {1'b0, advance} + {1'b0, record_step};
      jumped_q <= record_jump;
      cfg_moved_q <= cfg_go;
      if (cfg_go && agree) begin
        enabled <= agree_enable;
        win_size <= agree_size;
        timeout <= agree_timeout;
      end
      if (cfg_go && cfg_open) begin
        timeout_run <= 1'b0;
        open_status <= PASS_IN_ORDER;
      end else begin
        timeout_run <= run_after_scan && !record_jump && !(cfg_go && cfg_moves);
        open_status <= second_change ? second_status : open_after_first;
      end
    end
  end

  // held records lie from win_start up to walk_ptr + WINDOW_DEPTH. The slot that the walk released in the
  // cycle before still shows its bit, and walk_ptr is then the slot after it, so the range stops short of it
  logic [WINDOW_DEPTH-1:0] held_mask;

  rro_lane_range #(
    .BITS(SLOT_BITS)
  ) u_held_range (
    .start(win_start[SLOT_BITS-1:0]),
    .stop(walk_ptr[SLOT_BITS-1:0] - SLOT_BITS'(seq_clear)),
    .equal_full(!seq_clear),
    .mask(held_mask)
  );

  localparam int HELD_GROUPS = WINDOW_DEPTH / 32;

  logic [WINDOW_DEPTH-1:0] held_bits;
  logic [HELD_GROUPS-1:0] held_group;

  assign held_bits = seq_bits & held_mask;

  always_ff @(posedge clk) begin
    for (int g = 0; g < HELD_GROUPS; g++) begin
      if (!rst_n) begin
        held_group[g] <= 1'b0;
      end else begin
        held_group[g] <= scan_ok && |held_bits[g*32 +: 32];
      end
    end
  end

  assign held = |held_group;

  rro_lane_timer u_timer (
    .clk(clk),
    .rst_n(rst_n),
    .restart(start_moves | cfg_go | !enabled),
    .holding(held),
    .tick(tick),
    .timeout(timeout),
    .expired(timer_expired),
    .expire_may(timer_expire_may)
  );

  // Clock gate enables, each a register loaded a cycle ahead with what the next cycle may write.
  // A record decided in stage 3 is always the one that stage 2 reads in the cycle before.
  localparam int SEQ_WORDS = WINDOW_DEPTH / GATE_WORD;
  localparam int PN_WORDS = PN_WINDOW / GATE_WORD;

  logic src_bar;
  logic gate_record;
  logic gate_wait;
  logic jump_now;
  logic jump_may;
  logic [SEQ_WORDS-1:0] seq_clear_may;
  logic [SEQ_WORDS-1:0] seq_may;
  logic [1:0][SEQ_WORDS-1:0] set_may;
  logic [1:0][SEQ_WORDS-1:0] set_may_q;
  logic [PN_WORDS-1:0] pn_range_words;
  logic [PN_WORDS-1:0] pn_record_word;
  logic [PN_WORDS-1:0] pn_words;
  logic pn_all;
  logic [1:0][PN_WORDS-1:0] seen_may;
  logic [1:0] top_may;
  logic [1:0] floor_may;
  logic [1:0] checks_may;
  logic [1:0] key_pending;
  logic [COUNTERS-1:0] count_may;
  logic moved_may;
  logic region_may;
  logic region_open;

  assign src_bar = refresh ? s3_bar : s2_bar;

  // a move's new win_start against every waiting SN and the record in stage 3, which may wait from this cycle.
  // Both lie less than 2,048 past the window start that the move leaves, and a waiting SN less than a window
  logic [SN_BITS-1:0] src_target;
  logic [WAIT_DEPTH:0][SN_BITS-1:0] pass_offset;
  logic [WAIT_DEPTH:0] pass_any;

  assign src_target = src_bar ? src_sn : src_sn - SN_BITS'(win_size) + SN_BITS'(1);

  // a move may take win_start at most 2,047 past the walk, so that no SN in reach of the window wraps against it
  assign src_move_ok = src_target - walk_ptr < SN_BITS'(2048);

  always_comb begin
    for (int w = 0; w < WAIT_DEPTH; w++) begin
      pass_offset[w] = src_target - wait_entry[w][SN_BITS+1:2];
      pass_any[w] = wait_valid[w];
    end
    pass_offset[WAIT_DEPTH] = src_target - s3_sn;
    pass_any[WAIT_DEPTH] = s3_valid && s3_wait;
    src_passes = 1'b0;
    for (int w = 0; w <= WAIT_DEPTH; w++) begin
      if (pass_any[w] && !pass_offset[w][SN_BITS-1] && pass_offset[w] != '0) begin
        src_passes = 1'b1;
      end
    end
  end

  assign gate_record = refresh | s2_valid;
  assign gate_wait = try_decide & s3_wait;

  // a window move by the record in stage 3 now, and by the next one, for the region and moved gates
  assign jump_now = s3_valid && s3_fresh && (s3_bar || |(~s3_in & ~s3_old) || (jumped_q && |(~s3_jump_in & ~s3_jump_old)));
  assign jump_may = gate_record && (src_bar || |(~src_in & ~src_old) || (jump_now && |(~src_jump_in & ~src_jump_old)));

  // bitmap words: the next record's slot, the waiting write's slot and the reads' clears
  always_comb begin
    seq_may = seq_clear_may;
    if (gate_record) begin
      seq_may[src_sn[SLOT_BITS-1:GATE_WORD_BITS]] = 1'b1;
    end
    if (gate_wait) begin
      seq_may[s3_sn[SLOT_BITS-1:GATE_WORD_BITS]] = 1'b1;
    end
    for (int w = 0; w < 2; w++) begin
      if (wait_valid[w]) begin
        seq_may[wait_entry[w][GATE_WORD_BITS+2 +: SLOT_BITS-GATE_WORD_BITS]] = 1'b1;
      end
    end
  end

  // bitmap words that the next cycle's set can touch, by the lap that it writes, for the walk's far table
  always_comb begin
    set_may = '0;
    if (gate_record) begin
      set_may[src_sn[SLOT_BITS]][src_sn[SLOT_BITS-1:GATE_WORD_BITS]] = 1'b1;
    end
    if (gate_wait) begin
      set_may[s3_sn[SLOT_BITS]][s3_sn[SLOT_BITS-1:GATE_WORD_BITS]] = 1'b1;
    end
    for (int w = 0; w < 2; w++) begin
      if (wait_valid[w]) begin
        set_may[wait_entry[w][SLOT_BITS+2]][wait_entry[w][GATE_WORD_BITS+2 +: SLOT_BITS-GATE_WORD_BITS]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_may_q <= '1;
    end else begin
      set_may_q <= set_may;
    end
  end

  // PN window words: from the word of pn_top as stage 2 sees it to the record's word,
  // every word for a rise that can wrap within a word, only the record's word if no rise
  rro_lane_range #(
    .BITS(GATE_WORD_BITS)
  ) u_gate_range (
    .start(src_top[PN_SLOT_BITS-1:GATE_WORD_BITS]),
    .stop(src_pn[PN_SLOT_BITS-1:GATE_WORD_BITS] + GATE_WORD_BITS'(1)),
    .equal_full(1'b1),
    .mask(pn_range_words)
  );

  always_comb begin
    pn_record_word = '0;
    pn_record_word[src_pn[PN_SLOT_BITS-1:GATE_WORD_BITS]] = 1'b1;
  end

  assign pn_all = src_far_top || top_plus[PN_SLOT_BITS-1:GATE_WORD_BITS] == '1;
  assign pn_words = src_above_top ? (pn_all ? '1 : pn_range_words) : pn_record_word;

  for (genvar k = 0; k < 2; k++) begin : g_key_may
    assign seen_may[k] = (gate_record && src_slot_key == 1'(k)) ? pn_words : '0;
    assign top_may[k] = gate_record && src_slot_key == 1'(k) && src_above_top;
    assign floor_may[k] = gate_record && src_slot_key == 1'(k) && src_above_floor;
    assign checks_may[k] = (gate_record && src_slot_key == 1'(k)) || (chk_valid && chk_slot == 1'(k));
  end

  // counters: the next record's possible outcomes, a check at release, the timer, a moved release
  always_comb begin
    count_may = '0;
    count_may[3'(CNT_ACCEPTED)] = gate_record && enabled;
    count_may[3'(CNT_DUPLICATE)] = gate_record && enabled && (src_seen || src_same_set || src_waiting);
    count_may[3'(CNT_OLD)] = gate_record && enabled && (|src_old || |src_jump_old);
    count_may[3'(CNT_REPLAY)] = (gate_record && (!src_above_top || !src_above_prev)) || (chk_valid && chk_replay);
    count_may[3'(CNT_UNKNOWN_KEY)] = gate_record && !(src_hit0 || src_hit1) && !src_bar;
    count_may[3'(CNT_BAR)] = gate_record && enabled && src_bar;
    count_may[3'(CNT_TIMEOUT)] = timer_expire_may;
    count_may[3'(CNT_MOVED)] = moved_may || cfg_pending || jump_now;
  end

  // region pushes need a configuration move, a status other than in order, a timeout or a jump
  assign region_may = cfg_pending || cfg_take || open_status != PASS_IN_ORDER || timeout_run || timer_expired || timer_expire_may || jump_now || jump_may;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_open <= 1'b1;
      wait_open <= 1'b1;
      region_open <= 1'b1;
      key_pending <= '0;
    end else begin
      dec_open <= gate_record || waiter_valid || gate_wait;
      wait_open <= gate_record && src_wait;
      region_open <= region_may;
      key_pending <= (park_valid & ~park_go) | key_take;
    end
  end

  // sequence bitmap
  logic seq_set;

  assign seq_set = (record_accept & !write_wait) | waiter_write;
  assign seq_set_slot = waiter_write ? wait_sn[SLOT_BITS-1:0] : s3_sn[SLOT_BITS-1:0];
  assign seq_set_lap = waiter_write ? wait_sn[SLOT_BITS] : s3_sn[SLOT_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_set_q <= 1'b0;
    end else begin
      seq_set_q <= seq_set;
    end
  end

  always_ff @(posedge clk) begin
    seq_set_slot_q <= seq_set_slot;
  end

  rro_lane_seqmap #(
    .WORD(GATE_WORD)
  ) u_seqmap (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .word_may(seq_may),
    .set_en(seq_set),
    .set_slot(seq_set_slot),
    .set_lap(seq_set_lap),
    .clear_en(seq_clear),
    .clear_slot(seq_clear_slot),
    .bits(seq_bits),
    .laps(seq_laps)
  );

  // PN state of the record's key slot
  logic raise_top;
  logic raise_floor;
  logic pn_set;
  logic [PN_BITS-1:0] current_top;
  logic [PN_SLOT_BITS-1:0] clear_start;
  logic [PN_WINDOW-1:0] clear_range;
  logic [PN_WINDOW-1:0] clear_mask;
  logic [1:0] key_load;

  assign raise_top = record_keyed & pn_new;
  assign raise_floor = (record_accept & class_at_start & above_floor) | (record_plain & above_floor);
  assign pn_set = record_keyed & (pn_new | pn_inside);
  assign current_top = s3_slot_key ? key_top[1] : key_top[0];
  assign clear_start = current_top[PN_SLOT_BITS-1:0] + PN_SLOT_BITS'(1);

  logic unused_top;

  assign unused_top = ^current_top[PN_BITS-1:PN_SLOT_BITS];

  rro_lane_range #(
    .BITS(PN_SLOT_BITS)
  ) u_clear_range (
    .start(clear_start),
    .stop(s3_pn[PN_SLOT_BITS-1:0]),
    .equal_full(1'b0),
    .mask(clear_range)
  );

  assign clear_mask = pn_far ? '1 : clear_range;
  assign key_load = park_go;

  // checks at release come back from across the die into registers
  logic chk_valid_q;
  logic chk_slot_q;
  logic chk_gen_q;
  logic chk_replay_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chk_valid_q <= 1'b0;
      chk_slot_q <= 1'b0;
      chk_gen_q <= 1'b0;
      chk_replay_q <= 1'b0;
    end else begin
      chk_valid_q <= chk_valid;
      chk_slot_q <= chk_slot;
      chk_gen_q <= chk_gen;
      chk_replay_q <= chk_valid && chk_replay;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_key
    rro_lane_key u_key (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load_pending(key_pending[k]),
      .seen_may(seen_may[k]),
      .top_may(top_may[k]),
      .floor_may(floor_may[k]),
      .checks_may(checks_may[k]),
      .load(key_load[k]),
      .load_valid(park_key_valid[k]),
      .load_id(park_id[k]),
      .load_pn(park_pn[k]),
      .raise_top(raise_top && s3_slot_key == 1'(k)),
      .raise_floor(raise_floor && s3_slot_key == 1'(k)),
      .record_pn(s3_pn),
      .set_en(pn_set && s3_slot_key == 1'(k)),
      .clear_en(raise_top && s3_slot_key == 1'(k)),
      .clear_mask(clear_mask),
      .check_add(record_keyed && s3_slot_key == 1'(k)),
      .check_done(chk_valid_q && chk_slot_q == 1'(k)),
      .check_gen(chk_gen_q),
      .valid(key_valid[k]),
      .id(key_id[k]),
      .pn_top(key_top[k]),
      .pn_floor(key_floor[k]),
      .seen(key_seen[k]),
      .gen(key_gen[k]),
      .reuse_free(key_reuse_free[k]),
      .reuse_next(key_reuse_next[k]),
      .checks_clear(key_checks_clear[k])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
      raise_top_q <= 1'b0;
      raise_floor_q <= 1'b0;
      pn_set_q <= 1'b0;
      event_key_q <= 1'b0;
    end else begin
      accept_q <= record_accept;
      raise_top_q <= raise_top;
      raise_floor_q <= raise_floor;
      pn_set_q <= pn_set;
      event_key_q <= s3_slot_key;
    end
  end

  // release pointer, release queue and reads
  logic release_moved;

  rro_lane_release #(
    .PENDING(DEC_DEPTH),
    .GATE_WORD(GATE_WORD)
  ) u_release (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .region_push_may(region_open),
    .seq_bits(seq_bits),
    .seq_laps(seq_laps),
    .words_set(set_may_q),
    .win_start(win_start),
    .open_status(open_status),
    .load(cfg_go & cfg_open),
    .load_sn(agree_start),
    .region_first(first_push),
    .region_first_data({win_start, open_status}),
    .region_second(second_push),
    .region_second_data({start_after_first, open_after_first}),
    .pending_valid(pending_valid),
    .pending_sn(pending_sn),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_sn(rel_sn),
    .rel_status(rel_status),
    .rel_done(rel_done),
    .clear_en(seq_clear),
    .clear_slot(seq_clear_slot),
    .clear_may(seq_clear_may),
    .rd_ptr(rd_ptr),
    .walk_ptr(walk_ptr),
    .query_slot({wait_next_sn[SLOT_BITS-1:0], src_sn[SLOT_BITS-1:0]}),
    .query_unread({head_unread, src_unread}),
    .region_room(region_room),
    .moved(release_moved),
    .moved_may(moved_may),
    .drained(release_drained)
  );

  // counters and status reads
  logic [COUNTERS-1:0][1:0] count_increment;
  logic replay_drop;
  logic unknown_drop;

  // drops count with or without an agreement, and a replay at release on top
  assign replay_drop = s3_done && record_status == ST_REPLAY;
  assign unknown_drop = s3_done && record_status == ST_UNKNOWN_KEY;

  always_comb begin
    count_increment = '0;
    count_increment[3'(CNT_ACCEPTED)] = 2'(record_accept);
    count_increment[3'(CNT_DUPLICATE)] = 2'(decide_enabled && class_status == ST_DUPLICATE);
    count_increment[3'(CNT_OLD)] = 2'(decide_enabled && class_status == ST_OLD);
    count_increment[3'(CNT_REPLAY)] = 2'(replay_drop) + 2'(chk_replay_q);
    count_increment[3'(CNT_UNKNOWN_KEY)] = 2'(unknown_drop);
    count_increment[3'(CNT_BAR)] = 2'(decide_enabled && s3_bar);
    count_increment[3'(CNT_TIMEOUT)] = 2'(skip);
    count_increment[3'(CNT_MOVED)] = 2'(release_moved);
  end

  rro_lane_counters u_counters (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .count_may(count_may),
    .increment(count_increment),
    .sts_sel(sts_sel),
    .sts_clear(sts_clear),
    .window({4'b0, rd_ptr, 4'b0, win_start}),
    .sts_data(sts_data)
  );

  // idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !held && drained && !dec_entry_valid[0] && release_drained && !cfg_pending && !cfg_moved_q && !(|park_valid) && !(|cfg_done) && &key_checks_clear;
    end
  end

endmodule
