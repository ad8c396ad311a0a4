module rro_clocks (
  input  logic       clk_root,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       div_align,
  input  logic       core_rst_n,
  input  logic       axi_rst_n,
  input  logic       io_rst_n,
  input  logic       core_clock_enable,
  output logic       clk_free,
  output logic       clk_core,
  output logic       clk_half,
  output logic       clk_qtr,
  output logic [1:0] div_phase,
  output logic       divider_hold
);

  localparam logic [1:0] PHASE_RISE = 2'd0;
  localparam logic [1:0] PHASE_HIGH = 2'd1;
  localparam logic [1:0] PHASE_LOW = 2'd2;
  localparam logic [1:0] PHASE_LAST = 2'd3;

  // the divided clocks reach the root rate HOLD_DELAY + 4 root edges after
  // the last pin falls, and the quarter registers take their reset at the
  // third clk_qtr edge after it, up to 12 root edges. 8 stages would do. Four
  // more cover the four root cycles by which the constraints let a pin reach
  // one synchronizer before another, one covers two synchronizers resolving
  // apart, and one is spare
  localparam int HOLD_DELAY = 14;

  logic       core_rst_free_n;
  logic       axi_rst_free_n;
  logic       io_rst_free_n;
  logic       all_low;
  logic [HOLD_DELAY-1:0] hold_delay;
  logic       hold;
  logic       half_q;
  logic       qtr_q;
  logic       half_next;
  logic       qtr_next;
  logic       align_q;
  logic       align;
  logic       last_phase;
  logic       stalled;
  logic [1:0] stall_count;
  logic       half_enable;
  logic       qtr_enable;
  logic [1:0] early_phase;

  // scan mux at the root
  rro_clock_mux u_root_mux (
    .clk0(clk_root),
    .clk1(scan_clk),
    .select(test_mode),
    .clk_out(clk_free)
  );

  // divider hold while every domain is in reset
  rro_sync u_core_rst_sync (
    .clk(clk_free),
    .d(core_rst_n),
    .q(core_rst_free_n)
  );

  rro_sync u_axi_rst_sync (
    .clk(clk_free),
    .d(axi_rst_n),
    .q(axi_rst_free_n)
  );

  rro_sync u_io_rst_sync (
    .clk(clk_free),
    .d(io_rst_n),
    .q(io_rst_free_n)
  );

  assign all_low = !(core_rst_free_n || axi_rst_free_n || io_rst_free_n);

  // a shift register fills from X at power-up, and any pin high drops the
  // hold at once
  always_ff @(posedge clk_free) begin
    hold_delay <= {hold_delay[HOLD_DELAY-2:0], all_low};
  end

  assign hold = all_low && (&hold_delay) && !test_mode;

  // the half and quarter reset synchronizers wait for this register, so
  // that no divided register leaves reset while its clock runs at the root rate
  always_ff @(posedge clk_free) begin
    divider_hold <= hold;
  end

  // phase p is {!qtr_q, !half_q}, and both divided clocks rise entering phase 0
  assign last_phase = !half_q && !qtr_q;
  assign align = div_align && !align_q;
  assign stalled = (align && !last_phase) || (stall_count != 2'd0);

  // an out-of-phase align holds the dividers for p + 1 root edges, which
  // only stretches the current high or low phase and puts the next rise of
  // both clocks four root edges after the align edge
  always_ff @(posedge clk_free) begin
    if (hold) begin
      stall_count <= 2'd0;
    end else if (align && !last_phase) begin
      stall_count <= {!qtr_q, !half_q};
    end else if (stall_count != 2'd0) begin
      stall_count <= stall_count - 2'd1;
    end
  end

  always_comb begin
    if (hold) begin
      half_next = 1'b1;
      qtr_next = 1'b1;
    end else if (stalled) begin
      half_next = half_q;
      qtr_next = qtr_q;
    end else begin
      half_next = !half_q;
      qtr_next = qtr_q ^ !half_q;
    end
  end

  always_ff @(posedge clk_free) begin
    half_q <= half_next;
    qtr_q <= qtr_next;
  end

  always_ff @(posedge clk_free) begin
    if (hold) begin
      align_q <= 1'b0;
    end else begin
      align_q <= div_align;
    end
  end

  // the divided clocks are root pulses passed by gates one root cycle after
  // the divider state rises, so that all three functional clocks leave
  // identical gate cells in the same simulation step and at matched delay
  // while the hold is on, the divided clocks run at the root rate, so that
  // their registers see the reset before the dividers start
  always_ff @(posedge clk_free) begin
    half_enable <= hold || (half_next && !half_q);
    qtr_enable <= hold || (qtr_next && !qtr_q);
  end

  // quarter phase for the core side, one root cycle behind the divider state
  always_ff @(posedge clk_free) begin
    if (qtr_next && !qtr_q) begin
      early_phase <= PHASE_RISE;
    end else if (!half_next && !qtr_next) begin
      early_phase <= PHASE_LAST;
    end else if (qtr_next) begin
      early_phase <= PHASE_HIGH;
    end else begin
      early_phase <= PHASE_LOW;
    end
  end

  always_ff @(posedge clk_free) begin
    div_phase <= early_phase;
  end

  // divided clock gates, forced open for scan
  rro_clock_gate u_half_gate (
    .clk(clk_free),
    .enable(half_enable),
    .test_enable(test_mode),
    .clk_gated(clk_half)
  );

  rro_clock_gate u_qtr_gate (
    .clk(clk_free),
    .enable(qtr_enable),
    .test_enable(test_mode),
    .clk_gated(clk_qtr)
  );

  // root gate of the core clock
  rro_clock_gate u_core_gate (
    .clk(clk_free),
    .enable(core_clock_enable),
    .test_enable(scan_en),
    .clk_gated(clk_core)
  );

endmodule
