// Commit and abort unit

module commit_unit
  import de_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  // finished slots
  input  logic                                 done_valid,
  input  logic [SLOT_ID_W-1:0]                 done_slot,
  input  logic                                 done_abort,
  input  logic [1:0]                           done_reason,
  input  logic [FRAME_W-1:0]                   done_frame,
  input  logic [SLOW_FRAME_W-1:0]              done_dest,
  output logic                                 done_take,
  output logic                                 idle,
  output logic                                 release_valid,
  output logic [SLOT_ID_W-1:0]                 release_slot,
  output logic                                 retry_valid,
  output logic [SLOT_ID_W-1:0]                 retry_slot,

  // bitmap status
  input  logic [FRAME_SLOTS-1:0][15:0]         summary,
  input  logic                                 sets_pending,

  // fence and marks
  output logic                                 fence,
  input  logic                                 drained,
  output logic                                 mark_valid,
  output logic [FRAME_W-1:0]                   mark_frame,
  output logic [1:0]                           mark_op,
  input  logic                                 mark_ready,

  // remap commit
  output logic                                 remap_valid,
  input  logic                                 remap_ready,
  output logic [63:0]                          remap_data,

  // events
  output logic                                 commit_done,
  output logic                                 abort_done,
  output logic [FRAME_W-1:0]                   abort_frame,
  output logic [SLOW_FRAME_W-1:0]              abort_dest,
  output logic [1:0]                           abort_reason
);

  typedef enum logic [2:0] {
    COMMIT_IDLE,
    COMMIT_DRAIN,
    COMMIT_PARK,
    COMMIT_REMAP,
    COMMIT_RELEASE
  } commit_state_t;

  commit_state_t              state;
  logic [SLOT_ID_W-1:0]       slot;
  logic [FRAME_W-1:0]         frame;
  logic [SLOW_FRAME_W-1:0]    dest;
  logic [1:0]                 reason;
  logic [14:0]                sequence_number;
  logic                       settled;
  logic                       clean;
  logic                       mark_taken;
  logic                       remap_taken;
  logic                       take_clk;
  logic                       remap_clk;
  logic                       sequence_clk;
  logic                       abort_clk;

  assign idle = state == COMMIT_IDLE;
  assign done_take = idle && done_valid;

  // The lanes are fenced and drained, and every pending bitmap set is written.
  assign settled = drained && !sets_pending;
  assign clean = summary[slot] == '0;
  assign mark_taken = mark_valid && mark_ready;
  assign remap_taken = remap_valid && remap_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= COMMIT_IDLE;
      fence <= 1'b0;
      mark_valid <= 1'b0;
      remap_valid <= 1'b0;
    end else begin
      case (state)
        COMMIT_IDLE: begin
          if (done_valid) begin
            if (done_abort) begin
              state <= COMMIT_RELEASE;
              mark_valid <= 1'b1;
            end else begin
              state <= COMMIT_DRAIN;
              fence <= 1'b1;
            end
          end
        end
        COMMIT_DRAIN: begin
          if (settled) begin
            if (clean) begin
              state <= COMMIT_PARK;
              mark_valid <= 1'b1;
            end else begin
              state <= COMMIT_IDLE;
              fence <= 1'b0;
            end
          end
        end
        COMMIT_PARK: begin
          if (mark_taken) begin
            state <= COMMIT_REMAP;
            mark_valid <= 1'b0;
            remap_valid <= 1'b1;
          end
        end
        COMMIT_REMAP: begin
          if (remap_taken) begin
            state <= COMMIT_IDLE;
            remap_valid <= 1'b0;
            fence <= 1'b0;
          end
        end
        default: begin
          if (mark_taken) begin
            state <= COMMIT_IDLE;
            mark_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // count commits
  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (rst | (state == COMMIT_REMAP && remap_taken)),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (rst) begin
      sequence_number <= '0;
    end else begin
      sequence_number <= sequence_number + 15'd1;
    end
  end

  // taken slot
  clock_gate u_take_gate (
    .clk         (clk),
    .enable      (done_take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    slot <= done_slot;
    frame <= done_frame;
    dest <= done_dest;
    reason <= done_reason;
    mark_frame <= done_frame;
    mark_op <= done_abort ? SET_RELEASE : SET_PARK;
  end

  // remap payload
  clock_gate u_remap_gate (
    .clk         (clk),
    .enable      (state == COMMIT_PARK && mark_taken),
    .test_enable (scan_en),
    .gated_clk   (remap_clk)
  );

  always_ff @(posedge remap_clk) begin
    remap_data <= {sequence_number, frame, dest};
  end

  // slot release, retry and events
  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
      retry_valid <= 1'b0;
      commit_done <= 1'b0;
      abort_done <= 1'b0;
    end else begin
      release_valid <= (state == COMMIT_REMAP && remap_taken) || (state == COMMIT_RELEASE && mark_taken);
      retry_valid <= state == COMMIT_DRAIN && settled && !clean;
      commit_done <= state == COMMIT_REMAP && remap_taken;
      abort_done <= state == COMMIT_RELEASE && mark_taken;
    end
  end

  always_ff @(posedge clk) begin
    release_slot <= slot;
    retry_slot <= slot;
  end

  clock_gate u_abort_gate (
    .clk         (clk),
    .enable      (state == COMMIT_RELEASE && mark_taken),
    .test_enable (scan_en),
    .gated_clk   (abort_clk)
  );

  always_ff @(posedge abort_clk) begin
    abort_frame <= frame;
    abort_dest <= dest;
    abort_reason <= reason;
  end

  // checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) remap_valid && !remap_ready |=> remap_valid && $stable(remap_data));

  assert property (@(posedge clk) disable iff (rst !== 1'b0) mark_valid && !mark_ready |=> mark_valid && $stable(mark_frame) && $stable(mark_op));

  assert property (@(posedge clk) disable iff (rst !== 1'b0) remap_valid |-> fence);

endmodule
