module rro_ingress
  import rro_pkg::*;
(
  input  logic                    clk_qtr,
  input  logic                    io_rst_n,
  input  logic                    clk_core,
  input  logic                    core_rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              div_phase,
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [3:0]              in_keep,
  input  logic [4*REC_BITS-1:0]   in_data,
  output logic                    wake,
  output logic                    record_valid,
  output logic [REC_BITS-1:0]     record,
  output logic [LANES-1:0]        record_lane,
  input  logic                    record_take,
  output logic                    idle
);

  // two beat entries on the quarter clock, freed when the core copies them
  logic [1:0][2:0]               entry_count;
  logic [1:0][3:0][REC_BITS-1:0] entry_data;
  logic [1:0]                    write_ptr;
  logic [1:0]                    read_ptr;
  logic                          beat_taken;
  logic [1:0]                    write_next;
  logic [1:0]                    held_next;
  logic [2:0]                    in_count;
  logic [3:0][REC_BITS-1:0]      in_packed;

  assign beat_taken = in_valid && in_ready;
  assign write_next = write_ptr + 2'(beat_taken);
  assign held_next = write_next - read_ptr;

  // present records are packed from slot 0 on the way in, where the
  // quarter period leaves room for it
  always_comb begin
    in_count = 3'd0;
    in_packed = '0;
    for (int k = 0; k < 4; k++) begin
      if (in_keep[k]) begin
        in_packed[in_count[1:0]] = in_data[k*REC_BITS +: REC_BITS];
        in_count = in_count + 3'd1;
      end
    end
  end

  // in_valid comes from the pin, so each entry's gate opens while in_ready
  // is high with the write pointer on it, from a copy that follows in_ready
  // and the pointer's low bit
  logic [1:0] entry_open;
  logic [1:0] entry_clk;

  always_ff @(posedge clk_qtr) begin
    if (!io_rst_n) begin
      entry_open <= '0;
    end else begin
      entry_open <= (core_rst_n && held_next != 2'd2) ? 2'(1) << write_next[0] : '0;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic [2:0]               count_q;
    logic [3:0][REC_BITS-1:0] data_q;

    rro_clock_gate u_gate (
      .clk(clk_qtr),
      .enable(entry_open[entry] || !io_rst_n),
      .test_enable(scan_en),
      .clk_gated(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      if (beat_taken && write_ptr[0] == 1'(entry)) begin
        count_q <= in_count;
        data_q <= in_packed;
      end
    end

    assign entry_count[entry] = count_q;
    assign entry_data[entry] = data_q;
  end

  // an io reset empties the entries by taking the core read pointer, so that
  // no uncopied beat survives even while the core clock is stopped
  always_ff @(posedge clk_qtr) begin
    if (!io_rst_n) begin
      write_ptr <= core_rst_n ? read_ptr : 2'd0;
      in_ready <= 1'b0;
      wake <= 1'b0;
    end else begin
      write_ptr <= write_next;
      in_ready <= core_rst_n && held_next != 2'd2;
      wake <= held_next != 2'd0;
    end
  end

  // core copy of records 1 to 3 of the current beat
  localparam logic [1:0] PHASE_BEFORE_RISE = 2'd3;

  logic                          quarter_edge;
  logic                          beat_waiting;
  logic [2:0]                    beat_count;
  logic [3:0][REC_BITS-1:0]      beat_data;
  logic [1:0]                    rest_count;
  logic [3:1][REC_BITS-1:0]      rest_data;
  logic                          spare_valid;
  logic [REC_BITS-1:0]           spare;
  logic [LANES-1:0]              spare_lane;
  logic [LANES-1:0]              next_lane;
  logic                          unpack;
  logic                          next_valid;
  logic [REC_BITS-1:0]           next_record;

  // the read pointer moves only on core edges that are not quarter edges,
  // so that the quarter registers see the same value in simulation as in
  // hardware
  assign quarter_edge = div_phase == PHASE_BEFORE_RISE;
  assign beat_waiting = io_rst_n && !quarter_edge && write_ptr != read_ptr;
  assign beat_count = entry_count[read_ptr[0]];
  assign beat_data = entry_data[read_ptr[0]];

  // the unpack runs while the spare entry is empty, so that the late take
  // of the dispatcher only steers the record register
  assign unpack = !spare_valid;
  assign next_valid = unpack && (rest_count != 2'd0 || (beat_waiting && beat_count != 3'd0));
  assign next_record = rest_count != 2'd0 ? rest_data[1] : beat_data[0];

  // lane of the TID, decoded ahead of the dispatcher; TIDs 8 to 15 have none
  assign next_lane = next_record[127] ? '0 : LANES'(1) << next_record[126:124];

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      read_ptr <= io_rst_n ? write_ptr : 2'd0;
      rest_count <= 2'd0;
    end else if (unpack) begin
      if (rest_count != 2'd0) begin
        rest_count <= rest_count - 2'd1;
      end else if (beat_waiting) begin
        read_ptr <= read_ptr + 2'd1;
        rest_count <= beat_count == 3'd0 ? 2'd0 : 2'(beat_count - 3'd1);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (unpack && rest_count != 2'd0) begin
      rest_data[1] <= rest_data[2];
      rest_data[2] <= rest_data[3];
    end else if (unpack && beat_waiting) begin
      rest_data <= beat_data[3:1];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      record_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (record_take || !record_valid) begin
      record_valid <= spare_valid || next_valid;
      spare_valid <= 1'b0;
    end else if (next_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (record_take || !record_valid) begin
      record <= spare_valid ? spare : next_record;
      record_lane <= spare_valid ? spare_lane : next_lane;
    end else if (next_valid) begin
      spare <= next_record;
      spare_lane <= next_lane;
    end
  end

  // nothing held on either side of the copy
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !record_valid && !spare_valid && rest_count == 2'd0 && write_ptr == read_ptr;
    end
  end

endmodule
