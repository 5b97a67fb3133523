// Victim queue

module victim_queue
  import de_pkg::*;
#(
  parameter int NUM_BANKS = 32,
  parameter int HAND = 0,
  parameter int HAND_BANK_W = $clog2(NUM_BANKS) - 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // takes issued and their flags
  input  logic                   reserve,
  input  logic                   flags_valid,
  input  logic [HAND_BANK_W-1:0] flags_bank,
  input  logic [WORD_W-1:0]      flags_word,
  input  logic [15:0]            flags,
  output logic                   take_allowed,
  output logic [4:0]             entered,

  // head to the copy control
  output logic                   victim_valid,
  output logic [FRAME_W-1:0]     victim_frame,
  input  logic                   victim_pop
);

  // The head register and the entries behind it hold one word of flags each.
  localparam int ENTRIES = VICTIM_QUEUE_WORDS - 1;
  localparam int POINTER_W = $clog2(ENTRIES);
  localparam int HELD_W = $clog2(VICTIM_QUEUE_WORDS + 1);

  logic [2:0]                      in_flight;
  logic [HELD_W-1:0]               held;
  logic [4:0]                      flag_sum;

  logic                            head_valid;
  logic [HAND_BANK_W-1:0]          head_bank;
  logic [WORD_W-1:0]               head_word;
  logic [15:0]                     head_mask;
  logic [SLOT_W-1:0]               head_slot;

  logic [ENTRIES-1:0][HAND_BANK_W-1:0] entry_bank;
  logic [ENTRIES-1:0][WORD_W-1:0]      entry_word;
  logic [ENTRIES-1:0][15:0]            entry_mask;
  logic [POINTER_W-1:0]            write_pointer;
  logic [POINTER_W-1:0]            read_pointer;
  logic [POINTER_W:0]              entry_count;

  logic                            push;
  logic                            pop;
  logic [15:0]                     remaining;
  logic                            head_free;
  logic                            load_entry;
  logic                            load_push;
  logic                            store_push;
  logic                            head_load;
  logic                            head_change;
  logic                            head_clk;
  logic                            head_mask_clk;

  function automatic logic [SLOT_W-1:0] lowest_slot(input logic [15:0] mask);
    lowest_slot = '0;
    for (int slot = 15; slot >= 0; slot--) begin
      if (mask[slot]) begin
        lowest_slot = SLOT_W'(slot);
      end
    end
  endfunction

  // count the flags of a taken word
  always_comb begin
    flag_sum = '0;
    for (int slot = 0; slot < 16; slot++) begin
      flag_sum = flag_sum + 5'(flags[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entered <= '0;
    end else begin
      entered <= flags_valid ? flag_sum : 5'd0;
    end
  end

  // words held and takes in flight
  // A take reserves one word from its request until its flags arrive, when the word enters the queue or, with no
  // victim, is dropped. A hand has at most three takes in flight, so every request can take while the queue is short.
  assign held = HELD_W'(head_valid) + HELD_W'(entry_count);
  assign take_allowed = held + HELD_W'(in_flight) < HELD_W'(VICTIM_QUEUE_WORDS);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 3'(reserve) - 3'(flags_valid);
    end
  end

  // head register and the words behind it
  assign push = flags_valid && flags != '0;
  assign pop = victim_pop && head_valid;
  assign remaining = head_mask & ~(16'd1 << head_slot);
  assign head_free = !head_valid || (pop && remaining == '0);
  assign load_entry = head_free && entry_count != '0;
  assign load_push = head_free && entry_count == '0 && push;
  assign store_push = push && !load_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= load_entry || load_push;
    end
  end

  // head registers on gated clocks
  assign head_load = load_entry || load_push;
  assign head_change = head_load || pop;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_head_mask_gate (
    .clk         (clk),
    .enable      (head_change),
    .test_enable (scan_en),
    .gated_clk   (head_mask_clk)
  );

  always_ff @(posedge head_clk) begin
    if (load_entry) begin
      head_bank <= entry_bank[read_pointer];
      head_word <= entry_word[read_pointer];
    end else begin
      head_bank <= flags_bank;
      head_word <= flags_word;
    end
  end

  always_ff @(posedge head_mask_clk) begin
    if (load_entry) begin
      head_mask <= entry_mask[read_pointer];
      head_slot <= lowest_slot(entry_mask[read_pointer]);
    end else if (load_push) begin
      head_mask <= flags;
      head_slot <= lowest_slot(flags);
    end else begin
      head_mask <= remaining;
      head_slot <= lowest_slot(remaining);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      entry_count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(store_push);
      read_pointer <= read_pointer + POINTER_W'(load_entry);
      entry_count <= entry_count + (POINTER_W+1)'(store_push) - (POINTER_W+1)'(load_entry);
    end
  end

  // entries on gated clocks, one gate each
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                   entry_clk;
    logic [HAND_BANK_W-1:0] bank;
    logic [WORD_W-1:0]      word;
    logic [15:0]            mask;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (store_push && write_pointer == POINTER_W'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bank <= flags_bank;
      word <= flags_word;
      mask <= flags;
    end

    assign entry_bank[entry] = bank;
    assign entry_word[entry] = word;
    assign entry_mask[entry] = mask;
  end

  // head frame
  assign victim_valid = head_valid;
  assign victim_frame = FRAME_W'({head_word, 2'(HAND), head_bank, head_slot});

  // words held and reserved never exceed the queue
  property reservation_fits;
    @(posedge clk) disable iff (rst !== 1'b0)
      int'(held) + int'(in_flight) <= VICTIM_QUEUE_WORDS;
  endproperty

  assert property (reservation_fits);

  property entries_fit;
    @(posedge clk) disable iff (rst !== 1'b0)
      !(store_push && !load_entry && entry_count == (POINTER_W+1)'(ENTRIES));
  endproperty

  assert property (entries_fit);

  property flags_reserved;
    @(posedge clk) disable iff (rst !== 1'b0)
      flags_valid |-> in_flight != 3'd0;
  endproperty

  assert property (flags_reserved);

  property pop_when_valid;
    @(posedge clk) disable iff (rst !== 1'b0)
      victim_pop |-> victim_valid;
  endproperty

  assert property (pop_when_valid);

endmodule
