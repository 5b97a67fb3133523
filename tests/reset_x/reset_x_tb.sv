// Control outputs known after reset

`timescale 1ps / 100fs

module reset_x_tb;

  localparam real CLK_HALF_PS = 446.5;
  localparam real APB_CLK_HALF_PS = 5000.0;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CORE_OUTPUTS = 8;
  localparam int APB_OUTPUTS = 3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;

  logic         acc0_ready;
  logic         acc1_ready;
  logic         rd_arvalid;
  logic [32:0]  rd_araddr;
  logic [7:0]   rd_arlen;
  logic         rd_rready;
  logic         wr_awvalid;
  logic [47:0]  wr_awaddr;
  logic [7:0]   wr_awlen;
  logic         wr_wvalid;
  logic [511:0] wr_wdata;
  logic         wr_wlast;
  logic         wr_bready;
  logic         remap_valid;
  logic [63:0]  remap_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [15:0]  scan_out;

  // Every input but the clocks and resets stays idle at 0. BLOCK names the block under check,
  // demotion_engine or demotion_engine_16, and the run fails without it.
  `BLOCK dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out),
    .acc0_valid  (1'b0),
    .acc0_ready  (acc0_ready),
    .acc0_frame  (17'h0),
    .acc0_line   (10'h0),
    .acc0_write  (1'b0),
    .acc1_valid  (1'b0),
    .acc1_ready  (acc1_ready),
    .acc1_frame  (17'h0),
    .acc1_line   (10'h0),
    .acc1_write  (1'b0),
    .rd_arvalid  (rd_arvalid),
    .rd_arready  (1'b0),
    .rd_araddr   (rd_araddr),
    .rd_arlen    (rd_arlen),
    .rd_rvalid   (1'b0),
    .rd_rready   (rd_rready),
    .rd_rdata    (512'h0),
    .rd_rresp    (2'b00),
    .rd_rlast    (1'b0),
    .wr_awvalid  (wr_awvalid),
    .wr_awready  (1'b0),
    .wr_awaddr   (wr_awaddr),
    .wr_awlen    (wr_awlen),
    .wr_wvalid   (wr_wvalid),
    .wr_wready   (1'b0),
    .wr_wdata    (wr_wdata),
    .wr_wlast    (wr_wlast),
    .wr_bvalid   (1'b0),
    .wr_bready   (wr_bready),
    .wr_bresp    (2'b00),
    .remap_valid (remap_valid),
    .remap_ready (1'b0),
    .remap_data  (remap_data),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h0),
    .apb_pwdata  (32'h0),
    .apb_pstrb   (4'h0),
    .apb_pprot   (3'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq)
  );

  // clocks, the register clock out of phase with the core clock
  always #(CLK_HALF_PS) clk = ~clk;
  initial begin
    #1300;
    forever #(APB_CLK_HALF_PS) apb_clk = ~apb_clk;
  end

  // control outputs by domain
  wire [CORE_OUTPUTS-1:0] core_outputs = {acc0_ready, acc1_ready, rd_arvalid, rd_rready,
                                          wr_awvalid, wr_wvalid, wr_bready, remap_valid};
  wire [APB_OUTPUTS-1:0] apb_outputs = {apb_pready, apb_pslverr, irq};
  string core_names [CORE_OUTPUTS] = '{"acc0_ready", "acc1_ready", "rd_arvalid", "rd_rready",
                                       "wr_awvalid", "wr_wvalid", "wr_bready", "remap_valid"};
  string apb_names [APB_OUTPUTS] = '{"apb_pready", "apb_pslverr", "irq"};

  int cycles = 3000;
  int core_cycle = 0;
  int apb_cycle = 0;
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;
  int unknown_samples = 0;
  bit [CORE_OUTPUTS-1:0] core_reported = '0;
  bit [APB_OUTPUTS-1:0] apb_reported = '0;

  // Hold each reset for exactly its minimum length, then release it between edges.
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    $display("reset_x: rst_n low for %0d clk cycles, apb_rst_n low for %0d apb_clk cycles, then %0d clk cycles idle",
             CORE_RESET_CYCLES, APB_RESET_CYCLES, cycles);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_checking = 1'b1;
        $display("reset_x: rst_n released at %.1f ns", $realtime / 1000.0);
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_clk);
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
        apb_checking = 1'b1;
        $display("reset_x: apb_rst_n released at %.1f ns", $realtime / 1000.0);
      end
    join
  end

  // Sample the outputs of each domain mid-cycle, from the release of its reset on.
  always @(negedge clk) begin
    if (core_checking) begin
      core_cycle++;
      for (int i = 0; i < CORE_OUTPUTS; i++) begin
        if ($isunknown(core_outputs[CORE_OUTPUTS-1-i])) begin
          unknown_samples++;
          if (!core_reported[i]) begin
            core_reported[i] = 1'b1;
            $display("reset_x: %s is %b at clk cycle %0d after reset (%.1f ns)",
                     core_names[i], core_outputs[CORE_OUTPUTS-1-i], core_cycle, $realtime / 1000.0);
          end
        end
      end
      if (core_cycle % 500 == 0) begin
        $display("reset_x: %0d clk cycles checked, %0d unknown samples so far", core_cycle, unknown_samples);
      end
      if (core_cycle == cycles) begin
        finish_run();
      end
    end
  end

  always @(negedge apb_clk) begin
    if (apb_checking) begin
      apb_cycle++;
      for (int i = 0; i < APB_OUTPUTS; i++) begin
        if ($isunknown(apb_outputs[APB_OUTPUTS-1-i])) begin
          unknown_samples++;
          if (!apb_reported[i]) begin
            apb_reported[i] = 1'b1;
            $display("reset_x: %s is %b at apb_clk cycle %0d after reset (%.1f ns)",
                     apb_names[i], apb_outputs[APB_OUTPUTS-1-i], apb_cycle, $realtime / 1000.0);
          end
        end
      end
    end
  end

  task automatic finish_run();
    $display("reset_x: %0d clk and %0d apb_clk cycles checked on %0d outputs", core_cycle, apb_cycle,
             CORE_OUTPUTS + APB_OUTPUTS);
    if (unknown_samples != 0 || apb_cycle == 0) begin
      $error("reset_x: %0d unknown samples on %0d outputs", unknown_samples,
             $countones(core_reported) + $countones(apb_reported));
      $display("reset_x: FAIL");
    end else begin
      $display("reset_x: PASS");
    end
    $finish;
  endtask

endmodule
