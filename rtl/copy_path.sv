// Copy pipeline, dirty-line tracker and commit

module copy_path
  import de_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // victim queues
  input  logic [3:0]                   victim_valid,
  input  logic [3:0][FRAME_W-1:0]      victim_frame,
  output logic [3:0]                   victim_pop,

  // write notifications
  input  logic [1:0]                   note_valid,
  input  logic [1:0][FRAME_W-1:0]      note_frame,
  input  logic [1:0][LINE_W-1:0]       note_line,
  output logic [1:0]                   note_ready,

  // fence and marks
  output logic                         fence,
  input  logic                         drained,
  output logic                         mark_valid,
  output logic [FRAME_W-1:0]           mark_frame,
  output logic [1:0]                   mark_op,
  input  logic                         mark_ready,

  // fast-tier read
  output logic                         rd_arvalid,
  input  logic                         rd_arready,
  output logic [32:0]                  rd_araddr,
  output logic [7:0]                   rd_arlen,
  input  logic                         rd_rvalid,
  output logic                         rd_rready,
  input  logic [511:0]                 rd_rdata,
  input  logic [1:0]                   rd_rresp,
  input  logic                         rd_rlast,

  // slow-tier write
  output logic                         wr_awvalid,
  input  logic                         wr_awready,
  output logic [47:0]                  wr_awaddr,
  output logic [7:0]                   wr_awlen,
  output logic                         wr_wvalid,
  input  logic                         wr_wready,
  output logic [511:0]                 wr_wdata,
  output logic                         wr_wlast,
  input  logic                         wr_bvalid,
  output logic                         wr_bready,
  input  logic [1:0]                   wr_bresp,

  // remap commit
  output logic                         remap_valid,
  input  logic                         remap_ready,
  output logic [63:0]                  remap_data,

  // configuration and status
  input  logic                         copy_enable,
  input  logic [7:0]                   order_delay,
  input  logic [3:0]                   max_passes,
  input  logic                         dest_push,
  input  logic [SLOW_FRAME_W-1:0]      dest_frame,
  output logic [4:0]                   dest_level,
  output logic                         dest_fall,
  output logic [FRAME_SLOTS-1:0]       slots_busy,
  output logic                         commit_done,
  output logic                         abort_done,
  output logic [FRAME_W-1:0]           abort_frame,
  output logic [SLOW_FRAME_W-1:0]      abort_dest,
  output logic [1:0]                   abort_reason,
  output logic                         recopy_pass
);

  // tracker interface
  logic [FRAME_SLOTS-1:0][FRAME_W-1:0]  slot_frame;
  logic                                 init_start;
  logic [SLOT_ID_W-1:0]                 init_slot;
  logic                                 init_busy;
  logic                                 scan_valid;
  logic [SLOT_ID_W-1:0]                 scan_slot;
  logic [3:0]                           scan_word;
  logic                                 scan_ready;
  logic                                 scan_done;
  logic [63:0]                          scan_data;
  logic [FRAME_SLOTS-1:0][15:0]         summary;
  logic                                 sets_pending;

  // burst requests
  logic                                 request_valid;
  logic [SLOT_ID_W-1:0]                 request_slot;
  logic [FRAME_W-1:0]                   request_frame;
  logic [SLOW_FRAME_W-1:0]              request_dest;
  logic [LINE_W-1:0]                    request_line;
  logic [3:0]                           request_length;
  logic                                 request_take;
  logic                                 drop_valid;
  logic [SLOT_ID_W-1:0]                 drop_slot;

  // segments
  logic                                 alloc_valid;
  logic [SLOT_ID_W-1:0]                 alloc_slot;
  logic [SLOW_FRAME_W-1:0]              alloc_dest;
  logic [LINE_W-1:0]                    alloc_line;
  logic [3:0]                           alloc_length;
  logic                                 staging_done;
  logic                                 address_done;

  // datapath
  logic                                 datapath_enable;
  logic                                 beat_valid;
  logic [5:0]                           beat_address;
  logic [511:0]                         beat_data;
  logic                                 line_valid;
  logic [511:0]                         line_data;
  logic                                 line_first;
  logic                                 line_last;
  logic                                 line_pop;

  // responses
  logic                                 read_error_valid;
  logic [SLOT_ID_W-1:0]                 read_error_slot;
  logic                                 response_valid;
  logic [SLOT_ID_W-1:0]                 response_slot;
  logic                                 response_error;

  // finished slots
  logic                                 done_valid;
  logic [SLOT_ID_W-1:0]                 done_slot;
  logic                                 done_abort;
  logic [1:0]                           done_reason;
  logic [FRAME_W-1:0]                   done_frame;
  logic [SLOW_FRAME_W-1:0]              done_dest;
  logic                                 done_take;
  logic                                 commit_idle;
  logic                                 release_valid;
  logic [SLOT_ID_W-1:0]                 release_slot;
  logic                                 retry_valid;
  logic [SLOT_ID_W-1:0]                 retry_slot;

  // Every burst ends with its write response before its slot frees, so the wide registers idle with no slot busy.
  assign datapath_enable = |slots_busy;

  copy_control u_control (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .victim_valid     (victim_valid),
    .victim_frame     (victim_frame),
    .victim_pop       (victim_pop),
    .copy_enable      (copy_enable),
    .order_delay      (order_delay),
    .max_passes       (max_passes),
    .dest_push        (dest_push),
    .dest_frame       (dest_frame),
    .dest_level       (dest_level),
    .dest_fall        (dest_fall),
    .slots_busy       (slots_busy),
    .recopy_pass      (recopy_pass),
    .slot_frame       (slot_frame),
    .init_start       (init_start),
    .init_slot        (init_slot),
    .init_busy        (init_busy),
    .scan_valid       (scan_valid),
    .scan_slot        (scan_slot),
    .scan_word        (scan_word),
    .scan_ready       (scan_ready),
    .scan_done        (scan_done),
    .scan_data        (scan_data),
    .summary          (summary),
    .request_valid    (request_valid),
    .request_slot     (request_slot),
    .request_frame    (request_frame),
    .request_dest     (request_dest),
    .request_line     (request_line),
    .request_length   (request_length),
    .request_take     (request_take),
    .drop_valid       (drop_valid),
    .drop_slot        (drop_slot),
    .read_error_valid (read_error_valid),
    .read_error_slot  (read_error_slot),
    .response_valid   (response_valid),
    .response_slot    (response_slot),
    .response_error   (response_error),
    .done_valid       (done_valid),
    .done_slot        (done_slot),
    .done_abort       (done_abort),
    .done_reason      (done_reason),
    .done_frame       (done_frame),
    .done_dest        (done_dest),
    .done_take        (done_take),
    .commit_idle      (commit_idle),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .retry_valid      (retry_valid),
    .retry_slot       (retry_slot)
  );

  read_engine u_read (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .datapath_enable  (datapath_enable),
    .request_valid    (request_valid),
    .request_slot     (request_slot),
    .request_frame    (request_frame),
    .request_dest     (request_dest),
    .request_line     (request_line),
    .request_length   (request_length),
    .request_take     (request_take),
    .staging_done     (staging_done),
    .address_done     (address_done),
    .start_valid      (init_start),
    .start_slot       (init_slot),
    .response_valid   (response_valid),
    .response_slot    (response_slot),
    .response_error   (response_error),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_dest       (alloc_dest),
    .alloc_line       (alloc_line),
    .alloc_length     (alloc_length),
    .rd_arvalid       (rd_arvalid),
    .rd_arready       (rd_arready),
    .rd_araddr        (rd_araddr),
    .rd_arlen         (rd_arlen),
    .rd_rvalid        (rd_rvalid),
    .rd_rready        (rd_rready),
    .rd_rdata         (rd_rdata),
    .rd_rresp         (rd_rresp),
    .rd_rlast         (rd_rlast),
    .beat_valid       (beat_valid),
    .beat_address     (beat_address),
    .beat_data        (beat_data),
    .read_error_valid (read_error_valid),
    .read_error_slot  (read_error_slot),
    .drop_valid       (drop_valid),
    .drop_slot        (drop_slot)
  );

  staging_buffer u_staging (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .datapath_enable  (datapath_enable),
    .alloc_valid      (alloc_valid),
    .alloc_length     (alloc_length),
    .beat_valid       (beat_valid),
    .beat_address     (beat_address),
    .beat_data        (beat_data),
    .line_valid       (line_valid),
    .line_data        (line_data),
    .line_first       (line_first),
    .line_last        (line_last),
    .line_pop         (line_pop),
    .segment_done     (staging_done)
  );

  write_engine u_write (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .datapath_enable  (datapath_enable),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_dest       (alloc_dest),
    .alloc_line       (alloc_line),
    .alloc_length     (alloc_length),
    .line_valid       (line_valid),
    .line_data        (line_data),
    .line_first       (line_first),
    .line_last        (line_last),
    .line_pop         (line_pop),
    .wr_awvalid       (wr_awvalid),
    .wr_awready       (wr_awready),
    .wr_awaddr        (wr_awaddr),
    .wr_awlen         (wr_awlen),
    .wr_wvalid        (wr_wvalid),
    .wr_wready        (wr_wready),
    .wr_wdata         (wr_wdata),
    .wr_wlast         (wr_wlast),
    .wr_bvalid        (wr_bvalid),
    .wr_bready        (wr_bready),
    .wr_bresp         (wr_bresp),
    .address_done     (address_done),
    .response_valid   (response_valid),
    .response_slot    (response_slot),
    .response_error   (response_error)
  );

  dirty_tracker u_dirty (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .note_valid       (note_valid),
    .note_frame       (note_frame),
    .note_line        (note_line),
    .note_ready       (note_ready),
    .slot_active      (slots_busy),
    .slot_frame       (slot_frame),
    .init_start       (init_start),
    .init_slot        (init_slot),
    .init_busy        (init_busy),
    .scan_valid       (scan_valid),
    .scan_slot        (scan_slot),
    .scan_word        (scan_word),
    .scan_ready       (scan_ready),
    .scan_done        (scan_done),
    .scan_data        (scan_data),
    .summary          (summary),
    .sets_pending     (sets_pending)
  );

  commit_unit u_commit (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .done_valid       (done_valid),
    .done_slot        (done_slot),
    .done_abort       (done_abort),
    .done_reason      (done_reason),
    .done_frame       (done_frame),
    .done_dest        (done_dest),
    .done_take        (done_take),
    .idle             (commit_idle),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .retry_valid      (retry_valid),
    .retry_slot       (retry_slot),
    .summary          (summary),
    .sets_pending     (sets_pending),
    .fence            (fence),
    .drained          (drained),
    .mark_valid       (mark_valid),
    .mark_frame       (mark_frame),
    .mark_op          (mark_op),
    .mark_ready       (mark_ready),
    .remap_valid      (remap_valid),
    .remap_ready      (remap_ready),
    .remap_data       (remap_data),
    .commit_done      (commit_done),
    .abort_done       (abort_done),
    .abort_frame      (abort_frame),
    .abort_dest       (abort_dest),
    .abort_reason     (abort_reason)
  );

endmodule
