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

  // beats held by the capture register and by the entries
  output logic              captured,
  output logic              stored,

  // head entry
  output logic              head_valid,
  output logic [FRAME_W-1:0] head_frame,
  output logic [LINE_W-1:0] head_line,
  output logic              head_write,
  input  logic              head_pop
);

  logic                     ready_q;
  logic                     accept;
  logic                     capture_valid;
  logic [FRAME_W-1:0]       capture_frame;
  logic [LINE_W-1:0]        capture_line;
  logic                     capture_write;
  logic [1:0]               entry_count;
  logic [1:0]               entry_count_next;
  logic                     entries_empty;
  logic                     write_pointer;
  logic                     read_pointer;
  logic [1:0][FRAME_W-1:0]  entry_frame;
  logic [1:0][LINE_W-1:0]   entry_line;
  logic [1:0]               entry_write;

  assign acc_ready = ready_q;
  assign accept = acc_valid & ready_q;

  // capture the pins on every edge
  // The payload registers take the ports with no enable in front, because the lanes leave little of the
  // cycle inside the block. Only the valid bit says whether the captured payload was a transfer.
  always_ff @(posedge clk) begin
    capture_frame <= acc_frame;
    capture_line <= acc_line;
    capture_write <= acc_write;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= accept;
    end
  end

  // move every captured beat into the entry under the write pointer
  // A beat that leaves as the head in the cycle after its capture is written too, and both pointers step
  // past it, so the entry enables depend on the capture register alone.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (capture_valid && write_pointer == 1'(i)) begin
        entry_frame[i] <= capture_frame;
        entry_line[i] <= capture_line;
        entry_write[i] <= capture_write;
      end
    end
  end

  // entries in use and ready
  // Ready falls once two beats are held, in the capture register and the entries together. The valid pin
  // enters only the last choice, and the entry count never sees it.
  assign entry_count_next = entry_count + {1'b0, capture_valid} - {1'b0, head_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_count <= '0;
      entries_empty <= 1'b1;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      entry_count <= entry_count_next;
      entries_empty <= entry_count_next == 2'd0;
      write_pointer <= write_pointer ^ capture_valid;
      read_pointer <= read_pointer ^ head_pop;
      ready_q <= open && (accept ? entry_count_next == 2'd0 : entry_count_next != 2'd2);
    end
  end

  assign captured = capture_valid;
  assign stored = !entries_empty;

  // head: the oldest entry, or the capture register when the entries are empty
  assign head_valid = capture_valid || !entries_empty;
  assign head_frame = entries_empty ? capture_frame : entry_frame[read_pointer];
  assign head_line = entries_empty ? capture_line : entry_line[read_pointer];
  assign head_write = entries_empty ? capture_write : entry_write[read_pointer];

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!head_pop || head_valid);
      assert (entries_empty == (entry_count == 2'd0));
      assert (entry_count + {1'b0, capture_valid} <= 2'd2);
      assert (!accept || entry_count + {1'b0, capture_valid} != 2'd2);
    end
  end

endmodule
