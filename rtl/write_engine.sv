// Copy write engine

module write_engine
  import de_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         datapath_enable,

  // segment allocation
  input  logic                         alloc_valid,
  input  logic [SLOT_ID_W-1:0]         alloc_slot,
  input  logic [SLOW_FRAME_W-1:0]      alloc_dest,
  input  logic [LINE_W-1:0]            alloc_line,
  input  logic [3:0]                   alloc_length,

  // lines from the staging buffer
  input  logic                         line_valid,
  input  logic [511:0]                 line_data,
  input  logic                         line_first,
  input  logic                         line_last,
  output logic                         line_pop,

  // slow-tier write
  output logic                         wr_awvalid,
  input  logic                         wr_awready,
  output logic [47:0]                  wr_awaddr,
  output logic [7:0]                   wr_awlen,
  output logic                         wr_wvalid,
  input  logic                         wr_wready,
  output logic [511:0]                 wr_wdata,
  output logic                         wr_wlast,
  input  logic                         wr_bvalid,
  output logic                         wr_bready,
  input  logic [1:0]                   wr_bresp,

  // completions
  output logic                         address_done,
  output logic                         response_valid,
  output logic [SLOT_ID_W-1:0]         response_slot,
  output logic                         response_error
);

  localparam int RESPONSE_DEPTH = 16;

  logic                                          datapath_clk;

  // write addresses waiting, one per segment
  logic [SEGMENTS-1:0][SLOT_ID_W-1:0]            burst_slot;
  logic [SEGMENTS-1:0][SLOW_FRAME_W-1:0]         burst_dest;
  logic [SEGMENTS-1:0][LINE_W-1:0]               burst_line;
  logic [SEGMENTS-1:0][3:0]                      burst_length;
  logic [2:0]                                    burst_write;
  logic [2:0]                                    burst_read;
  logic                                          burst_waiting;
  logic                                          address_load;
  logic                                          address_issue;

  // slots of writes awaiting responses
  logic [RESPONSE_DEPTH-1:0][SLOT_ID_W-1:0]      response_queue;
  logic [3:0]                                    response_write;
  logic [3:0]                                    response_read;
  logic [4:0]                                    response_count;
  logic                                          response_pop;

  // write data order
  logic [2:0]                                    address_count;
  logic [2:0]                                    burst_count;
  logic                                          line_ready;
  logic                                          data_load;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // queue burst addresses in read order
  always_ff @(posedge clk) begin
    if (rst) begin
      burst_write <= '0;
    end else if (alloc_valid) begin
      burst_write <= burst_write + 3'd1;
    end
  end

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_burst
    logic                    burst_clk;
    logic [SLOT_ID_W-1:0]    slot;
    logic [SLOW_FRAME_W-1:0] dest;
    logic [LINE_W-1:0]       line;
    logic [3:0]              length;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_valid && burst_write[1:0] == 2'(segment)),
      .test_enable (scan_en),
      .gated_clk   (burst_clk)
    );

    always_ff @(posedge burst_clk) begin
      slot <= alloc_slot;
      dest <= alloc_dest;
      line <= alloc_line;
      length <= alloc_length;
    end

    assign burst_slot[segment] = slot;
    assign burst_dest[segment] = dest;
    assign burst_line[segment] = line;
    assign burst_length[segment] = length;
  end

  // write address output; awready loads the register directly
  assign burst_waiting = burst_write != burst_read && response_count != 5'(RESPONSE_DEPTH);
  assign address_load = !wr_awvalid || wr_awready;
  assign address_issue = address_load && burst_waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_read <= '0;
      wr_awvalid <= 1'b0;
      address_done <= 1'b0;
      address_count <= '0;
    end else begin
      if (address_issue) begin
        burst_read <= burst_read + 3'd1;
      end
      if (address_load) begin
        wr_awvalid <= burst_waiting;
      end
      address_done <= wr_awvalid && wr_awready;
      if (wr_awvalid && wr_awready) begin
        address_count <= address_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_load) begin
      wr_awaddr <= {burst_dest[burst_read[1:0]], burst_line[burst_read[1:0]], 6'd0};
      wr_awlen <= {4'd0, burst_length[burst_read[1:0]]};
    end
  end

  // remember the slot of every write address
  assign response_pop = wr_bvalid && wr_bready;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_write <= '0;
      response_read <= '0;
      response_count <= '0;
    end else begin
      if (address_issue) begin
        response_write <= response_write + 4'd1;
      end
      if (response_pop) begin
        response_read <= response_read + 4'd1;
      end
      response_count <= response_count + 5'(address_issue) - 5'(response_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (address_issue) begin
      response_queue[response_write] <= burst_slot[burst_read[1:0]];
    end
  end

  // write data output; a burst starts only after its address went out
  assign line_ready = line_valid && (!line_first || address_count != burst_count);
  assign data_load = !wr_wvalid || wr_wready;
  assign line_pop = data_load && line_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_wvalid <= 1'b0;
      burst_count <= '0;
    end else begin
      if (data_load) begin
        wr_wvalid <= line_ready;
      end
      if (line_pop && line_first) begin
        burst_count <= burst_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_load) begin
      wr_wlast <= line_last;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (data_load) begin
      wr_wdata <= line_data;
    end
  end

  // write responses
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_bready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      wr_bready <= 1'b1;
      response_valid <= response_pop;
    end
  end

  always_ff @(posedge clk) begin
    response_slot <= response_queue[response_read];
    response_error <= wr_bresp != 2'b00;
  end

  // checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) response_pop |-> response_count != '0);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) wr_awvalid && !wr_awready |=> wr_awvalid && $stable(wr_awaddr) && $stable(wr_awlen));

  assert property (@(posedge clk) disable iff (rst !== 1'b0) wr_wvalid && !wr_wready |=> wr_wvalid && $stable(wr_wdata) && $stable(wr_wlast));

  assert property (@(posedge clk) disable iff (rst !== 1'b0) alloc_valid |-> 3'(burst_write - burst_read) < 3'(SEGMENTS));

endmodule
