module rro_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        macro_clk,
  input  logic        read_clk,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  output logic        access,
  output logic        read_done
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic        read_done_q;
  logic [63:0] read_out;

  // macro input registers, on the free-running clock, since the request
  // arrives too late in the cycle for a gate enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= req;
      write_q <= req && write;
    end
  end

  always_ff @(posedge clk) begin
    if (req) begin
      addr_q <= addr;
    end
  end

  always_ff @(posedge clk) begin
    if (req && write) begin
      wdata_q <= wdata;
    end
  end

  // macro_clk is gated by enable_q, so the macro sees only the edges that
  // perform an access
  fakeram_256x64 u_macro (
    .clk(macro_clk),
    .ce_in(enable_q),
    .we_in(write_q),
    .addr_in(addr_q),
    .wd_in(wdata_q),
    .rd_out(read_out)
  );

  assign access = enable_q;

  // the macro output is only valid in the cycle after a read, so the data
  // is held here until the next read. read_clk is gated by read_done_q
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done_q <= 1'b0;
    end else begin
      read_done_q <= enable_q && !write_q;
    end
  end

  assign read_done = read_done_q;

  always_ff @(posedge read_clk) begin
    rdata <= read_out;
  end

endmodule
