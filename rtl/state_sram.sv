// State bank SRAM wrapper

module state_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic sram_clk;

  // clock the macro only in the cycles that access it
  sram_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (sram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // The macro's clock must pulse only in a cycle that accesses it, or in scan shift. A gate that
  // passes other edges changes no port, so only this check shows it. An enable that is still
  // unknown before reset has acted is not judged.
  assert property (@(posedge sram_clk) $isunknown({enable, scan_en}) || enable || scan_en);

endmodule
