// ============================================================================
// rmc_top.sv
// Four-channel record memory controller, top level
// ============================================================================

module rmc_top
  import rmc_pkg::*;
#(
  parameter int STAGE_DEPTH = 6
) (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // acquisition, west edge
  input  logic         acq_valid,
  input  logic [383:0] acq_data,
  input  logic         acq_trigger,
  output logic         acq_stop,

  // DRAM PHY (DFI 4:1), east edge; bit or field i belongs to phase i
  input  logic         dfi_init_complete,
  output logic [3:0]   dfi_cs_n,
  output logic [3:0]   dfi_ras_n,
  output logic [3:0]   dfi_cas_n,
  output logic [3:0]   dfi_we_n,
  output logic [11:0]  dfi_bank,
  output logic [55:0]  dfi_address,
  output logic         dfi_wrdata_en,
  output logic [255:0] dfi_wrdata,
  output logic [31:0]  dfi_wrdata_mask,
  output logic         dfi_rddata_en,
  input  logic [255:0] dfi_rddata,
  input  logic         dfi_rddata_valid,

  // host link, north edge
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [23:0]  host_req_addr,
  input  logic [7:0]   host_req_len,
  output logic         host_rd_valid,
  input  logic         host_rd_ready,
  output logic [255:0] host_rd_data,
  output logic         host_rd_last,

  // register bus (AXI4-Lite), south edge
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         irq
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic cmd_rst_n;
  logic core_rst_n;
  logic reg_rst_n;
  logic xfer_rst_n;

  // DRAM commands stop two edges before the core resets, so every WRITE
  // already issued still gets its data on the DFI
  reset_sync u_command_reset (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (cmd_rst_n)
  );

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_pin_n (cmd_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_pin_n (rst_reg_n),
    .test_mode (test_mode),
    .rst_n     (reg_rst_n)
  );

  // both ends of every clk_reg to clk_core transfer
  assign xfer_rst_n = core_rst_n & reg_rst_n;

  // chains are stitched in the flow
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out    = '0;

  // ==========================================================================
  // Acquisition
  // ==========================================================================

  logic                      cfg_enable;
  logic [15:0]               cfg_seg_rows;
  logic [9:0]                cfg_stop_level;
  logic [31:0]               cfg_timing0;
  logic [31:0]               cfg_timing1;
  logic                      write_announce;
  logic [TIER1_PTR_BITS-1:0] write_announce_row;
  logic [ROW_BITS-1:0]       write_data;
  logic                      row_taken;
  logic                      desc_done;
  logic                      seg_end_valid;
  logic [10:0]               seg_end_ptr;
  logic [15:0]               seg_end_rows;
  logic [TIME_BITS-1:0]      seg_end_time;
  logic                      seg_end_overflow;
  logic                      seg_end_truncated;
  logic                      status_recording;
  logic                      status_stop;
  logic [15:0]               dropped_rows;
  logic [15:0]               dropped_triggers;
  logic                      event_row_dropped;

  acq_ingress u_ingress (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .rst_pin_n          (rst_core_n),
    .test_mode          (test_mode),
    .acq_valid          (acq_valid),
    .acq_data           (acq_data),
    .acq_trigger        (acq_trigger),
    .acq_stop           (acq_stop),
    .cfg_enable         (cfg_enable),
    .cfg_seg_rows       (cfg_seg_rows),
    .cfg_stop_level     (cfg_stop_level),
    .write_announce     (write_announce),
    .write_announce_row (write_announce_row),
    .write_data         (write_data),
    .row_taken          (row_taken),
    .desc_done          (desc_done),
    .seg_end_valid      (seg_end_valid),
    .seg_end_ptr        (seg_end_ptr),
    .seg_end_rows       (seg_end_rows),
    .seg_end_time       (seg_end_time),
    .seg_end_overflow   (seg_end_overflow),
    .seg_end_truncated  (seg_end_truncated),
    .status_recording   (status_recording),
    .status_stop        (status_stop),
    .dropped_rows       (dropped_rows),
    .dropped_triggers   (dropped_triggers),
    .event_row_dropped  (event_row_dropped)
  );

  // ==========================================================================
  // Tier one
  // ==========================================================================

  logic                       write_next;
  logic                       write_next_group;
  logic                       read_valid;
  logic [TIER1_PTR_BITS-1:0]  read_row;
  logic [ROW_BITS-1:0]        read_data;
  logic                       a_enable;
  logic                       a_write;
  logic                       a_read;
  logic [MACRO_ADDR_BITS-1:0] a_addr;
  logic                       b_enable;
  logic                       b_write;
  logic                       b_read;
  logic [MACRO_ADDR_BITS-1:0] b_addr;

  tier1_ctrl u_tier1_ctrl (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .write_announce     (write_announce),
    .write_announce_row (write_announce_row),
    .read_valid         (read_valid),
    .read_row           (read_row),
    .write_next         (write_next),
    .write_next_group   (write_next_group),
    .a_enable           (a_enable),
    .a_write            (a_write),
    .a_read             (a_read),
    .a_addr             (a_addr),
    .b_enable           (b_enable),
    .b_write            (b_write),
    .b_read             (b_read),
    .b_addr             (b_addr)
  );

  // lane i takes bits 64i+63:64i of the row
  tier1_lane u_lane [LANES-1:0] (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .a_enable   (a_enable),
    .a_write    (a_write),
    .a_read     (a_read),
    .a_addr     (a_addr),
    .b_enable   (b_enable),
    .b_write    (b_write),
    .b_read     (b_read),
    .b_addr     (b_addr),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // ==========================================================================
  // Drain and descriptors
  // ==========================================================================

  localparam int STAGE_COUNT_BITS = $clog2(STAGE_DEPTH + 1);
  localparam int STAGE_WIDTH      = 1 + BEAT_BYTES + BEAT_BITS;

  logic                        stage_push;
  logic [STAGE_WIDTH-1:0]      stage_push_data;
  logic                        stage_pop;
  logic [STAGE_WIDTH-1:0]      stage_pop_data;
  logic [STAGE_COUNT_BITS-1:0] stage_count;
  logic                        stage_full;
  logic                        stage_empty;
  logic                        blk_valid;
  logic                        blk_ready;
  logic [17:0]                 blk_addr;
  logic [6:0]                  blk_beats;
  logic [DRAM_ADDR_BITS-1:0]   committed_addr;
  logic [DRAM_ADDR_BITS-1:0]   write_addr;
  logic                        straddle_next;
  logic [17:0]                 straddle_block;
  logic                        jump_next;
  logic                        desc_wr_valid;
  logic [7:0]                  desc_wr_addr;
  logic [63:0]                 desc_wr_data;
  logic                        desc_rd_valid;
  logic                        desc_rd_ready;
  logic [7:0]                  desc_rd_addr;
  logic [63:0]                 desc_rd_data;
  logic                        desc_rd_data_valid;
  logic                        flush_start;
  logic                        flush_busy;
  logic                        flush_done;
  logic                        event_flush_done;
  logic                        event_desc_written;
  logic [15:0]                 desc_count;

  drain #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_drain (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .write_next         (write_next),
    .write_next_group   (write_next_group),
    .read_valid         (read_valid),
    .read_row           (read_row),
    .read_data          (read_data),
    .row_taken          (row_taken),
    .desc_done          (desc_done),
    .seg_end_valid      (seg_end_valid),
    .seg_end_ptr        (seg_end_ptr),
    .seg_end_rows       (seg_end_rows),
    .seg_end_time       (seg_end_time),
    .seg_end_overflow   (seg_end_overflow),
    .seg_end_truncated  (seg_end_truncated),
    .stage_push         (stage_push),
    .stage_push_data    (stage_push_data),
    .stage_count        (stage_count),
    .blk_valid          (blk_valid),
    .blk_ready          (blk_ready),
    .blk_addr           (blk_addr),
    .blk_beats          (blk_beats),
    .committed_addr     (committed_addr),
    .desc_wr_valid      (desc_wr_valid),
    .desc_wr_addr       (desc_wr_addr),
    .desc_wr_data       (desc_wr_data),
    .flush_start        (flush_start),
    .flush_busy         (flush_busy),
    .flush_done         (flush_done),
    .event_flush_done   (event_flush_done),
    .event_desc_written (event_desc_written),
    .desc_count         (desc_count),
    .write_addr         (write_addr),
    .straddle_next      (straddle_next),
    .straddle_block     (straddle_block),
    .jump_next          (jump_next)
  );

  desc_store u_desc (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .desc_wr_valid      (desc_wr_valid),
    .desc_wr_addr       (desc_wr_addr),
    .desc_wr_data       (desc_wr_data),
    .desc_rd_valid      (desc_rd_valid),
    .desc_rd_ready      (desc_rd_ready),
    .desc_rd_addr       (desc_rd_addr),
    .desc_rd_data       (desc_rd_data),
    .desc_rd_data_valid (desc_rd_data_valid)
  );

  // ==========================================================================
  // Write staging
  // ==========================================================================

  // the scheduler reads the count, so full and empty are left over
  logic unused_stage_flags;

  staging_fifo #(
    .WIDTH (STAGE_WIDTH),
    .DEPTH (STAGE_DEPTH)
  ) u_write_stage (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .push      (stage_push),
    .push_data (stage_push_data),
    .pop       (stage_pop),
    .pop_data  (stage_pop_data),
    .count     (stage_count),
    .full      (stage_full),
    .empty     (stage_empty)
  );

  assign unused_stage_flags = stage_full ^ stage_empty;

  // ==========================================================================
  // Readback and DRAM scheduler
  // ==========================================================================

  logic                      rd_entry_valid;
  logic                      rd_entry_ready;
  logic [BEAT_ADDR_BITS-1:0] rd_entry_addr;
  logic [6:0]                rd_entry_beats;
  logic                      rd_entry_last;
  logic                      rd_issue;
  logic                      rd_issue_last;
  logic                      rd_slot_free;
  logic                      rd_host_refused;
  logic                      core_ready;

  readback #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_readback (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_addr    (host_req_addr),
    .host_req_len     (host_req_len),
    .host_rd_valid    (host_rd_valid),
    .host_rd_ready    (host_rd_ready),
    .host_rd_data     (host_rd_data),
    .host_rd_last     (host_rd_last),
    .committed_beat   (committed_addr[DRAM_ADDR_BITS-1:5]),
    .write_unit       (write_addr[DRAM_ADDR_BITS-1:4]),
    .rd_entry_valid   (rd_entry_valid),
    .rd_entry_ready   (rd_entry_ready),
    .rd_entry_addr    (rd_entry_addr),
    .rd_entry_beats   (rd_entry_beats),
    .rd_entry_last    (rd_entry_last),
    .core_ready       (core_ready),
    .rd_issue         (rd_issue),
    .rd_issue_last    (rd_issue_last),
    .rd_slot_free     (rd_slot_free),
    .rd_host_refused  (rd_host_refused),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid)
  );

  dram_sched #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_sched (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .cmd_rst_n         (cmd_rst_n),
    .test_mode         (test_mode),
    .cfg_timing0       (cfg_timing0),
    .cfg_timing1       (cfg_timing1),
    .blk_valid         (blk_valid),
    .blk_ready         (blk_ready),
    .blk_addr          (blk_addr),
    .blk_beats         (blk_beats),
    .wr_stage_data     (stage_pop_data),
    .wr_stage_count    (stage_count),
    .wr_stage_push     (stage_push),
    .wr_stage_pop      (stage_pop),
    .rd_entry_valid    (rd_entry_valid),
    .rd_entry_ready    (rd_entry_ready),
    .rd_entry_addr     (rd_entry_addr),
    .rd_entry_beats    (rd_entry_beats),
    .rd_entry_last     (rd_entry_last),
    .rd_issue          (rd_issue),
    .rd_issue_last     (rd_issue_last),
    .rd_slot_free      (rd_slot_free),
    .rd_host_refused   (rd_host_refused),
    .committed_addr    (committed_addr),
    .write_unit        (write_addr[DRAM_ADDR_BITS-1:4]),
    .straddle_next     (straddle_next),
    .straddle_block    (straddle_block),
    .jump_next         (jump_next),
    .core_ready        (core_ready),
    .dfi_init_complete (dfi_init_complete),
    .dfi_cs_n          (dfi_cs_n),
    .dfi_ras_n         (dfi_ras_n),
    .dfi_cas_n         (dfi_cas_n),
    .dfi_we_n          (dfi_we_n),
    .dfi_bank          (dfi_bank),
    .dfi_address       (dfi_address),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_wrdata_mask   (dfi_wrdata_mask),
    .dfi_rddata_en     (dfi_rddata_en)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        config_write;
  logic        ctrl_enable;
  logic [15:0] seg_rows;
  logic [9:0]  stop_level;
  logic [31:0] timing0;
  logic [31:0] timing1;
  logic        flush_request;
  logic        flush_ack;
  logic        desc_request;
  logic [8:0]  desc_address;
  logic        desc_ack;
  logic [31:0] desc_data;
  logic [2:0]  event_toggle;
  logic        held_active;
  logic        held_ready;
  logic        held_flush_busy;
  logic        held_flush_done;
  logic        held_recording;
  logic        held_stop;
  logic [28:0] held_committed;
  logic [28:0] held_write_addr;
  logic [15:0] held_desc_count;
  logic [15:0] held_dropped_rows;
  logic [15:0] held_dropped_triggers;

  core_regs u_core_regs (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .reg_rst_n             (reg_rst_n),
    .xfer_rst_n            (xfer_rst_n),
    .test_mode             (test_mode),
    .config_write          (config_write),
    .ctrl_enable           (ctrl_enable),
    .seg_rows              (seg_rows),
    .stop_level            (stop_level),
    .timing0               (timing0),
    .timing1               (timing1),
    .cfg_enable            (cfg_enable),
    .cfg_seg_rows          (cfg_seg_rows),
    .cfg_stop_level        (cfg_stop_level),
    .cfg_timing0           (cfg_timing0),
    .cfg_timing1           (cfg_timing1),
    .flush_request         (flush_request),
    .flush_ack             (flush_ack),
    .flush_start           (flush_start),
    .flush_busy            (flush_busy),
    .flush_done            (flush_done),
    .desc_request          (desc_request),
    .desc_address          (desc_address),
    .desc_ack              (desc_ack),
    .desc_data             (desc_data),
    .desc_rd_valid         (desc_rd_valid),
    .desc_rd_ready         (desc_rd_ready),
    .desc_rd_addr          (desc_rd_addr),
    .desc_rd_data          (desc_rd_data),
    .desc_rd_data_valid    (desc_rd_data_valid),
    .event_desc_written    (event_desc_written),
    .event_flush_done      (event_flush_done),
    .event_row_dropped     (event_row_dropped),
    .event_toggle          (event_toggle),
    .core_ready            (core_ready),
    .status_recording      (status_recording),
    .status_stop           (status_stop),
    .committed_addr        (committed_addr),
    .write_addr            (write_addr),
    .desc_count            (desc_count),
    .dropped_rows          (dropped_rows),
    .dropped_triggers      (dropped_triggers),
    .held_active           (held_active),
    .held_ready            (held_ready),
    .held_flush_busy       (held_flush_busy),
    .held_flush_done       (held_flush_done),
    .held_recording        (held_recording),
    .held_stop             (held_stop),
    .held_committed        (held_committed),
    .held_write_addr       (held_write_addr),
    .held_desc_count       (held_desc_count),
    .held_dropped_rows     (held_dropped_rows),
    .held_dropped_triggers (held_dropped_triggers)
  );

  reg_file u_regs (
    .clk                   (clk_reg),
    .rst_n                 (reg_rst_n),
    .rst_pin_n             (rst_reg_n),
    .xfer_rst_n            (xfer_rst_n),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_awaddr            (axi_awaddr),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready),
    .axi_bresp             (axi_bresp),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_araddr            (axi_araddr),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp),
    .irq                   (irq),
    .config_write          (config_write),
    .ctrl_enable           (ctrl_enable),
    .seg_rows              (seg_rows),
    .stop_level            (stop_level),
    .timing0               (timing0),
    .timing1               (timing1),
    .flush_request         (flush_request),
    .flush_ack             (flush_ack),
    .desc_request          (desc_request),
    .desc_address          (desc_address),
    .desc_ack              (desc_ack),
    .desc_data             (desc_data),
    .event_toggle          (event_toggle),
    .held_active           (held_active),
    .held_ready            (held_ready),
    .held_flush_busy       (held_flush_busy),
    .held_flush_done       (held_flush_done),
    .held_recording        (held_recording),
    .held_stop             (held_stop),
    .held_committed        (held_committed),
    .held_write_addr       (held_write_addr),
    .held_desc_count       (held_desc_count),
    .held_dropped_rows     (held_dropped_rows),
    .held_dropped_triggers (held_dropped_triggers)
  );

endmodule
