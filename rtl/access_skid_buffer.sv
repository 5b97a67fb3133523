// Access lane skid buffer

module access_skid_buffer
  import de_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // access port
  input  logic              acc_valid,
  output logic              acc_ready,
  input  logic [FRAME_W-1:0] acc_frame,
  input  logic [LINE_W-1:0] acc_line,
  input  logic              acc_write,

  // lane open: initialized and no fence
  input  logic              open,

  // head entry
  output logic              head_valid,
  output logic [FRAME_W-1:0] head_frame,
  output logic [LINE_W-1:0] head_line,
  output logic              head_write,
  input  logic              head_pop
);

  logic                     ready_q;
  logic                     accept;
  logic [1:0]               count;
  logic [1:0]               count_next;
  logic                     write_pointer;
  logic                     read_pointer;
  logic [1:0][FRAME_W-1:0]  entry_frame;
  logic [1:0][LINE_W-1:0]   entry_line;
  logic [1:0]               entry_write;

  assign acc_ready = ready_q;
  assign accept = acc_valid & ready_q;

  // capture the pins straight into the free entry
  // While ready is 1 the entry under the write pointer is free, so it loads on ready alone and the valid pin
  // stays off the data enables.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (ready_q && write_pointer == 1'(i)) begin
        entry_frame[i] <= acc_frame;
        entry_line[i] <= acc_line;
        entry_write[i] <= acc_write;
      end
    end
  end

  // occupancy
  assign count_next = count + {1'b0, accept} - {1'b0, head_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ head_pop;
      ready_q <= open && count_next != 2'd2;
    end
  end

  // head
  assign head_valid = count != 2'd0;
  assign head_frame = entry_frame[read_pointer];
  assign head_line = entry_line[read_pointer];
  assign head_write = entry_write[read_pointer];

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!head_pop || head_valid);
      assert (!accept || count != 2'd2);
    end
  end

endmodule
