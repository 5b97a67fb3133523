// State bank

module state_bank
  import de_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_in,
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

  // victim flags back to the hand
  output logic                    response_valid,
  output logic [15:0]             response_flags
);

  logic              reset;
  logic              sram_enable;
  logic              sram_write;
  logic [WORD_W-1:0] sram_address;
  logic [63:0]       sram_write_data;
  logic [63:0]       sram_read_data;

  // retime the reset at the bank end
  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  rmw_unit u_rmw (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .threshold         (threshold),
    .request_valid     (request_valid),
    .request_word      (request_word),
    .request_sweep     (request_sweep),
    .request_take      (request_take),
    .request_set_valid (request_set_valid),
    .request_set_slot  (request_set_slot),
    .request_set_op    (request_set_op),
    .sram_enable       (sram_enable),
    .sram_write        (sram_write),
    .sram_address      (sram_address),
    .sram_write_data   (sram_write_data),
    .sram_read_data    (sram_read_data),
    .response_valid    (response_valid),
    .response_flags    (response_flags)
  );

  state_sram u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

endmodule
