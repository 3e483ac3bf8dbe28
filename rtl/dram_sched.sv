// ============================================================================
// dram_sched.sv
// DDR3 command scheduler with DFI command and data timing
// ============================================================================

module dram_sched
  import rmc_pkg::*;
#(
  parameter int STAGE_DEPTH = 6,
  parameter int COUNT_BITS  = $clog2(STAGE_DEPTH + 1)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      cmd_rst_n,
  input  logic                      test_mode,

  // configuration
  input  logic [31:0]               cfg_timing0,
  input  logic [31:0]               cfg_timing1,

  // block commands from the drain
  input  logic                      blk_valid,
  output logic                      blk_ready,
  input  logic [17:0]               blk_addr,
  input  logic [6:0]                blk_beats,

  // write staging
  input  logic [288:0]              wr_stage_data,
  input  logic [COUNT_BITS-1:0]     wr_stage_count,
  input  logic                      wr_stage_push,
  output logic                      wr_stage_pop,

  // read entries from readback
  input  logic                      rd_entry_valid,
  output logic                      rd_entry_ready,
  input  logic [BEAT_ADDR_BITS-1:0] rd_entry_addr,
  input  logic [6:0]                rd_entry_beats,
  input  logic                      rd_entry_last,
  output logic                      rd_issue,
  output logic                      rd_issue_last,
  input  logic                      rd_slot_free,
  input  logic                      rd_host_refused,

  // status
  output logic [DRAM_ADDR_BITS-1:0] committed_addr,
  input  logic [BEAT_ADDR_BITS:0]   write_unit,
  input  logic                      straddle_next,
  input  logic [17:0]               straddle_block,
  input  logic                      jump_next,
  output logic                      core_ready,

  // DFI
  input  logic                      dfi_init_complete,
  output logic [3:0]                dfi_cs_n,
  output logic [3:0]                dfi_ras_n,
  output logic [3:0]                dfi_cas_n,
  output logic [3:0]                dfi_we_n,
  output logic [11:0]               dfi_bank,
  output logic [55:0]               dfi_address,
  output logic                      dfi_wrdata_en,
  output logic [BEAT_BITS-1:0]      dfi_wrdata,
  output logic [31:0]               dfi_wrdata_mask,
  output logic                      dfi_rddata_en
);

  localparam int SLOTS = QUEUE_DEPTH;

  // --------------------------------------------------------------------------
  // Timing fields
  // --------------------------------------------------------------------------

  // A counter loaded with field - 1 at a command reaches zero in the cycle
  // in which the next command may go. Fields of 0 act as 1.
  function automatic logic [3:0] less_one(input logic [3:0] value);
    return (value == 4'd0) ? 4'd0 : value - 4'd1;
  endfunction

  logic [3:0]  rcd_load;
  logic [3:0]  rp_load;
  logic [3:0]  ras_load;
  logic [3:0]  rc_load;
  logic [3:0]  rrd_load;
  logic [3:0]  faw_load;
  logic [3:0]  wr_load;
  logic [3:0]  wtr_load;
  logic [3:0]  rtp_load;
  logic [3:0]  rtw_load;
  logic [7:0]  rfc_load;
  logic [11:0] refi_load;
  logic [3:0]  unused_timing1;

  assign rcd_load       = less_one(cfg_timing0[3:0]);
  assign rp_load        = less_one(cfg_timing0[7:4]);
  assign ras_load       = less_one(cfg_timing0[11:8]);
  assign rc_load        = less_one(cfg_timing0[15:12]);
  assign rrd_load       = less_one(cfg_timing0[19:16]);
  assign faw_load       = less_one(cfg_timing0[23:20]);
  assign wr_load        = less_one(cfg_timing0[27:24]);
  assign wtr_load       = less_one(cfg_timing0[31:28]);
  assign rtp_load       = less_one(cfg_timing1[3:0]);
  assign rtw_load       = less_one(cfg_timing1[7:4]);
  assign rfc_load       = (cfg_timing1[15:8] == '0) ? 8'd0 : cfg_timing1[15:8] - 8'd1;
  assign refi_load      = (cfg_timing1[27:16] == '0) ? 12'd0 : cfg_timing1[27:16] - 12'd1;
  assign unused_timing1 = cfg_timing1[31:28];

  // --------------------------------------------------------------------------
  // Post-reset and refresh sequencer
  // --------------------------------------------------------------------------

  // one-hot state: INIT, PRECHARGE, REFRESH, RUN
  logic       init_q;
  logic       precharge_q;
  logic       refresh_q;
  logic       run_q;
  logic       init_seen_q;
  logic       first_pass_q;
  logic [2:0] ref_count_q;
  logic [4:0] settle_q;
  logic       ready_q;

  logic       queue_run;
  logic       refresh_due;
  logic       prea_issue;
  logic       ref_issue;
  logic       prea_allowed;
  logic       ref_allowed;
  logic       ref_done;
  logic       any_open;
  logic       all_pre_now;
  logic       all_rp_done;
  logic       rfc_done;
  logic       block_active;
  logic       row_command_q;
  logic       col_command_q;

  assign queue_run = run_q & ~refresh_due;

  // PREA and REF wait for the masked cycle after any command, so the bank
  // counters they read already hold that command.
  assign prea_allowed = precharge_q & ~block_active & all_pre_now & rfc_done
                      & ~row_command_q & ~col_command_q;
  assign prea_issue   = prea_allowed & (any_open | first_pass_q);
  assign ref_allowed  = refresh_q & all_rp_done & rfc_done & ~any_open & ~row_command_q;
  assign ref_issue    = ref_allowed;

  // After a reset eight REFs tRFC apart make up the refreshes missed in it
  assign ref_done = ref_allowed & ~(first_pass_q & (ref_count_q != 3'd7));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_q       <= 1'b1;
      precharge_q  <= 1'b0;
      refresh_q    <= 1'b0;
      run_q        <= 1'b0;
      init_seen_q  <= 1'b0;
      first_pass_q <= 1'b1;
      ref_count_q  <= '0;
      settle_q     <= '0;
      ready_q      <= 1'b0;
    end else begin
      init_seen_q <= dfi_init_complete;

      // read data of commands from before the reset are ignored for 16 cycles
      if (settle_q != 5'(DFI_RD_MAX_LAT)) begin
        settle_q <= settle_q + 5'd1;
      end

      if (init_q && init_seen_q) begin
        init_q      <= 1'b0;
        precharge_q <= 1'b1;
      end

      if (prea_allowed) begin
        precharge_q <= 1'b0;
        refresh_q   <= 1'b1;
      end

      if (ref_allowed) begin
        ref_count_q <= ref_count_q + 3'd1;
      end

      if (ref_done) begin
        refresh_q    <= 1'b0;
        run_q        <= 1'b1;
        first_pass_q <= 1'b0;
      end

      if (run_q && refresh_due) begin
        run_q       <= 1'b0;
        precharge_q <= 1'b1;
      end

      if (run_q && settle_q == 5'(DFI_RD_MAX_LAT)) begin
        ready_q <= 1'b1;
      end
    end
  end

  assign core_ready = ready_q;

  // --------------------------------------------------------------------------
  // Queue allocation
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0]          slot_valid;
  logic [SLOTS-1:0]          free_slot;
  logic [SLOTS-1:0]          first_free;
  logic                      two_free;
  logic                      blk_take;
  logic                      rd_take;
  logic [SLOTS-1:0]          alloc_slot;
  logic [BEAT_ADDR_BITS-1:0] alloc_addr;
  logic [6:0]                alloc_beats;

  assign free_slot = ~slot_valid;

  always_comb begin
    logic seen;
    int   free_count;
    seen       = 1'b0;
    free_count = 0;
    for (int i = 0; i < SLOTS; i++) begin
      first_free[i] = free_slot[i] & ~seen;
      seen          = seen | free_slot[i];
      free_count    = free_count + int'(free_slot[i]);
    end
    two_free = (free_count >= 2);
  end

  // One slot is always left free for block writes, so reads never fill the
  // queue. A block command takes the cycle if both are offered.
  assign blk_ready      = ready_q & |free_slot;
  assign rd_entry_ready = ready_q & two_free & ~blk_valid;
  assign blk_take       = blk_valid & blk_ready;
  assign rd_take        = rd_entry_valid & rd_entry_ready;
  assign alloc_slot     = (blk_take | rd_take) ? first_free : '0;
  assign alloc_addr     = blk_take ? {blk_addr, 6'd0} : rd_entry_addr;
  assign alloc_beats    = blk_take ? blk_beats : rd_entry_beats;

  // --------------------------------------------------------------------------
  // Queue, banks and rank
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0]                    slot_write;
  logic [SLOTS-1:0]                    slot_started;
  logic [SLOTS-1:0]                    slot_last;
  logic [SLOTS-1:0]                    slot_req_last;
  logic [SLOTS-1:0][BANK_BITS-1:0]     slot_bank;
  logic [SLOTS-1:0][BANKS-1:0]         slot_bank_select;
  logic [SLOTS-1:0][ROW_ADDR_BITS-1:0] slot_row;
  logic [SLOTS-1:0][6:0]               slot_column;
  logic [SLOTS-1:0][COUNT_BITS-1:0]    slot_need;
  logic [SLOTS-1:0]                    flag_hit;
  logic [SLOTS-1:0]                    flag_act;
  logic [SLOTS-1:0]                    flag_pre;
  logic [SLOTS-1:0]                    row_masked;
  logic [SLOTS-1:0]                    col_touched;
  logic [SLOTS-1:0][SLOTS-1:0]         earlier;
  logic [SLOTS-1:0]                    bank_owner;
  logic [SLOTS-1:0]                    first_write;
  logic [SLOTS-1:0]                    first_read;
  logic [SLOTS-1:0]                    pre_blocked;

  logic [SLOTS-1:0]                    row_pick;
  logic [SLOTS-1:0]                    col_pick;

  logic [BANKS-1:0]                    bank_open;
  logic [BANKS-1:0][ROW_ADDR_BITS-1:0] bank_row;
  logic [BANKS-1:0]                    bank_act_next_ok;
  logic [BANKS-1:0]                    bank_col_next_ok;
  logic [BANKS-1:0]                    bank_pre_next_ok;
  logic [BANKS-1:0]                    bank_pre_now_ok;
  logic [BANKS-1:0]                    bank_rp_done;

  logic [STAGE_DEPTH-1:0]              credit_q;
  logic                                host_wait_q;

  sched_queue #(
    .STAGE_DEPTH (STAGE_DEPTH),
    .NEED_BITS   (COUNT_BITS)
  ) u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .alloc_slot       (alloc_slot),
    .alloc_write      (blk_take),
    .alloc_addr       (alloc_addr),
    .alloc_beats      (alloc_beats),
    .alloc_req_last   (rd_entry_last),
    .bank_row         (bank_row),
    .bank_act_next_ok (bank_act_next_ok),
    .bank_col_next_ok (bank_col_next_ok),
    .bank_pre_next_ok (bank_pre_next_ok),
    .row_pick         (row_pick),
    .rank_row_pick    (prea_issue | ref_issue),
    .col_pick         (col_pick),
    .read_credit      (credit_q[0]),
    .read_host_wait   (host_wait_q),
    .slot_valid       (slot_valid),
    .slot_write       (slot_write),
    .slot_started     (slot_started),
    .slot_last        (slot_last),
    .slot_req_last    (slot_req_last),
    .slot_bank        (slot_bank),
    .slot_bank_select (slot_bank_select),
    .slot_row         (slot_row),
    .slot_column      (slot_column),
    .slot_need        (slot_need),
    .flag_hit         (flag_hit),
    .flag_act         (flag_act),
    .flag_pre         (flag_pre),
    .row_masked       (row_masked),
    .col_touched      (col_touched),
    .earlier          (earlier),
    .bank_owner       (bank_owner),
    .first_write      (first_write),
    .first_read       (first_read),
    .pre_blocked      (pre_blocked)
  );

  // commands of this cycle per bank
  logic                     col_write;
  logic                     col_read;
  logic                     row_act;
  logic                     row_slot;
  logic [BANKS-1:0]         bank_act;
  logic [BANKS-1:0]         bank_pre;
  logic [BANKS-1:0]         bank_write;
  logic [BANKS-1:0]         bank_read;
  logic [ROW_ADDR_BITS-1:0] act_row;

  assign block_active = |(slot_valid & slot_write & slot_started);
  assign row_slot     = |row_pick;
  assign row_act      = |(row_pick & flag_act);
  assign col_write    = |(col_pick & slot_write);
  assign col_read     = |(col_pick & ~slot_write);

  always_comb begin
    act_row = '0;
    for (int i = 0; i < SLOTS; i++) begin
      act_row = act_row | ({ROW_ADDR_BITS{row_pick[i]}} & slot_row[i]);
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_act[b]   = 1'b0;
      bank_pre[b]   = prea_issue;
      bank_write[b] = 1'b0;
      bank_read[b]  = 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        logic [BANKS-1:0] select;
        select        = slot_bank_select[i];
        bank_act[b]   = bank_act[b]   | (row_pick[i] & flag_act[i] & select[b]);
        bank_pre[b]   = bank_pre[b]   | (row_pick[i] & ~flag_act[i] & select[b]);
        bank_write[b] = bank_write[b] | (col_pick[i] & slot_write[i] & select[b]);
        bank_read[b]  = bank_read[b]  | (col_pick[i] & ~slot_write[i] & select[b]);
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sched_bank u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .load_all    (init_q),
      .act         (bank_act[b]),
      .pre         (bank_pre[b]),
      .write       (bank_write[b]),
      .read        (bank_read[b]),
      .act_row     (act_row),
      .rcd_load    (rcd_load),
      .ras_load    (ras_load),
      .rc_load     (rc_load),
      .rp_load     (rp_load),
      .wr_load     (wr_load),
      .rtp_load    (rtp_load),
      .open        (bank_open[b]),
      .open_row    (bank_row[b]),
      .act_next_ok (bank_act_next_ok[b]),
      .col_next_ok (bank_col_next_ok[b]),
      .pre_next_ok (bank_pre_next_ok[b]),
      .pre_now_ok  (bank_pre_now_ok[b]),
      .rp_done     (bank_rp_done[b])
    );
  end

  assign any_open    = |bank_open;
  assign all_pre_now = &bank_pre_now_ok;
  assign all_rp_done = &bank_rp_done;

  logic rank_act_ok;
  logic rank_read_ok;
  logic rank_write_ok;

  sched_rank u_rank (
    .clk             (clk),
    .rst_n           (rst_n),
    .load_all        (init_q),
    .act             (row_act),
    .write           (col_write),
    .read            (col_read),
    .refresh         (ref_issue),
    .refresh_restart (ref_issue & first_pass_q),
    .rrd_load        (rrd_load),
    .faw_load        (faw_load),
    .wtr_load        (wtr_load),
    .rtw_load        (rtw_load),
    .rfc_load        (rfc_load),
    .refi_load       (refi_load),
    .act_ok          (rank_act_ok),
    .read_ok         (rank_read_ok),
    .write_ok        (rank_write_ok),
    .rfc_done        (rfc_done),
    .refresh_due     (refresh_due)
  );

  // --------------------------------------------------------------------------
  // Pick
  // --------------------------------------------------------------------------

  logic write_q1;
  logic write_q2;
  logic read_clear;
  logic stage_beat;
  logic stage_settled;

  // WRITEs picked in the last two cycles are not yet popped from the
  // staging. A beat pushed in this cycle is in the FIFO before the pop of a
  // WRITE picked now, so it counts too.
  logic [COUNT_BITS:0] stage_have;

  assign stage_have = (COUNT_BITS+1)'(wr_stage_count) + (COUNT_BITS+1)'(wr_stage_push);

  always_comb begin
    case ({write_q1, write_q2})
      2'b00:   stage_beat = (stage_have >= (COUNT_BITS+1)'(1));
      2'b11:   stage_beat = (stage_have >= (COUNT_BITS+1)'(3));
      default: stage_beat = (stage_have >= (COUNT_BITS+1)'(2));
    endcase
  end

  assign stage_settled = ~write_q1 & ~write_q2;

  sched_pick #(
    .NEED_BITS (COUNT_BITS)
  ) u_pick (
    .slot_valid    (slot_valid),
    .slot_write    (slot_write),
    .slot_started  (slot_started),
    .slot_need     (slot_need),
    .flag_hit      (flag_hit),
    .flag_act      (flag_act),
    .flag_pre      (flag_pre),
    .row_masked    (row_masked),
    .col_touched   (col_touched),
    .earlier       (earlier),
    .bank_owner    (bank_owner),
    .first_write   (first_write),
    .first_read    (first_read),
    .pre_blocked   (pre_blocked),
    .queue_run     (queue_run),
    .rank_act_ok   (rank_act_ok),
    .rank_read_ok  (rank_read_ok),
    .rank_write_ok (rank_write_ok),
    .rank_pre_ok   (rfc_done),
    .stage_count   (wr_stage_count),
    .stage_beat    (stage_beat),
    .stage_settled (stage_settled),
    .read_credit   (credit_q[0]),
    .read_clear    (read_clear),
    .row_pick      (row_pick),
    .col_pick      (col_pick)
  );

  // --------------------------------------------------------------------------
  // Read credit
  // --------------------------------------------------------------------------

  // One bit per free read staging entry, lowest first. A READ takes one at
  // its pick and readback returns it when the beat leaves the FIFO.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= '1;
    end else if (col_read && !rd_slot_free) begin
      credit_q <= {1'b0, credit_q[STAGE_DEPTH-1:1]};
    end else if (rd_slot_free && !col_read) begin
      credit_q <= {credit_q[STAGE_DEPTH-2:0], 1'b1};
    end
  end

  // --------------------------------------------------------------------------
  // Host wait
  // --------------------------------------------------------------------------

  // Reads wait for the host from a cycle in which no entry is free and the
  // host left a beat untaken, until every entry is free again. The oldest
  // read then gives up its bank. Clearing only with every entry free leaves
  // the bank to a block for its PRE, ACT and WRITEs. A host that takes a beat
  // now and then would otherwise hand the bank back before the block's ACT.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait_q <= 1'b0;
    end else if (credit_q[STAGE_DEPTH-1]) begin
      host_wait_q <= 1'b0;
    end else if (!credit_q[0] && rd_host_refused) begin
      host_wait_q <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Committed address
  // --------------------------------------------------------------------------

  logic [17:0] committed_block_q;
  logic [17:0] committed_next_block_q;
  logic [5:0]  committed_beat_q;
  logic        pick_last;
  logic        pick_req_last;
  logic        write_last_q1;

  assign pick_last     = |(col_pick & slot_last);
  assign pick_req_last = |(col_pick & slot_last & slot_req_last);

  // COMMITTED follows the WRITE on the pins, one cycle after its pick, so it
  // is updated from registers only. The block number plus one is registered
  // a cycle late, which is safe because blocks are at least two beats long.
  // A short block's last WRITE moves to the next 2 KB boundary.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_block_q      <= '0;
      committed_next_block_q <= 18'd1;
      committed_beat_q       <= '0;
    end else begin
      committed_next_block_q <= committed_block_q + 18'd1;
      if (write_q1) begin
        if (write_last_q1) begin
          committed_block_q <= committed_next_block_q;
          committed_beat_q  <= '0;
        end else begin
          committed_beat_q <= committed_beat_q + 6'd1;
        end
      end
    end
  end

  logic [DRAM_ADDR_BITS-1:0] committed_q;

  assign committed_q = {committed_block_q, committed_beat_q, 5'd0};
  assign committed_addr = committed_q;

  // --------------------------------------------------------------------------
  // Hold rule at the READ
  // --------------------------------------------------------------------------

  // A read that passed the hold rule in readback can still be overtaken by
  // WRITE_ADDR while it waits in the queue, so the rule is checked again
  // for the beat of every READ, against the queued and offered blocks and
  // against [COMMITTED, WRITE_ADDR) itself.
  logic [SLOTS-1:0][BEAT_ADDR_BITS-1:0] slot_beat;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_beat[i] = {slot_row[i], slot_bank[i], slot_column[i]};
    end
  end

  sched_hold u_hold (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_valid     (slot_valid),
    .slot_write     (slot_write),
    .earlier        (earlier),
    .slot_beat      (slot_beat),
    .blk_valid      (blk_valid),
    .blk_addr       (blk_addr),
    .committed_beat (committed_q[DRAM_ADDR_BITS-1:5]),
    .write_unit     (write_unit),
    .straddle_next  (straddle_next),
    .straddle_block (straddle_block),
    .jump_next      (jump_next),
    .read_pick      (col_read),
    .pick_last      (pick_last),
    .head_clear     (read_clear)
  );

  // --------------------------------------------------------------------------
  // DFI command registers
  // --------------------------------------------------------------------------

  logic                     row_cs_n_q;
  logic                     row_cas_n_q;
  logic                     row_we_n_q;
  logic [BANK_BITS-1:0]     row_bank_q;
  logic [ROW_ADDR_BITS-1:0] row_address_q;
  logic                     col_cs_n_q;
  logic                     col_ras_n_q;
  logic                     col_we_n_q;
  logic [BANK_BITS-1:0]     col_bank_q;
  logic [6:0]               col_column_q;

  logic [BANK_BITS-1:0]     row_bank;
  logic [BANK_BITS-1:0]     col_bank;
  logic [6:0]               col_column;

  always_comb begin
    row_bank   = '0;
    col_bank   = '0;
    col_column = '0;
    for (int i = 0; i < SLOTS; i++) begin
      row_bank   = row_bank   | ({BANK_BITS{row_pick[i]}} & slot_bank[i]);
      col_bank   = col_bank   | ({BANK_BITS{col_pick[i]}} & slot_bank[i]);
      col_column = col_column | ({7{col_pick[i]}} & slot_column[i]);
    end
  end

  // {ras_n, cas_n, we_n}: ACT 011, PRE and PREA 010, REF 001, READ 101,
  // WRITE 100. Fields of a NOP phase are 0.
  //
  // The command registers take the early core reset, which asserts two
  // edges before the rest of the core. A command picked in that time never
  // reaches the pins, and every command that did has its data phase before
  // the core reset stops the data pipeline.
  always_ff @(posedge clk or negedge cmd_rst_n) begin
    if (!cmd_rst_n) begin
      row_cs_n_q    <= 1'b1;
      row_cas_n_q   <= 1'b0;
      row_we_n_q    <= 1'b0;
      row_bank_q    <= '0;
      row_address_q <= '0;
      col_cs_n_q    <= 1'b1;
      col_ras_n_q   <= 1'b0;
      col_we_n_q    <= 1'b0;
      col_bank_q    <= '0;
      col_column_q  <= '0;
    end else begin
      row_cs_n_q    <= ~(row_slot | prea_issue | ref_issue);
      row_cas_n_q   <= row_slot | prea_issue;
      row_we_n_q    <= row_act | ref_issue;
      row_bank_q    <= row_bank;
      row_address_q <= row_act    ? act_row
                     : prea_issue ? ROW_ADDR_BITS'(1 << 10)
                     : '0;
      col_cs_n_q    <= ~(col_write | col_read);
      col_ras_n_q   <= col_write | col_read;
      col_we_n_q    <= col_read;
      col_bank_q    <= col_bank;
      col_column_q  <= col_column;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_command_q <= 1'b0;
      col_command_q <= 1'b0;
    end else begin
      row_command_q <= row_slot | prea_issue | ref_issue;
      col_command_q <= col_write | col_read;
    end
  end

  assign dfi_cs_n    = {1'b1, col_cs_n_q, 1'b1, row_cs_n_q};
  assign dfi_ras_n   = {1'b0, col_ras_n_q, 1'b0, 1'b0};
  assign dfi_cas_n   = {1'b0, 1'b0, 1'b0, row_cas_n_q};
  assign dfi_we_n    = {1'b0, col_we_n_q, 1'b0, row_we_n_q};
  assign dfi_bank    = {3'd0, col_bank_q, 3'd0, row_bank_q};
  assign dfi_address = {14'd0, 4'd0, col_column_q, 3'd0, 14'd0, row_address_q};

  // --------------------------------------------------------------------------
  // DFI data timing
  // --------------------------------------------------------------------------

  // A command picked in cycle p is on the pins in p + 1. Its write data and
  // rddata_en follow two cycles later, in p + 3. The data phase starts from
  // the command registers, so a command held off the pins by the early core
  // reset gets none.
  logic                 write_last_q2;
  logic                 read_q1;
  logic                 read_q2;
  logic                 read_last_q1;
  logic                 wrdata_en_q;
  logic                 rddata_en_q;
  logic [BEAT_BITS-1:0] wrdata_q;
  logic [31:0]          wrmask_q;
  logic                 wrdata_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q1      <= 1'b0;
      write_q2      <= 1'b0;
      write_last_q1 <= 1'b0;
      write_last_q2 <= 1'b0;
      read_q1       <= 1'b0;
      read_q2       <= 1'b0;
      read_last_q1  <= 1'b0;
      wrdata_en_q   <= 1'b0;
      rddata_en_q   <= 1'b0;
    end else begin
      write_q1      <= col_write;
      write_q2      <= ~col_cs_n_q & ~col_we_n_q;
      write_last_q1 <= col_write & pick_last;
      write_last_q2 <= write_last_q1;
      read_q1       <= col_read;
      read_q2       <= ~col_cs_n_q & col_we_n_q;
      read_last_q1  <= col_read & pick_req_last;
      wrdata_en_q   <= write_q2;
      rddata_en_q   <= read_q2;
    end
  end

  clock_gate u_wrdata_gate (
    .clk         (clk),
    .enable      (write_q2),
    .test_enable (test_mode),
    .gated_clk   (wrdata_clk)
  );

  always_ff @(posedge wrdata_clk) begin
    wrdata_q <= wr_stage_data[BEAT_BITS-1:0];
    wrmask_q <= wr_stage_data[BEAT_BITS+31:BEAT_BITS];
  end

  assign wr_stage_pop    = write_q2;
  assign dfi_wrdata_en   = wrdata_en_q;
  assign dfi_wrdata      = wrdata_q;
  assign dfi_wrdata_mask = wrmask_q;
  assign dfi_rddata_en   = rddata_en_q;
  assign rd_issue        = read_q1;
  assign rd_issue_last   = read_last_q1;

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

  logic [BEAT_ADDR_BITS-1:0] pick_beat;
  logic [BANKS-1:0]          active_bank;

  always_comb begin
    pick_beat   = '0;
    active_bank = '0;
    for (int i = 0; i < SLOTS; i++) begin
      pick_beat   = pick_beat | ({BEAT_ADDR_BITS{col_pick[i]}} & slot_beat[i]);
      active_bank = active_bank | ({BANKS{slot_valid[i] & slot_write[i] & slot_started[i]}} & slot_bank_select[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (check_armed_q) begin
      assert (!(col_write && !write_q1 && pick_beat != committed_q[DRAM_ADDR_BITS-1:5]))
        else $error("dram_sched: WRITE address differs from COMMITTED");
      assert (!(write_q2 && wr_stage_data[288] != write_last_q2))
        else $error("dram_sched: block length differs from the staged beats");
      assert (!(|(bank_pre & active_bank)))
        else $error("dram_sched: PRE to the bank of a block in progress");
    end
  end

endmodule
