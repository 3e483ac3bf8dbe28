// ============================================================================
// sched_queue.sv
// Command queue slots, age order and registered bank flags
// ============================================================================

module sched_queue
  import rmc_pkg::*;
#(
  parameter int STAGE_DEPTH = 6,
  parameter int NEED_BITS   = $clog2(STAGE_DEPTH + 1)
) (
  input  logic                                          clk,
  input  logic                                          rst_n,

  // allocation
  input  logic [QUEUE_DEPTH-1:0]                        alloc_slot,
  input  logic                                          alloc_write,
  input  logic [BEAT_ADDR_BITS-1:0]                     alloc_addr,
  input  logic [6:0]                                    alloc_beats,
  input  logic                                          alloc_req_last,

  // bank view
  input  logic [BANKS-1:0][ROW_ADDR_BITS-1:0]           bank_row,
  input  logic [BANKS-1:0]                              bank_act_next_ok,
  input  logic [BANKS-1:0]                              bank_col_next_ok,
  input  logic [BANKS-1:0]                              bank_pre_next_ok,

  // commands picked this cycle
  input  logic [QUEUE_DEPTH-1:0]                        row_pick,
  input  logic                                          rank_row_pick,
  input  logic [QUEUE_DEPTH-1:0]                        col_pick,

  // read staging
  input  logic                                          read_credit,
  input  logic                                          read_host_wait,

  // slot contents
  output logic [QUEUE_DEPTH-1:0]                        slot_valid,
  output logic [QUEUE_DEPTH-1:0]                        slot_write,
  output logic [QUEUE_DEPTH-1:0]                        slot_started,
  output logic [QUEUE_DEPTH-1:0]                        slot_last,
  output logic [QUEUE_DEPTH-1:0]                        slot_req_last,
  output logic [QUEUE_DEPTH-1:0][BANK_BITS-1:0]         slot_bank,
  output logic [QUEUE_DEPTH-1:0][BANKS-1:0]             slot_bank_select,
  output logic [QUEUE_DEPTH-1:0][ROW_ADDR_BITS-1:0]     slot_row,
  output logic [QUEUE_DEPTH-1:0][6:0]                   slot_column,
  output logic [QUEUE_DEPTH-1:0][NEED_BITS-1:0]         slot_need,

  // registered flags and masks
  output logic [QUEUE_DEPTH-1:0]                        flag_hit,
  output logic [QUEUE_DEPTH-1:0]                        flag_act,
  output logic [QUEUE_DEPTH-1:0]                        flag_pre,
  output logic [QUEUE_DEPTH-1:0]                        row_masked,
  output logic [QUEUE_DEPTH-1:0]                        col_touched,

  // order terms
  output logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0]       earlier,
  output logic [QUEUE_DEPTH-1:0]                        bank_owner,
  output logic [QUEUE_DEPTH-1:0]                        first_write,
  output logic [QUEUE_DEPTH-1:0]                        first_read,
  output logic [QUEUE_DEPTH-1:0]                        pre_blocked
);

  localparam int SLOTS = QUEUE_DEPTH;

  // --------------------------------------------------------------------------
  // Slot contents
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0]                    valid_q;
  logic [SLOTS-1:0]                    write_q;
  logic [SLOTS-1:0]                    started_q;
  logic [SLOTS-1:0]                    last_q;
  logic [SLOTS-1:0]                    req_last_q;
  logic [SLOTS-1:0][BANK_BITS-1:0]     bank_q;
  logic [SLOTS-1:0][BANKS-1:0]         select_q;
  logic [SLOTS-1:0][ROW_ADDR_BITS-1:0] row_q;
  logic [SLOTS-1:0][6:0]               column_q;
  logic [SLOTS-1:0][6:0]               left_q;
  logic [SLOTS-1:0][NEED_BITS-1:0]     need_q;

  logic [BANK_BITS-1:0]                alloc_bank;
  logic [NEED_BITS-1:0]                alloc_need;

  assign alloc_bank = alloc_addr[9:7];
  assign alloc_need = (alloc_beats >= 7'(STAGE_DEPTH)) ? NEED_BITS'(STAGE_DEPTH) : NEED_BITS'(alloc_beats);

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q[i]    <= 1'b0;
        write_q[i]    <= 1'b0;
        started_q[i]  <= 1'b0;
        last_q[i]     <= 1'b0;
        req_last_q[i] <= 1'b0;
        bank_q[i]     <= '0;
        select_q[i]   <= '0;
        row_q[i]      <= '0;
        column_q[i]   <= '0;
        left_q[i]     <= '0;
        need_q[i]     <= '0;
      end else if (alloc_slot[i]) begin
        valid_q[i]    <= 1'b1;
        write_q[i]    <= alloc_write;
        started_q[i]  <= 1'b0;
        last_q[i]     <= (alloc_beats == 7'd1);
        req_last_q[i] <= alloc_req_last;
        bank_q[i]     <= alloc_bank;
        select_q[i]   <= BANKS'(1) << alloc_bank;
        row_q[i]      <= alloc_addr[BEAT_ADDR_BITS-1:10];
        column_q[i]   <= alloc_addr[6:0];
        left_q[i]     <= alloc_beats;
        need_q[i]     <= alloc_need;
      end else if (col_pick[i]) begin
        valid_q[i]    <= ~last_q[i];
        started_q[i]  <= write_q[i];
        last_q[i]     <= (left_q[i] == 7'd2);
        column_q[i]   <= column_q[i] + 7'd1;
        left_q[i]     <= left_q[i] - 7'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Age and bank relations
  // --------------------------------------------------------------------------

  // Row i of earlier_q holds the slots that entered the queue before slot i,
  // and row i of same_bank_q the slots on the bank of slot i.
  logic [SLOTS-1:0][SLOTS-1:0] earlier_q;
  logic [SLOTS-1:0][SLOTS-1:0] same_bank_q;
  logic [SLOTS-1:0]            alloc_match;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      alloc_match[j] = (bank_q[j] == alloc_bank);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      earlier_q   <= '0;
      same_bank_q <= '0;
    end else begin
      for (int n = 0; n < SLOTS; n++) begin
        if (alloc_slot[n]) begin
          for (int j = 0; j < SLOTS; j++) begin
            if (j == n) begin
              earlier_q[j]   <= ~alloc_slot;
              same_bank_q[j] <= alloc_match | alloc_slot;
            end else begin
              earlier_q[j]   <= earlier_q[j] & ~alloc_slot;
              same_bank_q[j] <= (same_bank_q[j] & ~alloc_slot) | (alloc_slot & {SLOTS{alloc_match[j]}});
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank flags
  // --------------------------------------------------------------------------

  // Flags are computed from this cycle's bank registers and used in the next
  // cycle, so they miss a command picked now. The masks below cover that.
  logic [SLOTS-1:0] hit_q;
  logic [SLOTS-1:0] act_q;
  logic [SLOTS-1:0] pre_q;
  logic [SLOTS-1:0] row_masked_q;
  logic [SLOTS-1:0] col_touched_q;

  logic [SLOTS-1:0][ROW_ADDR_BITS-1:0] open_row;
  logic [SLOTS-1:0]                    row_match;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [BANKS-1:0] select;
      select      = select_q[i];
      open_row[i] = '0;
      for (int b = 0; b < BANKS; b++) begin
        open_row[i] = open_row[i] | ({ROW_ADDR_BITS{select[b]}} & bank_row[b]);
      end
      row_match[i] = (open_row[i] == row_q[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_q         <= '0;
      act_q         <= '0;
      pre_q         <= '0;
      row_masked_q  <= '0;
      col_touched_q <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        hit_q[i]         <= valid_q[i] & |(select_q[i] & bank_col_next_ok) & row_match[i];
        act_q[i]         <= valid_q[i] & |(select_q[i] & bank_act_next_ok);
        pre_q[i]         <= valid_q[i] & |(select_q[i] & bank_pre_next_ok) & ~row_match[i];
        row_masked_q[i]  <= rank_row_pick | |(row_pick & same_bank_q[i]);
        col_touched_q[i] <= |(col_pick & same_bank_q[i]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Order terms
  // --------------------------------------------------------------------------

  // Registered a cycle early. A slot that leaves in that cycle only delays a
  // command by one cycle, and a new slot is not picked before its flags are
  // valid.
  logic [SLOTS-1:0][SLOTS-1:0] ahead;
  logic [SLOTS-1:0]            oldest_read;
  logic [SLOTS-1:0]            claim;
  logic [SLOTS-1:0]            owner_q;
  logic [SLOTS-1:0]            first_write_q;
  logic [SLOTS-1:0]            first_read_q;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      ahead[i] = valid_q & earlier_q[i];
    end
    for (int i = 0; i < SLOTS; i++) begin
      oldest_read[i] = valid_q[i] & ~write_q[i] & ~|(ahead[i] & ~write_q);
    end
  end

  // Blocks and the oldest read claim their banks, and the oldest claimant of
  // a bank owns it. The oldest read does not claim while it waits for the
  // host, because a host that takes beats slowly would otherwise keep the
  // blocks of its bank, and every later block, waiting. A younger read owns
  // its bank only while nothing claims it, because it could otherwise keep
  // out the PRE of a block whose WRITEs the held oldest read waits for. A new
  // claimant takes over its bank a cycle late, so the entry that owned the
  // bank can still issue one row command. The flags and masks keep that
  // command legal.
  assign claim = valid_q & (write_q | (oldest_read & {SLOTS{~read_host_wait}}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_q       <= '0;
      first_write_q <= '0;
      first_read_q  <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        owner_q[i]       <= claim[i] ? ~|(ahead[i] & same_bank_q[i] & claim)
                                     : ~|((ahead[i] | claim) & same_bank_q[i]);
        first_write_q[i] <= ~|(ahead[i] & write_q);
        first_read_q[i]  <= ~|(ahead[i] & ~write_q);
      end
    end
  end

  // A PRE waits while another slot of its bank is the oldest of its kind
  // and hits the open row, because that slot may take a column command in
  // the same cycle. Holding the column command instead could deadlock: an
  // older read held by the hold rule waits for the WRITEs of a younger block
  // on the same row. A read that waits for the host holds the PRE only while
  // it has a free entry, which is the only time that it can take a READ.
  logic [SLOTS-1:0] column_ready;
  logic [SLOTS-1:0] pre_blocked_now;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      column_ready[i] = valid_q[i] & hit_q[i]
                      & (write_q[i] ? first_write_q[i] : first_read_q[i] & (read_credit | ~read_host_wait));
    end
    for (int i = 0; i < SLOTS; i++) begin
      pre_blocked_now[i] = |(column_ready & same_bank_q[i] & ~(SLOTS'(1) << i));
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign slot_valid       = valid_q;
  assign slot_write       = write_q;
  assign slot_started     = started_q;
  assign slot_last        = last_q;
  assign slot_req_last    = req_last_q;
  assign slot_bank        = bank_q;
  assign slot_bank_select = select_q;
  assign slot_row         = row_q;
  assign slot_column      = column_q;
  assign slot_need        = need_q;
  assign flag_hit         = hit_q;
  assign flag_act         = act_q;
  assign flag_pre         = pre_q;
  assign row_masked       = row_masked_q;
  assign col_touched      = col_touched_q;
  assign earlier          = earlier_q;
  assign bank_owner       = owner_q;
  assign first_write      = first_write_q;
  assign first_read       = first_read_q;
  assign pre_blocked      = pre_blocked_now;

endmodule
