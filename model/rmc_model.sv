// ============================================================================
// rmc_model.sv
// Transaction-level reference model of the recorder
// ============================================================================

module rmc_model;

  import tb_report_pkg::*;
  import rmc_model_pkg::*;

  // -------------------------------------------------------------------------
  // Configuration as the core sees it
  // -------------------------------------------------------------------------

  bit     enable     = 1'b0;
  longint seg_rows   = 1024;
  longint stop_level = 16;

  // -------------------------------------------------------------------------
  // Acquisition, per core-reset epoch
  // -------------------------------------------------------------------------

  int           epoch = 0;
  logic [383:0] rows[$];
  segment_t     segments[$];
  bit           in_segment       = 1'b0;
  longint       dropped_rows     = 0;
  longint       dropped_triggers = 0;
  longint       triggers_taken   = 0;

  // Exact drain progress, for tests that hold the PHY in training
  bit     drain_frozen      = 1'b0;
  longint frozen_rows_read  = 0;

  // -------------------------------------------------------------------------
  // DRAM image and stream placement
  // -------------------------------------------------------------------------

  logic [255:0] image[int unsigned];
  logic [31:0]  image_unknown[int unsigned];

  run_t   runs[$];
  longint next_write  = 0;
  longint block_start = 0;
  longint short_end   = -1;
  bit     stream_error = 1'b0;
  longint writes_seen  = 0;
  longint padding_checked = 0;
  longint flush_requests = 0;
  longint flush_base     = 0;
  longint short_blocks   = 0;
  bit     flush_in_progress = 1'b0;

  // -------------------------------------------------------------------------
  // Host reads
  // -------------------------------------------------------------------------

  beat_t  beats_wanted[$];
  read_t  reads_issued[$];
  longint write_addr_floor = 0;
  longint beats_checked    = 0;
  longint unknown_beats    = 0;

  // -------------------------------------------------------------------------
  // Stop and descriptor history, one entry per cycle
  // -------------------------------------------------------------------------

  longint free_low_history[8];
  longint free_high_history[8];
  longint read_low_history[DESC_DELAY];
  int     history_fill = 0;
  longint stop_holdoff = 0;

  initial begin
    run_t first;
    first.base      = 0;
    first.first_row = 0;
    runs.push_back(first);
    for (int i = 0; i < DESC_DELAY; i++)
      read_low_history[i] = 0;
  end

  // =========================================================================
  // DRAM image.  Associative arrays are read only after exists(), because a
  // read of a missing key inserts it.
  // =========================================================================

  function automatic logic [255:0] image_contents(input logic [23:0] beat);
    if (image.exists(beat))
      return image[beat];
    return dram_background(beat);
  endfunction

  function automatic logic [31:0] image_lost(input logic [23:0] beat);
    if (image_unknown.exists(beat))
      return image_unknown[beat];
    return '0;
  endfunction

  // =========================================================================
  // Placement helpers
  // =========================================================================

  function automatic int run_of(input longint row);
    for (int i = runs.size() - 1; i >= 0; i--)
      if (runs[i].first_row <= row)
        return i;
    return 0;
  endfunction

  function automatic longint address_of_row(input longint row);
    int i;
    i = run_of(row);
    return wrap(runs[i].base + (row - runs[i].first_row) * ROW_BYTES);
  endfunction

  // Rows with at least one byte written by a WRITE
  function automatic longint rows_read_low();
    longint offset;
    longint count;
    if (drain_frozen)
      return frozen_rows_read;
    offset = wrap(next_write - runs[$].base);
    count  = runs[$].first_row + (offset + ROW_BYTES - 1) / ROW_BYTES;
    if (count > rows.size())
      count = rows.size();
    return count;
  endfunction

  function automatic longint rows_read_high();
    longint count;
    if (drain_frozen)
      return frozen_rows_read;
    count = rows_read_low() + DRAIN_ROWS;
    if (count > rows.size())
      count = rows.size();
    return count;
  endfunction

  function automatic longint free_low();
    return TIER_ROWS - (rows.size() - rows_read_low());
  endfunction

  function automatic longint free_high();
    return TIER_ROWS - (rows.size() - rows_read_high());
  endfunction

  // Rows whose every byte has been written
  function automatic longint rows_written();
    longint offset;
    offset = wrap(next_write - runs[$].base);
    if (short_end >= 0)
      offset = wrap(short_end - runs[$].base);
    return runs[$].first_row + offset / ROW_BYTES;
  endfunction

  // The stream stops at the end of an ended segment, so a short block may have closed
  function automatic bit at_segment_end();
    longint offset;
    offset = wrap(next_write - runs[$].base);
    if (next_write % BLOCK == 0 || offset % ROW_BYTES != 0)
      return 1'b0;
    return segment_ending_at(runs[$].first_row + offset / ROW_BYTES) >= 0;
  endfunction

  // Segment whose rows end just before row, or -1
  function automatic int segment_ending_at(input longint row);
    for (int k = segments.size() - 1; k >= 0; k--) begin
      if (segments[k].ended && segments[k].rows != 0 &&
          segments[k].first_row + segments[k].rows == row)
        return k;
      if (segments[k].first_row + segments[k].rows < row)
        break;
    end
    return -1;
  endfunction

  // End row of the newest ended segment
  function automatic longint newest_ended_row();
    for (int k = segments.size() - 1; k >= 0; k--)
      if (segments[k].ended)
        return segments[k].first_row + segments[k].rows;
    return 0;
  endfunction

  // =========================================================================
  // Configuration
  // =========================================================================

  function automatic void set_enable(input bit value);
    if (!value && in_segment) begin
      segments[$].truncated = 1'b1;
      segments[$].ended     = 1'b1;
      in_segment = 1'b0;
    end
    enable = value;
  endfunction

  function automatic void set_seg_rows(input longint value);
    seg_rows = (value == 0) ? 1 : value;
  endfunction

  function automatic void set_stop_level(input longint value);
    stop_level   = value;
    stop_holdoff = 16;
  endfunction

  function automatic void flush_requested();
    flush_requests++;
    flush_in_progress = 1'b1;
  endfunction

  // A finished or cancelled request no longer allows a short block, except one
  // that ended on a 64-byte boundary and shows only at the next WRITE
  function automatic void flush_finished();
    flush_in_progress = 1'b0;
    flush_base = flush_requests - short_blocks - (at_segment_end() ? 1 : 0);
  endfunction

  function automatic void reg_reset();
    set_enable(1'b0);
    seg_rows     = 1024;
    stop_level   = 16;
    stop_holdoff = 16;
  endfunction

  function automatic void core_reset();
    run_t first;
    epoch++;
    rows.delete();
    segments.delete();
    in_segment       = 1'b0;
    dropped_rows     = 0;
    dropped_triggers = 0;
    drain_frozen     = 1'b0;
    runs.delete();
    first.base      = 0;
    first.first_row = 0;
    runs.push_back(first);
    next_write   = 0;
    block_start  = 0;
    short_end    = -1;
    stream_error = 1'b0;
    flush_base   = flush_requests;
    short_blocks = 0;
    flush_in_progress = 1'b0;
    beats_wanted.delete();
    reads_issued.delete();
    write_addr_floor = 0;
    history_fill = 0;
    stop_holdoff = 16;
    for (int i = 0; i < DESC_DELAY; i++)
      read_low_history[i] = 0;
  endfunction

  // =========================================================================
  // Acquisition word accepted at an edge
  // =========================================================================

  function automatic void word(input logic [383:0] data, input bit trigger, input longint timestamp);
    if (!in_segment && trigger && enable) begin
      int pending_high;
      int pending_low;

      pending_high = descriptors_pending_high();
      pending_low  = descriptors_pending_low();

      if (pending_high < 8) begin
        segment_t entry;
        entry.first_row = rows.size();
        entry.rows      = 0;
        entry.words     = 0;
        entry.timestamp = timestamp;
        entry.overflow  = 1'b0;
        entry.truncated = 1'b0;
        entry.ended     = 1'b0;
        segments.push_back(entry);
        in_segment = 1'b1;
        triggers_taken++;
      end else if (pending_low >= 8) begin
        if (dropped_triggers < 16'hffff)
          dropped_triggers++;
      end else begin
        fail($sformatf("bench cannot tell whether a trigger finds eight descriptors pending (%0d to %0d)",
                       pending_low, pending_high));
      end
    end

    if (in_segment) begin
      // a row is taken as stored unless tier one is surely full
      if (free_high() <= 0) begin
        if (dropped_rows < 16'hffff)
          dropped_rows++;
        segments[$].overflow = 1'b1;
      end else begin
        rows.push_back(data);
        segments[$].rows++;
      end
      segments[$].words++;
      if (segments[$].words >= seg_rows) begin
        segments[$].ended = 1'b1;
        in_segment = 1'b0;
      end
    end
  endfunction

  // Ended segments whose descriptor may still be unwritten
  function automatic int descriptors_pending_high();
    int     count;
    longint written;
    count   = 0;
    written = read_low_history[DESC_DELAY-1];
    foreach (segments[k])
      if (segments[k].ended && segments[k].first_row + segments[k].rows > written)
        count++;
    return count;
  endfunction

  // Ended segments whose last row cannot have left tier one yet
  function automatic int descriptors_pending_low();
    int count;
    if (flush_in_progress)
      return 0;
    count = 0;
    foreach (segments[k]) begin
      longint end_row;
      longint base;
      longint run_row;
      longint block_end;
      end_row = segments[k].first_row + segments[k].rows;
      base    = runs[0].base;
      run_row = runs[0].first_row;
      foreach (runs[i]) begin
        if (runs[i].first_row < end_row) begin
          base    = runs[i].base;
          run_row = runs[i].first_row;
        end
      end
      block_end = align_up(base + (end_row - run_row) * ROW_BYTES, BLOCK) - base;
      if (segments[k].ended && end_row != 0 && run_row + (block_end - 1) / ROW_BYTES >= rows.size())
        count++;
    end
    return count;
  endfunction

  // =========================================================================
  // DRAM writes, checked when their data arrive
  // =========================================================================

  function automatic void end_short_block(input longint end_row, input longint next_base);
    run_t entry;
    int   k;

    k = segment_ending_at(end_row);
    if (k < 0)
      fail($sformatf("short block ends at row %0d, which ends no segment that has ended", end_row));
    short_blocks++;
    if (short_blocks > flush_requests - flush_base)
      fail("short block written with no flush requested");
    entry.base      = next_base;
    entry.first_row = end_row;
    runs.push_back(entry);
    next_write  = next_base;
    block_start = next_base;
    short_end   = -1;
  endfunction

  function automatic void write_beat(input logic [23:0] beat, input logic [255:0] data,
                                     input logic [31:0] mask, input bit missing);
    longint      address;
    logic [255:0] expected;
    logic [31:0]  lost;
    int          mismatches;

    address    = longint'(beat) * 32;
    writes_seen++;

    expected = image_contents(beat);
    lost     = image_lost(beat);

    if (stream_error) begin
      // after a stream error the image follows the bus
      for (int i = 0; i < 32; i++)
        if (missing || !mask[i])
          lost[i] = 1'b1;
      image[beat]         = expected;
      image_unknown[beat] = lost;
      return;
    end

    // short block that ended on a 64-byte boundary without masked bytes
    if (address != next_write && short_end < 0 && next_write % BLOCK != 0 &&
        address == wrap(align_up(next_write, BLOCK))) begin
      longint offset;
      offset = wrap(next_write - runs[$].base);
      if (offset % ROW_BYTES != 0)
        fail($sformatf("block left at 0x%07h, inside a row", next_write));
      if (wrap(next_write - block_start) % 64 != 0)
        fail($sformatf("short block from 0x%07h not rounded to 64 bytes", block_start));
      end_short_block(runs[$].first_row + offset / ROW_BYTES, address);
    end

    if (address != next_write) begin
      fail($sformatf("WRITE to 0x%07h, the stream continues at 0x%07h", address, next_write));
      stream_error = 1'b1;
      return;
    end
    if (address % BLOCK == 0)
      block_start = address;

    // without a flush the drain writes only blocks that tier one holds in full
    if (!flush_in_progress && short_end < 0) begin
      longint block_end;
      longint need_row;
      block_end = (address / BLOCK) * BLOCK + BLOCK;
      need_row  = runs[$].first_row + wrap(block_end - 1 - runs[$].base) / ROW_BYTES;
      if (need_row >= rows.size())
        fail($sformatf("WRITE to 0x%07h with no flush requested, but tier one holds %0d of the %0d rows of its block",
                       address, rows.size(), need_row + 1));
    end

    mismatches = 0;
    for (int i = 0; i < 32; i++) begin
      longint offset;
      longint row;
      int     index;

      offset = wrap(address + i - runs[$].base);
      row    = runs[$].first_row + offset / ROW_BYTES;
      index  = int'(offset % ROW_BYTES);

      if (short_end >= 0) begin
        if (!mask[i] && !missing)
          fail($sformatf("byte 0x%07h after the end of a short block is not masked", address + i));
        continue;
      end

      if (mask[i] && !missing) begin
        if (index != 0)
          fail($sformatf("masked byte 0x%07h inside row %0d", address + i, row));
        short_end = address + i;
        continue;
      end

      if (row >= rows.size()) begin
        fail($sformatf("WRITE 0x%07h carries row %0d, but only %0d rows are stored",
                       address, row, rows.size()));
        stream_error = 1'b1;
        return;
      end

      expected[8*i +: 8] = rows[row][8*index +: 8];
      if (missing) begin
        lost[i] = 1'b1;
      end else begin
        lost[i] = 1'b0;
        if (data[8*i +: 8] !== expected[8*i +: 8]) begin
          if (mismatches == 0)
            fail($sformatf("WRITE 0x%07h byte %0d (row %0d byte %0d): 0x%02h, expected 0x%02h",
                           address, i, row, index, data[8*i +: 8], expected[8*i +: 8]));
          mismatches++;
        end
      end
    end

    // The masked half of a short block's last beat is checked as well. The
    // gearbox fills it from the tier-one capture register, which holds the
    // final row until the next read, so other bytes mean a stray capture.
    if (!missing && short_end == address + 16) begin
      longint final_row;
      final_row = runs[$].first_row + wrap(short_end - runs[$].base) / ROW_BYTES - 1;
      if (final_row >= 0 && final_row < rows.size()) begin
        padding_checked++;
        if (data[255:128] !== rows[final_row][127:0])
          fail($sformatf("WRITE 0x%07h masked half: 0x%032h, expected the head of row %0d, 0x%032h",
                         address, data[255:128], final_row, rows[final_row][127:0]));
      end
    end

    image[beat] = expected;
    if (lost == 0)
      image_unknown.delete(beat);
    else
      image_unknown[beat] = lost;

    next_write = wrap(address + 32);

    // masked tail rounded up to 64 bytes
    if (short_end >= 0 && wrap(next_write - block_start) % 64 == 0) begin
      longint offset;
      offset = wrap(short_end - runs[$].base);
      end_short_block(runs[$].first_row + offset / ROW_BYTES, wrap(align_up(next_write, BLOCK)));
    end
  endfunction

  // =========================================================================
  // Host reads
  // =========================================================================

  function automatic void host_request(input logic [23:0] address, input logic [7:0] length);
    for (int i = 0; i <= int'(length); i++) begin
      beat_t entry;
      entry.beat = address + 24'(i);
      entry.last = (i == int'(length));
      beats_wanted.push_back(entry);
    end
  endfunction

  function automatic void read_command(input logic [23:0] beat);
    read_t  entry;
    longint address;

    if (beats_wanted.size() == 0) begin
      fail($sformatf("READ of beat 0x%06h that no host request asks for", beat));
      return;
    end
    if (beats_wanted[0].beat != beat)
      fail($sformatf("READ of beat 0x%06h, host order expects beat 0x%06h", beat, beats_wanted[0].beat));

    // range taken by the drain and not yet written
    address = longint'(beat) * 32;
    if (!stream_error && !at_segment_end() && wrap(write_addr_floor - next_write) < SPACE / 2 &&
        wrap(address - next_write) < wrap(write_addr_floor - next_write))
      fail($sformatf("READ of 0x%07h before its WRITE, uncommitted range 0x%07h to 0x%07h",
                     address, next_write, write_addr_floor));

    entry.beat    = beat;
    entry.last    = beats_wanted[0].last;
    entry.data    = image_contents(beat);
    entry.unknown = image_lost(beat);
    void'(beats_wanted.pop_front());
    reads_issued.push_back(entry);
  endfunction

  function automatic void host_beat(input logic [255:0] data, input bit last);
    read_t entry;
    if (reads_issued.size() == 0) begin
      fail("host beat with no READ issued for it");
      return;
    end
    entry = reads_issued.pop_front();
    beats_checked++;
    if (entry.unknown != 0)
      unknown_beats++;
    for (int i = 0; i < 32; i++) begin
      if (!entry.unknown[i] && data[8*i +: 8] !== entry.data[8*i +: 8]) begin
        fail($sformatf("host beat 0x%06h byte %0d: 0x%02h, DRAM held 0x%02h at the READ",
                       entry.beat, i, data[8*i +: 8], entry.data[8*i +: 8]));
        break;
      end
    end
    if (last != entry.last)
      fail($sformatf("host beat 0x%06h: host_rd_last %0b, expected %0b", entry.beat, last, entry.last));
  endfunction

  // Bytes of count rows from first that the DRAM image does not hold
  function automatic int rows_missing_in_image(input longint first, input longint count);
    int     missing;
    longint base;
    longint run_row;
    missing = 0;
    for (longint row = first; row < first + count && row < rows.size(); row++) begin
      base    = runs[0].base;
      run_row = runs[0].first_row;
      foreach (runs[i]) begin
        if (runs[i].first_row <= row) begin
          base    = runs[i].base;
          run_row = runs[i].first_row;
        end
      end
      for (int i = 0; i < ROW_BYTES; i++) begin
        longint       byte_address;
        int unsigned  beat;
        int           lane;
        logic [255:0] stored;
        byte_address = wrap(base + (row - run_row) * ROW_BYTES + i);
        beat = int'(byte_address >> 5);
        lane = int'(byte_address % 32);
        stored = image_contents(beat);
        if (!image.exists(beat) || stored[8*lane +: 8] !== rows[row][8*i +: 8])
          missing++;
      end
    end
    return missing;
  endfunction

  function automatic int host_beats_open();
    return beats_wanted.size() + reads_issued.size();
  endfunction

  // WRITE_ADDR as read on the bus, a lower bound from then on
  function automatic void write_addr_seen(input longint value);
    if (wrap(write_addr_floor - next_write) >= SPACE / 2 ||
        (wrap(value - next_write) < SPACE / 2 && wrap(value - next_write) > wrap(write_addr_floor - next_write)))
      write_addr_floor = value;
  endfunction

  // =========================================================================
  // Per cycle: stop level
  // =========================================================================

  function automatic longint effective_stop_level();
    return (stop_level > STOP_LEVEL_TOP) ? STOP_LEVEL_TOP : stop_level;
  endfunction

  function automatic void tick(input bit stop, input bit check);
    longint low;
    longint high;
    bit     all_full;
    bit     all_free;

    for (int i = DESC_DELAY - 1; i > 0; i--)
      read_low_history[i] = read_low_history[i-1];
    read_low_history[0] = rows_read_low();

    low  = free_low();
    high = free_high();
    for (int i = 7; i > 0; i--) begin
      free_low_history[i]  = free_low_history[i-1];
      free_high_history[i] = free_high_history[i-1];
    end
    free_low_history[0]  = low;
    free_high_history[0] = high;
    if (history_fill < 8)
      history_fill++;

    if (stop_holdoff > 0) begin
      stop_holdoff--;
      return;
    end
    if (!check || history_fill < 8)
      return;

    // the history is taken before this edge's sample of acq_stop
    all_full = 1'b1;
    all_free = 1'b1;
    for (int i = 1; i < 7; i++) begin
      if (free_high_history[i] > effective_stop_level())
        all_full = 1'b0;
      if (free_low_history[i] <= effective_stop_level())
        all_free = 1'b0;
    end
    if (all_full && !stop)
      fail($sformatf("acq_stop low with at most %0d free rows for six cycles, STOP_LEVEL %0d acting as %0d",
                     free_high_history[1], stop_level, effective_stop_level()));
    if (all_free && stop)
      fail($sformatf("acq_stop high with at least %0d free rows for six cycles, STOP_LEVEL %0d acting as %0d",
                     free_low_history[1], stop_level, effective_stop_level()));
  endfunction

  // =========================================================================
  // Expected register values at rest
  // =========================================================================

  function automatic longint ended_segments();
    longint count;
    count = 0;
    foreach (segments[k])
      if (segments[k].ended)
        count++;
    return count;
  endfunction

  function automatic logic [63:0] descriptor_word(input int k, input int word_index);
    if (word_index == 0)
      return {32'(segments[k].rows * ROW_BYTES), 3'b000, 29'(address_of_row(segments[k].first_row))};
    return {14'b0, segments[k].truncated, segments[k].overflow, 48'(segments[k].timestamp)};
  endfunction

endmodule
