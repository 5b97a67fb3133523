Demotion engine interface
=========================

This page gives what is seen at every port and register of ``demotion_engine``, fully enough to verify the block from it. The
numbering of frames, the frame states and the pipeline are described in the specification. Times are in cycles of ``clk``
unless ``apb_clk`` is named.

Ports
-----

Every data port is registered at the boundary. All ports except the APB group, ``irq`` and ``apb_rst_n`` are timed on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock (800 ps for ``demotion_engine``, 893 ps for ``demotion_engine_16``) and core reset, active low
   * - ``apb_clk``, ``apb_rst_n``
     - in
     - 1, 1
     - register clock (10 ns, asynchronous to ``clk``) and register reset, active low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - scan shift enable and chains; ``scan_en`` is 0 in functional operation
   * - ``accN_valid``, ``accN_ready``
     - in, out
     - 1, 1
     - access notification handshake of lane N (0 or 1)
   * - ``accN_frame``, ``accN_line``, ``accN_write``
     - in
     - 17, 10, 1
     - 64 KiB frame number, 64-byte line within the frame, and 1 for a write
   * - ``rd_ar*``
     - 
     - 
     - fast-tier read address: ``rd_arvalid`` (out), ``rd_arready`` (in), ``rd_araddr[32:0]``, ``rd_arlen[7:0]`` (out)
   * - ``rd_r*``
     - 
     - 
     - fast-tier read data: ``rd_rvalid`` (in), ``rd_rready`` (out), ``rd_rdata[511:0]``, ``rd_rresp[1:0]``, ``rd_rlast`` (in)
   * - ``wr_aw*``
     - 
     - 
     - slow-tier write address: ``wr_awvalid`` (out), ``wr_awready`` (in), ``wr_awaddr[47:0]``, ``wr_awlen[7:0]`` (out)
   * - ``wr_w*``
     - 
     - 
     - slow-tier write data: ``wr_wvalid`` (out), ``wr_wready`` (in), ``wr_wdata[511:0]``, ``wr_wlast`` (out)
   * - ``wr_b*``
     - 
     - 
     - slow-tier write response: ``wr_bvalid`` (in), ``wr_bready`` (out), ``wr_bresp[1:0]`` (in)
   * - ``remap_valid``, ``remap_ready``, ``remap_data``
     - out, in, out
     - 1, 1, 64
     - remap commit to the address-translation block
   * - ``apb_p*``
     - 
     - 88
     - APB4 completer on ``apb_clk``: ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``, ``pstrb[3:0]``,
       ``pprot[2:0]`` in, ``prdata[31:0]``, ``pready``, ``pslverr`` out
   * - ``irq``
     - out
     - 1
     - level interrupt, registered on ``apb_clk``

A transfer takes place on a rising edge of its clock when valid and ready are both 1. A valid, once 1, stays 1 with its payload
unchanged until the transfer, as AXI4 requires. This holds for every output of the engine and is required of the connected
blocks, except on the access lanes, where the request pipeline may withdraw or change a notification while ready is 0.

Access lanes
------------

Each lane carries one notification per transfer. ``accN_ready`` comes from a register. It is 0 while ``rst_n`` is asserted, during
the initialization pass that follows every core reset (at least 256 cycles), while the commit fence is up, and while the lane's
two-entry skid buffer is full. The engine samples a lane only in the cycle of a transfer, so a notification offered while ready is 0
may wait, change or be withdrawn.

A notification is offered after the request pipeline has translated its address, so a remap commit can overtake it. Ready is 0 on
both lanes from before the commit's final bitmap check. Ready is 0 in the cycle after the edge that takes the ``remap_ready``
handshake, and can be 1 again from the next. The engine never waits for an offered notification to send the commit. The request
pipeline must translate again every request whose notification was not accepted at the handshake, and withdraw or change that
notification before ready is 1 again, because a write that kept the old fast frame would be lost (the integration notes, section
The order delay).

Every accepted notification is a set of its frame, unless a recent-frame filter hit removes it from the set path or the frame is
not tracked. A write notification is also compared with the frames being copied, and sets the line's bit in the dirty-line bitmap
of the matching frame slot. The filter never removes a notification from that dirty path.

.. list-table:: Frame number split
   :header-rows: 1

   * - ``NUM_BANKS``
     - slot in word
     - bank
     - word
     - tracked frames
   * - 32
     - ``frame[3:0]``
     - ``frame[8:4]``
     - ``frame[16:9]``
     - all 131,072
   * - 16
     - ``frame[3:0]``
     - ``frame[7:4]``
     - ``frame[15:8]``
     - 0 to 65,535; a notification above is counted in ``UNTRACKED_COUNT`` and dropped

The recent-frame filter has 16 entries, which the frames that go to the set path fill in turn, so a frame leaves it 16 insertions
after its own or when it is cleared. Both lanes look up the entries as they stand before the insertions of the same cycle. A
notification whose frame is in the filter is counted in ``FILTER_HITS`` and makes no set. Entries of a word are cleared in the
cycle in which a hand's update of that word is granted, so the first notification of a frame after each sweep of its word always
makes a set, except that a notification accepted within four cycles before that grant can be filtered. Such a frame then looks
accessed before the sweep. The park of a frame at its commit also removes that frame's entry, so the first notification of the
frame after the lanes reopen makes a set and the frame is tracked again. The order of two notifications of one lane is kept. Two
lanes are independent.

Frame states
------------

A frame's state is a referenced bit and a three-bit age, as in the specification, section Frame state. The operations are:

.. list-table::
   :header-rows: 1

   * - before
     - set (access)
     - sweep, threshold T
     - park
     - release
     - track
   * - ref 0, age a
     - ref 1, age 0
     - ref 0, age min(a+1, 7); a victim if a+1 >= T
     - unchanged
     - unchanged
     - unchanged
   * - ref 1, age 0
     - unchanged
     - ref 0, age 0
     - unchanged
     - unchanged
     - unchanged
   * - taken (ref 1, age 6)
     - unchanged
     - unchanged
     - parked
     - ref 1, age 0
     - unchanged
   * - parked (ref 1, age 7)
     - ref 1, age 0
     - unchanged
     - unchanged
     - unchanged
     - ref 0, age 0

A sweep that flags a victim writes it as taken when its request carried the take bit, and queues it. A victim flagged without
the take bit keeps ref 0 and its new age, so the next sweep flags it again. A set and a sweep of one frame that are granted in
the same cycle give ref 1, age 0 and no victim. Note that ages 6 and 7 with ref 0 are reachable only by ageing, and that
ref 1 with ages 1 to 5 is not reachable.

Every frame is parked after a core reset, because the engine cannot tell which frames were demoted before it. A parked frame whose
fast frame holds a live page becomes tracked at its first access, or when software names it in a track walk (section Track walk).
A track is applied after a set or sweep of the same frame in the same cycle, so a set and a track of one parked frame give
ref 1, age 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - set and sweep of one word, same cycle
     - Both apply, the set after the sweep. A set frame ends at ref 1, age 0 with no victim. Other frames of the word take the
       sweep.
   * - set and sweep of one word, different cycles
     - They apply in grant order. A request granted one cycle after another to the same word sees the older one's result.
   * - two lanes on one word, or on one frame
     - Both apply. Two sets of one frame give the result of one.
   * - two lanes on one dirty-tracker word
     - Both lines are marked dirty. A lane whose bitmap write cannot be taken holds its skid buffer, so its ready may drop.
   * - write notification and re-copy clear on one dirty-tracker word, same cycle
     - The set wins: the line stays dirty and is copied again in the next pass.
   * - remap commit and notifications
     - The fence drops ready on both lanes before the final bitmap check. Every notification accepted before the fence is
       applied before that check. A line marked then makes the engine lower the fence and run another pass. Ready is 0 in
       the cycle after the edge that takes the ``remap_ready`` handshake, and can be 1 again from the next.
   * - remap commit and a notification offered but not accepted
     - The engine sends the commit without waiting for it. The request pipeline translates the request again and withdraws or
       changes the notification before ready returns (section Access lanes).
   * - park at a commit and the recent-frame filter
     - The park removes the frame's filter entry while the lanes are fenced. The first notification of the frame after the fence
       makes a set.
   * - track walk and a notification of the same frame
     - Either order gives ref 1, age 0 on a parked frame. The walk takes set lane 1 ahead of lane 1's notifications, so lane 1's
       ready can drop during a walk.
   * - a victim accessed while queued
     - It is still copied. Its set leaves it taken; a write to it during the copy is caught by the dirty-line bitmap.
   * - destination push and pop, same cycle
     - Both take effect. The level does not change, and ``IRQ_STATUS.dest_low`` is not set.
   * - sweep command during a sweep
     - One command is held and starts the next sweep when the current one ends. Further commands merge with it.
   * - APB access and core reset
     - See Resets.

Sweeps
------

A sweep starts on a write of 1 to ``COMMAND.sweep``, or when ``CTRL.sweep_enable`` is 1 and ``SWEEP_PERIOD`` cycles have passed
since the last sweep started. Four hands run at once. Hand h updates the banks whose two top bank bits equal h, one word every 2
cycles, taking word w of each of its banks in ascending bank order before word w+1. A full sweep takes 4,096 cycles at 32 banks
(2,048 at 16) plus the pipeline, whatever the set traffic. The length of the last full sweep, from its start to its last update, is
in ``SWEEP_CYCLES``. The period counts from the last sweep start, or from the core reset before the first, whether or not
``sweep_enable`` is 1. A period that ends during a sweep starts the next sweep when that one ends.

Each hand has a victim queue that holds the flags of 17 words, with up to 16 victims in each. A hand's request carries the take
bit when the words queued and the hand's taken requests still in flight leave at least one word free. A word counts as queued
from the cycle after its flags reach the queue until the cycle after its last victim is popped, and a taken request counts as
in flight from the cycle after its request register is valid until its flags reach the queue. A hand has at most three taken
requests in flight, so every request takes while its queue holds 13 words or fewer, whatever bank it goes to. A taken word
without a victim frees its place when its flags arrive. Victims of one word enter the queue in slot order. The copy control
takes victims from the four queues round-robin.

The round trip of a hand's request, from the cycle in which its request register is valid to the cycle in which its response
register holds the victim flags, is at most 6 cycles without contention. ``ROUND_TRIP`` holds the longest one seen since the
core reset.

Track walk
----------

A track walk returns parked frames to tracked, so that their pages can be aged and demoted again, typically after a core reset
for the frames that software knows to hold live pages. Write the first frame to ``TRACK_FRAME`` and the number of frames to
``TRACK_COUNT``. The walk issues one track operation a cycle on set lane 1 while that lane's set queue has room, on frames
``TRACK_FRAME`` upwards, wrapping from 131,071 to 0. ``TRACK_FRAME`` itself does not advance. A track changes only a parked frame, to ref 0, age 0 (section Frame states).
At 16 banks, frames from 65,536 up take their cycle and make no operation. ``STATUS.track_active`` is 1 and ``TRACK_COUNT`` reads the
frames still to walk until the last operation has been granted. A whole table takes at least 131,072 cycles.

A write to ``TRACK_COUNT`` takes bits 17:0 whatever ``pstrb``, as a push does. It is dropped with ``pslverr`` 1 while a walk is
active, while ``CTRL.copy_enable`` is 1 or while a frame slot is busy, and a write of 0 starts nothing. A count above 131,072
walks some frames twice, which changes nothing more. No frame slot starts while a walk is active. Together these keep a commit from parking a
frame that the walk has yet to reach, which would then return to tracked while its page lives in the slow tier. Sweeps run as
usual during a walk. A core reset ends it.

Copy
----

A frame slot starts when ``CTRL.copy_enable`` is 1, one of the 8 slots is free, a victim is queued and the destination FIFO is not
empty. It takes one victim (the fast frame F) and one destination (the slow frame D). The slot's frame enters the lanes' compare
in the cycle its bitmap clearing starts; its first read address issues at least ``ORDER_DELAY`` cycles after that.

.. list-table:: Bursts
   :header-rows: 1

   * - field
     - value
   * - ``rd_araddr``
     - ``{F, first_line[9:0], 6'b0}``
   * - ``rd_arlen``, ``wr_awlen``
     - lines in the burst minus 1 (0 to 15); bits 7 to 4 are 0
   * - ``wr_awaddr``
     - ``{D, first_line[9:0], 6'b0}``
   * - ``wr_wdata`` of beat k
     - ``rd_rdata`` of beat k of the burst with the same lines
   * - ``wr_wlast``
     - 1 on the last beat of each burst

The main pass reads the frame in 64 bursts of 16 lines, in line order. A burst's read address issues only when one of the four
16-line staging segments is free, so ``rd_rready`` is 1 whenever the core is not in reset. Bursts of different slots interleave.
Write addresses are issued in the order of the read addresses, each no later than the burst's first write beat, and the write beats
follow in the same order. A write address can be offered while its burst's read address still waits for ``rd_arready``.
``wr_bready`` is 1 whenever the core is not in reset. At most four read bursts are outstanding. The engine counts read beats from
the burst length, so ``rd_rlast`` is not used; a connected block must still drive it as AXI4 requires.

A pass ends when the slot has no read address, read beat, write beat or write response outstanding. The copy control then reads
the slot's non-zero bitmap words, clears the bits it read, and copies those lines again. A re-copy burst covers one aligned group of
16 lines, from its first to its last dirty line; clean lines between them are copied again. Its read address issues at least
``ORDER_DELAY`` cycles after its bits were cleared. Passes repeat until a pass ends with the bitmap empty. The number of re-copy
passes is counted in ``RECOPY_COUNT``. One slot's re-copy pass runs at a time, and slots waiting for one are served in turn,
starting from the slot after the one served last.

When a pass ends with the bitmap empty, the commit fence goes up (one slot at a time), the lanes drain, and the bitmap is checked
again. If it is still empty, the frame is parked through set lane 0 and the remap commit is sent. Otherwise the fence drops and
another re-copy pass runs, counted against ``MAX_PASSES``.

The cycle in which the drain ends is left free, and with it the number of cycles from the drop of ready to ``remap_valid``. The
drain ends once the notifications accepted before the fence have reached the bitmap and the frame states, which no port shows.
You can see only that ready is 0 and, later, the commit, so you must not rely on the time between them.

.. list-table:: Remap commit
   :header-rows: 1

   * - bits
     - field
   * - ``remap_data[31:0]``
     - slow frame D
   * - ``remap_data[48:32]``
     - fast frame F
   * - ``remap_data[63:49]``
     - sequence number, 0 for the first commit after a core reset, then counting up and wrapping

Exactly one remap commit is sent for each frame copied without error. It follows the last write response of that frame.

A frame is aborted when a read response or a write response of its bursts is not OKAY, once its outstanding beats and responses
have returned, or when a pass ends with a non-empty bitmap after ``MAX_PASSES`` re-copy passes. Finished frames pass through the
commit unit one at a time, so an abort also waits for a remap commit ahead of it, for as long as ``remap_ready`` holds that commit.
They are taken in turn, starting from the slot after the one taken last, and a slot is taken only when the commit unit is free
to start it. A frame whose pass ends with its last write response in cycle t therefore waits for at most one commit or abort of
each other slot that ends in cycle t+2 or later, seven in all.
An aborted frame is released (taken to ref 1, age 0) through a set lane, counted in ``ABORT_COUNT``, and its fast frame,
destination and reason are held in ``LAST_ABORT``. Its destination is not used again; software may push it again. Write beats of a
burst whose read failed still go out, with the data that arrived.

An error response stops the frame's read addresses within one or two cycles, as the table below gives, counted from the cycle t
in which the response is transferred. A burst of the frame whose read address has not been offered by then is dropped, and it
gets neither a read nor a write address. A read address that is already valid stays valid with its payload until ``rd_arready``
takes it, like every valid of the engine, and its burst is read and written as usual.

.. list-table:: Read addresses after an error response
   :header-rows: 1

   * - error response in cycle t
     - a new read address of the frame can still be offered in
     - no new read address of the frame from
   * - read beat with ``rd_rresp`` not OKAY
     - cycle t+1
     - cycle t+2
   * - write response with ``wr_bresp`` not OKAY
     - cycles t+1 and t+2
     - cycle t+3

A read address offered in cycle t+1 was loaded on the edge that took the error beat. The write response is registered before it
stops the reads, which adds one cycle.

Registers
---------

Registers are 32 bits wide at the byte offsets below. ``paddr[1:0]`` is ignored. Writes to RW registers honour ``pstrb``; a write to
``COMMAND`` or ``DEST_PUSH`` acts whatever ``pstrb`` is. ``pprot`` is ignored. A read of an unmapped offset, or a write to one,
completes with ``pslverr`` 1. A write to an RO register is ignored and completes with ``pslverr`` 0. A read of a WO register
returns 0.

The first three registers are in the register domain and answer with no wait state. The others are in the core domain. An access to
them crosses to the core and back, with ``pready`` 0 until it completes (at most 12 ``apb_clk`` cycles of access phase, also for
the first access after a register reset and for an access that meets a core reset).

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44450003 or 0x44451002
     - bits 31:8 block code, 0x444500 for ``demotion_engine`` and 0x444510 for ``demotion_engine_16``; bits 7:4 metal
       stepping, bits 3:0 base-layer stepping (section Stepping)
   * - 0x004
     - ``SCRATCH``
     - RW
     - 0
     - free for software
   * - 0x008
     - ``APB_STATUS``
     - RO
     - 
     - bit 0 ``core_reset``: the core domain is in reset, as seen from the register domain
   * - 0x100
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``sweep_enable``, bit 1 ``copy_enable``
   * - 0x104
     - ``COMMAND``
     - WO
     - 
     - bit 0 ``sweep``: start a sweep
   * - 0x108
     - ``THRESHOLD``
     - RW
     - 4
     - bits 2:0, victim age threshold 1 to 7; a write of 0 stores 1
   * - 0x10C
     - ``SWEEP_PERIOD``
     - RW
     - 0x10000
     - bits 31:0, cycles from one periodic sweep start to the next
   * - 0x110
     - ``ORDER_DELAY``
     - RW
     - 32
     - bits 7:0, the order delay N of the integration notes
   * - 0x114
     - ``MAX_PASSES``
     - RW
     - 4
     - bits 3:0, re-copy passes before an abort
   * - 0x118
     - ``DEST_PUSH``
     - WO
     - 
     - push a slow frame number into the 16-entry destination FIFO; a push into a full FIFO is dropped with ``pslverr`` 1
   * - 0x11C
     - ``DEST_LEVEL``
     - RO
     - 0
     - bits 4:0, entries in the destination FIFO
   * - 0x120
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``init_done``, bit 1 ``sweep_active``, bit 2 ``track_active``, bits 15:8 ``slots_busy``, one bit per frame slot
   * - 0x124
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0 ``commit``, bit 1 ``abort``, bit 2 ``sweep_done``, bit 3 ``dest_empty`` (the FIFO became empty on a pop), bit 4
       ``dest_low`` (a pop without a push left the FIFO holding ``DEST_LOW`` entries)
   * - 0x128
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 4:0, as ``IRQ_STATUS``
   * - 0x12C
     - ``COMMIT_COUNT``
     - RO
     - 0
     - remap commits sent
   * - 0x130
     - ``ABORT_COUNT``
     - RO
     - 0
     - frames aborted
   * - 0x134
     - ``RECOPY_COUNT``
     - RO
     - 0
     - re-copy passes started
   * - 0x138
     - ``SWEEP_COUNT``
     - RO
     - 0
     - full sweeps ended
   * - 0x13C
     - ``VICTIM_COUNT``
     - RO
     - 0
     - frames taken as victims
   * - 0x140
     - ``FILTER_HITS``
     - RO
     - 0
     - notifications removed from the set path by the filter
   * - 0x144
     - ``UNTRACKED_COUNT``
     - RO
     - 0
     - notifications of untracked frames
   * - 0x148
     - ``LAST_ABORT``
     - RO
     - 0
     - bits 16:0 fast frame, bits 29:28 reason (0 read error, 1 write error, 2 passes exhausted), bit 31 valid. The reason
       gives the error that stopped the frame first (section Copy), a read error when both stop it on one edge.
   * - 0x14C
     - ``LAST_ABORT_DEST``
     - RO
     - 0
     - slow frame of the last abort
   * - 0x150
     - ``SWEEP_CYCLES``
     - RO
     - 0
     - bits 19:0, length of the last full sweep
   * - 0x154
     - ``ROUND_TRIP``
     - RO
     - 0
     - bits 3:0, longest hand round trip since the core reset
   * - 0x158
     - ``TRACK_FRAME``
     - RW
     - 0
     - bits 16:0, first frame of the next track walk
   * - 0x15C
     - ``TRACK_COUNT``
     - RW
     - 0
     - bits 17:0, a write of n (at most 131,072) starts a track walk over n frames; reads give the frames still to walk
   * - 0x160
     - ``DEST_LOW``
     - RW
     - 4
     - bits 3:0, low-water mark of the destination FIFO for ``IRQ_STATUS.dest_low``

Counters are 32 bits and wrap. ``irq`` is 1 while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are both 1, two to three
``apb_clk`` cycles after the event, and 0 while either domain is in reset. It falls as long after the write that clears the
last such bit. A write to ``IRQ_STATUS`` clears bits only when ``pstrb[0]`` is 1. An event in the cycle of a write that clears
its ``IRQ_STATUS`` bit leaves the bit set.

Destination low-water interrupt
-------------------------------

A frame slot starts only while the destination FIFO holds an entry, so software should push destinations before the FIFO runs
dry. ``IRQ_STATUS.dest_low`` tells it that the FIFO has fallen to the mark in ``DEST_LOW``. The bit is set when a pop that comes
without a push in the same cycle leaves the FIFO holding exactly ``DEST_LOW`` entries. A pop in cycle t is seen in ``IRQ_STATUS``
from cycle t+2 on, and a read of ``IRQ_STATUS`` that the core takes in cycle t+1 still shows the bit as it was.

- A push and a pop in one cycle leave the level unchanged and do not set the bit, whatever the level is.
- A push alone never sets it, even when it brings the level up to the mark.
- A push that finds the FIFO full when the core takes it is refused with ``pslverr`` 1, even if a pop comes in the same cycle.
  An accepted push is never dropped, so a pop beside it never counts as a pop without a push.
- With ``DEST_LOW`` at 0, the bit is set by the pop that empties the FIFO, in the same cycle as ``dest_empty``.
- A write to ``DEST_LOW`` does not set the bit, even when the level already equals the new mark. The new mark applies to pops
  from the cycle in which the core takes the write.
- ``DEST_LOW`` above 15 cannot be written, so a FIFO that falls from 16 entries to 15 sets the bit only with the mark at 15.

``rst_n`` returns ``DEST_LOW`` to 4 and clears ``IRQ_STATUS.dest_low`` and ``IRQ_ENABLE.dest_low``, as it does the other core
registers. A pop in the last cycle before the core reset sets nothing after it. ``apb_rst_n`` alone leaves all three as they
are, like every core-domain register.

Stepping
--------

Bits 31:8 of ``ID`` tell software which block it reads, and the low byte which stepping of that block. Bits 3:0 count base-layer
steppings from 1, and bits 7:4 count the metal-only steppings on that base from 0. Software can meet any of the parts below.

.. list-table::
   :header-rows: 1

   * - release
     - ``ID``
     - block and stepping
     - low-water interrupt
   * - 1.0
     - 0x44450001
     - first base layers, no metal stepping
     - none
   * - 1.1
     - 0x44450011
     - first metal stepping on the base layers of 1.0
     - added in metal on spare cells
   * - 2.0
     - 0x44450002
     - ``demotion_engine``, second base layers, no metal stepping
     - in the base layers
   * - 2.1
     - 0x44451001
     - ``demotion_engine_16``, first base layers, no metal stepping
     - in the base layers
   * - 3.0
     - 0x44450003
     - ``demotion_engine`` at 1.25 GHz, third base layers, no metal stepping
     - in the base layers
   * - 3.0
     - 0x44451002
     - ``demotion_engine_16`` from the RTL of release 3.0, second base layers, no metal stepping
     - in the base layers
   * - 4.0
     - 0x44450004
     - ``demotion_engine`` at 1.25 GHz, fourth base layers, no metal stepping
     - in the base layers
   * - 4.0
     - 0x44451003
     - ``demotion_engine_16`` from the RTL of release 4.0, third base layers, no metal stepping
     - in the base layers
   * - 5.0
     - 0x44450005
     - ``demotion_engine`` at 1.25 GHz, fifth base layers, no metal stepping
     - in the base layers
   * - 5.0
     - 0x44451004
     - ``demotion_engine_16`` from the RTL of release 5.0, fourth base layers, no metal stepping
     - in the base layers

Releases 1.1 to 4.0 differ from this page at the ports and registers in ``ID``, for 2.1 in the bank count (table Frame number
split), and in the commit unit's order. They take the lowest-numbered finished slot first, so while ``remap_ready`` is slow a
frame that has finished can wait behind many commits of frames that finished after it. Releases 1.1 to 3.0 also differ in two
more rules. Their victim queue counts 32 frames, and a hand's request carries the take bit only when 16 of them are free beyond
16 reserved for each taken request in flight, so a sweep can leave victims in some banks untaken for good. Their re-copy engine
serves the lowest-numbered waiting slot first. Release 1.0 differs in the same and also has no
``DEST_LOW``, ``IRQ_STATUS.dest_low`` or ``IRQ_ENABLE.dest_low``. On it, a read or write of 0x160 completes with ``pslverr`` 1,
and bit 4 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` reads 0 and ignores writes.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - leaves running
   * - ``rst_n``
     - 32 ``clk`` cycles
     - every core-domain register: lanes, banks' pipelines, hands, queues, frame slots, FIFO, core registers and counters
     - the register domain (``ID``, ``SCRATCH``)
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - the APB completer, the register-domain registers and ``irq``
     - the core domain and its registers

Both are active low and are synchronized by two flip-flops in their own domain, so each takes effect two to three cycles of its
clock after it is asserted and ends two to three cycles after it is released. Both clocks must run during a reset.

From the cycle in which ``rst_n`` takes effect until the core has left reset, the engine drives ``accN_ready``, ``rd_arvalid``,
``rd_rready``, ``wr_awvalid``, ``wr_wvalid``, ``wr_bready`` and ``remap_valid`` to 0. The connected blocks must reset their side of
the access, AXI and remap interfaces with ``rst_n``, as the integration notes say. After the core reset the initialization pass
writes every frame as parked (section Frame states), and the lanes become ready when it ends. The contents of the SRAMs before that
are not used. A notification offered in the first cycle in which ready is 1 is accepted.

While the core domain is in reset as seen from the register domain (``APB_STATUS.core_reset``), an access to a core-domain register
completes at once with ``pslverr`` 1. An access already waiting for the core when the core reset arrives completes with
``pslverr`` 1. Whether a core-domain write that was in flight took effect is free, because the core reset clears it anyway.
Every core-domain register returns to its reset value, and a read after the core reset shows the value that the core uses.
With ``CTRL`` at 0, no periodic sweep and no copy starts until software writes ``CTRL`` again. A write to ``COMMAND.sweep``
still starts a sweep.

While ``apb_rst_n`` is asserted, ``apb_pready`` is 0 and ``irq`` is 0. A core-domain write that was crossing when ``apb_rst_n`` arrived
may or may not take effect. The first access after the register reset waits until any crossing in flight has completed on the
core side, then completes normally. An access whose setup phase falls in the two to three ``apb_clk`` cycles in which the register
domain is still leaving reset is taken up in its access phase and answered one cycle later than usual.

Scan
----

``scan_en`` selects shift in every scan flip-flop and enables every clock gate. With ``scan_en`` 0, ``scan_in`` has no effect and
``scan_out`` carries no functional meaning. The 16 chains, 15 on ``clk`` and one on ``apb_clk``, are described in the integration
notes.
