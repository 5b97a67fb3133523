// Dirty-line tracker

module dirty_tracker
  import de_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  // write notifications
  input  logic [1:0]                           note_valid,
  input  logic [1:0][FRAME_W-1:0]              note_frame,
  input  logic [1:0][LINE_W-1:0]               note_line,
  output logic [1:0]                           note_ready,

  // frames under copy
  input  logic [FRAME_SLOTS-1:0]               slot_active,
  input  logic [FRAME_SLOTS-1:0][FRAME_W-1:0]  slot_frame,

  // slot initialization
  input  logic                                 init_start,
  input  logic [SLOT_ID_W-1:0]                 init_slot,
  output logic                                 init_busy,

  // re-copy read and clear
  input  logic                                 scan_valid,
  input  logic [SLOT_ID_W-1:0]                 scan_slot,
  input  logic [3:0]                           scan_word,
  output logic                                 scan_ready,
  output logic                                 scan_done,
  output logic [63:0]                          scan_data,

  // bitmap status
  output logic [FRAME_SLOTS-1:0][15:0]         summary,
  output logic                                 sets_pending
);

  localparam int ADDRESS_W = SLOT_ID_W + 4;

  typedef enum logic [2:0] {
    SCAN_IDLE,
    SCAN_LOCK,
    SCAN_READ,
    SCAN_DATA,
    SCAN_CLEAR,
    SCAN_WRITE
  } scan_state_t;

  logic [1:0][FRAME_SLOTS-1:0]  note_hit;
  logic [1:0]                   note_match;
  logic [1:0][SLOT_ID_W-1:0]    note_slot;

  logic [1:0]                   pending_valid;
  logic [1:0][SLOT_ID_W-1:0]    pending_slot;
  logic [1:0][LINE_W-1:0]       pending_line;
  logic [1:0][ADDRESS_W-1:0]    pending_word;
  logic [1:0]                   pending_live;

  scan_state_t                  scan_state;
  logic [ADDRESS_W-1:0]         lock_word;
  logic                         lock_active;

  logic                         init_active;
  logic [15:0]                  init_cleared_q;
  logic [15:0]                  init_cleared;
  logic [3:0]                   init_word;

  logic [3:0]                   request;
  logic [3:0][ADDRESS_W-1:0]    request_word;
  logic [1:0]                   priority_pointer;
  logic [1:0]                   winner;
  logic                         grant;
  logic [ADDRESS_W-1:0]         grant_word;

  logic [1:0]                   lane_hit;
  logic                         clear_hit;
  logic                         init_hit;
  logic [63:0]                  set_bits;
  logic [63:0]                  grant_mask;

  logic                         write_enable;
  logic [ADDRESS_W-1:0]         write_address;
  logic [63:0]                  write_data;
  logic [63:0]                  write_mask;
  logic                         read_enable;
  logic [63:0]                  read_data;

  // gated clocks
  logic                         scan_data_clk;
  logic                         init_clk;
  logic                         write_clk;

  // compare notes with the frames under copy
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      note_slot[l] = '0;
      for (int s = 0; s < FRAME_SLOTS; s++) begin
        note_hit[l][s] = slot_active[s] && slot_frame[s] == note_frame[l];
        if (note_hit[l][s]) begin
          note_slot[l] = note_slot[l] | SLOT_ID_W'(s);
        end
      end
      note_match[l] = |note_hit[l];
    end
  end

  assign note_ready = ~pending_valid;
  assign sets_pending = |pending_valid;

  // pending set per lane
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      pending_word[l] = {pending_slot[l], pending_line[l][LINE_W-1:6]};
      pending_live[l] = pending_valid[l] && slot_active[pending_slot[l]];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (rst) begin
        pending_valid[l] <= 1'b0;
      end else if (note_valid[l] && note_ready[l]) begin
        pending_valid[l] <= note_match[l];
      end else if (lane_hit[l] || !pending_live[l]) begin
        pending_valid[l] <= 1'b0;
      end
    end
  end

  // noted slot and line, one gate a lane
  for (genvar lane = 0; lane < 2; lane++) begin : g_pending
    logic                 pending_clk;
    logic [SLOT_ID_W-1:0] slot;
    logic [LINE_W-1:0]    line;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (note_valid[lane] && note_ready[lane]),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      slot <= note_slot[lane];
      line <= note_line[lane];
    end

    assign pending_slot[lane] = slot;
    assign pending_line[lane] = line;
  end

  // re-copy scan sequence
  assign lock_active = scan_state inside {SCAN_LOCK, SCAN_READ, SCAN_DATA, SCAN_CLEAR};
  assign scan_ready = scan_state == SCAN_IDLE;
  assign read_enable = scan_state == SCAN_READ;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_state <= SCAN_IDLE;
      scan_done <= 1'b0;
    end else begin
      scan_done <= scan_state == SCAN_WRITE;
      case (scan_state)
        SCAN_IDLE: begin
          if (scan_valid) begin
            scan_state <= SCAN_LOCK;
          end
        end
        SCAN_LOCK: begin
          scan_state <= SCAN_READ;
        end
        SCAN_READ: begin
          scan_state <= SCAN_DATA;
        end
        SCAN_DATA: begin
          scan_state <= SCAN_CLEAR;
        end
        SCAN_CLEAR: begin
          if (clear_hit) begin
            scan_state <= SCAN_WRITE;
          end
        end
        default: begin
          scan_state <= SCAN_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (scan_state == SCAN_IDLE && scan_valid) begin
      lock_word <= {scan_slot, scan_word};
    end
  end

  clock_gate u_scan_data_gate (
    .clk         (clk),
    .enable      (scan_state == SCAN_DATA),
    .test_enable (scan_en),
    .gated_clk   (scan_data_clk)
  );

  always_ff @(posedge scan_data_clk) begin
    scan_data <= read_data;
  end

  // Slot initialization starts in the cycle of the copy control's registered request, with no word cleared, and
  // writes its first word in that cycle if granted. The slot number holds until the busy flag falls.
  assign init_active = init_start || init_busy;
  assign init_cleared = init_start ? '0 : init_cleared_q;

  always_comb begin
    init_word = '0;
    for (int w = 15; w >= 0; w--) begin
      if (!init_cleared[w]) begin
        init_word = 4'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b0;
    end else if (init_start) begin
      init_busy <= 1'b1;
    end else if (init_hit && (init_cleared | (16'd1 << grant_word[3:0])) == 16'hffff) begin
      init_busy <= 1'b0;
    end
  end

  clock_gate u_init_gate (
    .clk         (clk),
    .enable      (init_start || init_hit),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  always_ff @(posedge init_clk) begin
    init_cleared_q <= init_cleared;
    if (init_hit) begin
      init_cleared_q[grant_word[3:0]] <= 1'b1;
    end
  end

  // write port requests
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      request[l] = pending_live[l] && !(lock_active && pending_word[l] == lock_word);
      request_word[l] = pending_word[l];
    end
    request[2] = scan_state == SCAN_CLEAR;
    request_word[2] = lock_word;
    request[3] = init_active;
    request_word[3] = {init_slot, init_word};
  end

  // round-robin pick
  always_comb begin
    winner = priority_pointer;
    grant = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (request[priority_pointer + 2'(i)]) begin
        winner = priority_pointer + 2'(i);
        grant = 1'b1;
      end
    end
    grant_word = request_word[winner];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_pointer <= '0;
    end else if (grant) begin
      priority_pointer <= winner + 2'd1;
    end
  end

  // merge every request to the granted word
  always_comb begin
    set_bits = '0;
    for (int l = 0; l < 2; l++) begin
      lane_hit[l] = grant && pending_live[l] && pending_word[l] == grant_word;
      if (lane_hit[l]) begin
        set_bits[pending_line[l][5:0]] = 1'b1;
      end
    end
    clear_hit = grant && request[2] && lock_word == grant_word;
    init_hit = grant && init_active && grant_word[ADDRESS_W-1:4] == init_slot && !init_cleared[grant_word[3:0]];
    if (init_hit) begin
      grant_mask = '1;
    end else if (clear_hit) begin
      grant_mask = set_bits | scan_data;
    end else begin
      grant_mask = set_bits;
    end
  end

  // register the write port
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= grant;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (grant),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= grant_word;
    write_data <= set_bits;
    write_mask <= grant_mask;
  end

  // summary of non-zero words, one gate a slot
  for (genvar slot = 0; slot < FRAME_SLOTS; slot++) begin : g_summary
    logic        clear_row;
    logic        write_row;
    logic        row_clk;
    logic [15:0] row;

    assign clear_row = init_start && init_slot == SLOT_ID_W'(slot);
    assign write_row = grant && grant_word[ADDRESS_W-1:4] == SLOT_ID_W'(slot);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (clear_row || write_row),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (clear_row) begin
        row <= '0;
      end
      if (write_row) begin
        if (init_hit || clear_hit) begin
          row[grant_word[3:0]] <= |lane_hit;
        end else if (|lane_hit) begin
          row[grant_word[3:0]] <= 1'b1;
        end
      end
    end

    assign summary[slot] = row;
  end

  dirty_sram u_sram (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_enable   (read_enable),
    .read_address  (lock_word),
    .read_data     (read_data)
  );

  // checks
  for (genvar l = 0; l < 2; l++) begin : g_lane_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(note_hit[l]));
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) read_enable |-> !(write_enable && write_address == lock_word));

  assert property (@(posedge clk) disable iff (rst !== 1'b0) init_start |-> !init_busy && slot_active[init_slot]);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) init_busy |-> $stable(init_slot));

endmodule
