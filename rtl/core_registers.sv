// Core-domain registers

module core_registers
  import de_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // crossing from the register domain, held while request is 1
  input  logic                    request,
  input  logic [5:0]              held_address,
  input  logic                    held_write,
  input  logic [31:0]             held_write_data,
  input  logic [3:0]              held_strobe,

  // crossing back, held while acknowledge is 1
  output logic                    acknowledge,
  output logic [31:0]             held_read_data,
  output logic                    held_error,
  output logic                    core_in_reset,
  output logic                    irq_level,

  // configuration
  output logic [2:0]              threshold,
  output logic                    sweep_enable,
  output logic [31:0]             sweep_period,
  output logic                    sweep_start,
  output logic                    copy_enable,
  output logic [7:0]              order_delay,
  output logic [3:0]              max_passes,
  output logic                    dest_push,
  output logic [SLOW_FRAME_W-1:0] dest_frame,

  // track walk
  output logic                    track_start,
  output logic [FRAME_W-1:0]      track_first,
  output logic [FRAME_W:0]        track_count,
  input  logic                    track_active,
  input  logic [FRAME_W:0]        track_remaining,

  // status and events
  input  logic                    init_done,
  input  logic                    sweep_active,
  input  logic                    sweep_done,
  input  logic [19:0]             sweep_cycles,
  input  logic [3:0]              round_trip_max,
  input  logic [6:0]              victims_taken,
  input  logic [4:0]              dest_level,
  input  logic                    dest_fall,
  input  logic [FRAME_SLOTS-1:0]  slots_busy,
  input  logic                    commit_done,
  input  logic                    abort_done,
  input  logic [FRAME_W-1:0]      abort_frame,
  input  logic [SLOW_FRAME_W-1:0] abort_dest,
  input  logic [1:0]              abort_reason,
  input  logic                    recopy_pass,
  input  logic [1:0]              filter_hit,
  input  logic [1:0]              untracked_drop
);

  // word offsets from 0x100
  localparam logic [5:0] CTRL = 6'd0;
  localparam logic [5:0] COMMAND = 6'd1;
  localparam logic [5:0] THRESHOLD = 6'd2;
  localparam logic [5:0] SWEEP_PERIOD = 6'd3;
  localparam logic [5:0] ORDER_DELAY = 6'd4;
  localparam logic [5:0] MAX_PASSES = 6'd5;
  localparam logic [5:0] DEST_PUSH = 6'd6;
  localparam logic [5:0] DEST_LEVEL = 6'd7;
  localparam logic [5:0] STATUS = 6'd8;
  localparam logic [5:0] IRQ_STATUS = 6'd9;
  localparam logic [5:0] IRQ_ENABLE = 6'd10;
  localparam logic [5:0] COMMIT_COUNT = 6'd11;
  localparam logic [5:0] ABORT_COUNT = 6'd12;
  localparam logic [5:0] RECOPY_COUNT = 6'd13;
  localparam logic [5:0] SWEEP_COUNT = 6'd14;
  localparam logic [5:0] VICTIM_COUNT = 6'd15;
  localparam logic [5:0] FILTER_HITS = 6'd16;
  localparam logic [5:0] UNTRACKED_COUNT = 6'd17;
  localparam logic [5:0] LAST_ABORT = 6'd18;
  localparam logic [5:0] LAST_ABORT_DEST = 6'd19;
  localparam logic [5:0] SWEEP_CYCLES = 6'd20;
  localparam logic [5:0] ROUND_TRIP = 6'd21;
  localparam logic [5:0] TRACK_FRAME = 6'd22;
  localparam logic [5:0] TRACK_COUNT = 6'd23;
  localparam logic [5:0] DEST_LOW = 6'd24;

  localparam logic [31:0] DEFAULT_SWEEP_PERIOD = 32'h0001_0000;

  logic                    request_seen;
  logic                    armed;
  logic                    perform;
  logic                    write_access;
  logic                    dest_full;
  logic                    copy_enabled;
  logic                    track_refused;
  logic [31:0]             read_data;
  logic [4:0]              irq_status;
  logic [4:0]              irq_enable;
  logic [4:0]              irq_status_next;
  logic [4:0]              irq_enable_next;
  logic [4:0]              irq_sources;
  logic                    dest_occupied;
  logic                    dest_fell;
  logic [3:0]              dest_low;
  logic [31:0]             commit_count;
  logic [31:0]             abort_count;
  logic [31:0]             recopy_count;
  logic [31:0]             sweep_count;
  logic [31:0]             victim_count;
  logic [31:0]             filter_hits;
  logic [31:0]             untracked_count;
  logic                    last_abort_valid;
  logic [FRAME_W-1:0]      last_abort_frame;
  logic [1:0]              last_abort_reason;
  logic [SLOW_FRAME_W-1:0] last_abort_dest;
  logic [6:0][31:0]        event_step;
  logic [6:0][31:0]        event_count;
  logic                    snapshot_clk;
  logic                    order_delay_clk;
  logic                    track_first_clk;
  logic                    track_count_clk;
  logic                    dest_frame_clk;
  logic                    abort_clk;

  // byte-lane merge for RW registers
  function automatic logic [31:0] merge_strobe(input logic [31:0] old_value, input logic [31:0] new_value,
                                               input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b+:8] = strobe[b] ? new_value[8*b+:8] : old_value[8*b+:8];
    end
    return merged;
  endfunction

  // synchronize the request
  // Not reset, so that a request still high across a core reset is seen as high and ignored.
  synchronizer u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (request),
    .sync_out (request_seen)
  );

  // four-phase handshake
  // After a core reset the request must be seen low once before an access is taken.
  assign perform = request_seen && armed && !acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
      acknowledge <= 1'b0;
    end else if (perform) begin
      acknowledge <= 1'b1;
    end
  end

  // core reset indication
  // The minimum rst_n of 32 clk cycles keeps this flag high for at least 31 cycles (24.8 ns at 800 ps), which spans two
  // apb_clk edges, so the register domain sees every core reset and never waits on a request the core dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // decode the held access
  assign write_access = perform && held_write;
  assign dest_full = dest_level == 5'(DEST_FIFO_DEPTH);

  // A walk may not overlap a copy, because a commit could park a frame that the walk then tracks again.
  assign track_refused = track_active || track_start || copy_enabled || slots_busy != '0;

  always_comb begin
    read_data = '0;
    case (held_address)
      CTRL:            read_data = {30'd0, copy_enabled, sweep_enable};
      THRESHOLD:       read_data = {29'd0, threshold};
      SWEEP_PERIOD:    read_data = sweep_period;
      ORDER_DELAY:     read_data = {24'd0, order_delay};
      MAX_PASSES:      read_data = {28'd0, max_passes};
      DEST_LEVEL:      read_data = {27'd0, dest_level};
      STATUS:          read_data = {16'd0, slots_busy, 5'd0, track_active, sweep_active, init_done};
      IRQ_STATUS:      read_data = {27'd0, irq_status};
      IRQ_ENABLE:      read_data = {27'd0, irq_enable};
      COMMIT_COUNT:    read_data = commit_count;
      ABORT_COUNT:     read_data = abort_count;
      RECOPY_COUNT:    read_data = recopy_count;
      SWEEP_COUNT:     read_data = sweep_count;
      VICTIM_COUNT:    read_data = victim_count;
      FILTER_HITS:     read_data = filter_hits;
      UNTRACKED_COUNT: read_data = untracked_count;
      LAST_ABORT:      read_data = {last_abort_valid, 1'b0, last_abort_reason, 11'd0, last_abort_frame};
      LAST_ABORT_DEST: read_data = last_abort_dest;
      SWEEP_CYCLES:    read_data = {12'd0, sweep_cycles};
      ROUND_TRIP:      read_data = {28'd0, round_trip_max};
      TRACK_FRAME:     read_data = {15'd0, track_first};
      TRACK_COUNT:     read_data = {14'd0, track_remaining};
      DEST_LOW:        read_data = {28'd0, dest_low};
      default:         read_data = '0;
    endcase
  end

  // snapshot for the register domain
  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (perform),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    held_read_data <= held_write ? '0 : read_data;
    held_error <= held_write && ((held_address == DEST_PUSH && dest_full) || (held_address == TRACK_COUNT && track_refused));
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_enable <= 1'b0;
      copy_enabled <= 1'b0;
      threshold <= DEFAULT_THRESHOLD;
      max_passes <= DEFAULT_MAX_PASSES;
      dest_low <= DEFAULT_DEST_LOW;
    end else if (write_access) begin
      case (held_address)
        CTRL: begin
          if (held_strobe[0]) begin
            sweep_enable <= held_write_data[0];
            copy_enabled <= held_write_data[1];
          end
        end
        THRESHOLD: begin
          if (held_strobe[0]) begin
            threshold <= held_write_data[2:0] == 3'd0 ? 3'd1 : held_write_data[2:0];
          end
        end
        MAX_PASSES: begin
          if (held_strobe[0]) begin
            max_passes <= held_write_data[3:0];
          end
        end
        DEST_LOW: begin
          if (held_strobe[0]) begin
            dest_low <= held_write_data[3:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // sweep period, one gate a byte lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_period
    logic       period_clk;
    logic [7:0] period_byte;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (write_access && held_address == SWEEP_PERIOD && held_strobe[lane])),
      .test_enable (scan_en),
      .gated_clk   (period_clk)
    );

    always_ff @(posedge period_clk) begin
      if (rst) begin
        period_byte <= DEFAULT_SWEEP_PERIOD[8*lane +: 8];
      end else begin
        period_byte <= held_write_data[8*lane +: 8];
      end
    end

    assign sweep_period[8*lane +: 8] = period_byte;
  end

  clock_gate u_order_delay_gate (
    .clk         (clk),
    .enable      (rst | (write_access && held_address == ORDER_DELAY && held_strobe[0])),
    .test_enable (scan_en),
    .gated_clk   (order_delay_clk)
  );

  always_ff @(posedge order_delay_clk) begin
    if (rst) begin
      order_delay <= DEFAULT_ORDER_DELAY;
    end else begin
      order_delay <= held_write_data[7:0];
    end
  end

  // no frame slot starts during a walk
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_enable <= 1'b0;
    end else begin
      copy_enable <= copy_enabled && !track_active;
    end
  end

  // command pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_start <= 1'b0;
      dest_push <= 1'b0;
      track_start <= 1'b0;
    end else begin
      sweep_start <= write_access && held_address == COMMAND && held_write_data[0];
      dest_push <= write_access && held_address == DEST_PUSH && !dest_full;
      track_start <= write_access && held_address == TRACK_COUNT && !track_refused && held_write_data[FRAME_W:0] != '0;
    end
  end

  // track walk range
  clock_gate u_track_first_gate (
    .clk         (clk),
    .enable      (rst | (write_access && held_address == TRACK_FRAME)),
    .test_enable (scan_en),
    .gated_clk   (track_first_clk)
  );

  always_ff @(posedge track_first_clk) begin
    if (rst) begin
      track_first <= '0;
    end else begin
      track_first <= FRAME_W'(merge_strobe(32'(track_first), held_write_data, held_strobe));
    end
  end

  clock_gate u_track_count_gate (
    .clk         (clk),
    .enable      (write_access && held_address == TRACK_COUNT),
    .test_enable (scan_en),
    .gated_clk   (track_count_clk)
  );

  always_ff @(posedge track_count_clk) begin
    track_count <= held_write_data[FRAME_W:0];
  end

  // destination frame to push
  clock_gate u_dest_frame_gate (
    .clk         (clk),
    .enable      (write_access && held_address == DEST_PUSH),
    .test_enable (scan_en),
    .gated_clk   (dest_frame_clk)
  );

  always_ff @(posedge dest_frame_clk) begin
    dest_frame <= held_write_data;
  end

  // interrupt status and enable
  // The level after a pop without a push is seen one cycle later, when dest_fell is 1.
  assign irq_sources = {dest_fell && dest_level == {1'b0, dest_low}, dest_occupied && dest_level == 5'd0, sweep_done,
                        abort_done, commit_done};

  always_comb begin
    irq_status_next = irq_status;
    irq_enable_next = irq_enable;
    if (write_access && held_strobe[0]) begin
      if (held_address == IRQ_STATUS) begin
        irq_status_next = irq_status & ~held_write_data[4:0];
      end
      if (held_address == IRQ_ENABLE) begin
        irq_enable_next = held_write_data[4:0];
      end
    end
    irq_status_next = irq_status_next | irq_sources;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq_level <= 1'b0;
      dest_occupied <= 1'b0;
      dest_fell <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq_level <= |(irq_status_next & irq_enable_next);
      dest_occupied <= dest_level != 5'd0;
      dest_fell <= dest_fall;
    end
  end

  // event counters, each clocked only on its events
  assign event_step[0] = 32'(commit_done);
  assign event_step[1] = 32'(abort_done);
  assign event_step[2] = 32'(recopy_pass);
  assign event_step[3] = 32'(sweep_done);
  assign event_step[4] = 32'(victims_taken);
  assign event_step[5] = 32'(filter_hit[0]) + 32'(filter_hit[1]);
  assign event_step[6] = 32'(untracked_drop[0]) + 32'(untracked_drop[1]);

  for (genvar counter = 0; counter < 7; counter++) begin : g_counter
    logic        count_clk;
    logic [31:0] count;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (event_step[counter] != '0)),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst) begin
        count <= '0;
      end else begin
        count <= count + event_step[counter];
      end
    end

    assign event_count[counter] = count;
  end

  assign commit_count = event_count[0];
  assign abort_count = event_count[1];
  assign recopy_count = event_count[2];
  assign sweep_count = event_count[3];
  assign victim_count = event_count[4];
  assign filter_hits = event_count[5];
  assign untracked_count = event_count[6];

  // last abort
  clock_gate u_abort_gate (
    .clk         (clk),
    .enable      (rst | abort_done),
    .test_enable (scan_en),
    .gated_clk   (abort_clk)
  );

  always_ff @(posedge abort_clk) begin
    if (rst) begin
      last_abort_valid <= 1'b0;
      last_abort_frame <= '0;
      last_abort_reason <= '0;
      last_abort_dest <= '0;
    end else begin
      last_abort_valid <= 1'b1;
      last_abort_frame <= abort_frame;
      last_abort_reason <= abort_reason;
      last_abort_dest <= abort_dest;
    end
  end

endmodule
