// ============================================================================
// tier1_lane.sv
// One 64-bit lane of tier one, both groups
// ============================================================================

module tier1_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // group A and group B port, one cycle ahead of the macro edge
  input  logic        a_enable,
  input  logic        a_write,
  input  logic        a_read,
  input  logic [8:0]  a_addr,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic        b_read,
  input  logic [8:0]  b_addr,
  input  logic [63:0] write_data,

  // captured read data, valid two edges after the macro edge of the read
  output logic [63:0] read_data
);

  // ==========================================================================
  // Macro input registers
  // ==========================================================================

  logic        a_enable_q;
  logic        a_write_q;
  logic        a_read_q;
  logic [8:0]  a_addr_q;
  logic        b_enable_q;
  logic        b_write_q;
  logic        b_read_q;
  logic [8:0]  b_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_enable_q <= 1'b0;
      a_write_q  <= 1'b0;
      a_read_q   <= 1'b0;
      a_addr_q   <= '0;
      b_enable_q <= 1'b0;
      b_write_q  <= 1'b0;
      b_read_q   <= 1'b0;
      b_addr_q   <= '0;
    end else begin
      a_enable_q <= a_enable;
      a_write_q  <= a_write;
      a_read_q   <= a_read;
      a_addr_q   <= a_addr;
      b_enable_q <= b_enable;
      b_write_q  <= b_write;
      b_read_q   <= b_read;
      b_addr_q   <= b_addr;
    end
  end

  // write data, one register driving the DIN pins of both groups
  logic        write_clk;
  logic [63:0] write_data_q;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (a_write | b_write),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= write_data;
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [63:0] a_dout;
  logic [63:0] b_dout;

  sram_512x64 u_ram_a (
    .clk    (clk),
    .enable (a_enable_q),
    .write  (a_write_q),
    .read   (a_read_q),
    .addr   (a_addr_q),
    .wdata  (write_data_q),
    .rdata  (a_dout)
  );

  sram_512x64 u_ram_b (
    .clk    (clk),
    .enable (b_enable_q),
    .write  (b_write_q),
    .read   (b_read_q),
    .addr   (b_addr_q),
    .wdata  (write_data_q),
    .rdata  (b_dout)
  );

  // ==========================================================================
  // Group mux and capture
  // ==========================================================================

  // Macro data arrive late in the cycle, so only the group mux, driven by a
  // register, sits between DOUT and the capture register.
  logic select_b_q;
  logic capture_q;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_b_q <= 1'b0;
      capture_q  <= 1'b0;
    end else begin
      select_b_q <= b_read_q;
      capture_q  <= a_read_q | b_read_q;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_q),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= select_b_q ? b_dout : a_dout;
  end

endmodule
