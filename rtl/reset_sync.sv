// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic stage1;
  logic stage2;

  // hold reset two cycles past the release of the pin
  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  assign reset = ~stage2;

endmodule
