module rro_lane_release
  import rro_pkg::*;
#(
  parameter int PENDING = 4,
  parameter int GATE_WORD = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic region_push_may,
  input  logic [WINDOW_DEPTH-1:0] seq_bits,
  input  logic [WINDOW_DEPTH-1:0] seq_laps,
  input  logic [1:0][WINDOW_DEPTH/GATE_WORD-1:0] words_set,
  input  logic [SN_BITS-1:0] win_start,
  input  logic [1:0] open_status,
  input  logic load,
  input  logic [SN_BITS-1:0] load_sn,
  input  logic region_first,
  input  logic [SN_BITS+1:0] region_first_data,
  input  logic region_second,
  input  logic [SN_BITS+1:0] region_second_data,
  input  logic [PENDING-1:0] pending_valid,
  input  logic [PENDING-1:0][SN_BITS-1:0] pending_sn,
  output logic rel_valid,
  input  logic rel_ready,
  output logic [SN_BITS-1:0] rel_sn,
  output logic [3:0] rel_status,
  input  logic rel_done,
  output logic clear_en,
  output logic [SLOT_BITS-1:0] clear_slot,
  output logic [WINDOW_DEPTH/GATE_WORD-1:0] clear_may,
  output logic [SN_BITS-1:0] rd_ptr,
  output logic [SN_BITS-1:0] walk_ptr,
  input  logic [1:0][SLOT_BITS-1:0] query_slot,
  output logic [1:0] query_unread,
  output logic region_room,
  output logic moved,
  output logic moved_may,
  output logic drained
);

  localparam int GROUP = GATE_WORD;
  localparam int GROUP_BITS = 5;
  localparam int LOOK = 2 * GROUP;
  localparam int LOOK_BITS = 6;
  localparam int RELEASE_DEPTH = 8;
  localparam int READ_DEPTH = 8;
  localparam int REGION_DEPTH = 16;
  localparam int REGION_BITS = SN_BITS + 2;
  localparam int GROUPS = WINDOW_DEPTH / GROUP;

  logic [SN_BITS-1:0] release_ptr;
  logic [SN_BITS-1:0] release_next;
  logic clear_valid_q;
  logic [SLOT_BITS-1:0] clear_slot_q;

  // regions of the window start's passage, oldest first
  logic [REGION_DEPTH-1:0] region_valid;
  logic [REGION_DEPTH-1:0] region_next_valid;
  logic [REGION_DEPTH-1:0][REGION_BITS-1:0] region_entry;
  logic region_pop;
  logic region_pop_second;

  rro_lane_queue #(
    .WIDTH(REGION_BITS),
    .DEPTH(REGION_DEPTH),
    .GROUP(2),
    .PUSH_TWO(1'b1),
    .POP_TWO(1'b1)
  ) u_regions (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_may(region_push_may),
    .flush(load),
    .push_first(region_first),
    .data_first(region_first_data),
    .push_second(region_second),
    .data_second(region_second_data),
    .pop(region_pop),
    .pop_second(region_pop_second),
    .valid(region_valid),
    .next_valid(region_next_valid),
    .entry(region_entry)
  );

  // every set bit belongs to an SN from release_ptr up to two windows beyond it, since a record sets its bit
  // only inside that span and the walk clears each bit that it pushes. The slot's lap, SN bit 9, tells which:
  // the walk takes a bit only where the lap is that of the SN at the walk's place
  localparam int GROUP_SELECT = $clog2(GROUPS);
  localparam int SPAN_BITS = SLOT_BITS + 1;

  logic [GROUP_BITS-1:0] offset;
  logic [GROUP_SELECT-1:0] group;
  logic [SN_BITS-1:0] base;
  logic [SN_BITS-GROUP_BITS-1:0] high;

  assign offset = release_ptr[GROUP_BITS-1:0];
  assign group = release_ptr[SLOT_BITS-1:GROUP_BITS];
  assign high = release_ptr[SN_BITS-1:GROUP_BITS];
  assign base = {high, {GROUP_BITS{1'b0}}};

  // groups that may hold a set bit of each lap, from last cycle's bits and the words that it could set,
  // and for each group and each lap of the walk there the first later group with a bit of the lap that the
  // walk would meet, so that the walk finds its far group by a register read. From group g at lap L, a later
  // group above g holds SNs of lap L and one below g, past the wrap, SNs of the other lap
  logic [1:0][GROUPS-1:0] any_next;
  logic [GROUPS-1:0] group_any;
  logic [1:0][GROUPS-1:0][GROUP_SELECT-1:0] far_next;
  logic [1:0][GROUPS-1:0] far_wrap_next;
  logic [1:0][GROUPS-1:0][GROUP_SELECT-1:0] far_table;
  logic [1:0][GROUPS-1:0] far_wrap_table;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      any_next[0][g] = |(seq_bits[g*GROUP +: GROUP] & ~seq_laps[g*GROUP +: GROUP]) || words_set[0][g];
      any_next[1][g] = |(seq_bits[g*GROUP +: GROUP] & seq_laps[g*GROUP +: GROUP]) || words_set[1][g];
    end
    for (int l = 0; l < 2; l++) begin
      for (int g = 0; g < GROUPS; g++) begin
        far_next[l][g] = GROUP_SELECT'(g);
        far_wrap_next[l][g] = 1'b0;
        for (int d = GROUPS - 1; d >= 1; d--) begin
          if (g + d < GROUPS ? any_next[l][g + d] : any_next[1 - l][g + d - GROUPS]) begin
            far_next[l][g] = GROUP_SELECT'((g + d) % GROUPS);
            far_wrap_next[l][g] = g + d >= GROUPS;
          end
        end
      end
    end
  end

  // no reset: all load every cycle, from bits that the reset clears
  always_ff @(posedge clk) begin
    group_any <= any_next[0] | any_next[1];
    far_table <= far_next;
    far_wrap_table <= far_wrap_next;
  end

  // the walk looks at the rest of its own group and at the first later group that may hold a set bit
  logic far_found;
  logic [GROUP_SELECT-1:0] far_distance;
  logic [GROUP_SELECT-1:0] far_group;
  logic [GROUP-1:0] far_bits;
  logic [LOOK-1:0] look;
  logic [LOOK-1:0] look_mask;
  logic lap;
  logic far_lap;
  logic [GROUP-1:0] far_laps;
  logic [GROUP-1:0] own_bits;
  logic [GROUP-1:0] own_laps;

  assign lap = release_ptr[SLOT_BITS];
  assign far_group = far_table[lap][group];
  assign far_lap = lap ^ far_wrap_table[lap][group];
  assign far_found = far_group != group;
  assign far_distance = far_group - group;
  assign far_bits = seq_bits[far_group * GROUP +: GROUP];
  assign far_laps = seq_laps[far_group * GROUP +: GROUP];
  assign own_bits = seq_bits[group * GROUP +: GROUP];
  assign own_laps = seq_laps[group * GROUP +: GROUP];
  assign look = {far_bits & ~(far_laps ^ {GROUP{far_lap}}), own_bits & ~(own_laps ^ {GROUP{lap}})};

  // the slot pushed in the last cycle clears only now, and a pointer at a group's base would see it a window on
  logic stale_far;

  assign stale_far = clear_valid_q && offset == '0 && far_distance == GROUP_SELECT'(GROUPS - 1);

  always_comb begin
    for (int l = 0; l < LOOK; l++) begin
      look_mask[l] = (l >= GROUP && far_found) || (l < GROUP && l >= int'(offset));
    end
    look_mask[LOOK-1] = !stale_far;
  end

  // first set slot from the pointer on, by bytes
  localparam int BYTES = LOOK / 8;

  logic [LOOK-1:0] candidates;
  logic [BYTES-1:0] byte_any;
  logic [BYTES-1:0][2:0] byte_first;
  logic [2:0] first_byte;
  logic found;
  logic [LOOK_BITS-1:0] index;

  assign candidates = look & look_mask;

  always_comb begin
    for (int b = 0; b < BYTES; b++) begin
      byte_any[b] = |candidates[b*8 +: 8];
      byte_first[b] = '0;
      for (int l = 7; l >= 0; l--) begin
        if (candidates[b*8 + l]) begin
          byte_first[b] = 3'(l);
        end
      end
    end
    first_byte = '0;
    for (int b = BYTES - 1; b >= 0; b--) begin
      if (byte_any[b]) begin
        first_byte = 3'(b);
      end
    end
  end

  assign found = |byte_any;
  assign index = {first_byte, byte_first[first_byte]};

  // the set slot from the group's base, and the high SN bits of the own and the far group and of those after them
  logic [SPAN_BITS-1:0] index_span;
  logic [SN_BITS-GROUP_BITS-1:0] high_far;
  logic [SN_BITS-GROUP_BITS-1:0] high_far_after;
  logic [SN_BITS-GROUP_BITS-1:0] high_after;
  logic [SN_BITS-1:0] span_end;

  assign index_span = index[LOOK_BITS-1] ? {1'b0, far_distance, index[GROUP_BITS-1:0]} : SPAN_BITS'(index[GROUP_BITS-1:0]);
  assign high_far = high + (SN_BITS - GROUP_BITS)'(far_distance);
  assign high_far_after = high_far + (SN_BITS - GROUP_BITS)'(1);
  assign high_after = high + (SN_BITS - GROUP_BITS)'(1);
  assign span_end = far_found ? SN_BITS'({far_distance, {GROUP_BITS{1'b0}}}) + SN_BITS'(GROUP) : SN_BITS'(WINDOW_DEPTH);

  // the first two regions, or the open one from win_start, from the group's base
  logic [SN_BITS-1:0] limit_second;
  logic [SN_BITS-1:0] from_base_first;
  logic [SN_BITS-1:0] from_base_second;
  logic [1:0] status_first;
  logic [1:0] status_second;

  assign limit_second = region_valid[1] ? region_entry[1][REGION_BITS-1:2] : win_start;
  assign from_base_first = (region_valid[0] ? region_entry[0][REGION_BITS-1:2] : win_start) - base;
  assign from_base_second = limit_second - base;
  assign status_first = region_valid[0] ? region_entry[0][1:0] : open_status;
  assign status_second = region_valid[1] ? region_entry[1][1:0] : open_status;

  // the store write of a decision not yet granted must come before this read
  logic hit;
  logic blocked;
  logic push;
  logic [1:0] status;

  assign hit = found && SN_BITS'(index_span) < from_base_second;

  always_comb begin
    blocked = 1'b0;
    for (int p = 0; p < PENDING; p++) begin
      if (pending_valid[p] && pending_sn[p] - base == SN_BITS'(index_span)) begin
        blocked = 1'b1;
      end
    end
  end

  logic [RELEASE_DEPTH-1:0] release_valid;
  logic [RELEASE_DEPTH-1:0] release_next_valid;
  logic [RELEASE_DEPTH-1:0][SN_BITS+1:0] release_entry;
  logic [SN_BITS-1:0] release_sn;

  assign push = hit && !blocked && !release_valid[RELEASE_DEPTH-1];
  assign status = SN_BITS'(index_span) < from_base_first ? status_first : status_second;
  assign release_sn = {index[LOOK_BITS-1] ? high_far : high, index[GROUP_BITS-1:0]};

  // up to the next set slot, past it once it is pushed, else to the end of the far group or a window on,
  // and never past the second region's end. Each bound is compared with the slot and the slot after it
  logic [SN_BITS-1:0] first_before;
  logic [SN_BITS-1:0] second_before;
  logic first_at;
  logic first_after;
  logic second_at;
  logic second_after;
  logic capped;
  logic [GROUP_BITS:0] low_next;
  logic [SN_BITS-GROUP_BITS-1:0] high_hit;
  logic [SN_BITS-GROUP_BITS-1:0] high_hit_after;

  assign first_before = from_base_first - SN_BITS'(1);
  assign second_before = from_base_second - SN_BITS'(1);
  assign first_at = from_base_first <= SN_BITS'(index_span);
  assign first_after = from_base_first == '0 || first_before <= SN_BITS'(index_span);
  assign second_at = from_base_second <= SN_BITS'(index_span);
  assign second_after = from_base_second == '0 || second_before <= SN_BITS'(index_span);

  assign capped = !hit && span_end >= from_base_second;

  always_comb begin
    if (hit) begin
      region_pop = region_valid[0] && (push ? first_after : first_at);
      region_pop_second = region_valid[1] && (push ? second_after : second_at);
    end else begin
      region_pop = region_valid[0] && from_base_first <= span_end;
      region_pop_second = region_valid[1] && from_base_second <= span_end;
    end
  end

  assign low_next = {1'b0, index[GROUP_BITS-1:0]} + (GROUP_BITS + 1)'(push);
  assign high_hit = index[LOOK_BITS-1] ? high_far : high;
  assign high_hit_after = index[LOOK_BITS-1] ? high_far_after : high_after;

  always_comb begin
    if (load) begin
      release_next = load_sn;
    end else if (capped) begin
      release_next = limit_second;
    end else if (hit) begin
      release_next = {low_next[GROUP_BITS] ? high_hit_after : high_hit, low_next[GROUP_BITS-1:0]};
    end else if (far_found) begin
      release_next = {high_far_after, {GROUP_BITS{1'b0}}};
    end else begin
      release_next = base + SN_BITS'(WINDOW_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_ptr <= '0;
    end else begin
      release_ptr <= release_next;
    end
  end

  // release queue
  logic grant;
  logic rel_valid_q;

  assign grant = rel_valid_q & rel_ready;

  rro_lane_queue #(
    .WIDTH(SN_BITS + 2),
    .DEPTH(RELEASE_DEPTH),
    .GROUP(2),
    .GATE_FIRST(1'b0)
  ) u_releases (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_may(1'b0),
    .flush(1'b0),
    .push_first(push),
    .data_first({release_sn, status}),
    .push_second(1'b0),
    .data_second('0),
    .pop(grant),
    .pop_second(1'b0),
    .valid(release_valid),
    .next_valid(release_next_valid),
    .entry(release_entry)
  );

  assign rel_sn = release_entry[0][SN_BITS+1:2];
  assign rel_status = {2'b00, release_entry[0][1:0]};
  assign rel_valid = rel_valid_q;

  // granted reads not yet at the macro
  logic [READ_DEPTH-1:0] read_valid;
  logic [READ_DEPTH-1:0] read_next_valid;
  logic [READ_DEPTH-1:0][SN_BITS-1:0] read_entry;
  logic read_done;

  assign read_done = rel_done & read_valid[0];

  rro_lane_queue #(
    .WIDTH(SN_BITS),
    .DEPTH(READ_DEPTH),
    .GROUP(2)
  ) u_reads (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_may(rel_valid_q),
    .flush(1'b0),
    .push_first(grant),
    .data_first(rel_sn),
    .push_second(1'b0),
    .data_second('0),
    .pop(read_done),
    .pop_second(1'b0),
    .valid(read_valid),
    .next_valid(read_next_valid),
    .entry(read_entry)
  );

  // a pushed slot's bit clears in the next cycle, in the word of the own or the far group

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid_q <= 1'b0;
    end else begin
      clear_valid_q <= push;
    end
  end

  always_ff @(posedge clk) begin
    clear_slot_q <= release_sn[SLOT_BITS-1:0];
  end

  assign clear_en = clear_valid_q;
  assign clear_slot = clear_slot_q;

  always_comb begin
    clear_may = '0;
    clear_may[group] = group_any[group];
    if (far_found) begin
      clear_may[far_group] = 1'b1;
    end
  end

  // slots whose descriptor is released and not yet read
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      query_unread[q] = 1'b0;
      for (int r = 0; r < RELEASE_DEPTH; r++) begin
        if (release_valid[r] && release_entry[r][SLOT_BITS+1:2] == query_slot[q]) begin
          query_unread[q] = 1'b1;
        end
      end
      for (int r = 0; r < READ_DEPTH; r++) begin
        if (read_valid[r] && read_entry[r][SLOT_BITS-1:0] == query_slot[q]) begin
          query_unread[q] = 1'b1;
        end
      end
    end
  end

  // oldest descriptor still in the store, one cycle late
  logic [SN_BITS-1:0] oldest;

  always_comb begin
    if (read_valid[0]) begin
      oldest = read_entry[0];
    end else if (release_valid[0]) begin
      oldest = rel_sn;
    end else begin
      oldest = release_ptr;
    end
  end

  assign walk_ptr = release_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr <= '0;
      rel_valid_q <= 1'b0;
      region_room <= 1'b1;
    end else begin
      rd_ptr <= load ? load_sn : oldest;
      rel_valid_q <= release_next_valid[0] & !read_next_valid[READ_DEPTH-1];
      region_room <= !region_next_valid[REGION_DEPTH-2];
    end
  end

  logic unused_queues;

  assign unused_queues = ^{region_valid[REGION_DEPTH-1:4], region_entry[REGION_DEPTH-1:4], region_entry[3][REGION_BITS-1:2], region_entry[2][REGION_BITS-1:2], release_next_valid[RELEASE_DEPTH-1:1]};
  assign moved = push && status == 2'(ST_MOVED);
  // the next cycle's status can be moved only from these, a configuration move or a record's jump,
  // after up to two regions leave
  always_comb begin
    moved_may = open_status == 2'(ST_MOVED);
    for (int r = 0; r < 4; r++) begin
      moved_may = moved_may || (region_valid[r] && region_entry[r][1:0] == 2'(ST_MOVED));
    end
  end
  assign drained = !release_valid[0] && !read_valid[0] && !region_valid[0] && release_ptr == win_start;

endmodule
