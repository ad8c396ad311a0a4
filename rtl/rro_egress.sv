module rro_egress
  import rro_pkg::*;
(
  input  logic                    clk_qtr,
  input  logic                    io_rst_n,
  input  logic                    clk_core,
  input  logic                    core_rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              div_phase,
  input  logic                    record_valid,
  input  logic [REC_BITS-1:0]     record,
  output logic                    record_ready,
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [3:0]              out_keep,
  output logic [4*REC_BITS-1:0]   out_data,
  output logic                    idle
);

  localparam logic [1:0] PHASE_BEFORE_RISE = 2'd3;

  // two pack buffers on the core clock. The quarter side reads the one that
  // read_side names, and at a quarter edge the core writes only the other,
  // because a core register that changes on a shared edge is seen at its
  // new value by the quarter registers in simulation and at its old value
  // in hardware
  logic [1:0][2:0]               pack_count;
  logic [1:0][3:0][REC_BITS-1:0] pack_data;
  logic                          read_side;
  logic                          room;
  logic                          quarter_edge;
  logic                          launch;
  logic                          accept;
  logic                          write_side;
  logic [1:0]                    write_slot;

  assign quarter_edge = div_phase == PHASE_BEFORE_RISE;
  assign launch = quarter_edge && pack_count[read_side] != 3'd0 && room && io_rst_n;
  assign record_ready = quarter_edge ? launch : pack_count[read_side] != 3'd4;
  assign accept = record_valid && record_ready;
  assign write_side = quarter_edge ? !read_side : read_side;
  assign write_slot = quarter_edge ? 2'd0 : pack_count[read_side][1:0];

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      if (!quarter_edge) begin
        pack_count <= '0;
      end
    end else if (launch) begin
      pack_count[!read_side] <= 3'(accept);
    end else if (!quarter_edge) begin
      pack_count[read_side] <= pack_count[read_side] + 3'(accept);
      pack_count[!read_side] <= 3'd0;
    end
  end

  // record_valid leaves the merger's registers through one gate. The slot
  // to write depends on the quarter phase, so the whole pack takes one gate
  logic pack_clk;

  rro_clock_gate u_pack_gate (
    .clk(clk_core),
    .enable(record_valid || !core_rst_n),
    .test_enable(scan_en),
    .clk_gated(pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    if (accept) begin
      pack_data[write_side][write_slot] <= record;
    end
  end

  // present records from record 0 upward, absent ones zero
  logic [3:0]                    pack_keep;
  logic [4*REC_BITS-1:0]         pack_beat;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pack_keep[k] = pack_count[read_side] > 3'(k);
      pack_beat[k*REC_BITS +: REC_BITS] = pack_keep[k] ? pack_data[read_side][k] : '0;
    end
  end

  // egress register and its skid entry on the quarter clock. An io reset
  // alone loses the presented beat and keeps the skid entry, which is
  // presented first after it. room is low through the reset and in the
  // first cycle after it, so that no beat is taken behind the kept one
  logic                          take;
  logic                          skid_valid;
  logic [3:0]                    skid_keep;
  logic [4*REC_BITS-1:0]         skid_data;
  logic                          skid_next;

  assign take = pack_count[read_side] != 3'd0 && room;
  assign skid_next = (out_valid && !out_ready) ? (skid_valid || take) : 1'b0;

  always_ff @(posedge clk_qtr) begin
    if (!io_rst_n) begin
      out_valid <= 1'b0;
      out_keep <= '0;
      skid_valid <= skid_valid && core_rst_n;
      room <= 1'b0;
    end else begin
      if (!out_valid || out_ready) begin
        out_valid <= skid_valid || take;
        if (skid_valid) begin
          out_keep <= skid_keep;
        end else if (take) begin
          out_keep <= pack_keep;
        end
      end
      skid_valid <= skid_next;
      room <= !skid_next;
    end
  end

  // the side survives an io reset alone, so that packed records wait for egress
  always_ff @(posedge clk_qtr) begin
    if (!io_rst_n && !core_rst_n) begin
      read_side <= 1'b0;
    end else if (io_rst_n && take) begin
      read_side <= !read_side;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (!out_valid || out_ready) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (take) begin
        out_data <= pack_beat;
      end
    end
  end

  // the skid entry loads only under a presented beat with room behind it.
  // out_ready comes from the pin and stays the select
  logic skid_clk;

  rro_clock_gate u_skid_gate (
    .clk(clk_qtr),
    .enable((out_valid && room) || !io_rst_n),
    .test_enable(scan_en),
    .clk_gated(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (out_valid && !out_ready && take) begin
      skid_keep <= pack_keep;
      skid_data <= pack_beat;
    end
  end

  // nothing packed on the core side
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= pack_count[read_side] == 3'd0;
    end
  end

endmodule
