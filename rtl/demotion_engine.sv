// Cold-page demotion engine

module demotion_engine #(
  parameter int NUM_BANKS = 32,
  parameter logic [31:0] ID = 32'h44450005
) (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // register clock and reset
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // access lane 0
  input  logic         acc0_valid,
  output logic         acc0_ready,
  input  logic [16:0]  acc0_frame,
  input  logic [9:0]   acc0_line,
  input  logic         acc0_write,

  // access lane 1
  input  logic         acc1_valid,
  output logic         acc1_ready,
  input  logic [16:0]  acc1_frame,
  input  logic [9:0]   acc1_line,
  input  logic         acc1_write,

  // fast-tier read
  output logic         rd_arvalid,
  input  logic         rd_arready,
  output logic [32:0]  rd_araddr,
  output logic [7:0]   rd_arlen,
  input  logic         rd_rvalid,
  output logic         rd_rready,
  input  logic [511:0] rd_rdata,
  input  logic [1:0]   rd_rresp,
  input  logic         rd_rlast,

  // slow-tier write
  output logic         wr_awvalid,
  input  logic         wr_awready,
  output logic [47:0]  wr_awaddr,
  output logic [7:0]   wr_awlen,
  output logic         wr_wvalid,
  input  logic         wr_wready,
  output logic [511:0] wr_wdata,
  output logic         wr_wlast,
  input  logic         wr_bvalid,
  output logic         wr_bready,
  input  logic [1:0]   wr_bresp,

  // remap commit
  output logic         remap_valid,
  input  logic         remap_ready,
  output logic [63:0]  remap_data,

  // registers
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // interrupt
  output logic         irq
);

  import de_pkg::*;

  logic core_reset;
  logic apb_reset;

  // set lanes into the bank scheduler
  logic [1:0]                set_valid;
  logic [1:0][FRAME_W-1:0]   set_frame;
  logic [1:0][1:0]           set_op;
  logic [1:0]                set_ready;

  // words granted to the hands, for the recent-frame filter
  logic [3:0]                sweep_clear_valid;
  logic [3:0][FRAME_W-5:0]   sweep_clear_word;

  // victim queues
  logic [3:0]                victim_valid;
  logic [3:0][FRAME_W-1:0]   victim_frame;
  logic [3:0]                victim_pop;

  // write notifications into the dirty-line tracker
  logic [1:0]                note_valid;
  logic [1:0][FRAME_W-1:0]   note_frame;
  logic [1:0][LINE_W-1:0]    note_line;
  logic [1:0]                note_ready;

  // commit fence and state marks
  logic                      fence;
  logic                      drained;
  logic                      mark_valid;
  logic [FRAME_W-1:0]        mark_frame;
  logic [1:0]                mark_op;
  logic                      mark_ready;

  // configuration and status in the core domain
  logic                      init_done;
  logic [2:0]                threshold;
  logic                      sweep_enable;
  logic [31:0]               sweep_period;
  logic                      sweep_start;
  logic                      sweep_active;
  logic                      sweep_done;
  logic [19:0]               sweep_cycles;
  logic [3:0]                round_trip_max;
  logic [6:0]                victims_taken;
  logic                      copy_enable;
  logic [7:0]                order_delay;
  logic [3:0]                max_passes;
  logic                      dest_push;
  logic [SLOW_FRAME_W-1:0]   dest_frame;
  logic [4:0]                dest_level;
  logic                      dest_fall;
  logic [FRAME_SLOTS-1:0]    slots_busy;
  logic                      commit_done;
  logic                      abort_done;
  logic [FRAME_W-1:0]        abort_frame;
  logic [SLOW_FRAME_W-1:0]   abort_dest;
  logic [1:0]                abort_reason;
  logic                      recopy_pass;
  logic [1:0]                filter_hit;
  logic [1:0]                untracked_drop;
  logic                      track_start;
  logic [FRAME_W-1:0]        track_first;
  logic [FRAME_W:0]          track_count;
  logic                      track_active;
  logic [FRAME_W:0]          track_remaining;

  // reset synchronizers
  reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (core_reset)
  );

  reset_sync u_apb_reset_sync (
    .clk        (apb_clk),
    .reset_n_in (apb_rst_n),
    .reset      (apb_reset)
  );

  // access ingress
  access_ingress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ingress (
    .clk               (clk),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .acc0_valid        (acc0_valid),
    .acc0_ready        (acc0_ready),
    .acc0_frame        (acc0_frame),
    .acc0_line         (acc0_line),
    .acc0_write        (acc0_write),
    .acc1_valid        (acc1_valid),
    .acc1_ready        (acc1_ready),
    .acc1_frame        (acc1_frame),
    .acc1_line         (acc1_line),
    .acc1_write        (acc1_write),
    .init_done         (init_done),
    .set_valid         (set_valid),
    .set_frame         (set_frame),
    .set_op            (set_op),
    .set_ready         (set_ready),
    .sweep_clear_valid (sweep_clear_valid),
    .sweep_clear_word  (sweep_clear_word),
    .note_valid        (note_valid),
    .note_frame        (note_frame),
    .note_line         (note_line),
    .note_ready        (note_ready),
    .fence             (fence),
    .drained           (drained),
    .mark_valid        (mark_valid),
    .mark_frame        (mark_frame),
    .mark_op           (mark_op),
    .mark_ready        (mark_ready),
    .track_start       (track_start),
    .track_first       (track_first),
    .track_count       (track_count),
    .track_active      (track_active),
    .track_remaining   (track_remaining),
    .filter_hit        (filter_hit),
    .untracked_drop    (untracked_drop)
  );

  // state banks, scheduler, hands and victim queues
  bank_field #(
    .NUM_BANKS (NUM_BANKS)
  ) u_banks (
    .clk               (clk),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .set_valid         (set_valid),
    .set_frame         (set_frame),
    .set_op            (set_op),
    .set_ready         (set_ready),
    .sweep_clear_valid (sweep_clear_valid),
    .sweep_clear_word  (sweep_clear_word),
    .victim_valid      (victim_valid),
    .victim_frame      (victim_frame),
    .victim_pop        (victim_pop),
    .threshold         (threshold),
    .sweep_enable      (sweep_enable),
    .sweep_period      (sweep_period),
    .sweep_start       (sweep_start),
    .init_done         (init_done),
    .sweep_active      (sweep_active),
    .sweep_done        (sweep_done),
    .sweep_cycles      (sweep_cycles),
    .round_trip_max    (round_trip_max),
    .victims_taken     (victims_taken)
  );

  // copy pipeline, dirty-line tracker and commit
  copy_path u_copy (
    .clk            (clk),
    .rst            (core_reset),
    .scan_en        (scan_en),
    .victim_valid   (victim_valid),
    .victim_frame   (victim_frame),
    .victim_pop     (victim_pop),
    .note_valid     (note_valid),
    .note_frame     (note_frame),
    .note_line      (note_line),
    .note_ready     (note_ready),
    .fence          (fence),
    .drained        (drained),
    .mark_valid     (mark_valid),
    .mark_frame     (mark_frame),
    .mark_op        (mark_op),
    .mark_ready     (mark_ready),
    .rd_arvalid     (rd_arvalid),
    .rd_arready     (rd_arready),
    .rd_araddr      (rd_araddr),
    .rd_arlen       (rd_arlen),
    .rd_rvalid      (rd_rvalid),
    .rd_rready      (rd_rready),
    .rd_rdata       (rd_rdata),
    .rd_rresp       (rd_rresp),
    .rd_rlast       (rd_rlast),
    .wr_awvalid     (wr_awvalid),
    .wr_awready     (wr_awready),
    .wr_awaddr      (wr_awaddr),
    .wr_awlen       (wr_awlen),
    .wr_wvalid      (wr_wvalid),
    .wr_wready      (wr_wready),
    .wr_wdata       (wr_wdata),
    .wr_wlast       (wr_wlast),
    .wr_bvalid      (wr_bvalid),
    .wr_bready      (wr_bready),
    .wr_bresp       (wr_bresp),
    .remap_valid    (remap_valid),
    .remap_ready    (remap_ready),
    .remap_data     (remap_data),
    .copy_enable    (copy_enable),
    .order_delay    (order_delay),
    .max_passes     (max_passes),
    .dest_push      (dest_push),
    .dest_frame     (dest_frame),
    .dest_level     (dest_level),
    .dest_fall      (dest_fall),
    .slots_busy     (slots_busy),
    .commit_done    (commit_done),
    .abort_done     (abort_done),
    .abort_frame    (abort_frame),
    .abort_dest     (abort_dest),
    .abort_reason   (abort_reason),
    .recopy_pass    (recopy_pass)
  );

  // registers, their crossings and the interrupt
  register_block #(
    .ID (ID)
  ) u_registers (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .apb_clk        (apb_clk),
    .apb_reset      (apb_reset),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .init_done      (init_done),
    .threshold      (threshold),
    .sweep_enable   (sweep_enable),
    .sweep_period   (sweep_period),
    .sweep_start    (sweep_start),
    .sweep_active   (sweep_active),
    .sweep_done     (sweep_done),
    .sweep_cycles   (sweep_cycles),
    .round_trip_max (round_trip_max),
    .victims_taken  (victims_taken),
    .copy_enable    (copy_enable),
    .order_delay    (order_delay),
    .max_passes     (max_passes),
    .dest_push      (dest_push),
    .dest_frame     (dest_frame),
    .track_start    (track_start),
    .track_first    (track_first),
    .track_count    (track_count),
    .track_active   (track_active),
    .track_remaining (track_remaining),
    .dest_level     (dest_level),
    .dest_fall      (dest_fall),
    .slots_busy     (slots_busy),
    .commit_done    (commit_done),
    .abort_done     (abort_done),
    .abort_frame    (abort_frame),
    .abort_dest     (abort_dest),
    .abort_reason   (abort_reason),
    .recopy_pass    (recopy_pass),
    .filter_hit     (filter_hit),
    .untracked_drop (untracked_drop)
  );

  // scan chains are stitched in the layout; the outputs stand low until then
  assign scan_out = '0;

endmodule
