// APB completer and register-domain registers

module apb_interface #(
  parameter logic [31:0] ID = 32'h44450005
) (
  input  logic        apb_clk,
  input  logic        apb_reset,

  // APB4 completer
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        irq,

  // crossing to the core domain, held while request is 1
  output logic        request,
  output logic [5:0]  held_address,
  output logic        held_write,
  output logic [31:0] held_write_data,
  output logic [3:0]  held_strobe,

  // crossing back, from core-domain registers
  input  logic        acknowledge,
  input  logic [31:0] held_read_data,
  input  logic        held_error,
  input  logic        core_in_reset,
  input  logic        irq_level
);

  localparam logic [5:0] CORE_LAST_WORD = 6'd24;

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    CROSS,
    RESPOND
  } state_t;

  state_t      state;
  logic        acknowledge_seen;
  logic        core_reset_seen;
  logic        irq_seen;
  logic        setup;
  logic        responded;
  logic        hit_id;
  logic        hit_scratch;
  logic        hit_status;
  logic        hit_core;
  logic        start_crossing;
  logic [31:0] scratch;
  logic [31:0] local_read_data;

  // synchronizers
  // None of them is reset, so after a register reset the acknowledge and the core reset are seen as they are.
  synchronizer u_acknowledge_sync (
    .clk      (apb_clk),
    .rst      (1'b0),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  synchronizer u_core_reset_sync (
    .clk      (apb_clk),
    .rst      (1'b0),
    .async_in (core_in_reset),
    .sync_out (core_reset_seen)
  );

  synchronizer u_irq_sync (
    .clk      (apb_clk),
    .rst      (1'b0),
    .async_in (irq_level),
    .sync_out (irq_seen)
  );

  // decode the start of a transfer
  // An idle completer also starts on an access phase, except in the cycle after its own response. A setup
  // phase that fell into the last cycles of a register reset is then taken up one cycle late, instead of
  // being waited for forever.
  assign setup = apb_psel && !(apb_penable && responded);
  assign hit_id = apb_paddr[11:2] == 10'h000;
  assign hit_scratch = apb_paddr[11:2] == 10'h001;
  assign hit_status = apb_paddr[11:2] == 10'h002;
  assign hit_core = apb_paddr[11:8] == 4'h1 && apb_paddr[7:2] <= CORE_LAST_WORD;
  assign start_crossing = state == IDLE && setup && hit_core && !core_reset_seen && !apb_reset;

  always_comb begin
    local_read_data = '0;
    if (!apb_pwrite) begin
      if (hit_id) begin
        local_read_data = ID;
      end
      if (hit_scratch) begin
        local_read_data = scratch;
      end
      if (hit_status) begin
        local_read_data = {31'd0, core_reset_seen};
      end
    end
  end

  // hold the core access
  always_ff @(posedge apb_clk) begin
    if (start_crossing) begin
      held_address <= apb_paddr[7:2];
      held_write <= apb_pwrite;
      held_write_data <= apb_pwdata;
      held_strobe <= apb_pstrb;
    end
  end

  // completer
  // The request rises one cycle after the held registers load, and only once the acknowledge of the
  // previous crossing has fallen. A core reset seen while waiting ends the access with an error, because the
  // core ignores a request that was high across its reset. The minimum apb_rst_n of 4 apb_clk cycles holds
  // the request low for at least 30 ns, far longer than the few clk cycles the core takes to drop its
  // acknowledge, and HOLD still waits for that acknowledge in case a crossing is in flight.
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_crossing) begin
            state <= HOLD;
          end else if (setup) begin
            state <= RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= !(hit_id || hit_scratch || hit_status);
            apb_prdata <= local_read_data;
          end
        end
        HOLD: begin
          if (core_reset_seen) begin
            state <= RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (!acknowledge_seen) begin
            state <= CROSS;
            request <= 1'b1;
          end
        end
        CROSS: begin
          if (core_reset_seen) begin
            state <= RESPOND;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (acknowledge_seen) begin
            state <= RESPOND;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= held_error;
            apb_prdata <= held_read_data;
          end
        end
        default: begin
          state <= IDLE;
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
        end
      endcase
    end
  end

  // mark the cycle after a response
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      responded <= 1'b0;
    end else begin
      responded <= state == RESPOND;
    end
  end

  // scratch register
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      scratch <= '0;
    end else if (state == IDLE && setup && apb_pwrite && hit_scratch) begin
      for (int b = 0; b < 4; b++) begin
        if (apb_pstrb[b]) begin
          scratch[8*b+:8] <= apb_pwdata[8*b+:8];
        end
      end
    end
  end

  // interrupt
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_seen;
    end
  end

endmodule
