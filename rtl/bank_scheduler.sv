// Bank scheduler and crossbar

module bank_scheduler
  import de_pkg::*;
#(
  parameter int NUM_BANKS = 32,
  parameter int HAND_BANK_W = $clog2(NUM_BANKS) - 2
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  input  logic                                  init_done,

  // set lanes
  input  logic [1:0]                            set_valid,
  input  logic [1:0][FRAME_W-1:0]               set_frame,
  input  logic [1:0][1:0]                       set_op,
  output logic [1:0]                            set_ready,

  // hand requests and announcements of the request two cycles on
  input  logic [3:0]                            hand_valid,
  input  logic [3:0][HAND_BANK_W-1:0]           hand_bank,
  input  logic [3:0][WORD_W-1:0]                hand_word,
  input  logic [3:0]                            hand_take,
  input  logic [3:0]                            announce_valid,
  input  logic [3:0][HAND_BANK_W-1:0]           announce_bank,

  // granted requests, one register per bank
  output logic [NUM_BANKS-1:0]                  bank_valid,
  output logic [NUM_BANKS-1:0][WORD_W-1:0]      bank_word,
  output logic [NUM_BANKS-1:0]                  bank_sweep,
  output logic [NUM_BANKS-1:0]                  bank_take,
  output logic [NUM_BANKS-1:0][1:0]             bank_set_valid,
  output logic [NUM_BANKS-1:0][1:0][SLOT_W-1:0] bank_set_slot,
  output logic [NUM_BANKS-1:0][1:0][1:0]        bank_set_op
);

  localparam int BANK_W = $clog2(NUM_BANKS);
  localparam int PER_HAND = NUM_BANKS / 4;

  logic [NUM_BANKS-1:0]              granted_before;
  logic [NUM_BANKS-1:0]              hand_hit;
  logic [NUM_BANKS-1:0]              announced;

  logic [1:0][BANK_W-1:0]            lane_bank;
  logic [1:0][1:0]                   lane_hand;
  logic [1:0][WORD_W-1:0]            lane_word;
  logic [1:0]                        lane_open;
  logic                              lane_conflict;
  logic                              lane_priority;
  logic [1:0]                        lane_grant;
  logic [1:0][NUM_BANKS-1:0]         lane_hit;

  logic [NUM_BANKS-1:0]              next_valid;
  logic [NUM_BANKS-1:0][WORD_W-1:0]  next_word;

  // hand slots, now and two cycles on
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      hand_hit[bank] = hand_valid[bank / PER_HAND]
                       && hand_bank[bank / PER_HAND] == HAND_BANK_W'(bank % PER_HAND);
      announced[bank] = announce_valid[bank / PER_HAND]
                        && announce_bank[bank / PER_HAND] == HAND_BANK_W'(bank % PER_HAND);
    end
  end

  // A set may join a hand's request to the same word, but never takes a port slot that a hand
  // request now or two cycles on will need, so the hands never slip.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_bank[lane] = set_frame[lane][4 +: BANK_W];
      lane_hand[lane] = lane_bank[lane][BANK_W-1 -: 2];
      lane_word[lane] = set_frame[lane][4 + BANK_W +: WORD_W];
      lane_open[lane] = init_done
                        && set_valid[lane]
                        && !granted_before[lane_bank[lane]]
                        && !announced[lane_bank[lane]]
                        && !(hand_hit[lane_bank[lane]] && hand_word[lane_hand[lane]] != lane_word[lane]);
    end
  end

  // two lanes on one bank merge on the same word, otherwise alternate
  assign lane_conflict = lane_open[0] && lane_open[1]
                         && lane_bank[0] == lane_bank[1]
                         && lane_word[0] != lane_word[1];

  assign lane_grant[0] = lane_open[0] && !(lane_conflict && lane_priority);
  assign lane_grant[1] = lane_open[1] && !(lane_conflict && !lane_priority);
  assign set_ready = lane_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_priority <= 1'b0;
    end else if (lane_conflict) begin
      lane_priority <= ~lane_priority;
    end
  end

  // crossbar into the bank request registers
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int lane = 0; lane < 2; lane++) begin
        lane_hit[lane][bank] = lane_grant[lane] && lane_bank[lane] == BANK_W'(bank);
      end
      next_valid[bank] = hand_hit[bank] | lane_hit[0][bank] | lane_hit[1][bank];
      next_word[bank] = ({WORD_W{hand_hit[bank]}} & hand_word[bank / PER_HAND])
                        | ({WORD_W{lane_hit[0][bank]}} & lane_word[0])
                        | ({WORD_W{lane_hit[1][bank]}} & lane_word[1]);
    end
  end

  // scoreboard: a grant uses the port two and four cycles later
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_valid <= '0;
      granted_before <= '0;
    end else begin
      bank_valid <= next_valid;
      granted_before <= bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_sweep[bank] <= hand_hit[bank];
      bank_take[bank] <= hand_hit[bank] & hand_take[bank / PER_HAND];
      for (int lane = 0; lane < 2; lane++) begin
        bank_set_valid[bank][lane] <= lane_hit[lane][bank];
      end
    end
  end

  // Load the word, slots and operations only with a grant. They hold their last grant while
  // bank_valid is low, which the bank ignores.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic                   grant_clk;
    logic [WORD_W-1:0]      word;
    logic [1:0][SLOT_W-1:0] slot;
    logic [1:0][1:0]        operation;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (next_valid[bank]),
      .test_enable (scan_en),
      .gated_clk   (grant_clk)
    );

    always_ff @(posedge grant_clk) begin
      word <= next_word[bank];
      for (int lane = 0; lane < 2; lane++) begin
        slot[lane] <= {SLOT_W{lane_hit[lane][bank]}} & set_frame[lane][SLOT_W-1:0];
        operation[lane] <= {2{lane_hit[lane][bank]}} & set_op[lane];
      end
    end

    assign bank_word[bank] = word;
    assign bank_set_slot[bank] = slot;
    assign bank_set_op[bank] = operation;
  end

  // hands never slip
  for (genvar hand = 0; hand < 4; hand++) begin : g_check
    property hand_slot_free;
      @(posedge clk) disable iff (rst !== 1'b0)
        hand_valid[hand] |-> !granted_before[{2'(hand), hand_bank[hand]}];
    endproperty

    assert property (hand_slot_free);
  end

  // one word per bank per cycle
  property one_word_per_bank;
    @(posedge clk) disable iff (rst !== 1'b0)
      &lane_grant && lane_bank[0] == lane_bank[1] |-> lane_word[0] == lane_word[1];
  endproperty

  assert property (one_word_per_bank);

  property sets_keep_clear_of_hands;
    @(posedge clk) disable iff (rst !== 1'b0)
      (!(lane_grant[0] && hand_hit[lane_bank[0]]) || hand_word[lane_hand[0]] == lane_word[0])
      && (!(lane_grant[1] && hand_hit[lane_bank[1]]) || hand_word[lane_hand[1]] == lane_word[1]);
  endproperty

  assert property (sets_keep_clear_of_hands);

  // never two grants to a bank two cycles apart
  property port_slots_apart;
    @(posedge clk) disable iff (rst !== 1'b0)
      (next_valid & granted_before) == '0;
  endproperty

  assert property (port_slots_apart);

endmodule
