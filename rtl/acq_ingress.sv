// ============================================================================
// acq_ingress.sv
// Acquisition port, segment marking, time base and stop
// ============================================================================

module acq_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,
  input  logic         test_mode,

  // acquisition port
  input  logic         acq_valid,
  input  logic [383:0] acq_data,
  input  logic         acq_trigger,
  output logic         acq_stop,

  // configuration
  input  logic         cfg_enable,
  input  logic [15:0]  cfg_seg_rows,
  input  logic [9:0]   cfg_stop_level,

  // tier-one write
  output logic         write_announce,
  output logic [9:0]   write_announce_row,
  output logic [383:0] write_data,

  // drain progress
  input  logic         row_taken,
  input  logic         desc_done,

  // segment end, one entry per ended segment
  output logic         seg_end_valid,
  output logic [10:0]  seg_end_ptr,
  output logic [15:0]  seg_end_rows,
  output logic [47:0]  seg_end_time,
  output logic         seg_end_overflow,
  output logic         seg_end_truncated,

  // status and counters
  output logic         status_recording,
  output logic         status_stop,
  output logic [15:0]  dropped_rows,
  output logic [15:0]  dropped_triggers,
  output logic         event_row_dropped
);

  localparam int          PENDING_LIMIT = 8;
  localparam logic [10:0] TIER1_ROWS    = 11'd1024;

  // ==========================================================================
  // Reset release and stop
  // ==========================================================================

  // The pin term holds stop from the moment rst_core_n falls, before the
  // synchronized reset reaches the registers. Both registers fall at the
  // first edge after the ingress leaves reset.
  logic        forced_q;
  logic        stop_q;
  logic [10:0] used_q;
  logic [10:0] stop_threshold_q;
  logic [10:0] stop_threshold;

  // The drain starts a block only once tier one holds all of its rows, so
  // the threshold never falls below the 43 rows of a block. STOP_LEVEL
  // values above 981 therefore act as 981.
  localparam int BLOCK_ROWS = 43;

  assign stop_threshold = (cfg_stop_level > 10'(TIER1_ROWS - BLOCK_ROWS)) ? 11'(BLOCK_ROWS)
                                                                          : 11'(TIER1_ROWS) - 11'(cfg_stop_level);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forced_q         <= 1'b1;
      stop_q           <= 1'b1;
      stop_threshold_q <= TIER1_ROWS;
    end else begin
      forced_q         <= 1'b0;
      stop_q           <= (used_q >= stop_threshold_q);
      stop_threshold_q <= stop_threshold;
    end
  end

  assign acq_stop    = stop_q | ~rst_pin_n;
  assign status_stop = stop_q;

  // ==========================================================================
  // Port registers and time base
  // ==========================================================================

  logic         valid_q;
  logic         trigger_q;
  logic [47:0]  time_q;
  logic [383:0] data_q;
  logic         port_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q   <= 1'b0;
      trigger_q <= 1'b0;
    end else begin
      valid_q   <= acq_valid & ~forced_q;
      trigger_q <= acq_trigger;
    end
  end

  // The time base is 0 at the first edge that can accept a word. It counts
  // in three 16-bit sections with registered carries, which keeps the
  // incrementer short.
  logic [15:0] time_low_q;
  logic [15:0] time_mid_q;
  logic [15:0] time_high_q;
  logic        carry_mid_q;
  logic        carry_high_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_low_q   <= '1;
      time_mid_q   <= '1;
      time_high_q  <= '1;
      carry_mid_q  <= 1'b1;
      carry_high_q <= 1'b1;
    end else if (!forced_q) begin
      time_low_q   <= time_low_q + 16'd1;
      carry_mid_q  <= (time_low_q == 16'hFFFE);
      carry_high_q <= (time_low_q == 16'hFFFE) & (time_mid_q == 16'hFFFF);
      if (carry_mid_q) begin
        time_mid_q <= time_mid_q + 16'd1;
      end
      if (carry_high_q) begin
        time_high_q <= time_high_q + 16'd1;
      end
    end
  end

  assign time_q = {time_high_q, time_mid_q, time_low_q};

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (acq_valid),
    .test_enable (test_mode),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    data_q <= acq_data;
  end

  // ==========================================================================
  // Segment marking
  // ==========================================================================

  logic        enable_q;
  logic [15:0] seg_length_q;
  logic        length_one_q;
  logic        in_seg_q;
  logic [15:0] seg_left_q;
  logic [15:0] seg_stored_q;
  logic        seg_overflow_q;
  logic [47:0] seg_time_q;
  logic [3:0]  pending_q;
  logic [10:0] write_ptr_q;
  logic        row_taken_q;
  logic        desc_done_q;

  logic trigger_word;
  logic armed;
  logic pending_full;
  logic start;
  logic trigger_lost;
  logic member;
  logic tier1_full;
  logic store;
  logic drop;
  logic last_row;
  logic end_normal;
  logic end_truncated;

  assign trigger_word  = valid_q & trigger_q;
  assign armed         = enable_q & ~in_seg_q;
  assign pending_full  = (pending_q == 4'(PENDING_LIMIT));
  assign start         = trigger_word & armed & ~pending_full;
  assign trigger_lost  = trigger_word & armed & pending_full;
  assign member        = (valid_q & in_seg_q & enable_q) | start;
  assign tier1_full    = used_q[10];
  assign store         = member & ~tier1_full;
  assign drop          = member & tier1_full;
  assign last_row      = start ? length_one_q : (seg_left_q == 16'd1);
  assign end_normal    = member & last_row;
  assign end_truncated = in_seg_q & ~enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q       <= 1'b0;
      seg_length_q   <= 16'd1;
      length_one_q   <= 1'b1;
      in_seg_q       <= 1'b0;
      seg_left_q     <= '0;
      seg_stored_q   <= '0;
      seg_overflow_q <= 1'b0;
      pending_q      <= '0;
      write_ptr_q    <= '0;
      used_q         <= '0;
      row_taken_q    <= 1'b0;
      desc_done_q    <= 1'b0;
    end else begin
      enable_q     <= cfg_enable;
      seg_length_q <= (cfg_seg_rows == 16'd0) ? 16'd1 : cfg_seg_rows;
      length_one_q <= (cfg_seg_rows <= 16'd1);
      row_taken_q  <= row_taken;
      desc_done_q  <= desc_done;

      // open segment
      if (start) begin
        in_seg_q       <= ~length_one_q;
        seg_left_q     <= seg_length_q - 16'd1;
        seg_stored_q   <= 16'(store);
        seg_overflow_q <= drop;
      end else if (member) begin
        in_seg_q       <= ~last_row;
        seg_left_q     <= seg_left_q - 16'd1;
        seg_stored_q   <= seg_stored_q + 16'(store);
        seg_overflow_q <= seg_overflow_q | drop;
      end else if (end_truncated) begin
        in_seg_q <= 1'b0;
      end

      // descriptors not yet written, the open segment included
      pending_q <= pending_q + 4'(start) - 4'(desc_done_q);

      // rows written and not yet taken by the drain
      write_ptr_q <= write_ptr_q + 11'(store);
      used_q      <= used_q + 11'(store) - 11'(row_taken_q);
    end
  end

  // trigger time of the open segment
  always_ff @(posedge clk) begin
    if (start) begin
      seg_time_q <= time_q;
    end
  end

  assign status_recording = in_seg_q;

  // ==========================================================================
  // Segment end
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_end_valid <= 1'b0;
    end else begin
      seg_end_valid <= end_normal | end_truncated;
    end
  end

  always_ff @(posedge clk) begin
    if (end_normal || end_truncated) begin
      seg_end_ptr       <= write_ptr_q + 11'(store);
      seg_end_rows      <= (start ? 16'd0 : seg_stored_q) + 16'(store);
      seg_end_time      <= start ? time_q : seg_time_q;
      seg_end_overflow  <= (~start & seg_overflow_q) | drop;
      seg_end_truncated <= end_truncated;
    end
  end

  // ==========================================================================
  // Write path
  // ==========================================================================

  // Two stages follow the port register, so the announcement reaches the
  // drain's read decision before the macro edge of the write.
  assign write_announce     = store;
  assign write_announce_row = write_ptr_q[9:0];

  logic         store_s2_q;
  logic [383:0] data_s2_q;
  logic         stage2_clk;
  logic         stage3_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_s2_q <= 1'b0;
    end else begin
      store_s2_q <= store;
    end
  end

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (store),
    .test_enable (test_mode),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    data_s2_q <= data_q;
  end

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (store_s2_q),
    .test_enable (test_mode),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    write_data <= data_s2_q;
  end

  // ==========================================================================
  // Dropped rows and triggers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_rows      <= '0;
      dropped_triggers  <= '0;
      event_row_dropped <= 1'b0;
    end else begin
      event_row_dropped <= drop;
      if (drop && dropped_rows != 16'hFFFF) begin
        dropped_rows <= dropped_rows + 16'd1;
      end
      if (trigger_lost && dropped_triggers != 16'hFFFF) begin
        dropped_triggers <= dropped_triggers + 16'd1;
      end
    end
  end

endmodule
