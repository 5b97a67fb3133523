// Scan shift through every chain

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 96;

  // CHAIN_LENGTH, CHAIN_INVERTS and CHAIN_ON_APB_CLK, from the layout's chain list
  `include "scan_chains.svh"

  logic              clk = 1'b0;
  logic              apb_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs stay at 0; the resets are asserted, which a shift must not see. BLOCK names
  // the block under check, demotion_engine or demotion_engine_16, and the run fails without it.
  `BLOCK dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .apb_clk     (apb_clk),
    .apb_rst_n   (1'b0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .acc0_valid  (1'b0),
    .acc0_ready  (),
    .acc0_frame  (17'h0),
    .acc0_line   (10'h0),
    .acc0_write  (1'b0),
    .acc1_valid  (1'b0),
    .acc1_ready  (),
    .acc1_frame  (17'h0),
    .acc1_line   (10'h0),
    .acc1_write  (1'b0),
    .rd_arvalid  (),
    .rd_arready  (1'b0),
    .rd_araddr   (),
    .rd_arlen    (),
    .rd_rvalid   (1'b0),
    .rd_rready   (),
    .rd_rdata    (512'h0),
    .rd_rresp    (2'b00),
    .rd_rlast    (1'b0),
    .wr_awvalid  (),
    .wr_awready  (1'b0),
    .wr_awaddr   (),
    .wr_awlen    (),
    .wr_wvalid   (),
    .wr_wready   (1'b0),
    .wr_wdata    (),
    .wr_wlast    (),
    .wr_bvalid   (1'b0),
    .wr_bready   (),
    .wr_bresp    (2'b00),
    .remap_valid (),
    .remap_ready (1'b0),
    .remap_data  (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h0),
    .apb_pwdata  (32'h0),
    .apb_pstrb   (4'h0),
    .apb_pprot   (3'h0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .irq         ()
  );

  // Each chain gets its own pseudo-random pattern, with runs of both values.
  function automatic bit pattern_bit(int chain, int index);
    bit [31:0] state = 32'h9e3779b9 ^ (chain * 32'h85ebca6b) ^ (index * 32'hc2b2ae35);
    state ^= state >> 16;
    state *= 32'h7feb352d;
    state ^= state >> 15;
    return state[7];
  endfunction

  int errors [CHAINS];
  int checked [CHAINS];

  // Shift the chains of one clock with only that clock running, so that a chain that strays into
  // the other domain breaks. The input changes and the output is read with the clock low.
  task automatic shift_domain(bit register_clock);
    int longest = 0;
    int cycles;
    for (int c = 0; c < CHAINS; c++) begin
      if (CHAIN_ON_APB_CLK[c] == register_clock && CHAIN_LENGTH[c] > longest) begin
        longest = CHAIN_LENGTH[c];
      end
    end
    cycles = longest + PATTERN_BITS;
    $display("scan_shift: shifting the chains on %s for %0d cycles, longest chain %0d flops",
             register_clock ? "apb_clk" : "clk", cycles, longest);
    for (int t = 0; t <= cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (CHAIN_ON_APB_CLK[c] == register_clock) begin
          if (t >= CHAIN_LENGTH[c] && t - CHAIN_LENGTH[c] < PATTERN_BITS) begin
            checked[c]++;
            if (scan_out[c] !== (pattern_bit(c, t - CHAIN_LENGTH[c]) ^ CHAIN_INVERTS[c])) begin
              errors[c]++;
              if (errors[c] <= 3) begin
                $display("scan_shift: chain %0d gives %b after %0d cycles, expected %b", c, scan_out[c], t,
                         pattern_bit(c, t - CHAIN_LENGTH[c]) ^ CHAIN_INVERTS[c]);
              end
            end
          end
          scan_in[c] = t < PATTERN_BITS ? pattern_bit(c, t) : 1'b0;
        end
      end
      if (t % 250 == 0 && t > 0) begin
        $display("scan_shift: %0d cycles shifted", t);
      end
      #5;
      if (register_clock) begin
        apb_clk = 1'b1;
      end else begin
        clk = 1'b1;
      end
      #5;
      apb_clk = 1'b0;
      clk = 1'b0;
    end
  endtask

  int failed = 0;

  initial begin
    #10;
    shift_domain(1'b0);
    shift_domain(1'b1);
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan_shift: chain %2d on %s, %0d flops, %s, %0d of %0d bits wrong", c,
               CHAIN_ON_APB_CLK[c] ? "apb_clk" : "clk", CHAIN_LENGTH[c], CHAIN_INVERTS[c] ? "inverting" : "not inverting",
               errors[c], checked[c]);
      if (errors[c] != 0 || checked[c] != PATTERN_BITS) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan_shift: %0d of %0d chains failed", failed, CHAINS);
      $display("scan_shift: FAIL");
    end else begin
      $display("scan_shift: PASS");
    end
    $finish;
  end

endmodule
