// ============================================================================
// staging_fifo.sv
// Flop FIFO with one clock gate per entry
// ============================================================================

module staging_fifo #(
  parameter int WIDTH = 289,
  parameter int DEPTH = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           pop_data,

  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic                       full,
  output logic                       empty
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;
  logic             push_accept;
  logic             pop_accept;

  // A push into a full FIFO or a pop from an empty one is dropped, so a
  // caller error cannot move a pointer past the other.
  assign push_accept = push & ~full;
  assign pop_accept  = pop & ~empty;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0][WIDTH-1:0] selected;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push_accept & write_slot[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign selected[i] = {WIDTH{read_slot[i]}} & entry_q;
  end

  // head entry, one-hot select
  always_comb begin
    pop_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      pop_data = pop_data | selected[i];
    end
  end

  // --------------------------------------------------------------------------
  // Pointers and fill level
  // --------------------------------------------------------------------------

  logic [COUNT_BITS-1:0] count_q;
  logic                  full_q;
  logic                  empty_q;
  logic                  one_left;
  logic                  one_free;

  assign one_left = (count_q == COUNT_BITS'(1));
  assign one_free = (count_q == COUNT_BITS'(DEPTH - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      read_slot  <= DEPTH'(1);
      count_q    <= '0;
      full_q     <= 1'b0;
      empty_q    <= 1'b1;
    end else begin
      if (push_accept) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end

      if (pop_accept) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end

      if (push_accept && !pop_accept) begin
        count_q <= count_q + COUNT_BITS'(1);
        full_q  <= one_free;
        empty_q <= 1'b0;
      end else if (pop_accept && !push_accept) begin
        count_q <= count_q - COUNT_BITS'(1);
        full_q  <= 1'b0;
        empty_q <= one_left;
      end
    end
  end

  assign count = count_q;
  assign full  = full_q;
  assign empty = empty_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Checks start after the first reset, so a four-state simulation does not
  // report the unknown values before it.
  logic reset_seen_q;
  logic check_armed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen_q  <= 1'b1;
      check_armed_q <= 1'b0;
    end else begin
      check_armed_q <= reset_seen_q;
    end
  end

  always_ff @(posedge clk) begin
    if (check_armed_q) begin
      assert (!(push && full_q))
        else $error("staging_fifo: push while full");
      assert (!(pop && empty_q))
        else $error("staging_fifo: pop while empty");
    end
  end

endmodule
