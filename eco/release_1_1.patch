Release 1.1 changes to the RTL and bench of release 1.0, written by make eco-patch as
git diff main eco-src -- rtl tb design.json
diff --git a/rtl/apb_interface.sv b/rtl/apb_interface.sv
index 26ce456..32d570f 100644
--- a/rtl/apb_interface.sv
+++ b/rtl/apb_interface.sv
@@ -32,8 +32,8 @@ module apb_interface (
   input  logic        irq_level
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h44450001;
-  localparam logic [5:0] CORE_LAST_WORD = 6'd23;
+  localparam logic [31:0] ID_VALUE = 32'h44450011;
+  localparam logic [5:0] CORE_LAST_WORD = 6'd24;
 
   typedef enum logic [1:0] {
     IDLE,
diff --git a/rtl/copy_control.sv b/rtl/copy_control.sv
index 2db35c1..296da08 100644
--- a/rtl/copy_control.sv
+++ b/rtl/copy_control.sv
@@ -18,6 +18,7 @@ module copy_control
   input  logic                                      dest_push,
   input  logic [SLOW_FRAME_W-1:0]                   dest_frame,
   output logic [4:0]                                dest_level,
+  output logic                                      dest_fall,
   output logic [FRAME_SLOTS-1:0]                    slots_busy,
   output logic                                      recopy_pass,
 
@@ -159,6 +160,7 @@ module copy_control
 
   // destination FIFO
   assign dest_write = dest_push && dest_level != 5'(DEST_FIFO_DEPTH);
+  assign dest_fall = start && !dest_write;
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff --git a/rtl/copy_path.sv b/rtl/copy_path.sv
index dd9ee53..1d37472 100644
--- a/rtl/copy_path.sv
+++ b/rtl/copy_path.sv
@@ -62,6 +62,7 @@ module copy_path
   input  logic                         dest_push,
   input  logic [SLOW_FRAME_W-1:0]      dest_frame,
   output logic [4:0]                   dest_level,
+  output logic                         dest_fall,
   output logic [FRAME_SLOTS-1:0]       slots_busy,
   output logic                         commit_done,
   output logic                         abort_done,
@@ -151,6 +152,7 @@ module copy_path
     .dest_push        (dest_push),
     .dest_frame       (dest_frame),
     .dest_level       (dest_level),
+    .dest_fall        (dest_fall),
     .slots_busy       (slots_busy),
     .recopy_pass      (recopy_pass),
     .slot_frame       (slot_frame),
diff --git a/rtl/core_registers.sv b/rtl/core_registers.sv
index cbffcb7..3e3fc40 100644
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -46,6 +46,7 @@ module core_registers
   input  logic [3:0]              round_trip_max,
   input  logic [6:0]              victims_taken,
   input  logic [4:0]              dest_level,
+  input  logic                    dest_fall,
   input  logic [FRAME_SLOTS-1:0]  slots_busy,
   input  logic                    commit_done,
   input  logic                    abort_done,
@@ -82,6 +83,7 @@ module core_registers
   localparam logic [5:0] ROUND_TRIP = 6'd21;
   localparam logic [5:0] TRACK_FRAME = 6'd22;
   localparam logic [5:0] TRACK_COUNT = 6'd23;
+  localparam logic [5:0] DEST_LOW = 6'd24;
 
   localparam logic [31:0] DEFAULT_SWEEP_PERIOD = 32'h0001_0000;
 
@@ -93,12 +95,14 @@ module core_registers
   logic                    copy_enabled;
   logic                    track_refused;
   logic [31:0]             read_data;
-  logic [3:0]              irq_status;
-  logic [3:0]              irq_enable;
-  logic [3:0]              irq_status_next;
-  logic [3:0]              irq_enable_next;
-  logic [3:0]              irq_sources;
+  logic [4:0]              irq_status;
+  logic [4:0]              irq_enable;
+  logic [4:0]              irq_status_next;
+  logic [4:0]              irq_enable_next;
+  logic [4:0]              irq_sources;
   logic                    dest_occupied;
+  logic                    dest_fell;
+  logic [3:0]              dest_low;
   logic [31:0]             commit_count;
   logic [31:0]             abort_count;
   logic [31:0]             recopy_count;
@@ -174,8 +178,8 @@ module core_registers
       MAX_PASSES:      read_data = {28'd0, max_passes};
       DEST_LEVEL:      read_data = {27'd0, dest_level};
       STATUS:          read_data = {16'd0, slots_busy, 5'd0, track_active, sweep_active, init_done};
-      IRQ_STATUS:      read_data = {28'd0, irq_status};
-      IRQ_ENABLE:      read_data = {28'd0, irq_enable};
+      IRQ_STATUS:      read_data = {27'd0, irq_status};
+      IRQ_ENABLE:      read_data = {27'd0, irq_enable};
       COMMIT_COUNT:    read_data = commit_count;
       ABORT_COUNT:     read_data = abort_count;
       RECOPY_COUNT:    read_data = recopy_count;
@@ -189,6 +193,7 @@ module core_registers
       ROUND_TRIP:      read_data = {28'd0, round_trip_max};
       TRACK_FRAME:     read_data = {15'd0, track_first};
       TRACK_COUNT:     read_data = {14'd0, track_remaining};
+      DEST_LOW:        read_data = {28'd0, dest_low};
       default:         read_data = '0;
     endcase
   end
@@ -210,6 +215,7 @@ module core_registers
       sweep_period <= DEFAULT_SWEEP_PERIOD;
       order_delay <= DEFAULT_ORDER_DELAY;
       max_passes <= DEFAULT_MAX_PASSES;
+      dest_low <= DEFAULT_DEST_LOW;
     end else if (write_access) begin
       case (held_address)
         CTRL: begin
@@ -236,6 +242,11 @@ module core_registers
             max_passes <= held_write_data[3:0];
           end
         end
+        DEST_LOW: begin
+          if (held_strobe[0]) begin
+            dest_low <= held_write_data[3:0];
+          end
+        end
         default: begin
         end
       endcase
@@ -286,17 +297,19 @@ module core_registers
   end
 
   // interrupt status and enable
-  assign irq_sources = {dest_occupied && dest_level == 5'd0, sweep_done, abort_done, commit_done};
+  // The level after a pop without a push is seen one cycle later, when dest_fell is 1.
+  assign irq_sources = {dest_fell && dest_level == {1'b0, dest_low}, dest_occupied && dest_level == 5'd0, sweep_done,
+                        abort_done, commit_done};
 
   always_comb begin
     irq_status_next = irq_status;
     irq_enable_next = irq_enable;
     if (write_access && held_strobe[0]) begin
       if (held_address == IRQ_STATUS) begin
-        irq_status_next = irq_status & ~held_write_data[3:0];
+        irq_status_next = irq_status & ~held_write_data[4:0];
       end
       if (held_address == IRQ_ENABLE) begin
-        irq_enable_next = held_write_data[3:0];
+        irq_enable_next = held_write_data[4:0];
       end
     end
     irq_status_next = irq_status_next | irq_sources;
@@ -308,11 +321,13 @@ module core_registers
       irq_enable <= '0;
       irq_level <= 1'b0;
       dest_occupied <= 1'b0;
+      dest_fell <= 1'b0;
     end else begin
       irq_status <= irq_status_next;
       irq_enable <= irq_enable_next;
       irq_level <= |(irq_status_next & irq_enable_next);
       dest_occupied <= dest_level != 5'd0;
+      dest_fell <= dest_fall;
     end
   end
 
diff --git a/rtl/de_pkg.sv b/rtl/de_pkg.sv
index 3e8192e..73c3d54 100644
--- a/rtl/de_pkg.sv
+++ b/rtl/de_pkg.sv
@@ -33,5 +33,6 @@ package de_pkg;
   localparam logic [2:0] DEFAULT_THRESHOLD = 3'd4;
   localparam logic [7:0] DEFAULT_ORDER_DELAY = 8'd32;
   localparam logic [3:0] DEFAULT_MAX_PASSES = 4'd4;
+  localparam logic [3:0] DEFAULT_DEST_LOW = 4'd4;
 
 endpackage
diff --git a/rtl/demotion_engine.sv b/rtl/demotion_engine.sv
index ef6fd93..53bfb94 100644
--- a/rtl/demotion_engine.sv
+++ b/rtl/demotion_engine.sv
@@ -126,6 +126,7 @@ module demotion_engine #(
   logic                      dest_push;
   logic [SLOW_FRAME_W-1:0]   dest_frame;
   logic [4:0]                dest_level;
+  logic                      dest_fall;
   logic [FRAME_SLOTS-1:0]    slots_busy;
   logic                      commit_done;
   logic                      abort_done;
@@ -272,6 +273,7 @@ module demotion_engine #(
     .dest_push      (dest_push),
     .dest_frame     (dest_frame),
     .dest_level     (dest_level),
+    .dest_fall      (dest_fall),
     .slots_busy     (slots_busy),
     .commit_done    (commit_done),
     .abort_done     (abort_done),
@@ -319,6 +321,7 @@ module demotion_engine #(
     .track_active   (track_active),
     .track_remaining (track_remaining),
     .dest_level     (dest_level),
+    .dest_fall      (dest_fall),
     .slots_busy     (slots_busy),
     .commit_done    (commit_done),
     .abort_done     (abort_done),
diff --git a/rtl/register_block.sv b/rtl/register_block.sv
index 074f328..7c6d909 100644
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -51,6 +51,7 @@ module register_block
 
   // status and events
   input  logic [4:0]              dest_level,
+  input  logic                    dest_fall,
   input  logic [FRAME_SLOTS-1:0]  slots_busy,
   input  logic                    commit_done,
   input  logic                    abort_done,
@@ -137,6 +138,7 @@ module register_block
     .round_trip_max  (round_trip_max),
     .victims_taken   (victims_taken),
     .dest_level      (dest_level),
+    .dest_fall       (dest_fall),
     .slots_busy      (slots_busy),
     .commit_done     (commit_done),
     .abort_done      (abort_done),
diff --git a/tb/demotion_engine_tests.svh b/tb/demotion_engine_tests.svh
index 89349ad..f17192c 100644
--- a/tb/demotion_engine_tests.svh
+++ b/tb/demotion_engine_tests.svh
@@ -837,7 +837,7 @@
 
     note("registers during the core reset");
     reg_expect(REG_APB_STATUS, 32'h1, "APB_STATUS during the core reset");
-    reg_expect(REG_ID, 32'h4445_0001, "ID during the core reset");
+    reg_expect(REG_ID, model.reset_value(REG_ID), "ID during the core reset");
     reg_expect(REG_SCRATCH, 32'h5a5a_1234, "SCRATCH during the core reset");
     apb_access(1'b0, REG_CTRL, 32'd0, 4'b0000, data, error, aborted, waits);
     if (!error || waits != 0) fail($sformatf("CTRL read in core reset: pslverr %b after %0d waits", error, waits));
@@ -934,6 +934,7 @@
     note("core reset alone at 32 cycles from random traffic");
     model_tracking = 1'b0;
     reg_write(REG_SCRATCH, 32'hc0ff_ee01);
+    dest_low_arm(32'd2);
     random_start(600 + rand_below(2000), 17'd0);
     traffic_on = 1'b0;
     lane0.flush();
@@ -951,6 +952,7 @@
     if (lane1.backlog() != 0) fail("notification not accepted in the first ready cycle after the core reset");
     wait_core_visible();
     check_core_reset_values("after the core reset");
+    dest_low_after_core_reset("after the core reset");
     reg_expect(REG_SCRATCH, 32'hc0ff_ee01, "SCRATCH after the core reset");
 
     // register reset alone leaves the core running
@@ -1056,6 +1058,7 @@
     reg_write(REG_CTRL, 32'h2);
     wait_commits(commits_seen + 1, 6000);
     wait_slots_idle(4000);
+    dest_low_register_reset();
     note("review_case2 runs in test=r1");
   endtask
 
@@ -1087,7 +1090,7 @@
     logic [16:0] frame;
 
     note("reset values");
-    reg_expect(REG_ID, 32'h4445_0001, "ID");
+    reg_expect(REG_ID, model.reset_value(REG_ID), "ID");
     reg_expect(REG_SCRATCH, 32'h0, "SCRATCH reset");
     reg_expect(REG_APB_STATUS, 32'h0, "APB_STATUS");
     check_core_reset_values("at reset");
@@ -1123,13 +1126,13 @@
 
     note("read-only registers ignore writes, write-only registers read 0, unmapped offsets fail");
     access_expect(1'b1, REG_ID, 32'h0, 4'b1111, 1'b0, "write to ID");
-    reg_expect(REG_ID, 32'h4445_0001, "ID after a write");
+    reg_expect(REG_ID, model.reset_value(REG_ID), "ID after a write");
     access_expect(1'b1, REG_COMMIT_COUNT, 32'h1234, 4'b1111, 1'b0, "write to COMMIT_COUNT");
     reg_expect(REG_COMMIT_COUNT, 32'h0, "COMMIT_COUNT after a write");
     access_expect(1'b1, REG_APB_STATUS, 32'hffff, 4'b1111, 1'b0, "write to APB_STATUS");
     access_expect(1'b0, REG_COMMAND, 32'h0, 4'b0000, 1'b0, "read of COMMAND");
     access_expect(1'b0, REG_DEST_PUSH, 32'h0, 4'b0000, 1'b0, "read of DEST_PUSH");
-    unmapped = '{12'h00C, 12'h010, 12'h0FC, 12'h160, 12'h17C, 12'h200, 12'h7F0, 12'hFFC};
+    unmapped = '{12'h00C, 12'h010, 12'h0FC, 12'h164, 12'h17C, 12'h200, 12'h7F0, 12'hFFC};
     foreach (unmapped[i]) begin
       access_expect(1'b0, unmapped[i], 32'h0, 4'b0000, 1'b1, "read of an unmapped offset");
       access_expect(1'b1, unmapped[i], 32'hffff_ffff, 4'b1111, 1'b1, "write to an unmapped offset");
@@ -1244,7 +1247,7 @@
     fast.exempt.delete();
     settle_aborts();
     check_counters("after 16 copies");
-    reg_expect(REG_IRQ_STATUS, 32'hb, "IRQ_STATUS after commits, aborts and an empty FIFO");
+    reg_expect(REG_IRQ_STATUS, 32'h1b, "IRQ_STATUS after commits, aborts and an empty FIFO");
     if (irq !== 1'b1) fail("irq low with events pending");
     reg_write(REG_IRQ_ENABLE, 32'h4);
     apb_cycles(4);
@@ -1253,7 +1256,7 @@
     apb_cycles(4);
     if (irq !== 1'b1) fail("irq low with abort pending and enabled");
     reg_write(REG_IRQ_STATUS, 32'h3);
-    reg_expect(REG_IRQ_STATUS, 32'h8, "IRQ_STATUS after clearing commit and abort");
+    reg_expect(REG_IRQ_STATUS, 32'h18, "IRQ_STATUS after clearing commit and abort");
     check_last_abort("after the aborts");
 
     note("periodic sweeps every 4,500 cycles");
@@ -1290,6 +1293,7 @@
     end
 
     review_case3();
+    dest_low_pops();
   endtask
 
   // ------------------------------------------------------------------
@@ -2691,3 +2695,268 @@
     end
     if (!found) fail($sformatf("review_case4: frame 0x%05h was not selected again after its commit", frame));
   endtask
+
+  // ------------------------------------------------------------------
+  // destination low-water interrupt
+
+  task automatic dest_low_register();
+    note("DEST_LOW: reset value, bits 3:0 behind byte 0's strobe, paddr[1:0] ignored; IRQ_ENABLE and IRQ_STATUS bit 4");
+    reg_expect(REG_DEST_LOW, model.reset_value(REG_DEST_LOW), "DEST_LOW reset");
+    reg_write(REG_DEST_LOW, 32'hffff_fffa);
+    reg_expect(REG_DEST_LOW, 32'ha, "DEST_LOW written with every bit");
+    reg_write_strobe(REG_DEST_LOW, 32'h0000_0003, 4'b1110);
+    reg_expect(REG_DEST_LOW, 32'ha, "DEST_LOW written without byte 0");
+    reg_write_strobe(REG_DEST_LOW, 32'hffff_ff05, 4'b0001);
+    reg_expect(REG_DEST_LOW, 32'h5, "DEST_LOW written with byte 0 alone");
+    reg_write(REG_DEST_LOW, 32'h1f);
+    reg_expect(REG_DEST_LOW, 32'hf, "DEST_LOW written above 15");
+    for (int i = 0; i < 6; i++) begin
+      logic [11:0] address;
+      address = REG_DEST_LOW | 12'(rand_below(4));
+      reg_write_strobe(address, rand32(), 4'(rand32()));
+      reg_expect(REG_DEST_LOW | 12'(rand_below(4)), model.register_expected(REG_DEST_LOW), "DEST_LOW read back");
+    end
+
+    reg_write(REG_IRQ_ENABLE, 32'hffff_ffff);
+    reg_expect(REG_IRQ_ENABLE, 32'h1f, "IRQ_ENABLE with every bit written");
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    reg_write(REG_IRQ_STATUS, 32'hffff_ffff);
+    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a W1C of every bit with nothing pending");
+  endtask
+
+  // Pops are paced by the sweep. Each step has a victim candidate at order o of hand 0 and another at o+2. With
+  // the queue otherwise empty the take bits fall on two requests in every four, so exactly one of them is taken.
+  localparam int unsigned LOW_WATER_STEPS = 5;
+  localparam int unsigned LOW_WATER_LAST = 12;
+
+  function automatic int unsigned low_water_order(input int unsigned step);
+    return HAND_ORDERS / 10 + step * (HAND_ORDERS * 45 / 256);
+  endfunction
+
+  // track count frames from first, as a walk does
+  task automatic low_water_walk(input logic [16:0] first, input int unsigned count);
+    reg_write(REG_TRACK_FRAME, 32'(first));
+    reg_write(REG_TRACK_COUNT, count);
+    model.track_range(first, count);
+    for (int unsigned i = 0; i < count; i++) begin
+      if (demoted.exists(first + 17'(i))) demoted.delete(first + 17'(i));
+    end
+  endtask
+
+  // expected dest_low after pops alone from one level down to another
+  function automatic bit low_water_expected(input int unsigned from, input int unsigned to);
+    bit set;
+    set = 1'b0;
+    for (int unsigned level = from; level > to; level--) begin
+      if (model.dest_low_event(level, 1'b0, 1'b1)) set = 1'b1;
+    end
+    return set;
+  endfunction
+
+  // wait for a step's pops, then check DEST_LEVEL, IRQ_STATUS and irq against the levels passed
+  task automatic low_water_step(input int unsigned step, input int unsigned pops, inout int unsigned level,
+                                input string what);
+    logic [31:0] data;
+    logic [16:0] frame;
+    bit          expected;
+    int unsigned order;
+    order = low_water_order(step);
+    for (int unsigned i = 0; i < pops; i++) begin
+      int unsigned frame_order;
+      wait_first_read(frame, 3000);
+      frame_order = model.order_of(frame);
+      if (model.hand_of(frame) != 0 || (frame_order != order && frame_order != order + 2)) begin
+        fail($sformatf("%s: frame 0x%05h copied, not a candidate of step %0d", what, frame, step));
+      end
+    end
+    cycles(40);
+    reg_read(REG_DEST_LEVEL, data);
+    if (data != level - pops) begin
+      fail($sformatf("%s: step %0d popped %0d destinations instead of %0d (DEST_LEVEL %0d)", what, step, level - data, pops,
+                     data));
+    end
+    expected = low_water_expected(level, data);
+    level = data;
+    reg_read(REG_IRQ_STATUS, data);
+    if (data[4] != expected || data[3] != (level == 0)) begin
+      fail($sformatf("%s: IRQ_STATUS 0x%02h at DEST_LEVEL %0d with DEST_LOW %0d, expected dest_low %b", what, data, level,
+                     model.register_expected(REG_DEST_LOW), expected));
+    end
+    if (irq !== expected) fail($sformatf("%s: irq %b with IRQ_ENABLE 0x10, expected %b", what, irq, expected));
+    note($sformatf("%s: DEST_LEVEL %0d, IRQ_STATUS 0x%02h", what, level, data));
+  endtask
+
+  task automatic low_water_clear(input string what);
+    logic [31:0] data;
+    reg_write(REG_IRQ_STATUS, 32'h10);
+    reg_read(REG_IRQ_STATUS, data);
+    if (data[4]) fail($sformatf("%s: bit 4 still set after its W1C", what));
+    apb_cycles(4);
+    if (irq !== 1'b0) fail($sformatf("%s: irq high after the W1C of bit 4", what));
+  endtask
+
+  task automatic dest_low_pops();
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [16:0] candidates[$];
+    int unsigned level;
+    int unsigned polls;
+
+    note("dest_low: a clean core, DEST_LOW 15, 16 pushes with copies off");
+    traffic_on = 1'b0;
+    lane0.flush();
+    lane1.flush();
+    cycles(2);
+    core_reset(32);
+    wait_init();
+    wait_core_visible();
+    threshold_now = 4;
+    clear_copy_logs();
+    first_reads.delete();
+    dest_low_register();
+
+    reg_write(REG_IRQ_ENABLE, 32'h10);
+    reg_write(REG_DEST_LOW, 32'd15);
+    push_dests(16);
+    level = 16;
+    reg_expect(REG_DEST_LEVEL, 32'd16, "dest_low: DEST_LEVEL after 16 pushes");
+    reg_expect(REG_IRQ_STATUS, 32'h0, "dest_low: IRQ_STATUS after pushes through the mark");
+    if (irq !== 1'b0) fail("dest_low: irq high after pushes alone");
+
+    // one frame at each order of a step, a run of frames in the last
+    for (int unsigned step = 0; step < LOW_WATER_STEPS; step++) begin
+      for (int unsigned shift = 0; shift <= 2; shift += 2) begin
+        logic [16:0] frame;
+        frame = window_frame(0, low_water_order(step) + shift, 0);
+        candidates.push_back(frame);
+        low_water_walk(frame, step + 1 == LOW_WATER_STEPS ? LOW_WATER_LAST : 1);
+      end
+    end
+    reg_read(REG_STATUS, status);
+    if (status[2]) fail("dest_low: track walks still active");
+
+    // The model follows no sweep with pops in it, so the bench checks the copied frames itself.
+    note("dest_low: one sweep at threshold 1 pops the FIFO step by step through aborted copies");
+    model_tracking = 1'b0;
+    fast.fail_all = 1'b1;
+    set_threshold(1);
+    reg_write(REG_CTRL, 32'h2);
+    reg_write(REG_COMMAND, 32'h1);
+
+    low_water_step(0, 1, level, "dest_low from 16 to the mark 15");
+    low_water_clear("dest_low with DEST_LEVEL at the mark");
+    reg_write(REG_DEST_LOW, level - 2);
+
+    low_water_step(1, 1, level, "dest_low to one above the mark");
+    reg_write(REG_DEST_LOW, level);
+    reg_read(REG_IRQ_STATUS, data);
+    if (data[4]) fail($sformatf("dest_low: set by a write of DEST_LOW equal to DEST_LEVEL %0d", level));
+    reg_write(REG_DEST_LOW, level - 1);
+
+    low_water_step(2, 1, level, "dest_low to the mark");
+    low_water_clear("dest_low with DEST_LEVEL at the mark");
+
+    low_water_step(3, 1, level, "dest_low below the mark");
+    reg_write(REG_DEST_LOW, 32'd0);
+
+    low_water_step(4, LOW_WATER_LAST, level, "dest_low to empty at mark 0");
+
+    note("dest_low: irq with IRQ_ENABLE bit 4 alone");
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    apb_cycles(4);
+    if (irq !== 1'b0) fail("dest_low: irq high with IRQ_ENABLE 0");
+    reg_write(REG_IRQ_ENABLE, 32'h10);
+    reg_expect(REG_IRQ_ENABLE, 32'h10, "dest_low: IRQ_ENABLE bit 4");
+    apb_cycles(4);
+    if (irq !== 1'b1) fail("dest_low: irq low with dest_low pending and enabled");
+    reg_write(REG_IRQ_STATUS, 32'h10);
+    reg_read(REG_IRQ_STATUS, data);
+    if (data[4] || !data[3]) fail($sformatf("dest_low: IRQ_STATUS 0x%02h after the W1C of bit 4 alone", data));
+    apb_cycles(4);
+    if (irq !== 1'b0) fail("dest_low: irq high with only events of disabled bits pending");
+
+    // a candidate not taken was flagged without the take bit and aged
+    wait_slots_idle(8000);
+    fast.fail_all = 1'b0;
+    settle_aborts();
+    check_counters("after the dest_low pops");
+    polls = 0;
+    do begin
+      cycles(64);
+      reg_read(REG_SWEEP_COUNT, data);
+      polls++;
+    end while (data == 0 && polls < 100);
+    if (data != 1) fail($sformatf("dest_low: SWEEP_COUNT %0d after the paced sweep", data));
+    reg_expect(REG_VICTIM_COUNT, 32'(LOW_WATER_STEPS - 1 + LOW_WATER_LAST), "dest_low: VICTIM_COUNT");
+    foreach (candidates[i]) begin
+      for (int unsigned s = 0; s < (i + 2 >= candidates.size() ? LOW_WATER_LAST : 1); s++) begin
+        logic [16:0] frame;
+        frame = candidates[i] + 17'(s);
+        if (model.state_is(frame, 0)) model.possible[frame] = model.sweep_mask(model.possible[frame], 1, 1'b0);
+      end
+    end
+    model.victims_min += LOW_WATER_STEPS - 1 + LOW_WATER_LAST;
+    model.victims_max += LOW_WATER_STEPS - 1 + LOW_WATER_LAST;
+    model.sweeps++;
+    model_tracking = 1'b1;
+    reg_write(REG_CTRL, 32'h0);
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+  endtask
+
+  // Resets: DEST_LOW, IRQ_STATUS.dest_low and IRQ_ENABLE.dest_low are core registers. With IRQ_ENABLE at 0x10
+  // alone, irq tells that dest_low was set before the core reset that must clear it.
+  bit dest_low_irq_seen;
+
+  task automatic dest_low_arm(input logic [31:0] mark);
+    note($sformatf("dest_low armed before the core reset: DEST_LOW %0d, IRQ_ENABLE 0x10", mark));
+    dest_low_irq_seen = 1'b0;
+    reg_write(REG_DEST_LOW, mark);
+    reg_write(REG_IRQ_ENABLE, 32'h10);
+    fork
+      begin
+        while (rst_n && !dest_low_irq_seen) begin
+          @(posedge apb_clk);
+          if (irq === 1'b1 && rst_n) dest_low_irq_seen = 1'b1;
+        end
+      end
+    join_none
+  endtask
+
+  task automatic dest_low_after_core_reset(input string what);
+    logic [31:0] data;
+    if (!dest_low_irq_seen) fail($sformatf("%s: dest_low never raised irq before the core reset", what));
+    reg_expect(REG_DEST_LOW, model.register_expected(REG_DEST_LOW), {"DEST_LOW ", what});
+    reg_read(REG_IRQ_STATUS, data);
+    if (data[4]) fail($sformatf("%s: IRQ_STATUS.dest_low still set", what));
+    if (irq !== 1'b0) fail($sformatf("%s: irq high", what));
+  endtask
+
+  task automatic dest_low_register_reset();
+    logic [31:0] data;
+    note("dest_low set at mark 0, then a register reset alone and a core reset");
+    reg_write(REG_IRQ_STATUS, 32'h1f);
+    reg_write(REG_DEST_LOW, 32'd0);
+    reg_write(REG_IRQ_ENABLE, 32'h10);
+    pop_with_aborts(1);
+    reg_read(REG_IRQ_STATUS, data);
+    if (data[4:3] != 2'b11) fail($sformatf("dest_low: IRQ_STATUS 0x%02h after the pop that emptied the FIFO at mark 0", data));
+    if (irq !== 1'b1) fail("dest_low: irq low with dest_low pending and enabled");
+    reg_write(REG_DEST_LOW, 32'd9);
+
+    register_reset(4);
+    reg_expect(REG_DEST_LOW, model.register_expected(REG_DEST_LOW), "DEST_LOW after the register reset");
+    reg_expect(REG_IRQ_ENABLE, 32'h10, "IRQ_ENABLE after the register reset");
+    reg_read(REG_IRQ_STATUS, data);
+    if (!data[4]) fail($sformatf("dest_low: IRQ_STATUS 0x%02h after the register reset", data));
+    apb_cycles(4);
+    if (irq !== 1'b1) fail("dest_low: irq low after the register reset with dest_low pending and enabled");
+
+    core_reset(32);
+    wait_init();
+    wait_core_visible();
+    threshold_now = 4;
+    reg_expect(REG_DEST_LOW, model.register_expected(REG_DEST_LOW), "DEST_LOW after the core reset");
+    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after the core reset");
+    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the core reset");
+    if (irq !== 1'b0) fail("dest_low: irq high after the core reset");
+  endtask
diff --git a/tb/reference_model.sv b/tb/reference_model.sv
index 22a9e3d..f688dd9 100644
--- a/tb/reference_model.sv
+++ b/tb/reference_model.sv
@@ -40,6 +40,7 @@ package reference_model_pkg;
   localparam logic [11:0] REG_ROUND_TRIP = 12'h154;
   localparam logic [11:0] REG_TRACK_FRAME = 12'h158;
   localparam logic [11:0] REG_TRACK_COUNT = 12'h15C;
+  localparam logic [11:0] REG_DEST_LOW = 12'h160;
 
   typedef enum int { ACCESS_RO, ACCESS_RW, ACCESS_WO, ACCESS_W1C, ACCESS_NONE } access_t;
 
@@ -763,7 +764,7 @@ package reference_model_pkg;
         REG_SWEEP_COUNT, REG_VICTIM_COUNT, REG_FILTER_HITS, REG_UNTRACKED_COUNT, REG_LAST_ABORT,
         REG_LAST_ABORT_DEST, REG_SWEEP_CYCLES, REG_ROUND_TRIP: return ACCESS_RO;
         REG_SCRATCH, REG_CTRL, REG_THRESHOLD, REG_SWEEP_PERIOD, REG_ORDER_DELAY, REG_MAX_PASSES,
-        REG_IRQ_ENABLE, REG_TRACK_FRAME, REG_TRACK_COUNT: return ACCESS_RW;
+        REG_IRQ_ENABLE, REG_TRACK_FRAME, REG_TRACK_COUNT, REG_DEST_LOW: return ACCESS_RW;
         REG_COMMAND, REG_DEST_PUSH: return ACCESS_WO;
         REG_IRQ_STATUS: return ACCESS_W1C;
         default: return ACCESS_NONE;
@@ -781,7 +782,8 @@ package reference_model_pkg;
         REG_THRESHOLD: return 32'h0000_0007;
         REG_ORDER_DELAY: return 32'h0000_00FF;
         REG_MAX_PASSES: return 32'h0000_000F;
-        REG_IRQ_ENABLE, REG_IRQ_STATUS: return 32'h0000_000F;
+        REG_IRQ_ENABLE, REG_IRQ_STATUS: return 32'h0000_001F;
+        REG_DEST_LOW: return 32'h0000_000F;
         REG_TRACK_FRAME: return 32'h0001_FFFF;
         REG_TRACK_COUNT: return 32'h0003_FFFF;
         default: return 32'h0000_0000;
@@ -790,11 +792,12 @@ package reference_model_pkg;
 
     function logic [31:0] reset_value(input logic [11:0] offset);
       case ({offset[11:2], 2'b00})
-        REG_ID: return 32'h4445_0001;
+        REG_ID: return 32'h4445_0011;
         REG_THRESHOLD: return 32'd4;
         REG_SWEEP_PERIOD: return 32'h0001_0000;
         REG_ORDER_DELAY: return 32'd32;
         REG_MAX_PASSES: return 32'd4;
+        REG_DEST_LOW: return 32'd4;
         default: return 32'd0;
       endcase
     endfunction
@@ -808,6 +811,7 @@ package reference_model_pkg;
       register_value[REG_IRQ_ENABLE] = reset_value(REG_IRQ_ENABLE);
       register_value[REG_TRACK_FRAME] = reset_value(REG_TRACK_FRAME);
       register_value[REG_TRACK_COUNT] = reset_value(REG_TRACK_COUNT);
+      register_value[REG_DEST_LOW] = reset_value(REG_DEST_LOW);
     endfunction
 
     function void reset_register_domain();
@@ -833,6 +837,11 @@ package reference_model_pkg;
       return register_value[{offset[11:2], 2'b00}];
     endfunction
 
+    // IRQ_STATUS.dest_low: a pop without a push in its cycle that leaves the FIFO at the mark
+    function bit dest_low_event(input int unsigned level, input bit push, input bit pop);
+      return pop && !push && level != 0 && level - 1 == register_value[REG_DEST_LOW];
+    endfunction
+
     function new(input int unsigned banks);
       bank_bits = $clog2(banks);
       hand_words = banks * 64;
