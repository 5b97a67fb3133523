// Copy control and frame slots

module copy_control
  import de_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,

  // victim queues
  input  logic [3:0]                                victim_valid,
  input  logic [3:0][FRAME_W-1:0]                   victim_frame,
  output logic [3:0]                                victim_pop,

  // configuration and status
  input  logic                                      copy_enable,
  input  logic [7:0]                                order_delay,
  input  logic [3:0]                                max_passes,
  input  logic                                      dest_push,
  input  logic [SLOW_FRAME_W-1:0]                   dest_frame,
  output logic [4:0]                                dest_level,
  output logic                                      dest_fall,
  output logic [FRAME_SLOTS-1:0]                    slots_busy,
  output logic                                      recopy_pass,

  // dirty-line tracker
  output logic [FRAME_SLOTS-1:0][FRAME_W-1:0]       slot_frame,
  output logic                                      init_start,
  output logic [SLOT_ID_W-1:0]                      init_slot,
  input  logic                                      init_busy,
  output logic                                      scan_valid,
  output logic [SLOT_ID_W-1:0]                      scan_slot,
  output logic [3:0]                                scan_word,
  input  logic                                      scan_ready,
  input  logic                                      scan_done,
  input  logic [63:0]                               scan_data,
  input  logic [FRAME_SLOTS-1:0][15:0]              summary,

  // burst requests
  output logic                                      request_valid,
  output logic [SLOT_ID_W-1:0]                      request_slot,
  output logic [FRAME_W-1:0]                        request_frame,
  output logic [SLOW_FRAME_W-1:0]                   request_dest,
  output logic [LINE_W-1:0]                         request_line,
  output logic [3:0]                                request_length,
  input  logic                                      request_take,
  input  logic                                      drop_valid,
  input  logic [SLOT_ID_W-1:0]                      drop_slot,

  // responses
  input  logic                                      read_error_valid,
  input  logic [SLOT_ID_W-1:0]                      read_error_slot,
  input  logic                                      response_valid,
  input  logic [SLOT_ID_W-1:0]                      response_slot,
  input  logic                                      response_error,

  // finished slots
  output logic                                      done_valid,
  output logic [SLOT_ID_W-1:0]                      done_slot,
  output logic                                      done_abort,
  output logic [1:0]                                done_reason,
  output logic [FRAME_W-1:0]                        done_frame,
  output logic [SLOW_FRAME_W-1:0]                   done_dest,
  input  logic                                      done_take,
  input  logic                                      commit_idle,
  input  logic                                      release_valid,
  input  logic [SLOT_ID_W-1:0]                      release_slot,
  input  logic                                      retry_valid,
  input  logic [SLOT_ID_W-1:0]                      retry_slot
);

  typedef enum logic [2:0] {
    PHASE_FREE,
    PHASE_WAIT,
    PHASE_MAIN,
    PHASE_QUEUED,
    PHASE_RECOPY,
    PHASE_DRAIN,
    PHASE_DONE,
    PHASE_COMMIT
  } phase_t;

  localparam logic [1:0] REASON_READ = 2'd0;
  localparam logic [1:0] REASON_WRITE = 2'd1;
  localparam logic [1:0] REASON_PASSES = 2'd2;

  // frame slots
  phase_t [FRAME_SLOTS-1:0]                  phase;
  logic [FRAME_SLOTS-1:0][SLOW_FRAME_W-1:0]  slot_dest;
  logic [FRAME_SLOTS-1:0][7:0]               slot_timer;
  logic [FRAME_SLOTS-1:0][5:0]               next_burst;
  logic [FRAME_SLOTS-1:0][4:0]               outstanding;
  logic [FRAME_SLOTS-1:0][3:0]               passes;
  logic [FRAME_SLOTS-1:0]                    failed;
  logic [FRAME_SLOTS-1:0]                    failed_write;
  logic [FRAME_SLOTS-1:0]                    finish_abort;
  logic [FRAME_SLOTS-1:0][1:0]               finish_reason;
  logic                                      init_request;
  logic [SLOT_ID_W-1:0]                      init_owner;

  // destination FIFO
  logic [DEST_FIFO_DEPTH-1:0][SLOW_FRAME_W-1:0] dest_entry;
  logic [3:0]                                dest_write_pointer;
  logic [3:0]                                dest_read_pointer;
  logic                                      dest_write;

  // slot start
  logic                                      start;
  logic [SLOT_ID_W-1:0]                      free_slot;
  logic                                      free_any;
  logic [1:0]                                hand_pointer;
  logic [1:0]                                hand;
  logic [7:0]                                slot_delay;

  // pass end
  logic [FRAME_SLOTS-1:0]                    end_ready;
  logic                                      end_valid;
  logic [SLOT_ID_W-1:0]                      end_slot;

  // re-copy engine
  localparam int WORD_SLOTS = 4;
  logic                                      engine_active;
  logic [SLOT_ID_W-1:0]                      engine_slot;
  logic [15:0]                               engine_words;
  logic                                      scan_waiting;
  logic [3:0]                                scan_word_held;
  logic [WORD_SLOTS-1:0][3:0]                word_index;
  logic [WORD_SLOTS-1:0][63:0]               word_lines;
  logic [WORD_SLOTS-1:0][7:0]                word_timer;
  logic [1:0]                                word_head;
  logic [1:0]                                word_tail;
  logic [2:0]                                word_count;
  logic                                      word_pop;
  logic [63:0]                               head_lines;
  logic                                      engine_finish;
  logic [FRAME_SLOTS-1:0]                    queued;
  logic [SLOT_ID_W-1:0]                      queued_slot;
  logic [SLOT_ID_W-1:0]                      queued_pointer;
  logic [3:0]                                next_word;
  logic [1:0]                                engine_group;
  logic [15:0]                               group_lines;
  logic [3:0]                                group_first;
  logic [3:0]                                group_last;
  logic                                      engine_request;
  logic                                      engine_stop;
  logic                                      burst_ready;
  logic [LINE_W-1:0]                         burst_line;
  logic [3:0]                                burst_last;

  // burst request pick
  logic [FRAME_SLOTS-1:0]                    want;
  logic [SLOT_ID_W-1:0]                      request_pointer;
  logic [SLOT_ID_W-1:0]                      pick;
  logic                                      pick_valid;
  logic                                      request_load;
  logic                                      pick_main;

  // finished-slot pick
  logic [FRAME_SLOTS-1:0]                    done_ready;
  logic [SLOT_ID_W-1:0]                      done_pointer;
  logic [SLOT_ID_W-1:0]                      done_pick;
  logic                                      done_load;

  // gated clocks
  logic                                      request_clk;
  logic                                      done_clk;

  // order delay left since each frame entered the compare, read by the checks alone
  logic [FRAME_SLOTS-1:0][7:0]               compare_wait;

  always_comb begin
    for (int s = 0; s < FRAME_SLOTS; s++) begin
      slots_busy[s] = phase[s] != PHASE_FREE;
    end
  end

  // destination FIFO
  assign dest_write = dest_push && dest_level != 5'(DEST_FIFO_DEPTH);
  assign dest_fall = start && !dest_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      dest_write_pointer <= '0;
      dest_read_pointer <= '0;
      dest_level <= '0;
    end else begin
      if (dest_write) begin
        dest_write_pointer <= dest_write_pointer + 4'd1;
      end
      if (start) begin
        dest_read_pointer <= dest_read_pointer + 4'd1;
      end
      dest_level <= dest_level + 5'(dest_write) - 5'(start);
    end
  end

  // destination entries, one gate each
  for (genvar entry = 0; entry < DEST_FIFO_DEPTH; entry++) begin : g_dest_entry
    logic                    entry_clk;
    logic [SLOW_FRAME_W-1:0] frame;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (dest_write && dest_write_pointer == 4'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      frame <= dest_frame;
    end

    assign dest_entry[entry] = frame;
  end

  // pick a free slot and a victim hand
  always_comb begin
    free_slot = '0;
    free_any = 1'b0;
    for (int s = FRAME_SLOTS - 1; s >= 0; s--) begin
      if (phase[s] == PHASE_FREE) begin
        free_slot = SLOT_ID_W'(s);
        free_any = 1'b1;
      end
    end
    hand = hand_pointer;
    for (int i = 3; i >= 0; i--) begin
      if (victim_valid[hand_pointer + 2'(i)]) begin
        hand = hand_pointer + 2'(i);
      end
    end
  end

  assign start = copy_enable && free_any && |victim_valid && dest_level != '0 && !init_request && !init_busy;

  always_comb begin
    victim_pop = '0;
    if (start) begin
      victim_pop[hand] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hand_pointer <= '0;
    end else if (start) begin
      hand_pointer <= hand + 2'd1;
    end
  end

  // Register the slot initialization request. The slot's wait, its timer load and the tracker all start from this
  // register, and it holds off the next start for the one cycle before the tracker shows busy.
  always_ff @(posedge clk) begin
    if (rst) begin
      init_request <= 1'b0;
    end else begin
      init_request <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      init_owner <= free_slot;
    end
  end

  assign init_start = init_request;
  assign init_slot = init_owner;

  // The slot's timer is loaded a cycle after its frame entered the compare, so it counts one cycle less.
  assign slot_delay = order_delay - 8'(order_delay != '0);

  // pick one slot a cycle for the end of its pass
  always_comb begin
    end_slot = '0;
    for (int s = 0; s < FRAME_SLOTS; s++) begin
      end_ready[s] = phase[s] == PHASE_DRAIN && outstanding[s] == '0;
    end
    end_valid = |end_ready;
    for (int s = FRAME_SLOTS - 1; s >= 0; s--) begin
      if (end_ready[s]) begin
        end_slot = SLOT_ID_W'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recopy_pass <= 1'b0;
    end else begin
      recopy_pass <= end_valid && !failed[end_slot] && summary[end_slot] != '0 && passes[end_slot] != max_passes;
    end
  end

  // re-copy engine
  always_comb begin
    for (int s = 0; s < FRAME_SLOTS; s++) begin
      queued[s] = phase[s] == PHASE_QUEUED;
    end
    queued_slot = queued_pointer;
    for (int i = FRAME_SLOTS - 1; i >= 0; i--) begin
      if (queued[queued_pointer + SLOT_ID_W'(i)]) begin
        queued_slot = queued_pointer + SLOT_ID_W'(i);
      end
    end
    next_word = '0;
    for (int w = 15; w >= 0; w--) begin
      if (engine_words[w]) begin
        next_word = 4'(w);
      end
    end
    head_lines = word_lines[word_head];
    engine_group = '0;
    for (int g = 3; g >= 0; g--) begin
      if (head_lines[16*g +: 16] != '0) begin
        engine_group = 2'(g);
      end
    end
    group_lines = head_lines[16*engine_group +: 16];
    group_first = '0;
    group_last = '0;
    for (int b = 0; b < 16; b++) begin
      if (group_lines[b]) begin
        group_last = 4'(b);
      end
      if (group_lines[15 - b]) begin
        group_first = 4'(15 - b);
      end
    end
  end

  assign engine_stop = failed[engine_slot];
  assign scan_valid = engine_active && !scan_waiting && engine_words != '0 && !engine_stop
                   && 3'(word_count + 3'(scan_waiting)) < 3'(WORD_SLOTS);
  assign scan_slot = engine_slot;
  assign scan_word = next_word;
  assign engine_request = burst_ready && !engine_stop;
  assign word_pop = word_count != '0 && (head_lines == '0 || engine_stop);
  assign engine_finish = engine_active && !scan_waiting && word_count == '0 && (engine_words == '0 || engine_stop);

  // serve waiting slots in turn, from the one after the last served
  always_ff @(posedge clk) begin
    if (rst) begin
      queued_pointer <= '0;
    end else if (!engine_active && |queued) begin
      queued_pointer <= queued_slot + SLOT_ID_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_active <= 1'b0;
      scan_waiting <= 1'b0;
      word_head <= '0;
      word_tail <= '0;
      word_count <= '0;
    end else begin
      if (!engine_active && |queued) begin
        engine_active <= 1'b1;
      end else if (engine_finish) begin
        engine_active <= 1'b0;
      end
      if (scan_valid && scan_ready) begin
        scan_waiting <= 1'b1;
      end else if (scan_done) begin
        scan_waiting <= 1'b0;
      end
      if (scan_done) begin
        word_tail <= word_tail + 2'd1;
      end
      if (word_pop) begin
        word_head <= word_head + 2'd1;
      end
      word_count <= word_count + 3'(scan_done) - 3'(word_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!engine_active) begin
      engine_slot <= queued_slot;
      engine_words <= summary[queued_slot];
    end else if (scan_valid && scan_ready) begin
      engine_words[next_word] <= 1'b0;
      scan_word_held <= next_word;
    end
  end

  // Pick the head word's next burst a cycle ahead of its load. A load clears the burst's group, and the request
  // register then stays valid for at least a cycle, in which the pick is taken again from the cleared word. A timer
  // at 1 reaches 0 by the load, since the head word's timer is never reloaded.
  always_ff @(posedge clk) begin
    if (rst) begin
      burst_ready <= 1'b0;
    end else begin
      burst_ready <= word_count != '0 && word_timer[word_head] <= 8'd1 && head_lines != '0 && !engine_stop;
    end
  end

  always_ff @(posedge clk) begin
    burst_line <= {word_index[word_head], engine_group, group_first};
    burst_last <= group_last;
  end

  // words read and cleared, each waiting out its own order delay
  always_ff @(posedge clk) begin
    for (int e = 0; e < WORD_SLOTS; e++) begin
      if (scan_done && word_tail == 2'(e)) begin
        word_index[e] <= scan_word_held;
      end
    end
  end

  for (genvar entry = 0; entry < WORD_SLOTS; entry++) begin : g_word
    logic       word_load;
    logic       word_clear;
    logic       timer_clk;
    logic [7:0] timer;

    assign word_load = scan_done && word_tail == 2'(entry);
    assign word_clear = request_load && !pick_main && word_head == 2'(entry);

    // line groups, one gate each
    for (genvar group = 0; group < 4; group++) begin : g_group
      logic        lines_clk;
      logic [15:0] lines;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (word_load || (word_clear && burst_line[5:4] == 2'(group))),
        .test_enable (scan_en),
        .gated_clk   (lines_clk)
      );

      always_ff @(posedge lines_clk) begin
        if (word_load) begin
          lines <= scan_data[16*group +: 16];
        end else begin
          lines <= '0;
        end
      end

      assign word_lines[entry][16*group +: 16] = lines;
    end

    // order delay count
    clock_gate u_timer_gate (
      .clk         (clk),
      .enable      (word_load || timer != '0),
      .test_enable (scan_en),
      .gated_clk   (timer_clk)
    );

    always_ff @(posedge timer_clk) begin
      if (word_load) begin
        timer <= order_delay;
      end else begin
        timer <= timer - 8'd1;
      end
    end

    assign word_timer[entry] = timer;
  end

  // pick the next burst round-robin over the slots
  always_comb begin
    for (int s = 0; s < FRAME_SLOTS; s++) begin
      want[s] = (phase[s] == PHASE_MAIN && !failed[s]) || (engine_request && engine_slot == SLOT_ID_W'(s));
    end
    pick = request_pointer;
    pick_valid = 1'b0;
    for (int i = FRAME_SLOTS - 1; i >= 0; i--) begin
      if (want[request_pointer + SLOT_ID_W'(i)]) begin
        pick = request_pointer + SLOT_ID_W'(i);
        pick_valid = 1'b1;
      end
    end
    pick_main = phase[pick] == PHASE_MAIN;
  end

  assign request_load = pick_valid && !request_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_pointer <= '0;
    end else begin
      if (request_load) begin
        request_valid <= 1'b1;
        request_pointer <= pick + SLOT_ID_W'(1);
      end else if (request_take) begin
        request_valid <= 1'b0;
      end
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_slot <= pick;
    request_frame <= slot_frame[pick];
    request_dest <= slot_dest[pick];
    if (pick_main) begin
      request_line <= {next_burst[pick], 4'd0};
      request_length <= 4'd15;
    end else begin
      request_line <= burst_line;
      request_length <= burst_last - burst_line[3:0];
    end
  end

  // hand finished slots to the commit unit in turn, from the one after the last taken
  always_comb begin
    for (int s = 0; s < FRAME_SLOTS; s++) begin
      done_ready[s] = phase[s] == PHASE_DONE;
    end
    done_pick = done_pointer;
    for (int i = FRAME_SLOTS - 1; i >= 0; i--) begin
      if (done_ready[done_pointer + SLOT_ID_W'(i)]) begin
        done_pick = done_pointer + SLOT_ID_W'(i);
      end
    end
  end

  // Hand a slot over only while the commit unit is idle. A pick made during a commit could pass a slot
  // that finishes before the commit ends, and the slot in the unit would then come round ahead of it.
  assign done_load = |done_ready && !done_valid && commit_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      done_pointer <= '0;
    end else if (done_load) begin
      done_valid <= 1'b1;
      done_pointer <= done_pick + SLOT_ID_W'(1);
    end else if (done_take) begin
      done_valid <= 1'b0;
    end
  end

  clock_gate u_done_gate (
    .clk         (clk),
    .enable      (done_load),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_slot <= done_pick;
    done_abort <= finish_abort[done_pick];
    done_reason <= finish_reason[done_pick];
    done_frame <= slot_frame[done_pick];
    done_dest <= slot_dest[done_pick];
  end

  // slot state
  always_ff @(posedge clk) begin
    for (int s = 0; s < FRAME_SLOTS; s++) begin
      if (rst) begin
        phase[s] <= PHASE_FREE;
      end else begin
        case (phase[s])
          PHASE_FREE: begin
            if (start && free_slot == SLOT_ID_W'(s)) begin
              phase[s] <= PHASE_WAIT;
            end
          end
          PHASE_WAIT: begin
            if (slot_timer[s] == '0 && !((init_request || init_busy) && init_owner == SLOT_ID_W'(s))) begin
              phase[s] <= PHASE_MAIN;
            end
          end
          PHASE_MAIN: begin
            if (failed[s]) begin
              phase[s] <= PHASE_DRAIN;
            end else if (request_load && pick == SLOT_ID_W'(s) && next_burst[s] == 6'd63) begin
              phase[s] <= PHASE_DRAIN;
            end
          end
          PHASE_QUEUED: begin
            if (!engine_active && queued_slot == SLOT_ID_W'(s)) begin
              phase[s] <= PHASE_RECOPY;
            end
          end
          PHASE_RECOPY: begin
            if (engine_finish && engine_slot == SLOT_ID_W'(s)) begin
              phase[s] <= PHASE_DRAIN;
            end
          end
          PHASE_DRAIN: begin
            if (end_valid && end_slot == SLOT_ID_W'(s)) begin
              if (failed[s] || summary[s] == '0 || passes[s] == max_passes) begin
                phase[s] <= PHASE_DONE;
              end else begin
                phase[s] <= PHASE_QUEUED;
              end
            end
          end
          PHASE_DONE: begin
            if (done_load && done_pick == SLOT_ID_W'(s)) begin
              phase[s] <= PHASE_COMMIT;
            end
          end
          default: begin
            if (release_valid && release_slot == SLOT_ID_W'(s)) begin
              phase[s] <= PHASE_FREE;
            end else if (retry_valid && retry_slot == SLOT_ID_W'(s)) begin
              phase[s] <= PHASE_DRAIN;
            end
          end
        endcase
      end
    end
  end

  // slot registers on gated clocks
  for (genvar slot = 0; slot < FRAME_SLOTS; slot++) begin : g_slot
    logic                    slot_start;
    logic                    slot_init;
    logic                    start_clk;
    logic                    timer_clk;
    logic [FRAME_W-1:0]      frame;
    logic [SLOW_FRAME_W-1:0] dest;
    logic [7:0]              timer;

    assign slot_start = start && free_slot == SLOT_ID_W'(slot);
    assign slot_init = init_request && init_owner == SLOT_ID_W'(slot);

    // frame and destination
    clock_gate u_start_gate (
      .clk         (clk),
      .enable      (slot_start),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
      frame <= victim_frame[hand];
      dest <= dest_entry[dest_read_pointer];
    end

    // order delay count, loaded from the initialization request
    clock_gate u_timer_gate (
      .clk         (clk),
      .enable      (slot_init || timer != '0),
      .test_enable (scan_en),
      .gated_clk   (timer_clk)
    );

    always_ff @(posedge timer_clk) begin
      if (slot_init) begin
        timer <= slot_delay;
      end else begin
        timer <= timer - 8'd1;
      end
    end

    assign slot_frame[slot] = frame;
    assign slot_dest[slot] = dest;
    assign slot_timer[slot] = timer;
  end

  // burst and pass counts
  always_ff @(posedge clk) begin
    for (int s = 0; s < FRAME_SLOTS; s++) begin
      if (start && free_slot == SLOT_ID_W'(s)) begin
        next_burst[s] <= '0;
        passes[s] <= '0;
      end else begin
        if (request_load && pick == SLOT_ID_W'(s) && pick_main) begin
          next_burst[s] <= next_burst[s] + 6'd1;
        end
        if (end_valid && end_slot == SLOT_ID_W'(s) && !failed[s] && summary[s] != '0 && passes[s] != max_passes) begin
          passes[s] <= passes[s] + 4'd1;
        end
      end
    end
  end

  // errors and outstanding bursts
  always_ff @(posedge clk) begin
    for (int s = 0; s < FRAME_SLOTS; s++) begin
      if (rst || (start && free_slot == SLOT_ID_W'(s))) begin
        failed[s] <= 1'b0;
        failed_write[s] <= 1'b0;
        outstanding[s] <= '0;
      end else begin
        if (!failed[s]) begin
          if (read_error_valid && read_error_slot == SLOT_ID_W'(s)) begin
            failed[s] <= 1'b1;
          end else if (response_valid && response_error && response_slot == SLOT_ID_W'(s)) begin
            failed[s] <= 1'b1;
            failed_write[s] <= 1'b1;
          end
        end
        outstanding[s] <= outstanding[s] + 5'(request_load && pick == SLOT_ID_W'(s))
                                         - 5'(response_valid && response_slot == SLOT_ID_W'(s))
                                         - 5'(drop_valid && drop_slot == SLOT_ID_W'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < FRAME_SLOTS; s++) begin
      if (end_valid && end_slot == SLOT_ID_W'(s)) begin
        finish_abort[s] <= failed[s] || summary[s] != '0;
        if (failed[s]) begin
          finish_reason[s] <= failed_write[s] ? REASON_WRITE : REASON_READ;
        end else begin
          finish_reason[s] <= REASON_PASSES;
        end
      end
    end
  end

  // Load the count with the slot's timer value at the initialization request. ORDER_DELAY can be written in the
  // start cycle, and the frame enters the compare under the value of the cycle after it.
  always_ff @(posedge clk) begin
    for (int s = 0; s < FRAME_SLOTS; s++) begin
      if (init_request && init_owner == SLOT_ID_W'(s)) begin
        compare_wait[s] <= slot_delay;
      end else if (compare_wait[s] != '0) begin
        compare_wait[s] <= compare_wait[s] - 8'd1;
      end
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) request_load && !pick_main |-> word_timer[word_head] == '0);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) request_load && !pick_main |-> burst_line == {word_index[word_head], engine_group, group_first} && burst_last == group_last)
    else $error("re-copy burst of slot %0d loaded from a stale pick", pick);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) request_load && pick_main && next_burst[pick] == '0 |-> compare_wait[pick] == '0)
    else $error("first read of slot %0d issued within the order delay of its frame entering the compare", pick);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) response_valid |-> outstanding[response_slot] != '0);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) drop_valid |-> outstanding[drop_slot] != '0);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) release_valid |-> phase[release_slot] == PHASE_COMMIT);

endmodule
