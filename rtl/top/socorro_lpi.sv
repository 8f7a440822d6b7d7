// ============================================================================
// socorro_lpi.sv : launch-parameter injector, top level
// ============================================================================

module socorro_lpi
  import lpi_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // launch descriptor
  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [255:0]  desc_data,

  // grid completion
  input  logic          cpl_valid,
  output logic          cpl_ready,
  input  logic [31:0]   cpl_grid_id,

  // AXI4 read master
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  output logic [47:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,
  input  logic [511:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,

  // register port
  input  logic          reg_req,
  output logic          reg_ack,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,

  // host bus
  input  logic [511:0]  pass_in_data,
  input  logic          pass_in_valid,
  input  logic [14:0]   pass_in_tag,
  output logic [511:0]  pass_out_data,
  output logic          pass_out_valid,
  output logic [14:0]   pass_out_tag,

  // core write ports, packed by core
  output logic [63:0]   core_wvalid,
  output logic [191:0]  core_wslot,
  output logic [255:0]  core_wversion,
  output logic [447:0]  core_wword,
  output logic [63:0]   core_wlast,
  output logic [8191:0] core_wdata,
  input  logic [63:0]   core_credit,

  // scan
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // ---------------------------------------------------------------- resets
  logic                                     rst_sync_n;
  logic                                     top_reset_n;
  logic                                     port_reset_n;
  logic [NUM_PARTS-1:0]                     part_reset_n;

  // ----------------------------------------------------------- launch path
  logic                                     head_ready;
  // reserved fields and the raw length are not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0]                             head_descriptor;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]                               head_error;
  logic [11:0]                              head_length;
  logic [WORD_W-1:0]                        head_last_word;
  logic                                     accepted;
  logic [6:0]                               queued;
  logic                                     launch;
  logic [SLOT_W-1:0]                        launch_slot;
  logic [VERSION_W-1:0]                     launch_version;
  logic [NUM_SLOTS-1:0]                     bound;
  logic                                     cpl_unknown;
  logic                                     cpl_repeated;
  logic                                     fetch_busy;
  logic                                     assembler_busy;
  logic                                     job_idle;

  // ------------------------------------------------------------- fetch data
  logic                                     beat_valid;
  logic [511:0]                             beat_data;
  logic [1:0]                               beat_resp;
  logic                                     beat_take;
  logic                                     slave_error;
  logic                                     decode_error;

  // ---------------------------------------------------------------- staging
  logic                                     line_valid;
  logic [511:0]                             line_data;
  logic [2:0]                               line_block;
  logic [4:0]                               line_index;
  logic                                     line_header;
  logic                                     line_free;
  logic [2:0]                               write_block;
  logic                                     block_free;
  logic [7:0]                               block_ready;
  logic [3:0]                               filled;
  logic                                     read_low;
  logic                                     read_high;
  logic [7:0]                               read_row;
  logic                                     release_block;
  logic [2:0]                               release_index;
  logic [255:0]                             low_data;
  logic [255:0]                             high_data;
  logic                                     broadcast_busy;

  // ------------------------------------------------------ registers, status
  logic [3:0]                               slot_limit;
  logic [NUM_CORES-1:0]                     cfg_enable;
  logic [NUM_CORES-1:0]                     stat_replay;
  logic [NUM_CORES-1:0]                     stat_credit_err;
  logic [NUM_PARTS*NUM_SLOTS-1:0]           stat_drained;
  logic [NUM_PARTS*NUM_SLOTS*VERSION_W-1:0] stat_drained_version;
  logic [NUM_PARTS*NUM_SLOTS-1:0]           drained;
  logic [NUM_PARTS*NUM_SLOTS*VERSION_W-1:0] drained_version;

  // ----------------------------------------------------- broadcast chain
  // Index k is the bus into u_partk; index 0 comes from the root register.
  logic [NUM_PARTS-1:0]                     bc_valid;
  logic [DATA_W-1:0]                        bc_data    [NUM_PARTS];
  logic [SLOT_W-1:0]                        bc_slot    [NUM_PARTS];
  logic [VERSION_W-1:0]                     bc_version [NUM_PARTS];
  logic [WORD_W-1:0]                        bc_word    [NUM_PARTS];
  logic [NUM_PARTS-1:0]                     bc_last;
  logic [NUM_CORES-1:0]                     bc_mask    [NUM_PARTS];

  // ---------------------------------------------------------- host bus chain
  logic [511:0]                             pass_data  [NUM_PARTS-1];
  logic [NUM_PARTS-2:0]                     pass_valid;
  logic [14:0]                              pass_tag   [NUM_PARTS-1];

  // ----------------------------------------------------------- scan chain
  logic [15:0]                              scan_link  [NUM_PARTS-1];

  // ================================================================ resets
  lpi_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  lpi_reset_tree u_reset_tree (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .top_reset_n  (top_reset_n),
    .port_reset_n (port_reset_n),
    .part_reset_n (part_reset_n)
  );

  // ======================================================= descriptor queue
  lpi_desc_queue u_desc_queue (
    .clk             (clk),
    .reset_n         (top_reset_n),
    .port_reset_n    (port_reset_n),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .dequeue         (launch),
    .head_ready      (head_ready),
    .head_descriptor (head_descriptor),
    .head_error      (head_error),
    .head_length     (head_length),
    .head_last_word  (head_last_word),
    .accepted        (accepted),
    .queued          (queued)
  );

  // ========================================================= slot allocator
  assign job_idle = !fetch_busy & !assembler_busy;

  lpi_slot_alloc u_slot_alloc (
    .clk             (clk),
    .reset_n         (top_reset_n),
    .port_reset_n    (port_reset_n),
    .scan_en         (scan_en),
    .head_ready      (head_ready),
    .head_grid_id    (head_descriptor[DESC_GRID_ID_LSB +: 32]),
    .job_idle        (job_idle),
    .block_free      (block_free),
    .slot_limit      (slot_limit),
    .launch          (launch),
    .launch_slot     (launch_slot),
    .launch_version  (launch_version),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_grid_id     (cpl_grid_id),
    .drained         (drained),
    .drained_version (drained_version),
    .bound           (bound),
    .cpl_unknown     (cpl_unknown),
    .cpl_repeated    (cpl_repeated)
  );

  // ================================================================== fetch
  lpi_fetch u_fetch (
    .clk            (clk),
    .reset_n        (top_reset_n),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
    .launch         (launch),
    .launch_pointer (head_descriptor[DESC_ARG_PTR_LSB +: 48]),
    .launch_length  (head_length),
    .busy           (fetch_busy),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_resp      (beat_resp),
    .beat_take      (beat_take)
  );

  // ============================================================== assembler
  lpi_assembler u_assembler (
    .clk               (clk),
    .reset_n           (top_reset_n),
    .scan_en           (scan_en),
    .launch            (launch),
    .launch_block      (write_block),
    .launch_grid_id    (head_descriptor[DESC_GRID_ID_LSB +: 32]),
    .launch_grid_x     (head_descriptor[DESC_GRID_X_LSB +: 32]),
    .launch_grid_y     (head_descriptor[DESC_GRID_Y_LSB +: 16]),
    .launch_grid_z     (head_descriptor[DESC_GRID_Z_LSB +: 16]),
    .launch_block_x    (head_descriptor[DESC_BLOCK_X_LSB +: 11]),
    .launch_block_y    (head_descriptor[DESC_BLOCK_Y_LSB +: 11]),
    .launch_block_z    (head_descriptor[DESC_BLOCK_Z_LSB +: 7]),
    .launch_pointer    (head_descriptor[DESC_ARG_PTR_LSB +: 48]),
    .launch_error      (head_error),
    .launch_length     (head_length),
    .launch_slot       (launch_slot),
    .launch_version    (launch_version),
    .busy              (assembler_busy),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_resp         (beat_resp),
    .beat_take         (beat_take),
    .line_valid        (line_valid),
    .line_data         (line_data),
    .line_block        (line_block),
    .line_index        (line_index),
    .line_header       (line_header),
    .line_free         (line_free),
    .slave_error       (slave_error),
    .decode_error      (decode_error)
  );

  // ======================================================== staging buffer
  lpi_staging u_staging (
    .clk           (clk),
    .reset_n       (top_reset_n),
    .scan_en       (scan_en),
    .launch        (launch),
    .write_block   (write_block),
    .block_free    (block_free),
    .line_valid    (line_valid),
    .line_data     (line_data),
    .line_block    (line_block),
    .line_index    (line_index),
    .line_header   (line_header),
    .line_free     (line_free),
    .read_low      (read_low),
    .read_high     (read_high),
    .read_row      (read_row),
    .release_block (release_block),
    .release_index (release_index),
    .low_data      (low_data),
    .high_data     (high_data),
    .block_ready   (block_ready),
    .filled        (filled)
  );

  // ========================================================= broadcast root
  lpi_bcast_root u_bcast_root (
    .clk              (clk),
    .reset_n          (top_reset_n),
    .scan_en          (scan_en),
    .launch           (launch),
    .launch_block     (write_block),
    .launch_slot      (launch_slot),
    .launch_version   (launch_version),
    .launch_last_word (head_last_word),
    .launch_mask      (head_descriptor[DESC_CORE_MASK_LSB +: NUM_CORES]),
    .block_ready      (block_ready),
    .read_low         (read_low),
    .read_high        (read_high),
    .read_row         (read_row),
    .release_block    (release_block),
    .release_index    (release_index),
    .low_data         (low_data),
    .high_data        (high_data),
    .bc_valid         (bc_valid[0]),
    .bc_data          (bc_data[0]),
    .bc_slot          (bc_slot[0]),
    .bc_version       (bc_version[0]),
    .bc_word          (bc_word[0]),
    .bc_last          (bc_last[0]),
    .bc_mask          (bc_mask[0]),
    .busy             (broadcast_busy)
  );

  // ============================================================= registers
  lpi_registers u_registers (
    .clk                  (clk),
    .reset_n              (top_reset_n),
    .port_reset_n         (port_reset_n),
    .reg_req              (reg_req),
    .reg_ack              (reg_ack),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .accepted             (accepted),
    .launch               (launch),
    .launch_error         (head_error),
    .slave_error          (slave_error),
    .decode_error         (decode_error),
    .cpl_unknown          (cpl_unknown),
    .cpl_repeated         (cpl_repeated),
    .queued               (queued),
    .bound                (bound),
    .filled               (filled),
    .fetch_busy           (!job_idle),
    .broadcast_busy       (broadcast_busy),
    .slot_limit           (slot_limit),
    .cfg_enable           (cfg_enable),
    .stat_replay          (stat_replay),
    .stat_credit_err      (stat_credit_err),
    .stat_drained         (stat_drained),
    .stat_drained_version (stat_drained_version),
    .drained              (drained),
    .drained_version      (drained_version)
  );

  // Each partition drives chip cores 16k to 16k+15 from its local ports 0 to 15.

  // ================================================================ u_part0
  lpi_part u_part0 (
    .clk                  (clk),
    .rst_n                (part_reset_n[0]),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_link[0]),
    .pass_in_data         (pass_in_data),
    .pass_in_valid        (pass_in_valid),
    .pass_in_tag          (pass_in_tag),
    .pass_out_data        (pass_data[0]),
    .pass_out_valid       (pass_valid[0]),
    .pass_out_tag         (pass_tag[0]),
    .bc_in_valid          (bc_valid[0]),
    .bc_in_data           (bc_data[0]),
    .bc_in_slot           (bc_slot[0]),
    .bc_in_version        (bc_version[0]),
    .bc_in_word           (bc_word[0]),
    .bc_in_last           (bc_last[0]),
    .bc_in_mask           (bc_mask[0]),
    .bc_out_valid         (bc_valid[1]),
    .bc_out_data          (bc_data[1]),
    .bc_out_slot          (bc_slot[1]),
    .bc_out_version       (bc_version[1]),
    .bc_out_word          (bc_word[1]),
    .bc_out_last          (bc_last[1]),
    .bc_out_mask          (bc_mask[1]),
    .cfg_enable           (cfg_enable[15:0]),
    .stat_replay          (stat_replay[15:0]),
    .stat_credit_err      (stat_credit_err[15:0]),
    .stat_drained         (stat_drained[7:0]),
    .stat_drained_version (stat_drained_version[31:0]),
    .core_wvalid          (core_wvalid[15:0]),
    .core_wslot           (core_wslot[47:0]),
    .core_wversion        (core_wversion[63:0]),
    .core_wword           (core_wword[111:0]),
    .core_wlast           (core_wlast[15:0]),
    .core_wdata           (core_wdata[2047:0]),
    .core_credit          (core_credit[15:0])
  );

  // ================================================================ u_part1
  lpi_part u_part1 (
    .clk                  (clk),
    .rst_n                (part_reset_n[1]),
    .scan_en              (scan_en),
    .scan_in              (scan_link[0]),
    .scan_out             (scan_link[1]),
    .pass_in_data         (pass_data[0]),
    .pass_in_valid        (pass_valid[0]),
    .pass_in_tag          (pass_tag[0]),
    .pass_out_data        (pass_data[1]),
    .pass_out_valid       (pass_valid[1]),
    .pass_out_tag         (pass_tag[1]),
    .bc_in_valid          (bc_valid[1]),
    .bc_in_data           (bc_data[1]),
    .bc_in_slot           (bc_slot[1]),
    .bc_in_version        (bc_version[1]),
    .bc_in_word           (bc_word[1]),
    .bc_in_last           (bc_last[1]),
    .bc_in_mask           (bc_mask[1]),
    .bc_out_valid         (bc_valid[2]),
    .bc_out_data          (bc_data[2]),
    .bc_out_slot          (bc_slot[2]),
    .bc_out_version       (bc_version[2]),
    .bc_out_word          (bc_word[2]),
    .bc_out_last          (bc_last[2]),
    .bc_out_mask          (bc_mask[2]),
    .cfg_enable           (cfg_enable[31:16]),
    .stat_replay          (stat_replay[31:16]),
    .stat_credit_err      (stat_credit_err[31:16]),
    .stat_drained         (stat_drained[15:8]),
    .stat_drained_version (stat_drained_version[63:32]),
    .core_wvalid          (core_wvalid[31:16]),
    .core_wslot           (core_wslot[95:48]),
    .core_wversion        (core_wversion[127:64]),
    .core_wword           (core_wword[223:112]),
    .core_wlast           (core_wlast[31:16]),
    .core_wdata           (core_wdata[4095:2048]),
    .core_credit          (core_credit[31:16])
  );

  // ================================================================ u_part2
  lpi_part u_part2 (
    .clk                  (clk),
    .rst_n                (part_reset_n[2]),
    .scan_en              (scan_en),
    .scan_in              (scan_link[1]),
    .scan_out             (scan_link[2]),
    .pass_in_data         (pass_data[1]),
    .pass_in_valid        (pass_valid[1]),
    .pass_in_tag          (pass_tag[1]),
    .pass_out_data        (pass_data[2]),
    .pass_out_valid       (pass_valid[2]),
    .pass_out_tag         (pass_tag[2]),
    .bc_in_valid          (bc_valid[2]),
    .bc_in_data           (bc_data[2]),
    .bc_in_slot           (bc_slot[2]),
    .bc_in_version        (bc_version[2]),
    .bc_in_word           (bc_word[2]),
    .bc_in_last           (bc_last[2]),
    .bc_in_mask           (bc_mask[2]),
    .bc_out_valid         (bc_valid[3]),
    .bc_out_data          (bc_data[3]),
    .bc_out_slot          (bc_slot[3]),
    .bc_out_version       (bc_version[3]),
    .bc_out_word          (bc_word[3]),
    .bc_out_last          (bc_last[3]),
    .bc_out_mask          (bc_mask[3]),
    .cfg_enable           (cfg_enable[47:32]),
    .stat_replay          (stat_replay[47:32]),
    .stat_credit_err      (stat_credit_err[47:32]),
    .stat_drained         (stat_drained[23:16]),
    .stat_drained_version (stat_drained_version[95:64]),
    .core_wvalid          (core_wvalid[47:32]),
    .core_wslot           (core_wslot[143:96]),
    .core_wversion        (core_wversion[191:128]),
    .core_wword           (core_wword[335:224]),
    .core_wlast           (core_wlast[47:32]),
    .core_wdata           (core_wdata[6143:4096]),
    .core_credit          (core_credit[47:32])
  );

  // ================================================================ u_part3
  lpi_part u_part3 (
    .clk                  (clk),
    .rst_n                (part_reset_n[3]),
    .scan_en              (scan_en),
    .scan_in              (scan_link[2]),
    .scan_out             (scan_out),
    .pass_in_data         (pass_data[2]),
    .pass_in_valid        (pass_valid[2]),
    .pass_in_tag          (pass_tag[2]),
    .pass_out_data        (pass_out_data),
    .pass_out_valid       (pass_out_valid),
    .pass_out_tag         (pass_out_tag),
    .bc_in_valid          (bc_valid[3]),
    .bc_in_data           (bc_data[3]),
    .bc_in_slot           (bc_slot[3]),
    .bc_in_version        (bc_version[3]),
    .bc_in_word           (bc_word[3]),
    .bc_in_last           (bc_last[3]),
    .bc_in_mask           (bc_mask[3]),
    // the broadcast ends at the last partition
    /* verilator lint_off PINCONNECTEMPTY */
    .bc_out_valid         (),
    .bc_out_data          (),
    .bc_out_slot          (),
    .bc_out_version       (),
    .bc_out_word          (),
    .bc_out_last          (),
    .bc_out_mask          (),
    /* verilator lint_on PINCONNECTEMPTY */
    .cfg_enable           (cfg_enable[63:48]),
    .stat_replay          (stat_replay[63:48]),
    .stat_credit_err      (stat_credit_err[63:48]),
    .stat_drained         (stat_drained[31:24]),
    .stat_drained_version (stat_drained_version[127:96]),
    .core_wvalid          (core_wvalid[63:48]),
    .core_wslot           (core_wslot[191:144]),
    .core_wversion        (core_wversion[255:192]),
    .core_wword           (core_wword[447:336]),
    .core_wlast           (core_wlast[63:48]),
    .core_wdata           (core_wdata[8191:6144]),
    .core_credit          (core_credit[63:48])
  );

endmodule
