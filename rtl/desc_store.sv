// ============================================================================
// desc_store.sv
// Segment descriptor memory with drain write priority
// ============================================================================

module desc_store (
  input  logic        clk,
  input  logic        rst_n,

  // drain writes, one word per cycle
  input  logic        desc_wr_valid,
  input  logic [7:0]  desc_wr_addr,
  input  logic [63:0] desc_wr_data,

  // register reads, word address = entry * 2 + word
  input  logic        desc_rd_valid,
  output logic        desc_rd_ready,
  input  logic [7:0]  desc_rd_addr,
  output logic [63:0] desc_rd_data,
  output logic        desc_rd_data_valid
);

  // A read waits while the drain writes, so a read of an entry being written
  // returns the new word.
  logic ready_q;
  logic read_accept;

  assign desc_rd_ready = ready_q & ~desc_wr_valid;
  assign read_accept   = desc_rd_valid & desc_rd_ready;

  // ==========================================================================
  // Macro input registers
  // ==========================================================================

  logic        enable_q;
  logic        write_q;
  logic        read_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q  <= 1'b0;
      enable_q <= 1'b0;
      write_q  <= 1'b0;
      read_q   <= 1'b0;
      addr_q   <= '0;
    end else begin
      ready_q  <= 1'b1;
      enable_q <= desc_wr_valid | read_accept;
      write_q  <= desc_wr_valid;
      read_q   <= read_accept;
      addr_q   <= desc_wr_valid ? desc_wr_addr : desc_rd_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_wr_valid) begin
      wdata_q <= desc_wr_data;
    end
  end

  logic [63:0] dout;

  sram_256x64 u_ram (
    .clk    (clk),
    .enable (enable_q),
    .write  (write_q),
    .read   (read_q),
    .addr   (addr_q),
    .wdata  (wdata_q),
    .rdata  (dout)
  );

  // ==========================================================================
  // Read capture
  // ==========================================================================

  logic read_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done_q        <= 1'b0;
      desc_rd_data_valid <= 1'b0;
    end else begin
      read_done_q        <= read_q;
      desc_rd_data_valid <= read_done_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done_q) begin
      desc_rd_data <= dout;
    end
  end

endmodule
