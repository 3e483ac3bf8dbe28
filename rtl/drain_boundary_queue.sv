// ============================================================================
// drain_boundary_queue.sv
// Queue of ended segments awaiting their descriptors
// ============================================================================

module drain_boundary_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // ended segment from the ingress
  input  logic        push,
  input  logic [10:0] push_end_ptr,
  input  logic [15:0] push_rows,
  input  logic [47:0] push_time,
  input  logic        push_overflow,
  input  logic        push_truncated,

  // oldest segment
  input  logic        pop,
  output logic        head_valid,
  output logic [10:0] head_end_ptr,
  output logic [15:0] head_rows,
  output logic [47:0] head_time,
  output logic        head_overflow,
  output logic        head_truncated,
  output logic        next_same_end,

  // newest segment and fill level
  output logic [10:0] tail_end_ptr,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int WIDTH      = 11 + 16 + 48 + 2;

  logic [PTR_BITS-1:0]   write_ptr_q;
  logic [PTR_BITS-1:0]   read_ptr_q;
  logic [PTR_BITS-1:0]   tail_ptr;
  logic [COUNT_BITS-1:0] count_q;
  logic [WIDTH-1:0]      push_entry;
  logic [WIDTH-1:0]      entries [DEPTH];
  logic [DEPTH-1:0]      same_end;
  logic                  push_same_end;

  assign push_entry = {push_truncated, push_overflow, push_time, push_rows, push_end_ptr};
  assign tail_ptr   = write_ptr_q - PTR_BITS'(1);

  // A segment that ends at the end pointer of the one queued before it has
  // no stored row. Its flag is seen while the entry ahead is the head.
  assign push_same_end = (count_q != '0) & (push_end_ptr == tail_end_ptr);

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;
    logic             same_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_ptr_q == PTR_BITS'(i))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_entry;
      same_q  <= push_same_end;
    end

    assign entries[i]  = entry_q;
    assign same_end[i] = same_q;
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + PTR_BITS'(1);
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + PTR_BITS'(1);
      end
      count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign head_valid     = (count_q != '0);
  assign {head_truncated, head_overflow, head_time, head_rows, head_end_ptr} = entries[read_ptr_q];
  assign tail_end_ptr   = entries[tail_ptr][10:0];
  assign next_same_end  = (count_q > COUNT_BITS'(1)) & same_end[read_ptr_q + PTR_BITS'(1)];
  assign count          = count_q;

  // checks start one cycle after reset, clear of unknown start values
  logic check_armed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_armed_q <= 1'b0;
    end else begin
      check_armed_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (check_armed_q) begin
      assert (!(push && !pop && count_q == COUNT_BITS'(DEPTH)))
        else $error("drain_boundary_queue: push while full");
      assert (!(pop && count_q == '0))
        else $error("drain_boundary_queue: pop while empty");
    end
  end

endmodule
