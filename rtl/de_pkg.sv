// Demotion engine package

package de_pkg;

  // frame and line numbering
  localparam int FRAME_W = 17;
  localparam int LINE_W = 10;
  localparam int SLOT_W = 4;
  localparam int WORD_W = 8;
  localparam int SLOW_FRAME_W = 32;

  // frame state encodings, {ref, age}
  localparam logic [3:0] STATE_TAKEN = 4'b1110;
  localparam logic [3:0] STATE_PARKED = 4'b1111;

  // set-lane operations
  typedef enum logic [1:0] {
    SET_ACCESS = 2'd0,
    SET_PARK = 2'd1,
    SET_RELEASE = 2'd2,
    SET_TRACK = 2'd3
  } set_op_t;

  // copy pipeline sizes
  localparam int FRAME_SLOTS = 8;
  localparam int SLOT_ID_W = 3;
  localparam int BURST_LINES = 16;
  localparam int SEGMENTS = 4;
  localparam int DEST_FIFO_DEPTH = 16;
  localparam int VICTIM_QUEUE_WORDS = 17;

  // register defaults
  localparam logic [2:0] DEFAULT_THRESHOLD = 3'd4;
  localparam logic [7:0] DEFAULT_ORDER_DELAY = 8'd32;
  localparam logic [3:0] DEFAULT_MAX_PASSES = 4'd4;
  localparam logic [3:0] DEFAULT_DEST_LOW = 4'd4;

endpackage
