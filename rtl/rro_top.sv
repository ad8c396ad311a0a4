module rro_top
  import rro_pkg::*;
(
  input  logic          clk_root,
  input  logic          scan_clk,
  input  logic          div_align,
  input  logic          core_rst_n,
  input  logic          axi_rst_n,
  input  logic          io_rst_n,
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [3:0]    in_keep,
  input  logic [511:0]  in_data,
  output logic          out_valid,
  input  logic          out_ready,
  output logic [3:0]    out_keep,
  output logic [511:0]  out_data,
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [15:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [15:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  localparam int DROP_DEPTH = 16;

  // clocks and resets
  logic        clk_free;
  logic        clk_core;
  logic        clk_half;
  logic        clk_qtr;
  logic [1:0]  div_phase;
  logic divider_hold;
  logic half_rst_in_n;
  logic qtr_rst_in_n;
  logic        core_clock_enable;
  logic        root_rst_n;
  logic        core_sync_rst_n;
  logic        half_rst_n;
  logic        qtr_rst_n;

  rro_clocks u_clocks (
    .clk_root(clk_root),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .div_align(div_align),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .io_rst_n(io_rst_n),
    .core_clock_enable(core_clock_enable),
    .clk_free(clk_free),
    .clk_core(clk_core),
    .clk_half(clk_half),
    .clk_qtr(clk_qtr),
    .div_phase(div_phase),
    .divider_hold(divider_hold)
  );

  rro_reset_sync u_reset_root (
    .clk(clk_free),
    .test_mode(test_mode),
    .rst_in_n(core_rst_n),
    .rst_n(root_rst_n)
  );

  rro_reset_sync u_reset_core (
    .clk(clk_core),
    .test_mode(test_mode),
    .rst_in_n(core_rst_n),
    .rst_n(core_sync_rst_n)
  );

  assign half_rst_in_n = axi_rst_n && !divider_hold;
  assign qtr_rst_in_n = io_rst_n && !divider_hold;

  rro_reset_sync u_reset_half (
    .clk(clk_half),
    .test_mode(test_mode),
    .rst_in_n(half_rst_in_n),
    .rst_n(half_rst_n)
  );

  rro_reset_sync u_reset_qtr (
    .clk(clk_qtr),
    .test_mode(test_mode),
    .rst_in_n(qtr_rst_in_n),
    .rst_n(qtr_rst_n)
  );

  // control
  logic [LANES-1:0]         cfg_valid;
  logic [2:0]               cfg_sel;
  logic [63:0]              cfg_data;
  logic [LANES-1:0]         cfg_ready;
  logic [3:0]               sts_sel;
  logic [LANES-1:0]         sts_clear;
  logic [LANES-1:0][31:0]   sts_data;
  logic                     tick;
  logic [LANES-1:0][1:0]    cfg_done;
  logic                     passed_inc;
  logic                     idle_enable;
  logic                     axi_wake;

  rro_ctrl u_ctrl (
    .clk_half(clk_half),
    .half_rst_n(half_rst_n),
    .clk_core(clk_core),
    .core_rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .cfg_valid(cfg_valid),
    .cfg_sel(cfg_sel),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready),
    .sts_sel(sts_sel),
    .sts_clear(sts_clear),
    .sts_data(sts_data),
    .tick(tick),
    .passed_inc(passed_inc),
    .core_clock_enable(core_clock_enable),
    .idle_enable(idle_enable),
    .axi_wake(axi_wake)
  );

  // idle control
  logic [LANES-1:0] lane_idle;
  logic             ingress_idle;
  logic             dispatch_idle;
  logic             xbar_idle;
  logic             merge_idle;
  logic             egress_idle;
  logic             datapath_idle;
  logic             ingress_wake;

  always_ff @(posedge clk_core) begin
    if (!core_sync_rst_n) begin
      datapath_idle <= 1'b0;
    end else begin
      datapath_idle <= ingress_idle && dispatch_idle && xbar_idle && merge_idle && egress_idle;
    end
  end

  rro_idle u_idle (
    .clk(clk_free),
    .rst_n(root_rst_n),
    .clk_core(clk_core),
    .core_rst_n(core_sync_rst_n),
    .lane_idle(lane_idle),
    .datapath_idle(datapath_idle),
    .ingress_wake(ingress_wake),
    .axi_wake(axi_wake),
    .idle_enable(idle_enable),
    .core_clock_enable(core_clock_enable)
  );

  // ingress
  logic                 record_valid;
  logic [REC_BITS-1:0]  record;
  logic [LANES-1:0]     record_lane;
  logic                 record_take;

  rro_ingress u_ingress (
    .clk_qtr(clk_qtr),
    .io_rst_n(qtr_rst_n),
    .clk_core(clk_core),
    .core_rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .div_phase(div_phase),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_keep(in_keep),
    .in_data(in_data),
    .wake(ingress_wake),
    .record_valid(record_valid),
    .record(record),
    .record_lane(record_lane),
    .record_take(record_take),
    .idle(ingress_idle)
  );

  // dispatcher
  logic [LANES-1:0]                 rec_valid;
  logic [LANES-1:0]                 rec_ready;
  logic [TAG_BITS-1:0]              rec_tag;
  logic [SN_BITS-1:0]               rec_sn;
  logic [1:0]                       rec_key;
  logic [PN_BITS-1:0]               rec_pn;
  logic                             rec_bar;
  logic [LANES-1:0]                 dec_valid;
  logic [LANES-1:0]                 dec_ready;
  logic [LANES-1:0][TAG_BITS-1:0]   dec_tag;
  logic [LANES-1:0][SN_BITS-1:0]    dec_sn;
  logic [LANES-1:0][3:0]            dec_status;
  logic [LANES-1:0]                 dec_accept;
  logic [LANES-1:0]                 dec_key_slot;
  logic [LANES-1:0]                 dec_key_gen;
  logic [LANES-1:0]                 dec_check;
  logic                             wr_valid;
  logic [2:0]                       wr_lane;
  logic [SLOT_BITS-1:0]             wr_slot;
  logic [STORE_BITS-1:0]            wr_data;
  logic                             drop_valid;
  logic [3:0]                       drop_tid;
  logic [SN_BITS-1:0]               drop_sn;
  logic [3:0]                       drop_status;
  logic [DESC_BITS-1:0]             drop_desc;
  logic [PN_BITS-1:0]               drop_pn;
  logic                             drop_key_slot;
  logic                             drop_key_gen;
  logic                             drop_check;
  logic                             drop_credit;

  rro_dispatch #(
    .DROP_CREDITS(DROP_DEPTH)
  ) u_dispatch (
    .clk(clk_core),
    .rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record(record),
    .record_lane(record_lane),
    .record_take(record_take),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_tag(rec_tag),
    .rec_sn(rec_sn),
    .rec_key(rec_key),
    .rec_pn(rec_pn),
    .rec_bar(rec_bar),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_tag(dec_tag),
    .dec_sn(dec_sn),
    .dec_status(dec_status),
    .dec_accept(dec_accept),
    .dec_key_slot(dec_key_slot),
    .dec_key_gen(dec_key_gen),
    .dec_check(dec_check),
    .wr_valid(wr_valid),
    .wr_lane(wr_lane),
    .wr_slot(wr_slot),
    .wr_data(wr_data),
    .drop_valid(drop_valid),
    .drop_tid(drop_tid),
    .drop_sn(drop_sn),
    .drop_status(drop_status),
    .drop_desc(drop_desc),
    .drop_pn(drop_pn),
    .drop_key_slot(drop_key_slot),
    .drop_key_gen(drop_key_gen),
    .drop_check(drop_check),
    .drop_credit(drop_credit),
    .idle(dispatch_idle)
  );

  // lanes
  logic [LANES-1:0]                 rel_valid;
  logic [LANES-1:0]                 rel_ready;
  logic [LANES-1:0][SN_BITS-1:0]    rel_sn;
  logic [LANES-1:0][3:0]            rel_status;
  logic [LANES-1:0]                 rel_done;
  logic [LANES-1:0]                 chk_valid;
  logic [LANES-1:0]                 chk_slot;
  logic [LANES-1:0]                 chk_gen;
  logic [LANES-1:0]                 chk_replay;
  logic [LANES-1:0][7:0]            lane_scan_out;

  rro_lane u_lane_0 (
    .clk(clk_core),
    .rst_n(core_sync_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(lane_scan_out[0]),
    .rec_valid(rec_valid[0]),
    .rec_ready(rec_ready[0]),
    .rec_tag(rec_tag),
    .rec_sn(rec_sn),
    .rec_key(rec_key),
    .rec_pn(rec_pn),
    .rec_bar(rec_bar),
    .dec_valid(dec_valid[0]),
    .dec_ready(dec_ready[0]),
    .dec_tag(dec_tag[0]),
    .dec_sn(dec_sn[0]),
    .dec_status(dec_status[0]),
    .dec_accept(dec_accept[0]),
    .dec_key_slot(dec_key_slot[0]),
    .dec_key_gen(dec_key_gen[0]),
    .dec_check(dec_check[0]),
    .chk_valid(chk_valid[0]),
    .chk_slot(chk_slot[0]),
    .chk_gen(chk_gen[0]),
    .chk_replay(chk_replay[0]),
    .rel_valid(rel_valid[0]),
    .rel_ready(rel_ready[0]),
    .rel_sn(rel_sn[0]),
    .rel_status(rel_status[0]),
    .rel_done(rel_done[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_sel(cfg_sel),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready[0]),
    .cfg_done(cfg_done[0]),
    .sts_sel(sts_sel),
    .sts_clear(sts_clear[0]),
    .sts_data(sts_data[0]),
    .tick(tick),
    .idle(lane_idle[0])
  );

  rro_lane u_lane_1 (
    .clk(clk_core),
    .rst_n(core_sync_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(lane_scan_out[1]),
    .rec_valid(rec_valid[1]),
    .rec_ready(rec_ready[1]),
    .rec_tag(rec_tag),
    .rec_sn(rec_sn),
    .rec_key(rec_key),
    .rec_pn(rec_pn),
    .rec_bar(rec_bar),
    .dec_valid(dec_valid[1]),
    .dec_ready(dec_ready[1]),
    .dec_tag(dec_tag[1]),
    .dec_sn(dec_sn[1]),
    .dec_status(dec_status[1]),
    .dec_accept(dec_accept[1]),
    .dec_key_slot(dec_key_slot[1]),
    .dec_key_gen(dec_key_gen[1]),
    .dec_check(dec_check[1]),
    .chk_valid(chk_valid[1]),
    .chk_slot(chk_slot[1]),
    .chk_gen(chk_gen[1]),
    .chk_replay(chk_replay[1]),
    .rel_valid(rel_valid[1]),
    .rel_ready(rel_ready[1]),
    .rel_sn(rel_sn[1]),
    .rel_status(rel_status[1]),
    .rel_done(rel_done[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_sel(cfg_sel),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready[1]),
    .cfg_done(cfg_done[1]),
    .sts_sel(sts_sel),
    .sts_clear(sts_clear[1]),
    .sts_data(sts_data[1]),
    .tick(tick),
    .idle(lane_idle[1])
  );

  rro_lane u_lane_2 (
    .clk(clk_core),
    .rst_n(core_sync_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(lane_scan_out[2]),
    .rec_valid(rec_valid[2]),
    .rec_ready(rec_ready[2]),
    .rec_tag(rec_tag),
    .rec_sn(rec_sn),
    .rec_key(rec_key),
    .rec_pn(rec_pn),
    .rec_bar(rec_bar),
    .dec_valid(dec_valid[2]),
    .dec_ready(dec_ready[2]),
    .dec_tag(dec_tag[2]),
    .dec_sn(dec_sn[2]),
    .dec_status(dec_status[2]),
    .dec_accept(dec_accept[2]),
    .dec_key_slot(dec_key_slot[2]),
    .dec_key_gen(dec_key_gen[2]),
    .dec_check(dec_check[2]),
    .chk_valid(chk_valid[2]),
    .chk_slot(chk_slot[2]),
    .chk_gen(chk_gen[2]),
    .chk_replay(chk_replay[2]),
    .rel_valid(rel_valid[2]),
    .rel_ready(rel_ready[2]),
    .rel_sn(rel_sn[2]),
    .rel_status(rel_status[2]),
    .rel_done(rel_done[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_sel(cfg_sel),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready[2]),
    .cfg_done(cfg_done[2]),
    .sts_sel(sts_sel),
    .sts_clear(sts_clear[2]),
    .sts_data(sts_data[2]),
    .tick(tick),
    .idle(lane_idle[2])
  );

  rro_lane u_lane_3 (
    .clk(clk_core),
    .rst_n(core_sync_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(lane_scan_out[3]),
    .rec_valid(rec_valid[3]),
    .rec_ready(rec_ready[3]),
    .rec_tag(rec_tag),
    .rec_sn(rec_sn),
    .rec_key(rec_key),
    .rec_pn(rec_pn),
    .rec_bar(rec_bar),
    .dec_valid(dec_valid[3]),
    .dec_ready(dec_ready[3]),
    .dec_tag(dec_tag[3]),
    .dec_sn(dec_sn[3]),
    .dec_status(dec_status[3]),
    .dec_accept(dec_accept[3]),
    .dec_key_slot(dec_key_slot[3]),
    .dec_key_gen(dec_key_gen[3]),
    .dec_check(dec_check[3]),
    .chk_valid(chk_valid[3]),
    .chk_slot(chk_slot[3]),
    .chk_gen(chk_gen[3]),
    .chk_replay(chk_replay[3]),
    .rel_valid(rel_valid[3]),
    .rel_ready(rel_ready[3]),
    .rel_sn(rel_sn[3]),
    .rel_status(rel_status[3]),
    .rel_done(rel_done[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_sel(cfg_sel),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready[3]),
    .cfg_done(cfg_done[3]),
    .sts_sel(sts_sel),
    .sts_clear(sts_clear[3]),
    .sts_data(sts_data[3]),
    .tick(tick),
    .idle(lane_idle[3])
  );

  rro_lane u_lane_4 (
    .clk(clk_core),
    .rst_n(core_sync_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(lane_scan_out[4]),
    .rec_valid(rec_valid[4]),
    .rec_ready(rec_ready[4]),
    .rec_tag(rec_tag),
    .rec_sn(rec_sn),
    .rec_key(rec_key),
    .rec_pn(rec_pn),
    .rec_bar(rec_bar),
    .dec_valid(dec_valid[4]),
    .dec_ready(dec_ready[4]),
    .dec_tag(dec_tag[4]),
    .dec_sn(dec_sn[4]),
    .dec_status(dec_status[4]),
    .dec_accept(dec_accept[4]),
    .dec_key_slot(dec_key_slot[4]),
    .dec_key_gen(dec_key_gen[4]),
    .dec_check(dec_check[4]),
    .chk_valid(chk_valid[4]),
    .chk_slot(chk_slot[4]),
    .chk_gen(chk_gen[4]),
    .chk_replay(chk_replay[4]),
    .rel_valid(rel_valid[4]),
    .rel_ready(rel_ready[4]),
    .rel_sn(rel_sn[4]),
    .rel_status(rel_status[4]),
    .rel_done(rel_done[4]),
    .cfg_valid(cfg_valid[4]),
    .cfg_sel(cfg_sel),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready[4]),
    .cfg_done(cfg_done[4]),
    .sts_sel(sts_sel),
    .sts_clear(sts_clear[4]),
    .sts_data(sts_data[4]),
    .tick(tick),
    .idle(lane_idle[4])
  );

  rro_lane u_lane_5 (
    .clk(clk_core),
    .rst_n(core_sync_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(lane_scan_out[5]),
    .rec_valid(rec_valid[5]),
    .rec_ready(rec_ready[5]),
    .rec_tag(rec_tag),
    .rec_sn(rec_sn),
    .rec_key(rec_key),
    .rec_pn(rec_pn),
    .rec_bar(rec_bar),
    .dec_valid(dec_valid[5]),
    .dec_ready(dec_ready[5]),
    .dec_tag(dec_tag[5]),
    .dec_sn(dec_sn[5]),
    .dec_status(dec_status[5]),
    .dec_accept(dec_accept[5]),
    .dec_key_slot(dec_key_slot[5]),
    .dec_key_gen(dec_key_gen[5]),
    .dec_check(dec_check[5]),
    .chk_valid(chk_valid[5]),
    .chk_slot(chk_slot[5]),
    .chk_gen(chk_gen[5]),
    .chk_replay(chk_replay[5]),
    .rel_valid(rel_valid[5]),
    .rel_ready(rel_ready[5]),
    .rel_sn(rel_sn[5]),
    .rel_status(rel_status[5]),
    .rel_done(rel_done[5]),
    .cfg_valid(cfg_valid[5]),
    .cfg_sel(cfg_sel),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready[5]),
    .cfg_done(cfg_done[5]),
    .sts_sel(sts_sel),
    .sts_clear(sts_clear[5]),
    .sts_data(sts_data[5]),
    .tick(tick),
    .idle(lane_idle[5])
  );

  rro_lane u_lane_6 (
    .clk(clk_core),
    .rst_n(core_sync_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(lane_scan_out[6]),
    .rec_valid(rec_valid[6]),
    .rec_ready(rec_ready[6]),
    .rec_tag(rec_tag),
    .rec_sn(rec_sn),
    .rec_key(rec_key),
    .rec_pn(rec_pn),
    .rec_bar(rec_bar),
    .dec_valid(dec_valid[6]),
    .dec_ready(dec_ready[6]),
    .dec_tag(dec_tag[6]),
    .dec_sn(dec_sn[6]),
    .dec_status(dec_status[6]),
    .dec_accept(dec_accept[6]),
    .dec_key_slot(dec_key_slot[6]),
    .dec_key_gen(dec_key_gen[6]),
    .dec_check(dec_check[6]),
    .chk_valid(chk_valid[6]),
    .chk_slot(chk_slot[6]),
    .chk_gen(chk_gen[6]),
    .chk_replay(chk_replay[6]),
    .rel_valid(rel_valid[6]),
    .rel_ready(rel_ready[6]),
    .rel_sn(rel_sn[6]),
    .rel_status(rel_status[6]),
    .rel_done(rel_done[6]),
    .cfg_valid(cfg_valid[6]),
    .cfg_sel(cfg_sel),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready[6]),
    .cfg_done(cfg_done[6]),
    .sts_sel(sts_sel),
    .sts_clear(sts_clear[6]),
    .sts_data(sts_data[6]),
    .tick(tick),
    .idle(lane_idle[6])
  );

  rro_lane u_lane_7 (
    .clk(clk_core),
    .rst_n(core_sync_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(lane_scan_out[7]),
    .rec_valid(rec_valid[7]),
    .rec_ready(rec_ready[7]),
    .rec_tag(rec_tag),
    .rec_sn(rec_sn),
    .rec_key(rec_key),
    .rec_pn(rec_pn),
    .rec_bar(rec_bar),
    .dec_valid(dec_valid[7]),
    .dec_ready(dec_ready[7]),
    .dec_tag(dec_tag[7]),
    .dec_sn(dec_sn[7]),
    .dec_status(dec_status[7]),
    .dec_accept(dec_accept[7]),
    .dec_key_slot(dec_key_slot[7]),
    .dec_key_gen(dec_key_gen[7]),
    .dec_check(dec_check[7]),
    .chk_valid(chk_valid[7]),
    .chk_slot(chk_slot[7]),
    .chk_gen(chk_gen[7]),
    .chk_replay(chk_replay[7]),
    .rel_valid(rel_valid[7]),
    .rel_ready(rel_ready[7]),
    .rel_sn(rel_sn[7]),
    .rel_status(rel_status[7]),
    .rel_done(rel_done[7]),
    .cfg_valid(cfg_valid[7]),
    .cfg_sel(cfg_sel),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready[7]),
    .cfg_done(cfg_done[7]),
    .sts_sel(sts_sel),
    .sts_clear(sts_clear[7]),
    .sts_data(sts_data[7]),
    .tick(tick),
    .idle(lane_idle[7])
  );

  // descriptor store and its crossbar
  logic                               rd_valid;
  logic [2:0]                         rd_lane;
  logic [SLOT_BITS-1:0]               rd_slot;
  logic                               rd_hold;
  logic [STORE_BITS-1:0]              rd_data;
  logic [MACROS-1:0]                  mem_req;
  logic [MACROS-1:0]                  mem_write;
  logic [MACROS-1:0][7:0]             mem_addr;
  logic [BANKS-1:0][WORD_BITS-1:0]    bank_wdata;
  logic [MACROS-1:0][DESC_BITS-1:0]   mem_rdata;

  rro_xbar u_xbar (
    .clk(clk_core),
    .rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .wr_valid(wr_valid),
    .wr_lane(wr_lane),
    .wr_slot(wr_slot),
    .wr_data(wr_data),
    .rd_valid(rd_valid),
    .rd_lane(rd_lane),
    .rd_slot(rd_slot),
    .rd_hold(rd_hold),
    .rd_data(rd_data),
    .mem_req(mem_req),
    .mem_write(mem_write),
    .mem_addr(mem_addr),
    .bank_wdata(bank_wdata),
    .mem_rdata(mem_rdata),
    .idle(xbar_idle)
  );

  rro_desc_store u_store (
    .clk(clk_core),
    .rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .mem_req(mem_req),
    .mem_write(mem_write),
    .mem_addr(mem_addr),
    .bank_wdata(bank_wdata),
    .mem_rdata(mem_rdata)
  );

  // egress merger
  logic                 merge_valid;
  logic [REC_BITS-1:0]  merge_record;
  logic                 merge_ready;

  rro_merge #(
    .DROP_DEPTH(DROP_DEPTH)
  ) u_merge (
    .clk(clk_core),
    .rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_sn(rel_sn),
    .rel_status(rel_status),
    .rel_done(rel_done),
    .drop_valid(drop_valid),
    .drop_tid(drop_tid),
    .drop_sn(drop_sn),
    .drop_status(drop_status),
    .drop_desc(drop_desc),
    .drop_pn(drop_pn),
    .drop_key_slot(drop_key_slot),
    .drop_key_gen(drop_key_gen),
    .drop_check(drop_check),
    .drop_credit(drop_credit),
    .rd_valid(rd_valid),
    .rd_lane(rd_lane),
    .rd_slot(rd_slot),
    .rd_hold(rd_hold),
    .rd_data(rd_data),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .cfg_sel(cfg_sel),
    .cfg_pn(cfg_data[63:16]),
    .cfg_done(cfg_done),
    .chk_valid(chk_valid),
    .chk_slot(chk_slot),
    .chk_gen(chk_gen),
    .chk_replay(chk_replay),
    .passed_inc(passed_inc),
    .out_valid(merge_valid),
    .out_record(merge_record),
    .out_ready(merge_ready),
    .idle(merge_idle)
  );

  // egress
  rro_egress u_egress (
    .clk_qtr(clk_qtr),
    .io_rst_n(qtr_rst_n),
    .clk_core(clk_core),
    .core_rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .div_phase(div_phase),
    .record_valid(merge_valid),
    .record(merge_record),
    .record_ready(merge_ready),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_keep(out_keep),
    .out_data(out_data),
    .idle(egress_idle)
  );

  // scan chains are stitched in the layout
  logic unused_scan;

  assign unused_scan = ^{scan_in, lane_scan_out};
  assign scan_out = '0;

endmodule
