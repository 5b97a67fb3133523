// Copy staging buffer

module staging_buffer
  import de_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       datapath_enable,

  // segment allocation
  input  logic                       alloc_valid,
  input  logic [3:0]                 alloc_length,

  // beats from the read engine
  input  logic                       beat_valid,
  input  logic [5:0]                 beat_address,
  input  logic [511:0]               beat_data,

  // lines to the write engine
  output logic                       line_valid,
  output logic [511:0]               line_data,
  output logic                       line_first,
  output logic                       line_last,
  input  logic                       line_pop,

  // segment read out
  output logic                       segment_done
);

  // Three line registers cover the loop from a pop to the next read landing, so lines leave every cycle.
  localparam int LINE_SLOTS = 3;

  logic                              datapath_clk;

  // staging write register
  logic                              write_valid;
  logic [5:0]                        write_address;
  logic [511:0]                      write_data;

  // segments
  logic [2:0]                        alloc_count;
  logic [2:0]                        read_count;
  logic [SEGMENTS-1:0][3:0]          segment_length;
  logic [SEGMENTS-1:0][4:0]          landed;
  logic [1:0]                        read_segment;
  logic [3:0]                        read_index;
  logic                              read_issue;
  (* keep *) logic                   read_allocated;
  (* keep *) logic                   read_landed;
  (* keep *) logic                   read_room;
  logic                              read_end;
  logic [511:0]                      read_data;

  // staging read registers
  logic                              read_pending;
  logic                              pending_first;
  logic                              pending_last;
  logic [LINE_SLOTS-1:0][511:0]      slot_data;
  logic [LINE_SLOTS-1:0]             slot_first;
  logic [LINE_SLOTS-1:0]             slot_last;
  logic [1:0]                        slot_write;
  logic [1:0]                        slot_read;
  logic [1:0]                        slot_count;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // register beats at the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= beat_address;
  end

  always_ff @(posedge datapath_clk) begin
    write_data <= beat_data;
  end

  // staging macros, 64 bits of every line each
  for (genvar k = 0; k < 8; k++) begin : g_sram
    // Build the read enable of each macro's clock gate and of its read pin in gates of their own, beside the gate
    // and the pin, so that neither enable passes a buffer tree. The pin's 5 fF stays off the gate's copy, whose
    // setup is counted to an early clock. Synthesis merges equal gates unless the nets are dont_touch, and the
    // kept terms above end each copy at the last gate.
    (* dont_touch *) logic read_clock_enable;
    (* dont_touch *) logic read_enable;

    assign read_clock_enable = read_allocated && read_landed && read_room;
    assign read_enable = read_allocated && read_landed && read_room;

    staging_sram u_sram (
      .clk               (clk),
      .scan_en           (scan_en),
      .write_enable      (write_valid),
      .write_address     (write_address),
      .write_data        (write_data[64*k +: 64]),
      .read_clock_enable (read_clock_enable),
      .read_enable       (read_enable),
      .read_address      ({read_segment, read_index}),
      .read_data         (read_data[64*k +: 64])
    );
  end

  // track segment lengths and landed lines
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_count <= '0;
    end else if (alloc_valid) begin
      alloc_count <= alloc_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      segment_length[alloc_count[1:0]] <= alloc_length;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < SEGMENTS; g++) begin
      if (rst) begin
        landed[g] <= '0;
      end else if (read_issue && read_end && read_segment == 2'(g)) begin
        landed[g] <= '0;
      end else if (write_valid && write_address[5:4] == 2'(g)) begin
        landed[g] <= landed[g] + 5'd1;
      end
    end
  end

  // read landed lines while a line register is free
  assign read_segment = read_count[1:0];
  assign read_end = read_index == segment_length[read_segment];
  assign read_allocated = alloc_count != read_count;
  assign read_landed = landed[read_segment] > {1'b0, read_index};
  assign read_room = 2'(slot_count + 2'(read_pending)) < 2'(LINE_SLOTS);
  assign read_issue = read_allocated && read_landed && read_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= '0;
      read_index <= '0;
      read_pending <= 1'b0;
      segment_done <= 1'b0;
    end else begin
      read_pending <= read_issue;
      segment_done <= read_issue && read_end;
      if (read_issue) begin
        if (read_end) begin
          read_count <= read_count + 3'd1;
          read_index <= '0;
        end else begin
          read_index <= read_index + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      pending_first <= read_index == '0;
      pending_last <= read_end;
    end
  end

  // staging read registers
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_write <= '0;
      slot_read <= '0;
      slot_count <= '0;
    end else begin
      if (read_pending) begin
        slot_write <= slot_write == 2'(LINE_SLOTS - 1) ? 2'd0 : slot_write + 2'd1;
      end
      if (line_pop) begin
        slot_read <= slot_read == 2'(LINE_SLOTS - 1) ? 2'd0 : slot_read + 2'd1;
      end
      slot_count <= slot_count + 2'(read_pending) - 2'(line_pop);
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (read_pending) begin
      slot_data[slot_write] <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      slot_first[slot_write] <= pending_first;
      slot_last[slot_write] <= pending_last;
    end
  end

  assign line_valid = slot_count != '0;
  // select the oldest line; the pointers never reach 3
  always_comb begin
    case (slot_read)
      2'd1: begin
        line_data = slot_data[1];
        line_first = slot_first[1];
        line_last = slot_last[1];
      end
      2'd2: begin
        line_data = slot_data[2];
        line_first = slot_first[2];
        line_last = slot_last[2];
      end
      default: begin
        line_data = slot_data[0];
        line_first = slot_first[0];
        line_last = slot_last[0];
      end
    endcase
  end

  // checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) line_pop |-> line_valid);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) write_valid |-> landed[write_address[5:4]] == {1'b0, write_address[3:0]});

  assert property (@(posedge clk) disable iff (rst !== 1'b0) beat_valid |-> alloc_count != read_count);

endmodule
