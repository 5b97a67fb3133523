// Staging buffer SRAM wrapper, 64 lines of 64 bits

module staging_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clock_enable,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  // clock each port only in the cycles that use it
  sram_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  sram_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

  // Each port's clock must pulse only in a cycle that uses the port, or in scan shift. A gate that
  // passes other edges changes no port, so only this check shows it. An enable that is still
  // unknown before reset has acted is not judged.
  assert property (@(posedge write_clk) $isunknown({write_enable, scan_en}) || write_enable || scan_en);
  assert property (@(posedge read_clk) $isunknown({read_clock_enable, scan_en}) || read_clock_enable || scan_en);

  // The read gate's enable and the read pin's enable are copies of one condition.
  assert property (@(posedge clk) $isunknown({read_clock_enable, read_enable}) || read_clock_enable == read_enable);

endmodule
