module rro_dispatch
  import rro_pkg::*;
#(
  parameter int DROP_CREDITS = 16
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               record_valid,
  input  logic [REC_BITS-1:0]                record,
  input  logic [LANES-1:0]                   record_lane,
  output logic                               record_take,
  output logic [LANES-1:0]                   rec_valid,
  input  logic [LANES-1:0]                   rec_ready,
  output logic [TAG_BITS-1:0]                rec_tag,
  output logic [SN_BITS-1:0]                 rec_sn,
  output logic [1:0]                         rec_key,
  output logic [PN_BITS-1:0]                 rec_pn,
  output logic                               rec_bar,
  input  logic [LANES-1:0]                   dec_valid,
  output logic [LANES-1:0]                   dec_ready,
  input  logic [LANES-1:0][TAG_BITS-1:0]     dec_tag,
  input  logic [LANES-1:0][SN_BITS-1:0]      dec_sn,
  input  logic [LANES-1:0][3:0]              dec_status,
  input  logic [LANES-1:0]                   dec_accept,
  input  logic [LANES-1:0]                   dec_key_slot,
  input  logic [LANES-1:0]                   dec_key_gen,
  input  logic [LANES-1:0]                   dec_check,
  output logic                               wr_valid,
  output logic [2:0]                         wr_lane,
  output logic [SLOT_BITS-1:0]               wr_slot,
  output logic [STORE_BITS-1:0]              wr_data,
  output logic                               drop_valid,
  output logic [3:0]                         drop_tid,
  output logic [SN_BITS-1:0]                 drop_sn,
  output logic [3:0]                         drop_status,
  output logic [DESC_BITS-1:0]               drop_desc,
  output logic [PN_BITS-1:0]                 drop_pn,
  output logic                               drop_key_slot,
  output logic                               drop_key_gen,
  output logic                               drop_check,
  input  logic                               drop_credit,
  output logic                               idle
);

  localparam int CREDIT_BITS = $clog2(DROP_CREDITS + 1);

  typedef enum logic [1:0] {
    TAG_PENDING = 2'd0,
    TAG_WRITTEN = 2'd1,
    TAG_DROP = 2'd2
  } tag_state_t;

  // record fields. Records of TIDs 8 to 15 have no lane and bypass as
  // PASSED, unchecked
  logic [3:0] record_tid;
  logic       bypass;
  logic       tag_free;

  assign record_tid = record[127:124];
  assign rec_sn = record[123:112];
  assign rec_pn = record[111:64];
  assign rec_bar = record[2];
  assign rec_key = record[1:0];
  assign bypass = !(|record_lane);

  // tags are handed out and retired in arrival order
  logic [TAG_BITS:0]                     alloc_ptr;
  logic [TAG_BITS:0]                     head_ptr;
  tag_state_t [TAGS-1:0]                 tag_state;
  logic [TAGS-1:0][3:0]                  tag_status;
  logic [TAGS-1:0][3:0]                  tag_tid;
  logic [TAGS-1:0][SN_BITS-1:0]          tag_sn;
  logic [TAGS-1:0][DESC_BITS-1:0]        tag_desc;
  logic [TAGS-1:0][PN_BITS-1:0]          tag_pn;
  logic [TAGS-1:0]                       tag_key_slot;
  logic [TAGS-1:0]                       tag_key_gen;
  logic [TAGS-1:0]                       tag_check;

  assign tag_free = alloc_ptr != {!head_ptr[TAG_BITS], head_ptr[TAG_BITS-1:0]};
  assign rec_tag = alloc_ptr[TAG_BITS-1:0];

  // lane steering, from the lane decoded at the record register
  assign rec_valid = {LANES{record_valid && tag_free}} & record_lane;

  assign record_take = record_valid && tag_free && (bypass || |(rec_ready & record_lane));

  // decision grant, one lane a cycle, round robin. dec_ready leaves a
  // register, because the lanes sit across the die and need most of the
  // cycle after it. The grant is chosen a cycle ahead from the lanes still
  // waiting, and stays with its lane while no other lane waits, so that one
  // TID can decide a record every cycle
  logic [LANES-1:0] dec_take;
  logic [LANES-1:0] waiting;
  logic [LANES-1:0] after_last;
  logic [LANES-1:0] waiting_above;
  logic [LANES-1:0] next_grant;

  assign dec_take = dec_valid & dec_ready;
  assign waiting = dec_valid & ~dec_take;

  always_comb begin
    after_last = '0;
    for (int i = LANES - 2; i >= 0; i--) begin
      after_last[i + 1] = after_last[i] || dec_ready[i];
    end
  end

  assign waiting_above = waiting & after_last;

  always_comb begin
    next_grant = dec_ready;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (waiting[i]) begin
        next_grant = '0;
        next_grant[i] = 1'b1;
      end
    end
    for (int i = LANES - 1; i >= 0; i--) begin
      if (waiting_above[i]) begin
        next_grant = '0;
        next_grant[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_ready <= '0;
    end else begin
      dec_ready <= next_grant;
    end
  end

  // granted decision
  logic                   decision_valid;
  logic [2:0]             decision_lane;
  logic [TAG_BITS-1:0]    decision_tag;
  logic [SLOT_BITS-1:0]   decision_slot;
  logic [3:0]             decision_status;
  logic                   decision_accept;
  logic                   decision_key_slot;
  logic                   decision_key_gen;
  logic                   decision_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= |dec_take;
    end
  end

  // the fields of the granted lane load every cycle and count only with
  // decision_valid, so that the late dec_valid steers no data
  always_ff @(posedge clk) begin
    decision_lane <= '0;
    decision_tag <= '0;
    decision_slot <= '0;
    decision_status <= '0;
    decision_accept <= 1'b0;
    decision_key_slot <= 1'b0;
    decision_key_gen <= 1'b0;
    decision_check <= 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (dec_ready[i]) begin
        decision_lane <= 3'(i);
        decision_tag <= dec_tag[i];
        decision_slot <= dec_sn[i][SLOT_BITS-1:0];
        decision_status <= dec_status[i];
        decision_accept <= dec_accept[i];
        decision_key_slot <= dec_key_slot[i];
        decision_key_gen <= dec_key_gen[i];
        decision_check <= dec_check[i];
      end
    end
  end

  // accepted record to the store, its PN word above the descriptor
  assign wr_valid = decision_valid && decision_accept;
  assign wr_lane = decision_lane;
  assign wr_slot = decision_slot;
  assign wr_data = {decision_key_gen, decision_key_slot, tag_pn[decision_tag], tag_desc[decision_tag]};

  // tag buffer
  logic       retire;
  logic       retire_drop;
  logic [CREDIT_BITS-1:0] credits;
  tag_state_t head_state;

  assign head_state = tag_state[head_ptr[TAG_BITS-1:0]];
  assign retire_drop = alloc_ptr != head_ptr && head_state == TAG_DROP && credits != '0;
  assign retire = retire_drop || (alloc_ptr != head_ptr && head_state == TAG_WRITTEN);

  // the free entry at the allocation pointer is written every cycle, so that
  // the late take only moves the pointer. Each entry's gate opens while the
  // pointer is on it, and tag_free still selects the load
  logic [TAGS-1:0] alloc_hot;
  logic [TAGS-1:0] entry_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_hot <= TAGS'(1);
    end else if (record_take) begin
      alloc_hot <= {alloc_hot[TAGS-2:0], alloc_hot[TAGS-1]};
    end
  end

  for (genvar entry = 0; entry < TAGS; entry++) begin : g_tag
    rro_clock_gate u_gate (
      .clk(clk),
      .enable(alloc_hot[entry] || !rst_n),
      .test_enable(scan_en),
      .clk_gated(entry_clk[entry])
    );

    logic [3:0]            entry_tid;
    logic [SN_BITS-1:0]    entry_sn;
    logic [DESC_BITS-1:0]  entry_desc;
    logic [PN_BITS-1:0]    entry_pn;

    always_ff @(posedge entry_clk[entry]) begin
      if (tag_free && rec_tag == TAG_BITS'(entry)) begin
        entry_tid <= record_tid;
        entry_sn <= rec_sn;
        entry_desc <= record[DESC_BITS-1:0];
        entry_pn <= rec_pn;
      end
    end

    assign tag_tid[entry] = entry_tid;
    assign tag_sn[entry] = entry_sn;
    assign tag_desc[entry] = entry_desc;
    assign tag_pn[entry] = entry_pn;
  end

  // a dropped record of a lane is checked at release only if it passed
  always_ff @(posedge clk) begin
    if (record_take) begin
      tag_state[rec_tag] <= bypass ? TAG_DROP : TAG_PENDING;
      tag_status[rec_tag] <= ST_PASSED;
      tag_check[rec_tag] <= 1'b0;
    end
    if (decision_valid) begin
      tag_state[decision_tag] <= decision_accept ? TAG_WRITTEN : TAG_DROP;
      tag_status[decision_tag] <= decision_status;
      tag_key_slot[decision_tag] <= decision_key_slot;
      tag_key_gen[decision_tag] <= decision_key_gen;
      tag_check[decision_tag] <= decision_check && decision_status == ST_PASSED;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      head_ptr <= '0;
      credits <= CREDIT_BITS'(DROP_CREDITS);
    end else begin
      alloc_ptr <= alloc_ptr + (TAG_BITS + 1)'(record_take);
      head_ptr <= head_ptr + (TAG_BITS + 1)'(retire);
      credits <= credits + CREDIT_BITS'(drop_credit) - CREDIT_BITS'(retire_drop);
    end
  end

  // drop queue entry, in arrival order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= retire_drop;
    end
  end

  // loaded every cycle and used only with drop_valid
  always_ff @(posedge clk) begin
    drop_tid <= tag_tid[head_ptr[TAG_BITS-1:0]];
    drop_sn <= tag_sn[head_ptr[TAG_BITS-1:0]];
    drop_status <= tag_status[head_ptr[TAG_BITS-1:0]];
    drop_desc <= tag_desc[head_ptr[TAG_BITS-1:0]];
    drop_pn <= tag_pn[head_ptr[TAG_BITS-1:0]];
    drop_key_slot <= tag_key_slot[head_ptr[TAG_BITS-1:0]];
    drop_key_gen <= tag_key_gen[head_ptr[TAG_BITS-1:0]];
    drop_check <= tag_check[head_ptr[TAG_BITS-1:0]];
  end

  // no tag held and nothing on its way out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= alloc_ptr == head_ptr && !drop_valid && !decision_valid;
    end
  end

endmodule
