// Bank field

module bank_field
  import de_pkg::*;
#(
  parameter int NUM_BANKS = 32
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // set lanes
  input  logic [1:0]                set_valid,
  input  logic [1:0][FRAME_W-1:0]   set_frame,
  input  logic [1:0][1:0]           set_op,
  output logic [1:0]                set_ready,

  // words granted to the hands
  output logic [3:0]                sweep_clear_valid,
  output logic [3:0][FRAME_W-5:0]   sweep_clear_word,

  // victim queues
  output logic [3:0]                victim_valid,
  output logic [3:0][FRAME_W-1:0]   victim_frame,
  input  logic [3:0]                victim_pop,

  // configuration and status
  input  logic [2:0]                threshold,
  input  logic                      sweep_enable,
  input  logic [31:0]               sweep_period,
  input  logic                      sweep_start,
  output logic                      init_done,
  output logic                      sweep_active,
  output logic                      sweep_done,
  output logic [19:0]               sweep_cycles,
  output logic [3:0]                round_trip_max,
  output logic [6:0]                victims_taken
);

  localparam int PER_HAND = NUM_BANKS / 4;
  localparam int HAND_BANK_W = $clog2(NUM_BANKS) - 2;

  logic                                  bank_reset;
  logic [2:0]                            threshold_q;

  logic [NUM_BANKS-1:0]                  bank_valid;
  logic [NUM_BANKS-1:0][WORD_W-1:0]      bank_word;
  logic [NUM_BANKS-1:0]                  bank_sweep;
  logic [NUM_BANKS-1:0]                  bank_take;
  logic [NUM_BANKS-1:0][1:0]             bank_set_valid;
  logic [NUM_BANKS-1:0][1:0][SLOT_W-1:0] bank_set_slot;
  logic [NUM_BANKS-1:0][1:0][1:0]        bank_set_op;
  logic [NUM_BANKS-1:0]                  bank_response_valid;
  logic [NUM_BANKS-1:0][15:0]            bank_response_flags;

  logic                                  hand_start;
  logic [3:0]                            hand_busy;
  logic [3:0]                            hand_valid;
  logic [3:0][HAND_BANK_W-1:0]           hand_bank;
  logic [3:0][WORD_W-1:0]                hand_word;
  logic [3:0]                            hand_take;
  logic [3:0]                            announce_valid;
  logic [3:0][HAND_BANK_W-1:0]           announce_bank;
  logic [3:0]                            response_valid;
  logic [3:0][15:0]                      response_flags;
  logic [3:0]                            flags_valid;
  logic [3:0][HAND_BANK_W-1:0]           flags_bank;
  logic [3:0][WORD_W-1:0]                flags_word;
  logic [3:0][15:0]                      flags;
  logic [3:0]                            take_allowed;
  logic [3:0][4:0]                       entered;
  logic [3:0][3:0]                       hand_round_trip;

  logic [3:0]                            round_trip_next;
  logic [6:0]                            entered_total;

  // registers at the centre end of the bank wires
  always_ff @(posedge clk) begin
    bank_reset <= rst;
    threshold_q <= threshold;
  end

  // start, period and initialization
  sweep_control u_control (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .sweep_enable (sweep_enable),
    .sweep_period (sweep_period),
    .sweep_start  (sweep_start),
    .hands_busy   (hand_busy),
    .hand_start   (hand_start),
    .init_done    (init_done),
    .sweep_active (sweep_active),
    .sweep_done   (sweep_done),
    .sweep_cycles (sweep_cycles)
  );

  bank_scheduler #(
    .NUM_BANKS (NUM_BANKS)
  ) u_scheduler (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .set_valid      (set_valid),
    .set_frame      (set_frame),
    .set_op         (set_op),
    .set_ready      (set_ready),
    .hand_valid     (hand_valid),
    .hand_bank      (hand_bank),
    .hand_word      (hand_word),
    .hand_take      (hand_take),
    .announce_valid (announce_valid),
    .announce_bank  (announce_bank),
    .bank_valid     (bank_valid),
    .bank_word      (bank_word),
    .bank_sweep     (bank_sweep),
    .bank_take      (bank_take),
    .bank_set_valid (bank_set_valid),
    .bank_set_slot  (bank_set_slot),
    .bank_set_op    (bank_set_op)
  );

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    state_bank u_bank (
      .clk               (clk),
      .reset_in          (bank_reset),
      .scan_en           (scan_en),
      .threshold         (threshold_q),
      .request_valid     (bank_valid[bank]),
      .request_word      (bank_word[bank]),
      .request_sweep     (bank_sweep[bank]),
      .request_take      (bank_take[bank]),
      .request_set_valid (bank_set_valid[bank]),
      .request_set_slot  (bank_set_slot[bank]),
      .request_set_op    (bank_set_op[bank]),
      .response_valid    (bank_response_valid[bank]),
      .response_flags    (bank_response_flags[bank])
    );
  end

  for (genvar hand = 0; hand < 4; hand++) begin : g_hand
    // collect the flags of the hand's banks; only one of them answers in a cycle
    always_comb begin
      response_valid[hand] = 1'b0;
      response_flags[hand] = '0;
      for (int index = 0; index < PER_HAND; index++) begin
        response_valid[hand] |= bank_response_valid[hand * PER_HAND + index];
        response_flags[hand] |= bank_response_flags[hand * PER_HAND + index];
      end
    end

    sweep_hand #(
      .NUM_BANKS (NUM_BANKS)
    ) u_hand (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .start          (hand_start),
      .take_allowed   (take_allowed[hand]),
      .request_valid  (hand_valid[hand]),
      .request_bank   (hand_bank[hand]),
      .request_word   (hand_word[hand]),
      .request_take   (hand_take[hand]),
      .announce_valid (announce_valid[hand]),
      .announce_bank  (announce_bank[hand]),
      .response_valid (response_valid[hand]),
      .response_flags (response_flags[hand]),
      .flags_valid    (flags_valid[hand]),
      .flags_bank     (flags_bank[hand]),
      .flags_word     (flags_word[hand]),
      .flags          (flags[hand]),
      .busy           (hand_busy[hand]),
      .round_trip_max (hand_round_trip[hand])
    );

    victim_queue #(
      .NUM_BANKS (NUM_BANKS),
      .HAND      (hand)
    ) u_queue (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .reserve      (hand_valid[hand] & hand_take[hand]),
      .flags_valid  (flags_valid[hand]),
      .flags_bank   (flags_bank[hand]),
      .flags_word   (flags_word[hand]),
      .flags        (flags[hand]),
      .take_allowed (take_allowed[hand]),
      .entered      (entered[hand]),
      .victim_valid (victim_valid[hand]),
      .victim_frame (victim_frame[hand]),
      .victim_pop   (victim_pop[hand])
    );

    // filter clears in the grant cycle of the hand's word
    assign sweep_clear_valid[hand] = hand_valid[hand];
    assign sweep_clear_word[hand] = (FRAME_W-4)'({hand_word[hand], 2'(hand), hand_bank[hand]});
  end

  // longest round trip and frames taken
  always_comb begin
    round_trip_next = round_trip_max;
    entered_total = '0;
    for (int hand = 0; hand < 4; hand++) begin
      if (hand_round_trip[hand] > round_trip_next) begin
        round_trip_next = hand_round_trip[hand];
      end
      entered_total = entered_total + 7'(entered[hand]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      round_trip_max <= '0;
      victims_taken <= '0;
    end else begin
      round_trip_max <= round_trip_next;
      victims_taken <= entered_total;
    end
  end

endmodule
