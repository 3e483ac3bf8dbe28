// ============================================================================
// drain_gearbox.sv
// Rows of 384 bits into 256-bit write beats
// ============================================================================

module drain_gearbox #(
  parameter int BEATS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // captured row, three units of 128 bits, and the end of a short block
  input  logic [383:0] row_data,
  input  logic         row_valid,
  input  logic         row_end,

  // next committed block
  input  logic         block_valid,
  input  logic [6:0]   block_beats,
  input  logic [7:0]   block_units,
  output logic         block_take,

  // write staging
  input  logic         stage_room,
  output logic         push,
  output logic [288:0] push_data,

  // 128-bit units held, queued beats and leftover
  output logic [3:0]   held_units,
  output logic         idle
);

  localparam int COUNT_BITS = $clog2(BEATS + 1);

  // ==========================================================================
  // Beat forming
  // ==========================================================================

  // A row with no leftover gives one beat and leaves its top unit. A row
  // after a leftover gives two beats. A short block ending on a leftover
  // gets a last beat of that unit alone, formed one cycle after its end.
  logic         left_q;
  logic [127:0] left_unit_q;
  logic         end_pending_q;
  logic         flush_left;
  logic [255:0] first_beat;
  logic [255:0] second_beat;
  logic [1:0]   formed;

  assign flush_left  = end_pending_q & left_q;
  assign first_beat  = left_q ? {row_data[127:0], left_unit_q} : row_data[255:0];
  assign second_beat = row_data[383:128];

  always_comb begin
    formed = 2'd0;
    if (row_valid) begin
      formed = left_q ? 2'd2 : 2'd1;
    end else if (flush_left) begin
      formed = 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_q        <= 1'b0;
      end_pending_q <= 1'b0;
    end else begin
      end_pending_q <= row_end;
      if (row_valid) begin
        left_q <= ~left_q;
      end else if (flush_left) begin
        left_q <= 1'b0;
      end
    end
  end

  logic left_clk;

  clock_gate u_left_gate (
    .clk         (clk),
    .enable      (row_valid & ~left_q),
    .test_enable (test_mode),
    .gated_clk   (left_clk)
  );

  always_ff @(posedge left_clk) begin
    left_unit_q <= row_data[383:256];
  end

  // ==========================================================================
  // Current block
  // ==========================================================================

  logic       block_active_q;
  logic [6:0] beats_left_q;
  logic [6:0] data_left_q;
  logic       odd_q;

  logic [COUNT_BITS-1:0] queued_q;
  logic                  queue_empty;
  logic                  need_data;
  logic                  last;
  logic                  bypass;
  logic                  queue_pop;

  assign queue_empty = (queued_q == '0);
  assign need_data   = (data_left_q != 7'd0);
  assign push        = block_active_q & stage_room & (~need_data | ~queue_empty | (formed != 2'd0));
  assign last        = (beats_left_q == 7'd1);
  assign bypass      = push & need_data & queue_empty;
  assign queue_pop   = push & need_data & ~queue_empty;

  assign block_take = block_valid & (~block_active_q | (push & last));
  assign idle       = ~block_active_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_active_q <= 1'b0;
      beats_left_q   <= '0;
      data_left_q    <= '0;
      odd_q          <= 1'b0;
    end else begin
      if (block_take) begin
        block_active_q <= 1'b1;
        beats_left_q   <= block_beats;
        data_left_q    <= 7'((block_units + 8'd1) >> 1);
        odd_q          <= block_units[0];
      end else if (push) begin
        block_active_q <= ~last;
        beats_left_q   <= beats_left_q - 7'd1;
        if (need_data) begin
          data_left_q <= data_left_q - 7'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Beat queue
  // ==========================================================================

  // Beats wait here while the staging FIFO is full or while a row gives two
  // beats in one cycle. The read credit keeps the queue from overflowing.
  logic [1:0]       stored;
  logic [255:0]     store_first;
  logic [BEATS-1:0] write_slot_q;
  logic [BEATS-1:0] read_slot_q;
  logic [BEATS-1:0] write_next_slot;
  logic [255:0]     head;
  logic [255:0]     selected [BEATS];

  assign stored          = formed - 2'(bypass);
  assign store_first     = bypass ? second_beat : first_beat;
  assign write_next_slot = (BEATS > 1) ? {write_slot_q[BEATS-2:0], write_slot_q[BEATS-1]} : write_slot_q;

  for (genvar i = 0; i < BEATS; i++) begin : g_entry
    logic         entry_clk;
    logic         load_first;
    logic         load_second;
    logic [255:0] entry_q;

    assign load_first  = write_slot_q[i] & (stored != 2'd0);
    assign load_second = write_next_slot[i] & (stored == 2'd2);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_first | load_second),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= load_first ? store_first : second_beat;
    end

    assign selected[i] = {256{read_slot_q[i]}} & entry_q;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < BEATS; i++) begin
      head = head | selected[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot_q <= BEATS'(1);
      read_slot_q  <= BEATS'(1);
      queued_q     <= '0;
    end else begin
      if (stored == 2'd1) begin
        write_slot_q <= write_next_slot;
      end else if (stored == 2'd2) begin
        write_slot_q <= (BEATS > 1) ? {write_next_slot[BEATS-2:0], write_next_slot[BEATS-1]} : write_next_slot;
      end
      if (queue_pop) begin
        read_slot_q <= (BEATS > 1) ? {read_slot_q[BEATS-2:0], read_slot_q[BEATS-1]} : read_slot_q;
      end
      queued_q <= queued_q + COUNT_BITS'(stored) - COUNT_BITS'(queue_pop);
    end
  end

  assign held_units = {queued_q, 1'b0} + 4'(left_q);

  // ==========================================================================
  // Beat
  // ==========================================================================

  // Units past the end of a short block are padding, masked per byte.
  logic [31:0] mask;

  assign mask      = {{16{~need_data | ((data_left_q == 7'd1) & odd_q)}}, {16{~need_data}}};
  assign push_data = {last, mask, queue_empty ? first_beat : head};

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
      assert (32'(queued_q) + 32'(stored) <= 32'(BEATS) + 32'(queue_pop))
        else $error("drain_gearbox: beat queue overflow");
      assert (!(row_valid && flush_left))
        else $error("drain_gearbox: row during a short-block end");
    end
  end

endmodule
