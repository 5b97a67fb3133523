// SRAM clock gate wrapper

module sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Drive the macro's clock pin from a strong gate. A one-finger gate takes 144 ps into
  // the pin at the slow corner, and its edge leaves the macro view's slew table.
  ICGx8DC_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
