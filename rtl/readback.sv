// ============================================================================
// readback.sv
// Host read requests, hold rule and read staging
// ============================================================================

module readback
  import rmc_pkg::*;
#(
  parameter int STAGE_DEPTH = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // host link
  input  logic                      host_req_valid,
  output logic                      host_req_ready,
  input  logic [BEAT_ADDR_BITS-1:0] host_req_addr,
  input  logic [7:0]                host_req_len,
  output logic                      host_rd_valid,
  input  logic                      host_rd_ready,
  output logic [BEAT_BITS-1:0]      host_rd_data,
  output logic                      host_rd_last,

  // uncommitted range
  input  logic [BEAT_ADDR_BITS-1:0] committed_beat,
  input  logic [BEAT_ADDR_BITS:0]   write_unit,

  // read entries to the command queue
  output logic                      rd_entry_valid,
  input  logic                      rd_entry_ready,
  output logic [BEAT_ADDR_BITS-1:0] rd_entry_addr,
  output logic [6:0]                rd_entry_beats,
  output logic                      rd_entry_last,

  // issued reads and staging space
  input  logic                      core_ready,
  input  logic                      rd_issue,
  input  logic                      rd_issue_last,
  output logic                      rd_slot_free,
  output logic                      rd_host_refused,

  // DFI read data
  input  logic [BEAT_BITS-1:0]      dfi_rddata,
  input  logic                      dfi_rddata_valid
);

  localparam int BLOCK_BITS = $clog2(BLOCK_BEATS);

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  logic                      req_valid_q;
  logic                      req_ready_q;
  logic [BEAT_ADDR_BITS-1:0] req_addr_q;
  logic [8:0]                req_left_q;

  logic                      req_accept;
  logic [6:0]                block_left;
  logic                      piece_fits;
  logic [6:0]                piece_beats;
  logic                      piece_take;

  assign host_req_ready = req_ready_q;
  assign req_accept     = host_req_valid & req_ready_q;

  // beats up to the next 2 KB boundary
  assign block_left  = 7'(BLOCK_BEATS) - {1'b0, req_addr_q[BLOCK_BITS-1:0]};
  assign piece_fits  = (req_left_q <= {2'b00, block_left});
  assign piece_beats = piece_fits ? req_left_q[6:0] : block_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      req_ready_q <= 1'b0;
      req_addr_q  <= '0;
      req_left_q  <= '0;
    end else begin
      if (req_accept) begin
        req_valid_q <= 1'b1;
        req_ready_q <= 1'b0;
        req_addr_q  <= host_req_addr;
        req_left_q  <= {1'b0, host_req_len} + 9'd1;
      end else if (piece_take) begin
        req_valid_q <= ~piece_fits;
        req_ready_q <= piece_fits;
        req_addr_q  <= {req_addr_q[BEAT_ADDR_BITS-1:BLOCK_BITS] + 1'b1, BLOCK_BITS'(0)};
        req_left_q  <= req_left_q - {2'b00, block_left};
      end else begin
        req_ready_q <= ~req_valid_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Hold stage
  // --------------------------------------------------------------------------

  // A piece of at most one 2 KB block waits here while its first beat lies
  // in [COMMITTED, WRITE_ADDR). When a later beat of the piece is the first
  // one in that range, the beats before it go on as a piece of their own.
  // The distances are registered, so the rule sees COMMITTED and WRITE_ADDR
  // as they were two cycles earlier, and each new piece waits one cycle.
  // The range is kept in 16-byte units, because a row can end halfway into
  // a beat, and that beat is held too.
  logic                      hold_valid_q;
  logic [BEAT_ADDR_BITS-1:0] hold_addr_q;
  logic [6:0]                hold_beats_q;
  logic                      hold_last_q;
  logic                      hold_fresh_q;

  logic [BEAT_ADDR_BITS-1:0] ahead_q;
  logic [BEAT_ADDR_BITS-1:0] behind_q;
  logic [BEAT_ADDR_BITS:0]   range_q;

  // distances on the 2^24 beat circle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_q  <= '0;
      behind_q <= '0;
      range_q  <= '0;
    end else begin
      ahead_q  <= hold_addr_q - committed_beat;
      behind_q <= committed_beat - hold_addr_q;
      range_q  <= write_unit - {committed_beat, 1'b0};
    end
  end

  // first beat held, or a later beat reaches COMMITTED inside the range
  logic       first_held;
  logic       tail_held;
  logic       decide;
  logic [6:0] release_beats;
  logic       release_last;

  assign first_held = ({ahead_q, 1'b0} < range_q);
  assign tail_held  = (range_q != '0)
                    & (behind_q != '0)
                    & (behind_q[BEAT_ADDR_BITS-1:7] == '0)
                    & (behind_q[6:0] < hold_beats_q);

  assign decide        = hold_valid_q & hold_fresh_q & ~first_held;
  assign release_beats = tail_held ? behind_q[6:0] : hold_beats_q;
  assign release_last  = hold_last_q & ~tail_held;

  // release register
  logic       out_valid_q;
  logic [6:0] out_beats_q;
  logic       out_last_q;
  logic       out_taken;
  logic       out_whole;

  assign rd_entry_valid = out_valid_q;
  assign rd_entry_addr  = hold_addr_q;
  assign rd_entry_beats = out_beats_q;
  assign rd_entry_last  = out_last_q;

  assign out_taken  = out_valid_q & rd_entry_ready;
  assign out_whole  = (out_beats_q == hold_beats_q);
  assign piece_take = req_valid_q & (~hold_valid_q | (out_taken & out_whole));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
      hold_addr_q  <= '0;
      hold_beats_q <= '0;
      hold_last_q  <= 1'b0;
      hold_fresh_q <= 1'b0;
      out_valid_q  <= 1'b0;
      out_beats_q  <= '0;
      out_last_q   <= 1'b0;
    end else begin
      if (piece_take) begin
        hold_valid_q <= 1'b1;
        hold_addr_q  <= req_addr_q;
        hold_beats_q <= piece_beats;
        hold_last_q  <= piece_fits;
        hold_fresh_q <= 1'b0;
      end else if (out_taken && out_whole) begin
        hold_valid_q <= 1'b0;
      end else if (out_taken) begin
        hold_addr_q  <= {hold_addr_q[BEAT_ADDR_BITS-1:BLOCK_BITS],
                         hold_addr_q[BLOCK_BITS-1:0] + out_beats_q[BLOCK_BITS-1:0]};
        hold_beats_q <= hold_beats_q - out_beats_q;
        hold_fresh_q <= 1'b0;
      end else begin
        hold_fresh_q <= 1'b1;
      end

      if (out_taken) begin
        out_valid_q <= 1'b0;
      end else if (!out_valid_q && decide) begin
        out_valid_q <= 1'b1;
        out_beats_q <= release_beats;
        out_last_q  <= release_last;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Last-beat flags of reads in flight
  // --------------------------------------------------------------------------

  logic                   return_accept;
  logic [STAGE_DEPTH-1:0] flag_q;
  logic [STAGE_DEPTH-1:0] flag_write_slot;
  logic [STAGE_DEPTH-1:0] flag_read_slot;
  logic                   return_last;

  // Read data are taken only once the scheduler has finished its post-reset
  // sequence, which covers the PHY's longest read latency after release.
  assign return_accept = dfi_rddata_valid & core_ready;
  assign return_last   = |(flag_q & flag_read_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_q          <= '0;
      flag_write_slot <= STAGE_DEPTH'(1);
      flag_read_slot  <= STAGE_DEPTH'(1);
    end else begin
      if (rd_issue) begin
        flag_q          <= (flag_q & ~flag_write_slot) | ({STAGE_DEPTH{rd_issue_last}} & flag_write_slot);
        flag_write_slot <= {flag_write_slot[STAGE_DEPTH-2:0], flag_write_slot[STAGE_DEPTH-1]};
      end

      if (return_accept) begin
        flag_read_slot <= {flag_read_slot[STAGE_DEPTH-2:0], flag_read_slot[STAGE_DEPTH-1]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read staging
  // --------------------------------------------------------------------------

  logic [BEAT_BITS:0]               stage_head;
  logic                             stage_empty;
  logic                             stage_pop;
  logic [$clog2(STAGE_DEPTH+1)-1:0] unused_stage_count;
  logic                             unused_stage_full;

  staging_fifo #(
    .WIDTH (BEAT_BITS + 1),
    .DEPTH (STAGE_DEPTH)
  ) u_read_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (return_accept),
    .push_data ({return_last, dfi_rddata}),
    .pop       (stage_pop),
    .pop_data  (stage_head),
    .count     (unused_stage_count),
    .full      (unused_stage_full),
    .empty     (stage_empty)
  );

  // --------------------------------------------------------------------------
  // Host beat output
  // --------------------------------------------------------------------------

  logic                 beat_valid_q;
  logic [BEAT_BITS-1:0] beat_data_q;
  logic                 beat_last_q;
  logic                 beat_clk;
  logic                 slot_free_q;
  logic                 refused_q;

  assign stage_pop = ~stage_empty & (~beat_valid_q | host_rd_ready);

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (stage_pop),
    .test_enable (test_mode),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data_q <= stage_head[BEAT_BITS-1:0];
  end

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_last_q <= 1'b0;
    end else begin
      beat_last_q <= stage_head[BEAT_BITS];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      slot_free_q  <= 1'b0;
      refused_q    <= 1'b0;
    end else begin
      beat_valid_q <= stage_pop | (beat_valid_q & ~host_rd_ready);
      slot_free_q  <= stage_pop;
      refused_q    <= beat_valid_q & ~host_rd_ready;
    end
  end

  assign host_rd_valid   = beat_valid_q;
  assign host_rd_data    = beat_data_q;
  assign host_rd_last    = beat_last_q;
  assign rd_slot_free    = slot_free_q;
  assign rd_host_refused = refused_q;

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
    if (check_armed_q && out_valid_q) begin
      assert (out_beats_q != '0 && out_beats_q <= hold_beats_q)
        else $error("readback: bad release length");
    end
  end

endmodule
