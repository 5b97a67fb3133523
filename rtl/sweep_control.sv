// Sweep start, period and length

module sweep_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // configuration
  input  logic        sweep_enable,
  input  logic [31:0] sweep_period,
  input  logic        sweep_start,

  // hands
  input  logic [3:0]  hands_busy,
  output logic        hand_start,

  // status
  output logic        init_done,
  output logic        sweep_active,
  output logic        sweep_done,
  output logic [19:0] sweep_cycles
);

  logic [7:0]  init_count;
  logic [31:0] elapsed;
  logic        command_pending;
  logic        period_due;
  logic        finishing;
  logic        init_clk;
  logic        elapsed_clk;
  logic        cycles_clk;

  // The banks leave reset two cycles after this unit and then write one word a cycle, so the first
  // grant at count 256 reads after the last initialization write.
  clock_gate u_init_gate (
    .clk         (clk),
    .enable      (rst | ~init_done),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (rst) begin
      init_count <= '0;
      init_done <= 1'b0;
    end else begin
      init_count <= init_count + 1'b1;
      init_done <= &init_count;
    end
  end

  // cycles since the last sweep started, saturating
  clock_gate u_elapsed_gate (
    .clk         (clk),
    .enable      (rst | hand_start | ~&elapsed),
    .test_enable (scan_en),
    .gated_clk   (elapsed_clk)
  );

  always_ff @(posedge elapsed_clk) begin
    if (rst) begin
      elapsed <= '0;
    end else if (hand_start) begin
      elapsed <= 32'd1;
    end else begin
      elapsed <= elapsed + 1'b1;
    end
  end

  // start on command or period; a command during a sweep waits for its end
  assign period_due = sweep_enable && elapsed >= sweep_period;
  assign hand_start = init_done && !sweep_active && (command_pending || sweep_start || period_due);

  always_ff @(posedge clk) begin
    if (rst) begin
      command_pending <= 1'b0;
    end else begin
      command_pending <= (command_pending | sweep_start) & ~hand_start;
    end
  end

  // sweep ends with the last response of every hand
  assign finishing = sweep_active && hands_busy == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b0;
      sweep_done <= 1'b0;
    end else begin
      sweep_active <= hand_start | (sweep_active & ~finishing);
      sweep_done <= finishing;
    end
  end

  // length of the last sweep
  clock_gate u_cycles_gate (
    .clk         (clk),
    .enable      (rst | finishing),
    .test_enable (scan_en),
    .gated_clk   (cycles_clk)
  );

  always_ff @(posedge cycles_clk) begin
    if (rst) begin
      sweep_cycles <= '0;
    end else begin
      sweep_cycles <= elapsed[19:0];
    end
  end

endmodule
