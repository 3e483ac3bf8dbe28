// ============================================================================
// rmc_model_pkg.sv
// Reference model types and address arithmetic
// ============================================================================

package rmc_model_pkg;

  import tb_report_pkg::*;

  localparam longint SPACE      = 64'd1 << 29;
  localparam longint BLOCK      = 2048;
  localparam longint ROW_BYTES  = 48;
  localparam longint TIER_ROWS  = 1024;
  localparam longint BEAT_SPACE = 64'd1 << 24;

  // Rows the drain can hold between its tier-one read and the WRITE
  localparam longint DRAIN_ROWS = 24;

  // Rows of a block. A STOP_LEVEL above the top level acts as the top level,
  // so that stop never rises before tier one holds a whole block.
  localparam longint BLOCK_ROWS     = (BLOCK + ROW_BYTES - 1) / ROW_BYTES;
  localparam longint STOP_LEVEL_TOP = TIER_ROWS - BLOCK_ROWS;

  // Cycles a descriptor write may trail the WRITE of its last row
  localparam int DESC_DELAY = 32;

  typedef struct {
    longint first_row;
    longint rows;
    longint words;
    longint timestamp;
    bit     overflow;
    bit     truncated;
    bit     ended;
  } segment_t;

  typedef struct {
    longint base;
    longint first_row;
  } run_t;

  typedef struct {
    logic [23:0] beat;
    bit          last;
  } beat_t;

  typedef struct {
    logic [23:0]  beat;
    bit           last;
    logic [255:0] data;
    logic [31:0]  unknown;
  } read_t;

  function automatic longint wrap(input longint address);
    return ((address % SPACE) + SPACE) % SPACE;
  endfunction

  function automatic longint align_up(input longint address, input longint size);
    return ((address + size - 1) / size) * size;
  endfunction

endpackage
