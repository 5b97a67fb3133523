// Access notification ingress

module access_ingress
  import de_pkg::*;
#(
  parameter int NUM_BANKS = 32
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // access lane 0
  input  logic                    acc0_valid,
  output logic                    acc0_ready,
  input  logic [FRAME_W-1:0]      acc0_frame,
  input  logic [LINE_W-1:0]       acc0_line,
  input  logic                    acc0_write,

  // access lane 1
  input  logic                    acc1_valid,
  output logic                    acc1_ready,
  input  logic [FRAME_W-1:0]      acc1_frame,
  input  logic [LINE_W-1:0]       acc1_line,
  input  logic                    acc1_write,

  input  logic                    init_done,

  // set lanes
  output logic [1:0]              set_valid,
  output logic [1:0][FRAME_W-1:0] set_frame,
  output logic [1:0][1:0]         set_op,
  input  logic [1:0]              set_ready,

  // filter clears
  input  logic [3:0]              sweep_clear_valid,
  input  logic [3:0][FRAME_W-5:0] sweep_clear_word,

  // write notifications
  output logic [1:0]              note_valid,
  output logic [1:0][FRAME_W-1:0] note_frame,
  output logic [1:0][LINE_W-1:0]  note_line,
  input  logic [1:0]              note_ready,

  // commit fence and marks
  input  logic                    fence,
  output logic                    drained,
  input  logic                    mark_valid,
  input  logic [FRAME_W-1:0]      mark_frame,
  input  logic [1:0]              mark_op,
  output logic                    mark_ready,

  // track walk
  input  logic                    track_start,
  input  logic [FRAME_W-1:0]      track_first,
  input  logic [FRAME_W:0]        track_count,
  output logic                    track_active,
  output logic [FRAME_W:0]        track_remaining,

  // events
  output logic [1:0]              filter_hit,
  output logic [1:0]              untracked_drop
);

  localparam int SET_W = 1 + 2 + FRAME_W;
  localparam int TRACK_SET_W = 1 + FRAME_W;
  localparam int NOTE_W = FRAME_W + LINE_W;

  logic                           lane_open;
  logic [1:0]                     lane_captured;
  logic [1:0]                     lane_stored;
  logic [1:0]                     head_valid;
  logic [1:0][FRAME_W-1:0]        head_frame;
  logic [1:0][LINE_W-1:0]         head_line;
  logic [1:0]                     head_write;
  logic [1:0]                     head_pop;
  logic [1:0]                     lookup_hit;
  logic [1:0]                     tracked;
  logic [1:0]                     needs_set;
  logic [1:0]                     set_room;
  logic [1:0]                     set_full;
  logic [1:0]                     set_push;
  logic [SET_W-1:0]               set_push_data;
  logic [SET_W-1:0]               set_data;
  logic [TRACK_SET_W-1:0]         set_data1;
  logic [FRAME_W-1:0]             track_frame;
  logic                           track_issue;
  logic                           track_push;
  logic                           track_tracked;
  logic                           track_granted;
  logic [1:0]                     tracks_queued;
  logic [1:0]                     queued_next;
  logic [FRAME_W:0]               remaining_next;
  logic [1:0]                     note_full;
  logic [1:0]                     note_push;
  logic [1:0][NOTE_W-1:0]         note_data;
  logic                           mark_load;
  logic                           mark_loaded;
  logic                           mark_sent;
  logic                           busy;
  logic                           drain_end;
  logic                           drained_q;
  logic                           track_clk;

  assign lane_open = init_done && !fence;

  // skid buffers
  access_skid_buffer u_lane0 (
    .clk        (clk),
    .rst        (rst),
    .acc_valid  (acc0_valid),
    .acc_ready  (acc0_ready),
    .acc_frame  (acc0_frame),
    .acc_line   (acc0_line),
    .acc_write  (acc0_write),
    .open       (lane_open),
    .captured   (lane_captured[0]),
    .stored     (lane_stored[0]),
    .head_valid (head_valid[0]),
    .head_frame (head_frame[0]),
    .head_line  (head_line[0]),
    .head_write (head_write[0]),
    .head_pop   (head_pop[0])
  );

  access_skid_buffer u_lane1 (
    .clk        (clk),
    .rst        (rst),
    .acc_valid  (acc1_valid),
    .acc_ready  (acc1_ready),
    .acc_frame  (acc1_frame),
    .acc_line   (acc1_line),
    .acc_write  (acc1_write),
    .open       (lane_open),
    .captured   (lane_captured[1]),
    .stored     (lane_stored[1]),
    .head_valid (head_valid[1]),
    .head_frame (head_frame[1]),
    .head_line  (head_line[1]),
    .head_write (head_write[1]),
    .head_pop   (head_pop[1])
  );

  // recent-frame filter
  recent_frame_filter u_filter (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .lookup_frame      (head_frame),
    .lookup_hit        (lookup_hit),
    .insert            (needs_set & head_pop),
    .sweep_clear_valid (sweep_clear_valid),
    .sweep_clear_word  (sweep_clear_word),
    .park_clear_valid  (mark_load && mark_op == SET_PARK),
    .park_clear_frame  (mark_frame)
  );

  // marks take set lane 0 ahead of lane 0 notifications
  assign mark_load = mark_valid && !mark_loaded && !set_full[0];
  assign set_room[0] = !set_full[0] && !mark_load;

  // track walk takes set lane 1 ahead of lane 1 notifications
  // No commit fence can rise during a walk, because a walk starts only with every frame slot idle and no slot
  // starts until it ends.
  assign track_tracked = NUM_BANKS == 32 || !track_frame[FRAME_W-1];
  assign track_issue = track_remaining != '0 && (!set_full[1] || !track_tracked);
  assign track_push = track_issue && track_tracked;
  assign set_room[1] = !set_full[1] && !track_push;

  // pop a head once both of its paths have room
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      tracked[l] = NUM_BANKS == 32 || !head_frame[l][FRAME_W-1];
      needs_set[l] = tracked[l] && !lookup_hit[l];
      head_pop[l] = head_valid[l] && (!needs_set[l] || set_room[l]) && (!head_write[l] || !note_full[l]);
      note_push[l] = head_pop[l] && head_write[l];
    end
  end

  // set requests
  assign set_push[0] = mark_load || (head_pop[0] && needs_set[0]);
  assign set_push[1] = track_push || (head_pop[1] && needs_set[1]);
  assign set_push_data = mark_load ? {1'b1, mark_op, mark_frame} : {1'b0, SET_ACCESS, head_frame[0]};

  request_queue #(
    .WIDTH (SET_W)
  ) u_set_queue0 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (set_push[0]),
    .push_data (set_push_data),
    .full      (set_full[0]),
    .out_valid (set_valid[0]),
    .out_data  (set_data),
    .out_ready (set_ready[0])
  );

  request_queue #(
    .WIDTH (TRACK_SET_W)
  ) u_set_queue1 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (set_push[1]),
    .push_data (track_push ? {1'b1, track_frame} : {1'b0, head_frame[1]}),
    .full      (set_full[1]),
    .out_valid (set_valid[1]),
    .out_data  (set_data1),
    .out_ready (set_ready[1])
  );

  assign set_frame[0] = set_data[FRAME_W-1:0];
  assign set_op[0] = set_data[FRAME_W+:2];
  assign set_frame[1] = set_data1[FRAME_W-1:0];
  assign set_op[1] = set_data1[FRAME_W] ? SET_TRACK : SET_ACCESS;

  // walk counters
  always_comb begin
    if (track_start) begin
      remaining_next = track_count;
    end else begin
      remaining_next = track_remaining - (FRAME_W+1)'(track_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      track_remaining <= '0;
    end else begin
      track_remaining <= remaining_next;
    end
  end

  clock_gate u_track_gate (
    .clk         (clk),
    .enable      (track_start | track_issue),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  always_ff @(posedge track_clk) begin
    if (track_start) begin
      track_frame <= track_first;
    end else begin
      track_frame <= track_frame + 1'b1;
    end
  end

  // The walk stays active until its last operation has left the set queue.
  assign track_granted = set_valid[1] && set_ready[1] && set_data1[FRAME_W];
  assign queued_next = tracks_queued + 2'(track_push) - 2'(track_granted);

  always_ff @(posedge clk) begin
    if (rst) begin
      tracks_queued <= '0;
      track_active <= 1'b0;
    end else begin
      tracks_queued <= queued_next;
      track_active <= remaining_next != '0 || queued_next != '0;
    end
  end

  // write notifications
  for (genvar l = 0; l < 2; l++) begin : g_lane
    request_queue #(
      .WIDTH (NOTE_W)
    ) u_note_queue (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .push      (note_push[l]),
      .push_data ({head_frame[l], head_line[l]}),
      .full      (note_full[l]),
      .out_valid (note_valid[l]),
      .out_data  (note_data[l]),
      .out_ready (note_ready[l])
    );

    assign note_frame[l] = note_data[l][LINE_W+:FRAME_W];
    assign note_line[l] = note_data[l][LINE_W-1:0];
  end

  // mark handshake completes with its set transfer
  assign mark_sent = set_valid[0] && set_ready[0] && set_data[SET_W-1];
  assign mark_ready = mark_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_loaded <= 1'b0;
    end else if (mark_load) begin
      mark_loaded <= 1'b1;
    end else if (mark_sent) begin
      mark_loaded <= 1'b0;
    end
  end

  // drain status
  // A beat accepted in the cycle in which the fence rises sits in its capture register for a cycle, and must
  // hold the drain like the entries do. Lane 0 may also hold the mark, which is not a notification; with the
  // spare entry full at least one of the two is a notification.
  assign busy = |lane_stored
               || |lane_captured
               || |note_valid
               || set_valid[1]
               || set_full[0]
               || (set_valid[0] && !mark_loaded)
               || acc0_ready
               || acc1_ready;

  assign drain_end = fence && !busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      drained_q <= 1'b0;
    end else begin
      drained_q <= drain_end;
    end
  end

  assign drained = drained_q && fence;

  // event pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      filter_hit <= '0;
    end else begin
      filter_hit <= head_pop & tracked & lookup_hit;
    end
  end

  if (NUM_BANKS == 32) begin : g_all_tracked
    assign untracked_drop = '0;
  end else begin : g_untracked
    always_ff @(posedge clk) begin
      if (rst) begin
        untracked_drop <= '0;
      end else begin
        untracked_drop <= head_pop & ~tracked;
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!mark_valid || mark_op == SET_PARK || mark_op == SET_RELEASE);
      assert (!track_start || !track_active);
      assert (!drain_end || (lane_captured == '0 && lane_stored == '0));
    end
  end

endmodule
