// Two-entry request queue

module request_queue #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // input side
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  // output register
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             out_free;
  logic             out_clk;
  logic             spare_clk;

  // A push is taken while the spare entry is empty, so the push side never looks at out_ready.
  assign full = spare_valid;
  assign out_free = !out_valid || out_ready;

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= spare_valid || push;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_free && (spare_valid || push)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= spare_valid ? spare_data : push_data;
  end

  // spare entry
  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end else if (out_free) begin
      spare_valid <= 1'b0;
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (!out_free && push),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= push_data;
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!push || !spare_valid);
    end
  end

endmodule
