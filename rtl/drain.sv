// ============================================================================
// drain.sv
// Tier-one read, block forming, descriptors and flush
// ============================================================================

module drain #(
  parameter int STAGE_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // tier one
  input  logic         write_next,
  input  logic         write_next_group,
  output logic         read_valid,
  output logic [9:0]   read_row,
  input  logic [383:0] read_data,

  // ingress
  output logic         row_taken,
  output logic         desc_done,
  input  logic         seg_end_valid,
  input  logic [10:0]  seg_end_ptr,
  input  logic [15:0]  seg_end_rows,
  input  logic [47:0]  seg_end_time,
  input  logic         seg_end_overflow,
  input  logic         seg_end_truncated,

  // write staging
  output logic         stage_push,
  output logic [288:0] stage_push_data,
  input  logic [$clog2(STAGE_DEPTH+1)-1:0] stage_count,

  // scheduler
  output logic         blk_valid,
  input  logic         blk_ready,
  output logic [17:0]  blk_addr,
  output logic [6:0]   blk_beats,
  input  logic [28:0]  committed_addr,

  // descriptor store
  output logic         desc_wr_valid,
  output logic [7:0]   desc_wr_addr,
  output logic [63:0]  desc_wr_data,

  // registers
  input  logic         flush_start,
  output logic         flush_busy,
  output logic         flush_done,
  output logic         event_flush_done,
  output logic         event_desc_written,
  output logic [15:0]  desc_count,
  output logic [28:0]  write_addr,
  output logic         straddle_next,
  output logic [17:0]  straddle_block,
  output logic         jump_next
);

  // The gearbox parks beats while the staging FIFO is full. Together with
  // the FIFO they cover the first pops of a block until new reads land, and
  // the rest covers read slots lost to ingress writes during the block.
  localparam int PARK_BEATS = (STAGE_DEPTH >= 7) ? 3 : 10 - STAGE_DEPTH;
  localparam int HELD_UNITS = 2 * PARK_BEATS;
  localparam int COUNT_BITS = $clog2(STAGE_DEPTH + 1);

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // rows in flight: request, lane register, macro access, capture. The end
  // of a short block travels with its last row, or alone if it has none.
  logic [3:0] flight_q;
  logic [3:0] flight_end_q;
  logic       read_go;
  logic       short_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_q     <= '0;
      flight_end_q <= '0;
    end else begin
      flight_q     <= {flight_q[2:0], read_go};
      flight_end_q <= {flight_end_q[2:0], short_end};
    end
  end

  assign read_valid = flight_q[0];
  assign row_taken  = flight_q[0];

  // ==========================================================================
  // Gearbox and block queue
  // ==========================================================================

  logic       commit;
  logic [6:0] commit_beats;
  logic [7:0] commit_units;
  logic       block_queue_full;
  logic       emit_valid;
  logic [6:0] emit_beats;
  logic [7:0] emit_units;
  logic       emit_take;
  logic       pop_valid;
  logic [6:0] pop_beats;
  logic       pop_take;
  logic [3:0] held_units;
  logic       gearbox_idle;
  logic       stage_room;

  assign stage_room = (stage_count < COUNT_BITS'(STAGE_DEPTH));

  drain_block_queue u_blocks (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (commit),
    .push_beats (commit_beats),
    .push_units (commit_units),
    .full       (block_queue_full),
    .emit_take  (emit_take),
    .emit_valid (emit_valid),
    .emit_beats (emit_beats),
    .emit_units (emit_units),
    .pop_take   (pop_take),
    .pop_valid  (pop_valid),
    .pop_beats  (pop_beats)
  );

  drain_gearbox #(
    .BEATS (PARK_BEATS)
  ) u_gearbox (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .row_data    (read_data),
    .row_valid   (flight_q[3]),
    .row_end     (flight_end_q[3]),
    .block_valid (emit_valid),
    .block_beats (emit_beats),
    .block_units (emit_units),
    .block_take  (emit_take),
    .stage_room  (stage_room),
    .push        (stage_push),
    .push_data   (stage_push_data),
    .held_units  (held_units),
    .idle        (gearbox_idle)
  );

  // ==========================================================================
  // Pops ahead
  // ==========================================================================

  // Once the scheduler pops the first beat of a block it pops the rest back
  // to back. The pops still owed by that block are credit the drain can
  // spend before they happen. The count is one cycle old, so one is taken off.
  logic [7:0] pushed_total_q;
  logic [7:0] block_start_q;
  logic [2:0] pops_ahead_q;
  logic [7:0] popped_total;
  logic [7:0] popped_in_block;
  logic [7:0] pops_owed;

  assign popped_total    = pushed_total_q - 8'(stage_count);
  assign popped_in_block = popped_total - block_start_q;
  assign pops_owed       = 8'(pop_beats) - popped_in_block;
  assign pop_take        = pop_valid & (popped_in_block == 8'(pop_beats));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushed_total_q <= '0;
      block_start_q  <= '0;
      pops_ahead_q   <= '0;
    end else begin
      pushed_total_q <= pushed_total_q + 8'(stage_push);
      if (pop_take) begin
        block_start_q <= block_start_q + 8'(pop_beats);
      end
      if (!pop_valid || popped_in_block == 8'd0 || pop_take) begin
        pops_ahead_q <= 3'd0;
      end else if (pops_owed > 8'd4) begin
        pops_ahead_q <= 3'd4;
      end else begin
        pops_ahead_q <= 3'(pops_owed - 8'd1);
      end
    end
  end

  // ==========================================================================
  // Read credit
  // ==========================================================================

  // A new row lands in the capture register three edges after its request
  // and leaves it one edge later. By then the gearbox has had five chances
  // to push a beat. It must be able to hold what is left, both when every
  // chance is taken and when the staging FIFO refuses those it has no room
  // for. Only the FIFO space and the pops owed are counted as room.
  function automatic logic [4:0] fill_without_stall(
    input logic [3:0] units,
    input logic       captured,
    input logic [2:0] landing
  );
    logic [4:0] fill;
    logic [3:0] arrivals;
    arrivals = {landing[2], landing[1], landing[0], 1'b1};
    fill = 5'(units) + (captured ? 5'd3 : 5'd0);
    fill = (fill >= 5'd2) ? fill - 5'd2 : fill;
    for (int i = 3; i >= 0; i--) begin
      fill = fill + (arrivals[i] ? 5'd3 : 5'd0);
      fill = (fill >= 5'd2) ? fill - 5'd2 : fill;
    end
    return fill;
  endfunction

  logic [3:0] stage_free;
  logic [3:0] push_chances;
  logic [1:0] landing_rows;
  logic [4:0] fill_total;
  logic       credit_ok;

  assign stage_free   = 4'(STAGE_DEPTH) - 4'(stage_count);
  assign push_chances = (stage_free + 4'(pops_ahead_q) > 4'd5) ? 4'd5 : stage_free + 4'(pops_ahead_q);
  assign landing_rows = 2'(flight_q[0]) + 2'(flight_q[1]) + 2'(flight_q[2]);
  assign fill_total   = 5'(held_units) + (flight_q[3] ? 5'd3 : 5'd0) + 5'(landing_rows) * 5'd3 + 5'd3;

  assign credit_ok = (fill_total <= 5'(HELD_UNITS) + {push_chances, 1'b0})
                   & (fill_without_stall(held_units, flight_q[3], flight_q[2:0]) <= 5'(HELD_UNITS));

  // ==========================================================================
  // Segment boundaries
  // ==========================================================================

  logic        take;
  logic        head_valid;
  logic [10:0] head_end_ptr;
  logic [15:0] head_rows;
  logic [47:0] head_time;
  logic        head_overflow;
  logic        head_truncated;
  logic        next_same_end;
  logic [10:0] tail_end_ptr;
  logic [3:0]  boundary_count;

  drain_boundary_queue u_boundaries (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .push           (seg_end_valid),
    .push_end_ptr   (seg_end_ptr),
    .push_rows      (seg_end_rows),
    .push_time      (seg_end_time),
    .push_overflow  (seg_end_overflow),
    .push_truncated (seg_end_truncated),
    .pop            (take),
    .head_valid     (head_valid),
    .head_end_ptr   (head_end_ptr),
    .head_rows      (head_rows),
    .head_time      (head_time),
    .head_overflow  (head_overflow),
    .head_truncated (head_truncated),
    .next_same_end  (next_same_end),
    .tail_end_ptr   (tail_end_ptr),
    .count          (boundary_count)
  );

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [10:0] read_ptr_q;
  logic [10:0] written_q;
  logic [5:0]  rows_left_q;
  logic        block_short_q;
  logic [24:0] position_q;
  logic        last_short_q;
  logic        flush_active_q;
  logic        flush_target_q;
  logic        flush_passed_q;
  logic [10:0] flush_end_ptr_q;

  logic [10:0] available;
  logic [6:0]  block_fill;
  logic [5:0]  rows_needed;
  logic        short_wanted;
  logic [10:0] short_end_ptr;
  logic [10:0] short_gap;
  logic [7:0]  short_units;
  logic        short_fits;
  logic        group_free;
  logic        boundary_hold;
  logic        idle;
  logic        full_block_ready;
  logic        flush_block_ready;
  logic        read_start;
  logic        last_read;
  logic [24:0] position_next;

  logic        settled_q;
  logic        short_fits_q;
  logic [5:0]  short_rows_q;
  logic [7:0]  short_units_q;
  logic [6:0]  short_beats_q;
  logic        jump_q;

  // Between blocks, block_fill units of the next block (0 to 2) already sit
  // in the gearbox from a row that straddles the 2 KB boundary.
  assign available   = written_q - read_ptr_q;
  assign block_fill  = position_q[6:0];
  assign rows_needed = (block_fill >= 7'd2) ? 6'd42 : 6'd43;
  assign idle        = (rows_left_q == 6'd0);

  // A short block ends at a segment end: the rows left before it, with the
  // units of the block they would fill. The values are registered and used
  // only after a cycle without a read or a commit, when they are current.
  // Once the drain has read past the end there is nothing to cut, and the
  // 11-bit gap would alias 2,048 rows on.
  assign short_wanted  = flush_active_q & flush_target_q & ~flush_passed_q;
  assign short_end_ptr = flush_end_ptr_q;
  assign short_gap     = short_end_ptr - read_ptr_q;
  assign short_units   = 8'(block_fill) + 8'(short_gap[5:0]) * 8'd3;
  assign short_fits    = short_wanted
                       & (short_gap <= 11'd42)
                       & (short_units != 8'd0)
                       & (short_units < 8'd128)
                       & (available >= short_gap);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled_q     <= 1'b0;
      short_fits_q  <= 1'b0;
      short_rows_q  <= '0;
      short_units_q <= '0;
      short_beats_q <= '0;
    end else begin
      settled_q     <= idle & ~commit & ~jump_q;
      short_fits_q  <= short_fits;
      short_rows_q  <= short_gap[5:0];
      short_units_q <= short_units;
      short_beats_q <= 7'((short_units + 8'd3) >> 2) << 1;
    end
  end

  // read start: a full block once tier one holds all of its rows, or the
  // rows up to a flushed segment end as a short block
  assign full_block_ready  = (available >= 11'(rows_needed));
  assign flush_block_ready = settled_q & short_fits_q;
  assign read_start        = full_block_ready | flush_block_ready;

  // A short block is emitted with padding before the next block is read,
  // because padding beats use push chances that the credit counts as units.
  assign commit = idle
                & ~jump_q
                & read_start
                & (~blk_valid | blk_ready)
                & ~block_queue_full
                & (~last_short_q | (gearbox_idle & ~emit_valid));

  assign commit_beats = full_block_ready ? 7'd64 : short_beats_q;
  assign commit_units = full_block_ready ? 8'd128 : short_units_q;

  // The next row may open a new segment only after the previous segment has
  // been handed to the descriptor writer, which records its start address.
  // Segments without a stored row end at the same pointer, so the read waits
  // until the last of them is taken, or they would never be met again.
  assign group_free    = ~(write_next & (write_next_group == read_ptr_q[0]));
  assign boundary_hold = head_valid & (read_ptr_q == head_end_ptr) & (~take | next_same_end);
  assign read_go       = ~idle & credit_ok & group_free & ~boundary_hold;
  assign last_read     = read_go & (rows_left_q == 6'd1);
  assign short_end     = (last_read & block_short_q) | (commit & ~full_block_ready & (short_rows_q == 6'd0));

  // The candidates come from registers only, so read_go just selects. A
  // short block without rows moves to the next boundary one cycle after
  // its commit.
  logic [24:0] position_step;
  logic [24:0] step_boundary;
  logic [24:0] here_boundary;

  assign position_step = position_q + 25'd3;
  assign step_boundary = {position_step[24:7] + 18'd1, 7'd0};
  assign here_boundary = {position_q[24:7] + 18'd1, 7'd0};

  always_comb begin
    if (last_read && block_short_q) begin
      position_next = step_boundary;
    end else if (read_go) begin
      position_next = position_step;
    end else if (jump_q) begin
      position_next = here_boundary;
    end else begin
      position_next = position_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr_q    <= '0;
      read_row      <= '0;
      written_q     <= '0;
      rows_left_q   <= '0;
      block_short_q <= 1'b0;
      position_q    <= '0;
      last_short_q  <= 1'b0;
      jump_q        <= 1'b0;
      blk_valid     <= 1'b0;
      blk_addr      <= '0;
      blk_beats     <= '0;
    end else begin
      written_q  <= written_q + 11'(write_next);
      position_q <= position_next;
      jump_q     <= commit & ~full_block_ready & (short_rows_q == 6'd0);

      if (read_go) begin
        read_ptr_q <= read_ptr_q + 11'd1;
        read_row   <= read_ptr_q[9:0];
      end

      if (commit) begin
        rows_left_q   <= full_block_ready ? rows_needed : short_rows_q;
        block_short_q <= ~full_block_ready;
        last_short_q  <= ~full_block_ready;
        blk_valid     <= 1'b1;
        blk_addr      <= position_q[24:7];
        blk_beats     <= commit_beats;
      end else begin
        if (read_go) begin
          rows_left_q <= rows_left_q - 6'd1;
        end
        if (blk_ready) begin
          blk_valid <= 1'b0;
        end
      end
    end
  end

  assign write_addr = {position_q, 4'd0};

  // The next row read ends in the block after this one, whose first beat
  // then holds bytes that no block command covers. The scheduler's hold
  // check is registered a cycle before the READ, so it needs this one cycle
  // before WRITE_ADDR shows it.
  assign straddle_next  = ~idle & (position_q[6:1] == 6'h3f);
  assign straddle_block = here_boundary[24:7];

  // WRITE_ADDR can jump to the next 2 KB boundary after a short block
  assign jump_next = (~idle & (rows_left_q == 6'd1) & block_short_q) | jump_q;

  // ==========================================================================
  // Descriptors
  // ==========================================================================

  // The start address is fixed by the first row read after the previous
  // segment ends. Until then it follows the position, so a segment without
  // stored rows starts where the next row would go.
  logic [24:0] seg_start_q;
  logic        start_fixed_q;
  logic [21:0] seg_length;
  logic [28:0] seg_end_addr;
  logic [28:0] latest_end_addr;
  logic        desc_second_q;
  logic        desc_finish_q;
  logic [6:0]  desc_entry_q;
  logic [63:0] desc_word1_q;
  logic        seg_any_q;
  logic [10:0] last_end_ptr_q;
  logic        last_end_passed_q;
  logic [28:0] last_end_addr_q;

  assign take         = head_valid & (read_ptr_q == head_end_ptr) & ~desc_second_q;
  assign seg_length   = {head_rows, 5'd0} + {1'b0, head_rows, 4'd0};

  // the end address follows from word 0 while word 1 is written
  assign seg_end_addr    = desc_wr_data[28:0] + 29'(desc_wr_data[53:32]);
  assign latest_end_addr = desc_second_q ? seg_end_addr : last_end_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_start_q       <= '0;
      start_fixed_q     <= 1'b0;
      desc_second_q     <= 1'b0;
      desc_finish_q     <= 1'b0;
      desc_entry_q      <= '0;
      desc_wr_valid     <= 1'b0;
      desc_wr_addr      <= '0;
      desc_count        <= '0;
      seg_any_q         <= 1'b0;
      last_end_ptr_q    <= '0;
      last_end_passed_q <= 1'b0;
      last_end_addr_q   <= '0;
    end else begin
      // segment start
      if (read_go) begin
        start_fixed_q <= 1'b1;
        if (take || !start_fixed_q) begin
          seg_start_q <= position_q;
        end
      end else begin
        if (take) begin
          start_fixed_q <= 1'b0;
        end
        if (take || !start_fixed_q) begin
          seg_start_q <= position_next;
        end
      end

      // word 0 at the take, word 1 in the next cycle
      desc_second_q <= take;
      desc_finish_q <= desc_second_q;
      desc_wr_valid <= take | desc_second_q;
      if (take) begin
        desc_entry_q <= desc_count[6:0];
        desc_wr_addr <= {desc_count[6:0], 1'b0};
      end else if (desc_second_q) begin
        desc_wr_addr <= {desc_entry_q, 1'b1};
      end
      if (desc_second_q) begin
        desc_count <= desc_count + 16'd1;
      end

      // last segment taken, and whether a row beyond its end has been read
      if (take) begin
        seg_any_q         <= 1'b1;
        last_end_ptr_q    <= head_end_ptr;
        last_end_passed_q <= read_go;
      end else if (read_go) begin
        last_end_passed_q <= 1'b1;
      end
      if (desc_second_q) begin
        last_end_addr_q <= seg_end_addr;
      end
    end
  end

  // descriptor words
  always_ff @(posedge clk) begin
    if (take) begin
      desc_wr_data <= {10'd0, seg_length, 3'd0, seg_start_q, 4'd0};
      desc_word1_q <= {14'd0, head_truncated, head_overflow, head_time};
    end else if (desc_second_q) begin
      desc_wr_data <= desc_word1_q;
    end
  end

  assign event_desc_written = desc_finish_q;
  assign desc_done          = desc_finish_q;

  // ==========================================================================
  // Flush
  // ==========================================================================

  // A flush ends at the newest segment that has ended: the youngest queue
  // entry, or the last segment taken when the queue is empty. It is complete
  // when that segment has been taken, none of its units wait in the gearbox
  // outside a committed block, and COMMITTED has passed its last byte.
  // Whether the read pointer has passed the target's end is kept as a flag,
  // because a target taken long before the request may lie any number of
  // rows behind it.
  logic        flush_pending_q;
  logic [3:0]  takes_left_q;
  logic        flush_settled_q;
  logic        target_taken_q;
  logic [28:0] flush_end_addr_q;
  logic        activate;
  logic [3:0]  takes_left;
  logic        target_reached;
  logic        rows_settled;
  logic        committed_passed;
  logic        complete;

  assign activate         = (flush_pending_q | flush_start) & ~flush_active_q;
  assign takes_left       = activate ? boundary_count : takes_left_q;
  assign target_reached   = (takes_left == 4'd0) | (take & (takes_left == 4'd1));
  assign rows_settled     = (takes_left_q == 4'd0) & ~target_taken_q & idle
                          & (flush_passed_q | (block_fill == 7'd0));
  assign committed_passed = (committed_addr - flush_end_addr_q) < 29'h1000_0000;
  assign complete         = flush_active_q & (~flush_target_q | (flush_settled_q & committed_passed));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending_q  <= 1'b0;
      flush_active_q   <= 1'b0;
      flush_target_q   <= 1'b0;
      flush_passed_q   <= 1'b0;
      flush_end_ptr_q  <= '0;
      flush_end_addr_q <= '0;
      takes_left_q     <= '0;
      target_taken_q   <= 1'b0;
      flush_settled_q  <= 1'b0;
      flush_done       <= 1'b0;
      event_flush_done <= 1'b0;
    end else begin
      event_flush_done <= complete;

      if (flush_start && flush_active_q) begin
        flush_pending_q <= 1'b1;
      end else if (activate) begin
        flush_pending_q <= 1'b0;
      end

      if (flush_start) begin
        flush_done <= 1'b0;
      end else if (complete) begin
        flush_done <= 1'b1;
      end

      if (activate) begin
        flush_active_q  <= 1'b1;
        flush_settled_q <= 1'b0;
        flush_target_q  <= seg_any_q | (boundary_count != 4'd0);
        flush_end_ptr_q <= (boundary_count != 4'd0) ? tail_end_ptr : last_end_ptr_q;
        if (boundary_count == 4'd0) begin
          flush_end_addr_q <= latest_end_addr;
        end
      end else if (complete) begin
        flush_active_q <= 1'b0;
      end else if (rows_settled) begin
        flush_settled_q <= 1'b1;
      end

      // a read once the target has been taken passes its end
      if (activate) begin
        flush_passed_q <= ((boundary_count == 4'd0) & last_end_passed_q) | (read_go & target_reached);
      end else if (read_go && target_reached) begin
        flush_passed_q <= 1'b1;
      end

      // the end address of the target segment follows its take
      target_taken_q <= take & (takes_left == 4'd1);
      if (target_taken_q) begin
        flush_end_addr_q <= seg_end_addr;
      end
      if (take && takes_left != 4'd0) begin
        takes_left_q <= takes_left - 4'd1;
      end else begin
        takes_left_q <= takes_left;
      end
    end
  end

  assign flush_busy = flush_active_q | flush_pending_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // checks start one cycle after reset, clear of unknown start values
  // The scheduler may pause a started block only while the FIFO, with this
  // cycle's push, holds no beat beyond the two WRITEs not yet popped.
  logic       check_armed_q;
  logic       owed_q;
  logic       stage_fed;

  assign stage_fed = (4'(stage_count) + 4'(stage_push)) >= 4'd3;

  logic [7:0] popped_total_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_armed_q  <= 1'b0;
      owed_q         <= 1'b0;
      popped_total_q <= '0;
    end else begin
      check_armed_q  <= 1'b1;
      owed_q         <= pop_valid & (popped_in_block != 8'd0) & ~pop_take & stage_fed;
      popped_total_q <= popped_total;
    end
  end

  always_ff @(posedge clk) begin
    if (check_armed_q) begin
      assert (!(commit && block_fill > 7'd2))
        else $error("drain: block committed off its 2 KB phase");
      assert (!(read_go && available == 11'd0))
        else $error("drain: read of a row not yet written");
      assert (!owed_q || popped_total == popped_total_q + 8'd1)
        else $error("drain: a started block paused with beats staged");
    end
  end

endmodule
