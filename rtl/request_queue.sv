// Two-entry request queue

module request_queue #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,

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

  always_ff @(posedge clk) begin
    if (out_free && (spare_valid || push)) begin
      out_data <= spare_valid ? spare_data : push_data;
    end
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

  always_ff @(posedge clk) begin
    if (!out_free && push) begin
      spare_data <= push_data;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!push || !spare_valid);
    end
  end

endmodule
