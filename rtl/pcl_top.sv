// Hippocampus-PCL top level

module pcl_top
  import pcl_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic [63:0]   s_axis_tdata,
  input  logic          s_axis_tuser,
  input  logic          s_axis_tlast,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic [127:0]  m_axis_tdata,
  input  logic          pclk,
  input  logic          presetn,
  input  logic [11:0]   paddr,
  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [31:0]   pwdata,
  output logic [31:0]   prdata,
  output logic          pready,
  output logic          pslverr,
  input  logic          tck,
  input  logic          trst_n,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,
  output logic          tdo_en,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]   scan_out
);

  // Reset
  logic rst_sync_n;
  logic rst_q;
  logic [PARTS-1:0] part_rst_n_q;

  // Clocks
  logic test_mode;
  logic test_en;
  logic [PARTS-1:0] part_clk;
  logic former_clk;
  logic collect_clk;
  logic overflow_clk;
  logic plan_recent;

  // Raster and windows
  logic stop;
  logic room;
  logic resync;
  logic beat_valid;
  logic [63:0] beat_data;
  logic beat_user;
  logic beat_last;
  logic former_busy;
  logic [PARTS-1:0] win_ready;
  logic [PARTS*LANES-1:0] win_valid;
  logic [PARTS*LANES*64-1:0] win_key;
  logic desc_room;
  logic desc_valid;
  logic desc_user;
  logic desc_end;
  logic [5:0] desc_index;

  // Results
  logic [PARTS-1:0] part_idle;
  logic [PARTS*LANES-1:0] res_valid;
  logic [PARTS-1:0] res_ready;
  logic [PARTS*LANES*RESULT_BITS-1:0] res_data;
  logic [3:0] unknown_add;
  logic [3:0] limit_add;
  logic collect_busy;

  // Overflow table
  logic [PARTS-1:0] ovf_req_valid;
  logic [PARTS-1:0] ovf_req_ready;
  logic [PARTS*9-1:0] ovf_req_ptr;
  logic [PARTS-1:0] ovf_rsp_valid;
  logic [PARTS*128-1:0] ovf_rsp_entry;
  logic overflow_busy;

  // Table access
  logic [PARTS-1:0] tbl_valid;
  logic tbl_write;
  logic [9:0] tbl_addr;
  logic [127:0] tbl_wdata;
  logic tbl_flush;
  logic [PARTS-1:0] tbl_rvalid;
  logic [PARTS*128-1:0] tbl_rdata;
  logic otbl_valid;
  logic otbl_write;
  logic [8:0] otbl_ptr;
  logic otbl_rvalid;
  logic [127:0] otbl_rdata;
  logic table_hold;

  // Register handshake
  logic load;
  logic req;
  logic [1:0] req_op;
  logic req_counter;
  logic [10:0] req_entry;
  logic [1:0] req_copy;
  logic [127:0] req_wdata;
  logic ack;
  logic rsp_err;
  logic [127:0] rsp_data;
  logic core_idle;
  logic core_loaded;
  logic drained;

  // Memory BIST
  logic tap_bist_mode;
  logic tap_bist_go;
  logic bist_mode;
  logic bist_own;
  logic bist_start;
  logic bist_runs;
  logic bist_seen;
  logic [PARTS-1:0] part_bist_done;
  logic [PARTS*4-1:0] part_bist_fail;
  logic line_bist_done;
  logic [6:0] line_bist_fail;
  logic overflow_bist_done;
  logic [1:0] overflow_bist_fail;
  logic [MACROS:0] bist_status;

  // Scan segments, stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PARTS*8-1:0] part_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Synchronize the core reset and hand it to the partitions as data
  pcl_sync #(
    .WIDTH (1)
  ) u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    rst_q <= ~rst_sync_n;
    part_rst_n_q <= {PARTS{rst_sync_n}};
  end

  assign test_en = scan_en | test_mode;

  // Root clock gates
  pcl_top_gate u_gate (
    .clk           (clk),
    .rst           (rst_q),
    .test_en       (test_en),
    .bist_mode     (bist_mode),
    .table_hold    (table_hold),
    .beat_valid    (beat_valid),
    .former_busy   (former_busy),
    .part_idle     (part_idle),
    .collect_busy  (collect_busy),
    .overflow_busy (overflow_busy),
    .part_clk      (part_clk),
    .former_clk    (former_clk),
    .collect_clk   (collect_clk),
    .overflow_clk  (overflow_clk),
    .plan_recent   (plan_recent)
  );

  // Raster input buffer
  logic stream_ready;

  pcl_top_raster u_raster (
    .clk           (clk),
    .rst           (rst_q),
    .rst_n_pin     (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .ready         (stream_ready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .stop          (stop),
    .room          (room),
    .resync_set    (bist_start),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_user     (beat_user),
    .beat_last     (beat_last),
    .resync        (resync)
  );

  // Window former
  pcl_top_window u_window (
    .clk        (former_clk),
    .rst        (rst_q),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_user  (beat_user),
    .beat_last  (beat_last),
    .room       (room),
    .busy       (former_busy),
    .win_ready  (win_ready),
    .win_valid  (win_valid),
    .win_key    (win_key),
    .desc_room  (desc_room),
    .desc_valid (desc_valid),
    .desc_user  (desc_user),
    .desc_end   (desc_end),
    .desc_index (desc_index),
    .bist_mode  (bist_own),
    .bist_start (bist_start),
    .bist_done  (line_bist_done),
    .bist_fail  (line_bist_fail)
  );

  // Lookup partitions
  pcl_part u_part0 (
    .clk           (part_clk[0]),
    .rst_n         (part_rst_n_q[0]),
    .idle          (part_idle[0]),
    .win_valid     (win_valid[0*LANES +: LANES]),
    .win_ready     (win_ready[0]),
    .win_key       (win_key[0*LANES*64 +: LANES*64]),
    .res_valid     (res_valid[0*LANES +: LANES]),
    .res_ready     (res_ready[0]),
    .res_data      (res_data[0*LANES*RESULT_BITS +: LANES*RESULT_BITS]),
    .ovf_req_valid (ovf_req_valid[0]),
    .ovf_req_ready (ovf_req_ready[0]),
    .ovf_req_ptr   (ovf_req_ptr[0*9 +: 9]),
    .ovf_rsp_valid (ovf_rsp_valid[0]),
    .ovf_rsp_entry (ovf_rsp_entry[0*128 +: 128]),
    .tbl_valid     (tbl_valid[0]),
    .tbl_write     (tbl_write),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_flush     (tbl_flush),
    .tbl_rvalid    (tbl_rvalid[0]),
    .tbl_rdata     (tbl_rdata[0*128 +: 128]),
    .bist_mode     (bist_own),
    .bist_start    (bist_start),
    .bist_done     (part_bist_done[0]),
    .bist_fail     (part_bist_fail[0*4 +: 4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (part_scan_out[0*8 +: 8])
  );

  pcl_part u_part1 (
    .clk           (part_clk[1]),
    .rst_n         (part_rst_n_q[1]),
    .idle          (part_idle[1]),
    .win_valid     (win_valid[1*LANES +: LANES]),
    .win_ready     (win_ready[1]),
    .win_key       (win_key[1*LANES*64 +: LANES*64]),
    .res_valid     (res_valid[1*LANES +: LANES]),
    .res_ready     (res_ready[1]),
    .res_data      (res_data[1*LANES*RESULT_BITS +: LANES*RESULT_BITS]),
    .ovf_req_valid (ovf_req_valid[1]),
    .ovf_req_ready (ovf_req_ready[1]),
    .ovf_req_ptr   (ovf_req_ptr[1*9 +: 9]),
    .ovf_rsp_valid (ovf_rsp_valid[1]),
    .ovf_rsp_entry (ovf_rsp_entry[1*128 +: 128]),
    .tbl_valid     (tbl_valid[1]),
    .tbl_write     (tbl_write),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_flush     (tbl_flush),
    .tbl_rvalid    (tbl_rvalid[1]),
    .tbl_rdata     (tbl_rdata[1*128 +: 128]),
    .bist_mode     (bist_own),
    .bist_start    (bist_start),
    .bist_done     (part_bist_done[1]),
    .bist_fail     (part_bist_fail[1*4 +: 4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (part_scan_out[1*8 +: 8])
  );

  pcl_part u_part2 (
    .clk           (part_clk[2]),
    .rst_n         (part_rst_n_q[2]),
    .idle          (part_idle[2]),
    .win_valid     (win_valid[2*LANES +: LANES]),
    .win_ready     (win_ready[2]),
    .win_key       (win_key[2*LANES*64 +: LANES*64]),
    .res_valid     (res_valid[2*LANES +: LANES]),
    .res_ready     (res_ready[2]),
    .res_data      (res_data[2*LANES*RESULT_BITS +: LANES*RESULT_BITS]),
    .ovf_req_valid (ovf_req_valid[2]),
    .ovf_req_ready (ovf_req_ready[2]),
    .ovf_req_ptr   (ovf_req_ptr[2*9 +: 9]),
    .ovf_rsp_valid (ovf_rsp_valid[2]),
    .ovf_rsp_entry (ovf_rsp_entry[2*128 +: 128]),
    .tbl_valid     (tbl_valid[2]),
    .tbl_write     (tbl_write),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_flush     (tbl_flush),
    .tbl_rvalid    (tbl_rvalid[2]),
    .tbl_rdata     (tbl_rdata[2*128 +: 128]),
    .bist_mode     (bist_own),
    .bist_start    (bist_start),
    .bist_done     (part_bist_done[2]),
    .bist_fail     (part_bist_fail[2*4 +: 4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (part_scan_out[2*8 +: 8])
  );

  pcl_part u_part3 (
    .clk           (part_clk[3]),
    .rst_n         (part_rst_n_q[3]),
    .idle          (part_idle[3]),
    .win_valid     (win_valid[3*LANES +: LANES]),
    .win_ready     (win_ready[3]),
    .win_key       (win_key[3*LANES*64 +: LANES*64]),
    .res_valid     (res_valid[3*LANES +: LANES]),
    .res_ready     (res_ready[3]),
    .res_data      (res_data[3*LANES*RESULT_BITS +: LANES*RESULT_BITS]),
    .ovf_req_valid (ovf_req_valid[3]),
    .ovf_req_ready (ovf_req_ready[3]),
    .ovf_req_ptr   (ovf_req_ptr[3*9 +: 9]),
    .ovf_rsp_valid (ovf_rsp_valid[3]),
    .ovf_rsp_entry (ovf_rsp_entry[3*128 +: 128]),
    .tbl_valid     (tbl_valid[3]),
    .tbl_write     (tbl_write),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_flush     (tbl_flush),
    .tbl_rvalid    (tbl_rvalid[3]),
    .tbl_rdata     (tbl_rdata[3*128 +: 128]),
    .bist_mode     (bist_own),
    .bist_start    (bist_start),
    .bist_done     (part_bist_done[3]),
    .bist_fail     (part_bist_fail[3*4 +: 4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (part_scan_out[3*8 +: 8])
  );

  // Overflow table
  pcl_top_overflow u_overflow (
    .clk        (overflow_clk),
    .rst        (rst_q),
    .req_valid  (ovf_req_valid),
    .req_ready  (ovf_req_ready),
    .req_ptr    (ovf_req_ptr),
    .rsp_valid  (ovf_rsp_valid),
    .rsp_entry  (ovf_rsp_entry),
    .tbl_valid  (otbl_valid),
    .tbl_write  (otbl_write),
    .tbl_ptr    (otbl_ptr),
    .tbl_wdata  (tbl_wdata),
    .tbl_rvalid (otbl_rvalid),
    .tbl_rdata  (otbl_rdata),
    .bist_mode  (bist_own),
    .bist_start (bist_start),
    .bist_done  (overflow_bist_done),
    .bist_fail  (overflow_bist_fail),
    .busy       (overflow_busy)
  );

  // Collector
  pcl_top_collect u_collect (
    .clk           (collect_clk),
    .rst           (rst_q),
    .rst_n_pin     (rst_n),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .desc_valid    (desc_valid),
    .desc_user     (desc_user),
    .desc_end      (desc_end),
    .desc_index    (desc_index),
    .desc_room     (desc_room),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .unknown_add   (unknown_add),
    .limit_add     (limit_add),
    .busy          (collect_busy)
  );

  // Core registers and table access
  pcl_top_core u_core (
    .clk           (clk),
    .rst           (rst_q),
    .req           (req),
    .req_op        (req_op),
    .req_counter   (req_counter),
    .req_entry     (req_entry),
    .req_copy      (req_copy),
    .req_wdata     (req_wdata),
    .load          (load),
    .ack           (ack),
    .rsp_err       (rsp_err),
    .rsp_data      (rsp_data),
    .tbl_valid     (tbl_valid),
    .tbl_write     (tbl_write),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_flush     (tbl_flush),
    .tbl_rvalid    (tbl_rvalid),
    .tbl_rdata     (tbl_rdata),
    .ovf_valid     (otbl_valid),
    .ovf_write     (otbl_write),
    .ovf_ptr       (otbl_ptr),
    .ovf_rvalid    (otbl_rvalid),
    .ovf_rdata     (otbl_rdata),
    .unknown_add   (unknown_add),
    .limit_add     (limit_add),
    .tready        (stream_ready),
    .beat_held     (beat_valid),
    .former_busy   (former_busy),
    .part_idle     (part_idle),
    .plan_recent   (plan_recent),
    .collect_busy  (collect_busy),
    .overflow_busy (overflow_busy),
    .bist_mode     (bist_mode),
    .stop          (stop),
    .drained       (drained),
    .table_hold    (table_hold),
    .idle          (core_idle),
    .loaded        (core_loaded)
  );

  // APB registers
  pcl_top_apb u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .load        (load),
    .req         (req),
    .req_op      (req_op),
    .req_counter (req_counter),
    .req_entry   (req_entry),
    .req_copy    (req_copy),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .rsp_err     (rsp_err),
    .rsp_data    (rsp_data),
    .core_idle   (core_idle),
    .core_resync (resync),
    .core_reset  (rst_q),
    .core_loaded (core_loaded),
    .bist_mode   (tap_bist_mode),
    .bist_runs   (bist_runs),
    .bist_seen   (bist_seen)
  );

  // Memory BIST control
  pcl_top_bist u_bist (
    .clk           (clk),
    .rst           (rst_q),
    .tap_bist_mode (tap_bist_mode),
    .tap_bist_go   (tap_bist_go),
    .drained       (drained),
    .bist_seen     (bist_seen),
    .bist_mode     (bist_mode),
    .bist_own      (bist_own),
    .bist_start    (bist_start),
    .bist_runs     (bist_runs),
    .part_done     (part_bist_done),
    .part_fail     (part_bist_fail),
    .line_done     (line_bist_done),
    .line_fail     (line_bist_fail),
    .overflow_done (overflow_bist_done),
    .overflow_fail (overflow_bist_fail),
    .status        (bist_status)
  );

  // Test access port
  pcl_top_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .test_mode   (test_mode),
    .bist_mode   (tap_bist_mode),
    .bist_go     (tap_bist_go),
    .bist_status (bist_status)
  );

  assign scan_out = 32'd0;

endmodule
