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
  localparam int RELEASE_DEPTH = 8;
  localparam int READ_DEPTH = 8;
  localparam int REGION_DEPTH = 16;
  localparam int REGION_BITS = SN_BITS + 2;
  localparam logic [SN_BITS-1:0] DEPTH_SN = SN_BITS'(WINDOW_DEPTH);
  localparam logic [SN_BITS-1:0] GROUP_LEAD = SN_BITS'(WINDOW_DEPTH - GROUP);

  logic [SN_BITS-1:0] release_ptr;
  logic [SN_BITS-1:0] release_next;

  // regions of the window start's passage, oldest first
  logic [REGION_DEPTH-1:0] region_valid;
  logic [REGION_DEPTH-1:0] region_next_valid;
  logic [REGION_DEPTH-1:0][REGION_BITS-1:0] region_entry;
  logic region_done;

  rro_lane_queue #(
    .WIDTH(REGION_BITS),
    .DEPTH(REGION_DEPTH),
    .GROUP(2),
    .PUSH_TWO(1'b1)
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
    .pop(region_done),
    .valid(region_valid),
    .next_valid(region_next_valid),
    .entry(region_entry)
  );

  logic [SN_BITS-1:0] limit;
  logic [1:0] status;
  logic at_limit;
  logic [SN_BITS-1:0] span;
  logic [SN_BITS-1:0] lead;
  logic slot_ok;
  logic group_ok;
  logic [GROUP-1:0] word;
  logic [GROUP_BITS-1:0] offset;
  logic current;
  logic [GROUP-1:0] rest;
  logic rest_clear;
  logic blocked;
  logic push;
  logic skip;
  logic [SN_BITS-1:0] stride;
  logic [SN_BITS-1:0] step;

  assign limit = region_valid[0] ? region_entry[0][REGION_BITS-1:2] : win_start;
  assign status = region_valid[0] ? region_entry[0][1:0] : open_status;
  assign at_limit = release_ptr == limit;
  assign region_done = region_valid[0] & at_limit;
  assign span = limit - release_ptr;

  // a slot beyond rd_ptr + WINDOW_DEPTH may still hold an older record
  assign lead = release_ptr - rd_ptr;
  assign slot_ok = lead < DEPTH_SN;
  assign group_ok = lead < GROUP_LEAD;

  assign word = seq_bits[{release_ptr[SLOT_BITS-1:GROUP_BITS], {GROUP_BITS{1'b0}}} +: GROUP];
  assign offset = release_ptr[GROUP_BITS-1:0];
  assign current = word[offset];

  always_comb begin
    for (int l = 0; l < GROUP; l++) begin
      rest[l] = word[l] & (GROUP_BITS'(l) >= offset);
    end
  end

  assign rest_clear = ~|rest;

  // the store write of a decision not yet granted must come before this read
  always_comb begin
    blocked = 1'b0;
    for (int p = 0; p < PENDING; p++) begin
      if (pending_valid[p] && pending_sn[p] == release_ptr) begin
        blocked = 1'b1;
      end
    end
  end

  logic [RELEASE_DEPTH-1:0] release_valid;
  logic [RELEASE_DEPTH-1:0] release_next_valid;
  logic [RELEASE_DEPTH-1:0][SN_BITS+1:0] release_entry;

  assign push = !at_limit && slot_ok && current && !blocked && !release_valid[RELEASE_DEPTH-1];
  assign skip = !at_limit && slot_ok && !current;
  assign stride = (group_ok && rest_clear) ? SN_BITS'(GROUP) - SN_BITS'(offset) : SN_BITS'(1);
  assign step = (stride > span) ? span : stride;

  always_comb begin
    release_next = release_ptr;
    if (load) begin
      release_next = load_sn;
    end else if (push) begin
      release_next = release_ptr + SN_BITS'(1);
    end else if (skip) begin
      release_next = release_ptr + step;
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
    .data_first({release_ptr, status}),
    .push_second(1'b0),
    .data_second('0),
    .pop(grant),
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

  assign unused_queues = ^{region_valid[REGION_DEPTH-1:1], region_entry[REGION_DEPTH-1:1], release_next_valid[RELEASE_DEPTH-1:1], release_entry[RELEASE_DEPTH-1:1], read_valid[READ_DEPTH-1:1], read_entry[READ_DEPTH-1:1]};
  assign moved = push && status == 2'(ST_MOVED);
  // the next cycle's status can be moved only from these, a configuration move or a record's jump
  assign moved_may = (region_valid[0] && region_entry[0][1:0] == 2'(ST_MOVED)) || (region_valid[1] && region_entry[1][1:0] == 2'(ST_MOVED)) || open_status == 2'(ST_MOVED);
  assign drained = !release_valid[0] && !read_valid[0] && !region_valid[0] && release_ptr == win_start;

endmodule
