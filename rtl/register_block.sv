// Register block

module register_block
  import de_pkg::*;
#(
  parameter logic [31:0] ID = 32'h44450005
) (
  // core domain
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,

  // register domain
  input  logic                    apb_clk,
  input  logic                    apb_reset,

  // APB4 completer
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  input  logic [3:0]              apb_pstrb,
  input  logic [2:0]              apb_pprot,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  output logic                    irq,

  // configuration
  input  logic                    init_done,
  output logic [2:0]              threshold,
  output logic                    sweep_enable,
  output logic [31:0]             sweep_period,
  output logic                    sweep_start,
  input  logic                    sweep_active,
  input  logic                    sweep_done,
  input  logic [19:0]             sweep_cycles,
  input  logic [3:0]              round_trip_max,
  input  logic [6:0]              victims_taken,
  output logic                    copy_enable,
  output logic [7:0]              order_delay,
  output logic [3:0]              max_passes,
  output logic                    dest_push,
  output logic [SLOW_FRAME_W-1:0] dest_frame,

  // track walk
  output logic                    track_start,
  output logic [FRAME_W-1:0]      track_first,
  output logic [FRAME_W:0]        track_count,
  input  logic                    track_active,
  input  logic [FRAME_W:0]        track_remaining,

  // status and events
  input  logic [4:0]              dest_level,
  input  logic                    dest_fall,
  input  logic [FRAME_SLOTS-1:0]  slots_busy,
  input  logic                    commit_done,
  input  logic                    abort_done,
  input  logic [FRAME_W-1:0]      abort_frame,
  input  logic [SLOW_FRAME_W-1:0] abort_dest,
  input  logic [1:0]              abort_reason,
  input  logic                    recopy_pass,
  input  logic [1:0]              filter_hit,
  input  logic [1:0]              untracked_drop
);

  // register-domain crossing
  logic        request;
  logic [5:0]  held_address;
  logic        held_write;
  logic [31:0] held_write_data;
  logic [3:0]  held_strobe;

  // core-domain crossing
  logic        acknowledge;
  logic [31:0] held_read_data;
  logic        held_error;
  logic        core_in_reset;
  logic        irq_level;

  // register domain
  apb_interface #(
    .ID (ID)
  ) u_apb (
    .apb_clk         (apb_clk),
    .apb_reset       (apb_reset),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq             (irq),
    .request         (request),
    .held_address    (held_address),
    .held_write      (held_write),
    .held_write_data (held_write_data),
    .held_strobe     (held_strobe),
    .acknowledge     (acknowledge),
    .held_read_data  (held_read_data),
    .held_error      (held_error),
    .core_in_reset   (core_in_reset),
    .irq_level       (irq_level)
  );

  // core domain
  core_registers u_core (
    .clk             (clk),
    .rst             (core_reset),
    .scan_en         (scan_en),
    .request         (request),
    .held_address    (held_address),
    .held_write      (held_write),
    .held_write_data (held_write_data),
    .held_strobe     (held_strobe),
    .acknowledge     (acknowledge),
    .held_read_data  (held_read_data),
    .held_error      (held_error),
    .core_in_reset   (core_in_reset),
    .irq_level       (irq_level),
    .threshold       (threshold),
    .sweep_enable    (sweep_enable),
    .sweep_period    (sweep_period),
    .sweep_start     (sweep_start),
    .copy_enable     (copy_enable),
    .order_delay     (order_delay),
    .max_passes      (max_passes),
    .dest_push       (dest_push),
    .dest_frame      (dest_frame),
    .track_start     (track_start),
    .track_first     (track_first),
    .track_count     (track_count),
    .track_active    (track_active),
    .track_remaining (track_remaining),
    .init_done       (init_done),
    .sweep_active    (sweep_active),
    .sweep_done      (sweep_done),
    .sweep_cycles    (sweep_cycles),
    .round_trip_max  (round_trip_max),
    .victims_taken   (victims_taken),
    .dest_level      (dest_level),
    .dest_fall       (dest_fall),
    .slots_busy      (slots_busy),
    .commit_done     (commit_done),
    .abort_done      (abort_done),
    .abort_frame     (abort_frame),
    .abort_dest      (abort_dest),
    .abort_reason    (abort_reason),
    .recopy_pass     (recopy_pass),
    .filter_hit      (filter_hit),
    .untracked_drop  (untracked_drop)
  );

endmodule
