// Bank read-merge-write unit

module rmw_unit
  import de_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic [2:0]              threshold,

  // request from the scheduler
  input  logic                    request_valid,
  input  logic [WORD_W-1:0]       request_word,
  input  logic                    request_sweep,
  input  logic                    request_take,
  input  logic [1:0]              request_set_valid,
  input  logic [1:0][SLOT_W-1:0]  request_set_slot,
  input  logic [1:0][1:0]         request_set_op,

  // state SRAM port
  output logic                    sram_enable,
  output logic                    sram_write,
  output logic [WORD_W-1:0]       sram_address,
  output logic [63:0]             sram_write_data,
  input  logic [63:0]             sram_read_data,

  // victim flags back to the hand
  output logic                    response_valid,
  output logic [15:0]             response_flags
);

  logic                    gated_clk;
  logic                    unit_enable;

  logic [2:0]              threshold_q;

  logic                    input_valid;
  logic [WORD_W-1:0]       input_word;
  logic                    input_sweep;
  logic                    input_take;
  logic [1:0]              input_set_valid;
  logic [1:0][SLOT_W-1:0]  input_set_slot;
  logic [1:0][1:0]         input_set_op;

  logic                    read_valid;
  logic [WORD_W-1:0]       read_word;
  logic                    read_sweep;
  logic                    read_take;
  logic [1:0]              read_set_valid;
  logic [1:0][SLOT_W-1:0]  read_set_slot;
  logic [1:0][1:0]         read_set_op;
  logic                    read_forward;

  logic                    init_active;
  logic                    write_valid;
  logic [WORD_W-1:0]       write_word;
  logic [63:0]             write_data;

  logic [63:0]             base_word;
  logic [15:0]             access_mask;
  logic [15:0]             park_mask;
  logic [15:0]             release_mask;
  logic [15:0]             track_mask;
  logic [63:0]             merged_word;
  logic [15:0]             victim_flags;

  // one frame: sweep first, then the set-lane operations
  function automatic logic [4:0] update_frame(
    input logic [3:0] state,
    input logic       sweep,
    input logic       take,
    input logic [2:0] limit,
    input logic       access,
    input logic       park,
    input logic       unpark,
    input logic       track
  );
    logic       taken;
    logic       parked;
    logic [2:0] aged;
    logic       victim;
    logic [3:0] result;

    taken = state == STATE_TAKEN;
    parked = state == STATE_PARKED;
    aged = (state[2:0] == 3'd7) ? 3'd7 : state[2:0] + 3'd1;
    victim = sweep && !state[3] && aged >= limit && !access;

    if (!sweep || taken || parked) begin
      result = state;
    end else if (state[3]) begin
      result = {1'b0, state[2:0]};
    end else if (victim && take) begin
      result = STATE_TAKEN;
    end else begin
      result = {1'b0, aged};
    end

    // a set on a taken frame is covered by the dirty-line tracker, so it leaves the frame taken
    if (taken && unpark) begin
      result = 4'b1000;
    end else if (taken && park) begin
      result = STATE_PARKED;
    end else if (!taken && access) begin
      result = 4'b1000;
    end else if (parked && track) begin
      result = 4'b0000;
    end

    return {victim && take, result};
  endfunction

  // gate the unit while no request, write or initialization is pending
  assign unit_enable = reset | init_active | request_valid | input_valid | read_valid | write_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // input register
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= request_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    threshold_q <= threshold;
    input_word <= request_word;
    input_sweep <= request_sweep;
    input_take <= request_take;
    input_set_valid <= request_set_valid;
    input_set_slot <= request_set_slot;
    input_set_op <= request_set_op;
  end

  // SRAM port, write slot first
  assign sram_enable = write_valid | input_valid;
  assign sram_write = write_valid;
  assign sram_address = write_valid ? write_word : input_word;
  assign sram_write_data = write_data;

  // read stage
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= input_valid;
    end
  end

  // Compare with the request one stage ahead now, so that the merge stage only picks. A request
  // granted one cycle after another to the same word reads the SRAM before the older write lands.
  always_ff @(posedge gated_clk) begin
    read_word <= input_word;
    read_sweep <= input_sweep;
    read_take <= input_take;
    read_set_valid <= input_set_valid;
    read_set_slot <= input_set_slot;
    read_set_op <= input_set_op;
    read_forward <= read_valid && input_word == read_word;
  end

  // forward the older write
  assign base_word = read_forward ? write_data : sram_read_data;

  // decode the set lanes
  always_comb begin
    access_mask = '0;
    park_mask = '0;
    release_mask = '0;
    track_mask = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (read_set_valid[lane]) begin
        case (set_op_t'(read_set_op[lane]))
          SET_ACCESS:  access_mask[read_set_slot[lane]] = 1'b1;
          SET_PARK:    park_mask[read_set_slot[lane]] = 1'b1;
          SET_RELEASE: release_mask[read_set_slot[lane]] = 1'b1;
          SET_TRACK:   track_mask[read_set_slot[lane]] = 1'b1;
          default:     ;
        endcase
      end
    end
  end

  // merge and threshold compare
  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      {victim_flags[slot], merged_word[4*slot +: 4]} = update_frame(
        base_word[4*slot +: 4], read_sweep, read_take, threshold_q,
        access_mask[slot], park_mask[slot], release_mask[slot], track_mask[slot]);
    end
  end

  // Write stage. After reset it writes every frame as parked, one word a cycle, reusing the write address
  // as the initialization counter. Frames come back to tracked by an access or a track walk, so that a frame
  // demoted before the reset is not selected again.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      init_active <= 1'b1;
      write_valid <= 1'b1;
      write_word <= '0;
      write_data <= '1;
      response_valid <= 1'b0;
      response_flags <= '0;
    end else if (init_active) begin
      init_active <= ~&write_word;
      write_valid <= ~&write_word;
      write_word <= write_word + 1'b1;
    end else begin
      write_valid <= read_valid;
      write_word <= read_word;
      write_data <= merged_word;
      response_valid <= read_valid & read_sweep;
      response_flags <= victim_flags & {16{read_valid & read_sweep}};
    end
  end

  // one access of the port a cycle
  property single_port_use;
    @(posedge clk) disable iff (reset !== 1'b0)
      !(write_valid && input_valid);
  endproperty

  assert property (single_port_use);

  // no request before initialization ends
  property no_request_in_init;
    @(posedge clk) disable iff (reset !== 1'b0)
      init_active |-> !input_valid && !read_valid;
  endproperty

  assert property (no_request_in_init);

endmodule
