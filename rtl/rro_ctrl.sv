module rro_ctrl
  import rro_pkg::*;
(
  input  logic                   clk_half,
  input  logic                   half_rst_n,
  input  logic                   clk_core,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [15:0]            axi_awaddr,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [31:0]            axi_wdata,
  input  logic [3:0]             axi_wstrb,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [1:0]             axi_bresp,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [15:0]            axi_araddr,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp,

  output logic [LANES-1:0]       cfg_valid,
  output logic [2:0]             cfg_sel,
  output logic [63:0]            cfg_data,
  input  logic [LANES-1:0]       cfg_ready,
  output logic [3:0]             sts_sel,
  output logic [LANES-1:0]       sts_clear,
  input  logic [LANES-1:0][31:0] sts_data,
  output logic                   tick,

  input  logic                   passed_inc,

  input  logic                   core_clock_enable,
  output logic                   idle_enable,
  output logic                   axi_wake
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h5252_4F01;
  localparam logic [15:0] TICK_RESET = 16'd1049;
  localparam logic [3:0] STATUS_WINDOW = 4'd8;

  typedef enum logic [2:0] {
    S_IDLE,
    S_READ,
    S_WRITE,
    S_CORE,
    S_READ_RESPONSE,
    S_WRITE_RESPONSE
  } half_state_t;

  typedef enum logic [1:0] {
    C_IDLE,
    C_CONFIG,
    C_STATUS,
    C_DONE
  } core_state_t;

  // half domain state
  half_state_t state;
  logic        read_turn;
  logic [15:0] address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        request;
  logic        ack_half;
  logic        busy_half;
  logic        core_up_half;
  logic        clock_stopped;
  logic [15:0] tick_value;

  // command held for the core while request is high
  logic             command_config;
  logic             command_passed;
  logic [LANES-1:0] command_lane;
  logic [3:0]       command_select;
  logic             command_clear;
  logic [63:0]      command_data;

  // staged lane registers
  logic [23:0] agreement_q [LANES];
  logic [15:0] timeout_q [LANES];
  logic [31:0] pn_low_q [LANES][2];
  logic [15:0] pn_high_q [LANES][2];
  logic [2:0]  key_control_q [LANES][2];

  // core domain state
  core_state_t      core_state;
  logic             request_core;
  logic             ack_core;
  logic             busy_core;
  logic [31:0]      core_read_data;
  logic [1:0]       status_wait;
  logic [31:0]      passed_count;
  logic [15:0]      tick_period;
  logic [15:0]      tick_count;
  logic [31:0]      status_selected;
  logic             cfg_taken;
  logic             passed_clear;

  // address decode
  logic             read_wait;
  logic             write_wait;
  logic             core_free;
  logic             read_ok;
  logic             write_ok;
  logic             read_start;
  logic             write_start;
  logic             lane_space;
  logic [2:0]       lane_index;
  logic [7:0]       offset;
  logic             key_space;
  logic             key_index;
  logic [3:0]       key_offset;
  logic             is_id;
  logic             is_control;
  logic             is_status;
  logic             is_tick;
  logic             is_passed;
  logic             is_agreement;
  logic             is_timeout;
  logic             is_pn_low;
  logic             is_pn_high;
  logic             is_key_control;
  logic             is_window;
  logic             is_counter;
  logic             readable;
  logic             writable;
  logic             core_read;
  logic             core_write;
  logic             write_enable;
  logic [31:0]      read_value;
  logic [31:0]      agreement_value;
  logic [63:0]      key_config;

  // core reset as seen by the slave
  rro_sync u_core_up_sync (
    .clk(clk_half),
    .d(core_rst_n),
    .q(core_up_half)
  );

  // lane registers and PASSED wait while the core is in reset
  assign read_wait = (axi_araddr[15:11] == 5'b00010) || (axi_araddr == 16'h0010);
  assign write_wait = (axi_awaddr[15:11] == 5'b00010) || (axi_awaddr == 16'h0010);
  // a new request waits until the core side is idle, because an access
  // abandoned by an AXI reset still runs to its end in the core
  assign core_free = core_up_half && !busy_half;
  assign read_ok = axi_arvalid && (!read_wait || core_free);
  assign write_ok = axi_awvalid && axi_wvalid && (!write_wait || core_free);
  assign read_start = read_ok && (read_turn || !write_ok);
  assign write_start = write_ok && !read_start;

  // register decode of the accepted address
  assign lane_space = address[15:11] == 5'b00010;
  assign lane_index = address[10:8];
  assign offset = address[7:0];
  assign key_space = lane_space && (offset[7:4] == 4'h1 || offset[7:4] == 4'h2);
  assign key_index = offset[5];
  assign key_offset = offset[3:0];
  assign is_id = address == 16'h0000;
  assign is_control = address == 16'h0004;
  assign is_status = address == 16'h0008;
  assign is_tick = address == 16'h000C;
  assign is_passed = address == 16'h0010;
  assign is_agreement = lane_space && offset == 8'h00;
  assign is_timeout = lane_space && offset == 8'h04;
  assign is_pn_low = key_space && key_offset == 4'h0;
  assign is_pn_high = key_space && key_offset == 4'h4;
  assign is_key_control = key_space && key_offset == 4'h8;
  assign is_window = lane_space && offset == 8'h30;
  assign is_counter = lane_space && offset[7:5] == 3'b010 && offset[1:0] == 2'b00;
  assign core_read = is_passed || is_window || is_counter;
  assign core_write = is_agreement || is_key_control;
  assign writable = is_control || is_tick || is_agreement || is_timeout || is_pn_low || is_pn_high || is_key_control;
  assign readable = writable || is_id || is_status || core_read;
  assign write_enable = state == S_WRITE && write_strobe == 4'hF;

  assign agreement_value = {4'h0, agreement_q[lane_index][23:12], 4'h0, agreement_q[lane_index][11:0]};
  assign key_config = {pn_high_q[lane_index][key_index], pn_low_q[lane_index][key_index], 13'h0, write_data[2:0]};

  always_comb begin
    read_value = 32'h0;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_control) begin
      read_value[0] = idle_enable;
    end
    if (is_status) begin
      read_value[1:0] = {!core_up_half, clock_stopped};
    end
    if (is_tick) begin
      read_value[15:0] = tick_value;
    end
    if (is_agreement) begin
      read_value = agreement_value;
    end
    if (is_timeout) begin
      read_value[15:0] = timeout_q[lane_index];
    end
    if (is_pn_low) begin
      read_value = pn_low_q[lane_index][key_index];
    end
    if (is_pn_high) begin
      read_value[15:0] = pn_high_q[lane_index][key_index];
    end
    if (is_key_control) begin
      read_value[2:0] = key_control_q[lane_index][key_index];
    end
  end

  // slave
  always_ff @(posedge clk_half) begin
    if (!half_rst_n) begin
      state <= S_IDLE;
      read_turn <= 1'b0;
      address <= 16'h0;
      write_data <= 32'h0;
      write_strobe <= 4'h0;
      request <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= 32'h0;
    end else begin
      case (state)
        S_IDLE: begin
          if (read_start) begin
            axi_arready <= 1'b1;
            address <= axi_araddr;
            read_turn <= 1'b0;
            state <= S_READ;
          end else if (write_start) begin
            axi_awready <= 1'b1;
            axi_wready <= 1'b1;
            address <= axi_awaddr;
            write_data <= axi_wdata;
            write_strobe <= axi_wstrb;
            read_turn <= 1'b1;
            state <= S_WRITE;
          end
        end

        S_READ: begin
          axi_arready <= 1'b0;
          if (core_read) begin
            request <= 1'b1;
            state <= S_CORE;
          end else begin
            axi_rvalid <= 1'b1;
            axi_rdata <= read_value;
            axi_rresp <= readable ? RESP_OKAY : RESP_SLVERR;
            state <= S_READ_RESPONSE;
          end
        end

        S_WRITE: begin
          axi_awready <= 1'b0;
          axi_wready <= 1'b0;
          if (write_strobe == 4'hF && core_write) begin
            request <= 1'b1;
            state <= S_CORE;
          end else begin
            axi_bvalid <= 1'b1;
            axi_bresp <= write_strobe == 4'hF && writable ? RESP_OKAY : RESP_SLVERR;
            state <= S_WRITE_RESPONSE;
          end
        end

        S_CORE: begin
          if (ack_half) begin
            request <= 1'b0;
            if (core_write) begin
              axi_bvalid <= 1'b1;
              axi_bresp <= RESP_OKAY;
              state <= S_WRITE_RESPONSE;
            end else begin
              axi_rvalid <= 1'b1;
              axi_rdata <= core_read_data;
              axi_rresp <= RESP_OKAY;
              state <= S_READ_RESPONSE;
            end
          end
        end

        S_READ_RESPONSE: begin
          if (axi_rready) begin
            axi_rvalid <= 1'b0;
            state <= S_IDLE;
          end
        end

        S_WRITE_RESPONSE: begin
          if (axi_bready) begin
            axi_bvalid <= 1'b0;
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // command for the core
  always_ff @(posedge clk_half) begin
    if (!half_rst_n) begin
      command_config <= 1'b0;
      command_passed <= 1'b0;
      command_lane <= '0;
      command_select <= 4'h0;
      command_clear <= 1'b0;
      command_data <= 64'h0;
    end else if (state == S_READ || state == S_WRITE) begin
      command_config <= state == S_WRITE;
      command_passed <= is_passed;
      command_lane <= LANES'(1) << lane_index;
      command_clear <= is_counter;
      if (is_agreement) begin
        command_select <= {1'b0, CFG_AGREEMENT};
        command_data <= {16'h0, timeout_q[lane_index], 4'h0, write_data[27:16], 4'h0, write_data[11:0]};
      end else if (is_key_control) begin
        command_select <= key_index ? {1'b0, CFG_KEY1} : {1'b0, CFG_KEY0};
        command_data <= key_config;
      end else if (is_window) begin
        command_select <= STATUS_WINDOW;
        command_data <= 64'h0;
      end else begin
        command_select <= {1'b0, offset[4:2]};
        command_data <= 64'h0;
      end
    end
  end

  // global registers
  always_ff @(posedge clk_half) begin
    if (!half_rst_n) begin
      idle_enable <= 1'b1;
      tick_value <= TICK_RESET;
    end else if (write_enable) begin
      if (is_control) begin
        idle_enable <= write_data[0];
      end
      if (is_tick) begin
        tick_value <= write_data[15:0];
      end
    end
  end

  // staged lane registers, kept for read back and the next applying write.
  // A lane's gate opens in the write cycle of any write to its registers,
  // decoded from the address as the slave takes it
  logic [LANES-1:0] lane_write;
  logic [LANES-1:0] lane_clk;

  always_ff @(posedge clk_half) begin
    if (!half_rst_n) begin
      lane_write <= '0;
    end else if (state == S_IDLE && write_start && axi_awaddr[15:11] == 5'b00010) begin
      lane_write <= LANES'(1) << axi_awaddr[10:8];
    end else begin
      lane_write <= '0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_regs
    logic        lane_here;
    logic [23:0] agreement;
    logic [15:0] timeout;
    logic [31:0] pn_low [2];
    logic [15:0] pn_high [2];
    logic [2:0]  key_control [2];

    assign lane_here = write_enable && lane_index == 3'(lane);

    rro_clock_gate u_gate (
      .clk(clk_half),
      .enable(lane_write[lane] || !half_rst_n),
      .test_enable(scan_en),
      .clk_gated(lane_clk[lane])
    );

    always_ff @(posedge lane_clk[lane]) begin
      if (!half_rst_n) begin
        agreement <= 24'h0;
        timeout <= 16'h0;
        for (int key = 0; key < 2; key++) begin
          pn_low[key] <= 32'h0;
          pn_high[key] <= 16'h0;
          key_control[key] <= 3'h0;
        end
      end else if (lane_here) begin
        if (is_agreement) begin
          agreement <= {write_data[27:16], write_data[11:0]};
        end
        if (is_timeout) begin
          timeout <= write_data[15:0];
        end
        if (is_pn_low) begin
          pn_low[key_index] <= write_data;
        end
        if (is_pn_high) begin
          pn_high[key_index] <= write_data[15:0];
        end
        if (is_key_control) begin
          key_control[key_index] <= write_data[2:0];
        end
      end
    end

    assign agreement_q[lane] = agreement;
    assign timeout_q[lane] = timeout;
    assign pn_low_q[lane] = pn_low;
    assign pn_high_q[lane] = pn_high;
    assign key_control_q[lane] = key_control;
  end

  // crossing registers of the slave
  always_ff @(posedge clk_half) begin
    if (!half_rst_n) begin
      ack_half <= 1'b0;
      busy_half <= 1'b1;
      clock_stopped <= 1'b0;
      axi_wake <= 1'b0;
    end else begin
      ack_half <= ack_core;
      busy_half <= busy_core;
      clock_stopped <= !core_clock_enable;
      axi_wake <= request || busy_half;
    end
  end

  // core side of the request handshake
  assign cfg_taken = |(cfg_valid & cfg_ready);
  assign passed_clear = core_state == C_IDLE && request_core && command_passed;

  always_comb begin
    status_selected = 32'h0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (command_lane[lane]) begin
        status_selected = status_selected | sts_data[lane];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_state <= C_IDLE;
      request_core <= 1'b0;
      ack_core <= 1'b0;
      busy_core <= 1'b0;
      core_read_data <= 32'h0;
      status_wait <= 2'd0;
      cfg_valid <= '0;
      cfg_sel <= 3'h0;
      cfg_data <= 64'h0;
      sts_sel <= 4'h0;
      sts_clear <= '0;
    end else begin
      request_core <= request;
      case (core_state)
        C_IDLE: begin
          if (request_core) begin
            busy_core <= 1'b1;
            if (command_config) begin
              cfg_valid <= command_lane;
              cfg_sel <= command_select[2:0];
              cfg_data <= command_data;
              core_state <= C_CONFIG;
            end else if (command_passed) begin
              core_read_data <= passed_count;
              ack_core <= 1'b1;
              core_state <= C_DONE;
            end else begin
              sts_sel <= command_select;
              sts_clear <= command_clear ? command_lane : '0;
              status_wait <= 2'd0;
              core_state <= C_STATUS;
            end
          end
        end

        C_CONFIG: begin
          if (cfg_taken) begin
            cfg_valid <= '0;
            ack_core <= 1'b1;
            core_state <= C_DONE;
          end
        end

        // sts_data shows the selection two cycles later
        C_STATUS: begin
          sts_clear <= '0;
          status_wait <= status_wait + 2'd1;
          if (status_wait == 2'd2) begin
            core_read_data <= status_selected;
            ack_core <= 1'b1;
            core_state <= C_DONE;
          end
        end

        C_DONE: begin
          if (!request_core) begin
            ack_core <= 1'b0;
            busy_core <= 1'b0;
            core_state <= C_IDLE;
          end
        end

        default: begin
          core_state <= C_IDLE;
        end
      endcase
    end
  end

  // PASSED counter, an increment meeting the clearing read counts after it
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      passed_count <= 32'h0;
    end else if (passed_clear) begin
      passed_count <= {31'h0, passed_inc};
    end else if (passed_inc && passed_count != 32'hFFFF_FFFF) begin
      passed_count <= passed_count + 32'd1;
    end
  end

  // timebase
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      tick_period <= TICK_RESET;
      tick_count <= 16'h0;
      tick <= 1'b0;
    end else begin
      tick_period <= tick_value;
      if (tick_count >= tick_period) begin
        tick_count <= 16'h0;
        tick <= 1'b1;
      end else begin
        tick_count <= tick_count + 16'd1;
        tick <= 1'b0;
      end
    end
  end

endmodule
