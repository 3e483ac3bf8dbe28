// ============================================================================
// sched_hold.sv
// Hold rule of the oldest read at its pick
// ============================================================================

module sched_hold
  import rmc_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  input  logic [QUEUE_DEPTH-1:0]                     slot_valid,
  input  logic [QUEUE_DEPTH-1:0]                     slot_write,
  input  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0]    earlier,
  input  logic [QUEUE_DEPTH-1:0][BEAT_ADDR_BITS-1:0] slot_beat,
  input  logic                                       blk_valid,
  input  logic [BEAT_ADDR_BITS-7:0]                  blk_addr,
  input  logic [BEAT_ADDR_BITS-1:0]                  committed_beat,
  input  logic [BEAT_ADDR_BITS:0]                    write_unit,
  input  logic                                       straddle_next,
  input  logic [BEAT_ADDR_BITS-7:0]                  straddle_block,
  input  logic                                       jump_next,
  input  logic                                       read_pick,
  input  logic                                       pick_last,

  output logic                                       head_clear
);

  localparam int SLOTS      = QUEUE_DEPTH;
  localparam int BLOCK_BITS = BEAT_ADDR_BITS - 6;

  // --------------------------------------------------------------------------
  // Beat of the oldest read
  // --------------------------------------------------------------------------

  // The oldest read slot is the only one that can take a READ. Its beat for
  // the next cycle is registered, with a flag that it stays the oldest.
  logic [SLOTS-1:0]          head;
  logic                      head_found;
  logic [BEAT_ADDR_BITS-1:0] beat;
  logic [BEAT_ADDR_BITS-1:0] beat_q;
  logic                      beat_valid_q;

  always_comb begin
    beat = '0;
    for (int i = 0; i < SLOTS; i++) begin
      head[i] = slot_valid[i] & ~slot_write[i] & ~|(slot_valid & ~slot_write & earlier[i]);
      beat    = beat | ({BEAT_ADDR_BITS{head[i]}} & slot_beat[i]);
    end
    head_found = |head;
  end

  // a read never crosses a 2 KB boundary, so the step stays in the low bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q       <= '0;
      beat_valid_q <= 1'b0;
    end else begin
      beat_q       <= read_pick ? {beat[BEAT_ADDR_BITS-1:6], beat[5:0] + 6'd1} : beat;
      beat_valid_q <= head_found & ~(read_pick & pick_last);
    end
  end

  // --------------------------------------------------------------------------
  // Uncommitted beats
  // --------------------------------------------------------------------------

  // A beat is held while it lies in a queued block at or after that block's
  // next WRITE, in the block command on offer, or in [COMMITTED, WRITE_ADDR).
  // The range covers the part of a row that straddles the end of the last
  // block, which no block command holds yet. The result is used a cycle
  // later, when WRITE_ADDR can have moved by one row or jumped to a 2 KB
  // boundary. Inside a block the block terms cover that row. The beats that
  // a row ending in the next block or a jump would add are held from the
  // cycle before: the first beat of the next block, or the beats of this
  // block from WRITE_ADDR on.
  logic [BLOCK_BITS-1:0] read_block;
  logic [5:0]            read_low;
  logic [6:0]            next_low;
  logic [SLOTS-1:0]      same_block;
  logic                  offered_block;
  logic                  beat_held;
  logic                  next_beat_held;
  logic                  clear_q;

  assign read_block    = beat_q[BEAT_ADDR_BITS-1:6];
  assign read_low      = beat_q[5:0];
  assign next_low      = {1'b0, read_low} + 7'd1;
  assign offered_block = blk_valid & (blk_addr == read_block);

  logic [SLOTS-1:0] beat_behind;
  logic [SLOTS-1:0] next_behind;

  for (genvar i = 0; i < SLOTS; i++) begin : g_block
    assign same_block[i]  = slot_valid[i] & slot_write[i] & (slot_beat[i][BEAT_ADDR_BITS-1:6] == read_block);
    assign beat_behind[i] = same_block[i] & (read_low >= slot_beat[i][5:0]);
    assign next_behind[i] = same_block[i] & (next_low >= {1'b0, slot_beat[i][5:0]});
  end

  // uncommitted range in 16-byte units, on the 2^25 unit circle
  logic [BEAT_ADDR_BITS:0]   range;
  logic [BEAT_ADDR_BITS-1:0] beat_ahead;
  logic [BEAT_ADDR_BITS-1:0] next_ahead;
  logic                      beat_in_range;
  logic                      next_in_range;
  logic                      straddle_beat;
  logic                      write_block;
  logic                      jump_beat;
  logic                      jump_next_beat;

  assign range         = write_unit - {committed_beat, 1'b0};
  assign beat_ahead    = beat_q - committed_beat;
  assign next_ahead    = beat_q - committed_beat + 1'b1;
  assign beat_in_range = ({beat_ahead, 1'b0} < range);
  assign next_in_range = ({next_ahead, 1'b0} < range);
  assign straddle_beat = straddle_next & (read_block == straddle_block) & (read_low == 6'd0);

  assign write_block    = (read_block == write_unit[BEAT_ADDR_BITS:7]);
  assign jump_beat      = jump_next & write_block & ({1'b0, read_low, 1'b0} >= {1'b0, write_unit[6:0]});
  assign jump_next_beat = jump_next & write_block & ({next_low, 1'b0} >= {1'b0, write_unit[6:0]});

  // a read never crosses a 2 KB boundary, so its next beat is never a first beat
  assign beat_held      = offered_block | |beat_behind | beat_in_range | straddle_beat | jump_beat;
  assign next_beat_held = offered_block | |next_behind | next_in_range | jump_next_beat;

  // a READ picked now moves the oldest read to its next beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= beat_valid_q & ~(read_pick ? next_beat_held : beat_held);
    end
  end

  assign head_clear = clear_q;

endmodule
