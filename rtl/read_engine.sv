// Copy read engine

module read_engine
  import de_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         datapath_enable,

  // burst requests
  input  logic                         request_valid,
  input  logic [SLOT_ID_W-1:0]         request_slot,
  input  logic [FRAME_W-1:0]           request_frame,
  input  logic [SLOW_FRAME_W-1:0]      request_dest,
  input  logic [LINE_W-1:0]            request_line,
  input  logic [3:0]                   request_length,
  output logic                         request_take,

  // segment release
  input  logic                         staging_done,
  input  logic                         address_done,

  // slot starts and write errors
  input  logic                         start_valid,
  input  logic [SLOT_ID_W-1:0]         start_slot,
  input  logic                         response_valid,
  input  logic [SLOT_ID_W-1:0]         response_slot,
  input  logic                         response_error,

  // segment allocation
  output logic                         alloc_valid,
  output logic [SLOT_ID_W-1:0]         alloc_slot,
  output logic [SLOW_FRAME_W-1:0]      alloc_dest,
  output logic [LINE_W-1:0]            alloc_line,
  output logic [3:0]                   alloc_length,

  // fast-tier read
  output logic                         rd_arvalid,
  input  logic                         rd_arready,
  output logic [32:0]                  rd_araddr,
  output logic [7:0]                   rd_arlen,
  input  logic                         rd_rvalid,
  output logic                         rd_rready,
  input  logic [511:0]                 rd_rdata,
  input  logic [1:0]                   rd_rresp,
  input  logic                         rd_rlast,

  // beats to the staging buffer
  output logic                         beat_valid,
  output logic [5:0]                   beat_address,
  output logic [511:0]                 beat_data,

  // read errors
  output logic                         read_error_valid,
  output logic [SLOT_ID_W-1:0]         read_error_slot,

  // bursts dropped after an error
  output logic                         drop_valid,
  output logic [SLOT_ID_W-1:0]         drop_slot
);

  logic                                datapath_clk;
  logic                                next_clk;

  // segment ring
  logic [2:0]                          alloc_count;
  logic [2:0]                          free_count;
  logic [2:0]                          staging_count;
  logic [2:0]                          address_count;
  logic                                segment_free;
  logic [SEGMENTS-1:0][SLOT_ID_W-1:0]  segment_slot;
  logic [SEGMENTS-1:0][3:0]            segment_length;

  // next read address
  logic                                next_valid;
  logic [SLOT_ID_W-1:0]                next_slot;
  logic [FRAME_W-1:0]                  next_frame;
  logic [SLOW_FRAME_W-1:0]             next_dest;
  logic [LINE_W-1:0]                   next_line;
  logic [3:0]                          next_length;
  logic                                next_stop;
  logic                                address_load;
  logic                                address_issue;

  // failed slots
  logic [FRAME_SLOTS-1:0]              slot_failed;
  logic [1:0]                          receive_segment;
  logic [SLOT_ID_W-1:0]                receive_slot;
  logic                                receive_error;

  // read beat register
  logic                                beat_last;
  logic [1:0]                          beat_response;
  logic [1:0]                          beat_segment;
  logic [3:0]                          beat_index;
  logic                                beat_end;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // free segments in allocation order
  assign segment_free = staging_count != free_count && address_count != free_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= '0;
      staging_count <= '0;
      address_count <= '0;
    end else begin
      if (segment_free) begin
        free_count <= free_count + 3'd1;
      end
      if (staging_done) begin
        staging_count <= staging_count + 3'd1;
      end
      if (address_done) begin
        address_count <= address_count + 3'd1;
      end
    end
  end

  // take a request while a segment is free
  assign request_take = request_valid && !next_valid && 3'(alloc_count - free_count) != 3'(SEGMENTS);

  // next read address
  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (request_take),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_slot <= request_slot;
    next_frame <= request_frame;
    next_dest <= request_dest;
    next_line <= request_line;
    next_length <= request_length;
  end

  // A segment is allocated only when its read address is offered, so that a burst of a failed slot can be dropped
  // without one. A take never falls in the cycle of an offer, so the next registers still hold the burst while
  // alloc_valid is 1.
  assign alloc_slot = next_slot;
  assign alloc_dest = next_dest;
  assign alloc_line = next_line;
  assign alloc_length = next_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_count <= '0;
      alloc_valid <= 1'b0;
    end else begin
      if (address_issue) begin
        alloc_count <= alloc_count + 3'd1;
      end
      alloc_valid <= address_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (address_issue) begin
      segment_slot[alloc_count[1:0]] <= next_slot;
      segment_length[alloc_count[1:0]] <= next_length;
    end
  end

  // Read address output; arready loads the register directly. A burst of a failed slot is dropped from the next
  // register without an address, also while the port stalls.
  assign next_stop = slot_failed[next_slot];
  assign address_load = !rd_arvalid || rd_arready;
  assign address_issue = address_load && next_valid && !next_stop;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      rd_arvalid <= 1'b0;
    end else begin
      if (request_take) begin
        next_valid <= 1'b1;
      end else if (address_load || next_stop) begin
        next_valid <= 1'b0;
      end
      if (address_load) begin
        rd_arvalid <= next_valid && !next_stop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_load) begin
      rd_araddr <= {next_frame, next_line, 6'd0};
      rd_arlen <= {4'd0, next_length};
    end
  end

  // return dropped bursts to the copy control
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= next_valid && next_stop;
    end
  end

  always_ff @(posedge clk) begin
    drop_slot <= next_slot;
  end

  // capture read beats
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_rready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      rd_rready <= 1'b1;
      beat_valid <= rd_rvalid && rd_rready;
    end
  end

  always_ff @(posedge datapath_clk) begin
    beat_data <= rd_rdata;
  end

  always_ff @(posedge clk) begin
    beat_response <= rd_rresp;
    beat_last <= rd_rlast;
  end

  // place beats by burst order
  assign beat_address = {beat_segment, beat_index};
  assign beat_end = beat_index == segment_length[beat_segment];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_segment <= '0;
      beat_index <= '0;
    end else if (beat_valid) begin
      if (beat_end) begin
        beat_segment <= beat_segment + 2'd1;
        beat_index <= '0;
      end else begin
        beat_index <= beat_index + 4'd1;
      end
    end
  end

  // report read errors
  always_ff @(posedge clk) begin
    if (rst) begin
      read_error_valid <= 1'b0;
    end else begin
      read_error_valid <= beat_valid && beat_response != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    read_error_slot <= segment_slot[beat_segment];
  end

  // Bursts return in address order, so the slot of a beat on the port follows from the beat register. A read error
  // sets the flag on the edge that takes its beat, a write error one edge after its response, from the registered
  // response. From the next edge on the slot offers no new read address.
  assign receive_segment = beat_valid && beat_end ? beat_segment + 2'd1 : beat_segment;
  assign receive_slot = segment_slot[receive_segment];
  assign receive_error = rd_rvalid && rd_rready && rd_rresp != 2'b00;

  always_ff @(posedge clk) begin
    for (int s = 0; s < FRAME_SLOTS; s++) begin
      if (rst || (start_valid && start_slot == SLOT_ID_W'(s))) begin
        slot_failed[s] <= 1'b0;
      end else if (receive_error && receive_slot == SLOT_ID_W'(s)) begin
        slot_failed[s] <= 1'b1;
      end else if (response_valid && response_error && response_slot == SLOT_ID_W'(s)) begin
        slot_failed[s] <= 1'b1;
      end
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) request_take |-> 3'(alloc_count - free_count) < 3'(SEGMENTS));

  assert property (@(posedge clk) disable iff (rst !== 1'b0) address_issue |-> 3'(alloc_count - free_count) < 3'(SEGMENTS));

  assert property (@(posedge clk) disable iff (rst !== 1'b0) beat_valid |-> beat_last == beat_end);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) beat_valid |-> alloc_count != free_count);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) rd_arvalid && !rd_arready |=> rd_arvalid && $stable(rd_araddr) && $stable(rd_arlen));

endmodule
