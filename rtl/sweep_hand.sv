// Sweep hand

module sweep_hand
  import de_pkg::*;
#(
  parameter int NUM_BANKS = 32,
  parameter int HAND_BANK_W = $clog2(NUM_BANKS) - 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic                   take_allowed,

  // request register and announcement of the next request
  output logic                   request_valid,
  output logic [HAND_BANK_W-1:0] request_bank,
  output logic [WORD_W-1:0]      request_word,
  output logic                   request_take,
  output logic                   announce_valid,
  output logic [HAND_BANK_W-1:0] announce_bank,

  // victim flags from the hand's banks
  input  logic                   response_valid,
  input  logic [15:0]            response_flags,

  // flags of taken words to the victim queue
  output logic                   flags_valid,
  output logic [HAND_BANK_W-1:0] flags_bank,
  output logic [WORD_W-1:0]      flags_word,
  output logic [15:0]            flags,

  // status
  output logic                   busy,
  output logic [3:0]             round_trip_max
);

  localparam int POSITION_W = WORD_W + HAND_BANK_W;
  localparam int FLIGHT_DEPTH = 4;

  logic                          gated_clk;
  logic                          hand_enable;

  logic                          beat;
  logic                          ahead_valid;
  logic [POSITION_W-1:0]         ahead_position;

  logic [3:0]                    cycle_stamp;
  logic [1:0]                    flight_write;
  logic [1:0]                    flight_read;
  logic [2:0]                    flight_count;
  logic [FLIGHT_DEPTH-1:0][HAND_BANK_W-1:0] flight_bank;
  logic [FLIGHT_DEPTH-1:0][WORD_W-1:0]      flight_word;
  logic [FLIGHT_DEPTH-1:0]                  flight_take;
  logic [FLIGHT_DEPTH-1:0][3:0]             flight_stamp;

  logic                          reply_valid;
  logic [15:0]                   reply_flags;
  logic [3:0]                    round_trip;

  // gate the hand between sweeps
  assign hand_enable = rst | start | ahead_valid | request_valid | reply_valid | (flight_count != 3'd0);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (hand_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Walk word w of every bank before word w+1, one request every 2 cycles. The next request waits
  // in the ahead register for two cycles and is announced in the first, so the scheduler keeps
  // sets off the slot it will use.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      beat <= 1'b0;
      ahead_valid <= 1'b0;
      request_valid <= 1'b0;
    end else if (start) begin
      beat <= 1'b0;
      ahead_valid <= 1'b1;
      request_valid <= 1'b0;
    end else begin
      beat <= ~beat;
      if (beat) begin
        request_valid <= ahead_valid;
        ahead_valid <= ahead_valid & ~&ahead_position;
      end else begin
        request_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      ahead_position <= '0;
    end else if (beat) begin
      ahead_position <= ahead_position + 1'b1;
      {request_word, request_bank} <= ahead_position;
      request_take <= take_allowed;
    end
  end

  assign announce_valid = ahead_valid & ~beat;
  assign announce_bank = ahead_position[HAND_BANK_W-1:0];

  // requests in flight, in grant order
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cycle_stamp <= '0;
      flight_write <= '0;
      flight_read <= '0;
      flight_count <= '0;
    end else begin
      cycle_stamp <= cycle_stamp + 1'b1;
      flight_write <= flight_write + 2'(request_valid);
      flight_read <= flight_read + 2'(reply_valid);
      flight_count <= flight_count + 3'(request_valid) - 3'(reply_valid);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (request_valid) begin
      flight_bank[flight_write] <= request_bank;
      flight_word[flight_write] <= request_word;
      flight_take[flight_write] <= request_take;
      flight_stamp[flight_write] <= cycle_stamp;
    end
  end

  // response register
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= response_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    reply_flags <= response_flags;
  end

  assign flags_valid = reply_valid & flight_take[flight_read];
  assign flags_bank = flight_bank[flight_read];
  assign flags_word = flight_word[flight_read];
  assign flags = reply_flags;

  // round trip, request register to response register
  assign round_trip = cycle_stamp - flight_stamp[flight_read];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      round_trip_max <= '0;
    end else if (reply_valid && round_trip > round_trip_max) begin
      round_trip_max <= round_trip;
    end
  end

  // work left after this cycle
  assign busy = ahead_valid | request_valid | (flight_count > 3'd1) | (flight_count == 3'd1 && !reply_valid);

  property start_when_idle;
    @(posedge clk) disable iff (rst !== 1'b0)
      start |-> !ahead_valid && !request_valid;
  endproperty

  assert property (start_when_idle);

  property reply_expected;
    @(posedge clk) disable iff (rst !== 1'b0)
      reply_valid |-> flight_count != 3'd0;
  endproperty

  assert property (reply_expected);

  property flight_bounded;
    @(posedge clk) disable iff (rst !== 1'b0)
      flight_count < 3'(FLIGHT_DEPTH);
  endproperty

  assert property (flight_bounded);

endmodule
