// Demotion engine, 16 banks

module demotion_engine_16 (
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

  // Give the derivative its own ID, block code 0x444510 on its third base layers, so that
  // software tells it from the 32-bank engine by ID alone.
  demotion_engine #(
    .NUM_BANKS (16),
    .ID        (32'h44451004)
  ) u_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .acc0_valid  (acc0_valid),
    .acc0_ready  (acc0_ready),
    .acc0_frame  (acc0_frame),
    .acc0_line   (acc0_line),
    .acc0_write  (acc0_write),
    .acc1_valid  (acc1_valid),
    .acc1_ready  (acc1_ready),
    .acc1_frame  (acc1_frame),
    .acc1_line   (acc1_line),
    .acc1_write  (acc1_write),
    .rd_arvalid  (rd_arvalid),
    .rd_arready  (rd_arready),
    .rd_araddr   (rd_araddr),
    .rd_arlen    (rd_arlen),
    .rd_rvalid   (rd_rvalid),
    .rd_rready   (rd_rready),
    .rd_rdata    (rd_rdata),
    .rd_rresp    (rd_rresp),
    .rd_rlast    (rd_rlast),
    .wr_awvalid  (wr_awvalid),
    .wr_awready  (wr_awready),
    .wr_awaddr   (wr_awaddr),
    .wr_awlen    (wr_awlen),
    .wr_wvalid   (wr_wvalid),
    .wr_wready   (wr_wready),
    .wr_wdata    (wr_wdata),
    .wr_wlast    (wr_wlast),
    .wr_bvalid   (wr_bvalid),
    .wr_bready   (wr_bready),
    .wr_bresp    (wr_bresp),
    .remap_valid (remap_valid),
    .remap_ready (remap_ready),
    .remap_data  (remap_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq)
  );

endmodule
