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
  output logic [SN_BITS-1:0] rd_next,
  output logic region_room,
  output logic moved,
  output logic moved_may,
  output logic drained
);

  localparam int GROUP = 32;
  localparam int GROUP_BITS = 5;
  localparam int LOOK = 2 * GROUP;
  localparam int LOOK_BITS = 6;
  localparam int RELEASE_DEPTH = 8;
  localparam int READ_DEPTH = 8;
  localparam int REGION_DEPTH = 16;
  localparam int REGION_BITS = SN_BITS + 2;
  localparam int GROUPS = WINDOW_DEPTH / GROUP;
  localparam logic [SN_BITS-1:0] DEPTH_SN = SN_BITS'(WINDOW_DEPTH);
  localparam logic [SN_BITS-1:0] LOOK_LEAD = SN_BITS'(WINDOW_DEPTH - LOOK);

  logic [SN_BITS-1:0] release_ptr;
  logic [SN_BITS-1:0] release_next;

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

  // a slot beyond rd_ptr + WINDOW_DEPTH may still hold an older record, so the
  // walk looks two groups ahead only where every slot of them is clear of that
  logic [SN_BITS-1:0] lead;
  logic slot_ok;
  logic look_ok;
  logic [GROUP_BITS-1:0] offset;
  logic [$clog2(GROUPS)-1:0] group;
  logic [$clog2(GROUPS)-1:0] group_next;
  logic [SN_BITS-1:0] base;
  logic [SN_BITS-GROUP_BITS-1:0] high;
  logic [2:0][SN_BITS-GROUP_BITS-1:0] high_step;
  logic [LOOK-1:0] look;
  logic [LOOK-1:0] look_mask;

  assign lead = release_ptr - rd_ptr;
  assign slot_ok = lead < DEPTH_SN;
  assign look_ok = lead < LOOK_LEAD;
  assign offset = release_ptr[GROUP_BITS-1:0];
  assign group = release_ptr[SLOT_BITS-1:GROUP_BITS];
  assign group_next = group + 1'b1;
  assign high = release_ptr[SN_BITS-1:GROUP_BITS];
  assign base = {high, {GROUP_BITS{1'b0}}};
  assign look = {seq_bits[group_next * GROUP +: GROUP], seq_bits[group * GROUP +: GROUP]};

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      high_step[k] = high + (SN_BITS - GROUP_BITS)'(k);
    end
    for (int l = 0; l < LOOK; l++) begin
      look_mask[l] = look_ok ? l >= int'(offset) : l == int'(offset) && slot_ok;
    end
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

  assign hit = found && SN_BITS'(index) < from_base_second;

  always_comb begin
    blocked = 1'b0;
    for (int p = 0; p < PENDING; p++) begin
      if (pending_valid[p] && pending_sn[p] - base == SN_BITS'(index)) begin
        blocked = 1'b1;
      end
    end
  end

  logic [RELEASE_DEPTH-1:0] release_valid;
  logic [RELEASE_DEPTH-1:0] release_next_valid;
  logic [RELEASE_DEPTH-1:0][SN_BITS+1:0] release_entry;
  logic [SN_BITS-1:0] release_sn;

  assign push = hit && !blocked && !release_valid[RELEASE_DEPTH-1];
  assign status = SN_BITS'(index) < from_base_first ? status_first : status_second;
  assign release_sn = {high_step[index[LOOK_BITS-1]], index[GROUP_BITS-1:0]};

  // up to the next set slot, past it once it is pushed, else as far as the look
  // reaches, and never past the second region's end
  logic [LOOK_BITS:0] position;
  logic capped;

  always_comb begin
    if (hit) begin
      position = {1'b0, index} + (LOOK_BITS + 1)'(push);
    end else if (look_ok) begin
      position = (LOOK_BITS + 1)'(LOOK);
    end else begin
      position = (LOOK_BITS + 1)'(offset) + (LOOK_BITS + 1)'(slot_ok);
    end
  end

  assign capped = !hit && SN_BITS'(position) >= from_base_second;
  assign region_pop = region_valid[0] && from_base_first <= SN_BITS'(position);
  assign region_pop_second = region_valid[1] && from_base_second <= SN_BITS'(position);

  always_comb begin
    if (load) begin
      release_next = load_sn;
    end else if (capped) begin
      release_next = limit_second;
    end else begin
      release_next = {high_step[position[LOOK_BITS:GROUP_BITS]], position[GROUP_BITS-1:0]};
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

  assign clear_en = read_done;
  assign clear_slot = read_entry[0][SLOT_BITS-1:0];

  // bitmap words that the next cycle's clear can touch: the read at the head, the one behind
  // it and a release granted now
  localparam int GATE_WORD_BITS = $clog2(GATE_WORD);

  always_comb begin
    clear_may = '0;
    if (read_valid[0]) begin
      clear_may[read_entry[0][SLOT_BITS-1:GATE_WORD_BITS]] = 1'b1;
    end
    if (read_valid[1]) begin
      clear_may[read_entry[1][SLOT_BITS-1:GATE_WORD_BITS]] = 1'b1;
    end
    if (rel_valid_q) begin
      clear_may[rel_sn[SLOT_BITS-1:GATE_WORD_BITS]] = 1'b1;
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

  assign rd_next = load ? load_sn : oldest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr <= '0;
      rel_valid_q <= 1'b0;
      region_room <= 1'b1;
    end else begin
      rd_ptr <= rd_next;
      rel_valid_q <= release_next_valid[0] & !read_next_valid[READ_DEPTH-1];
      region_room <= !region_next_valid[REGION_DEPTH-2];
    end
  end

  logic unused_queues;

  assign unused_queues = ^{region_valid[REGION_DEPTH-1:4], region_entry[REGION_DEPTH-1:4], region_entry[3][REGION_BITS-1:2], region_entry[2][REGION_BITS-1:2], release_next_valid[RELEASE_DEPTH-1:1], release_entry[RELEASE_DEPTH-1:1], read_valid[READ_DEPTH-1:1], read_entry[READ_DEPTH-1:1]};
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
