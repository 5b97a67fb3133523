Protocol models
===============

Two small Murphi models check the protocols of the copy path and of a state bank before the RTL that implements them. The
model checker is rumur. Each model is a file in ``protocol/``:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - covers
   * - ``protocol/copy_commit.m``
     - the copy, dirty-line and commit protocol at message level (the specification, section Copy, dirty lines and the commit
       fence)
   * - ``protocol/bank_pipeline.m``
     - one bank's read-merge-write pipeline cycle by cycle, with the scheduler, two set lanes and a hand (the specification,
       sections Bank pipeline and Frame state)
   * - ``protocol/check_model.sh``
     - generates the verifier, compiles it with ``-O2 -mcx16``, runs it for at most 300 s and compares the result with the
       expected one
   * - ``protocol/model.mk``
     - the ``model`` target

Each rule that the design follows is a boolean constant at the top of its model. With every constant at its default the model
must pass. Setting one to false brings back the behaviour that the rule replaced, and the run must then fail with the check
named for it. These failing runs are the counterexamples listed below, and each one is named so that the testbench can carry it
as a directed test.

Running the models
------------------

Install rumur once (``make -f protocol/model.mk model-tools`` runs ``apt-get install rumur`` when it is missing), then run
both models and every counterexample:

.. code-block:: sh

   make -f protocol/model.mk model

``model-pass`` runs the two models alone and ``model-counterexamples`` the failing runs alone. The work goes to
``build/protocol/NAME/``: the model with its constants set, the generated C, the verifier and its log, which holds the full
trace of a failure. Each run prints one line, for example::

   copy_commit: 3241330 states, 67.7 s, no error
   cex_hand_slip: 617 states, 0.0 s, Assertion failed: hand slipped: its slot was taken by an earlier grant (5 steps)

A run fails the target when its result differs from the expected one, when rumur is missing, when the verifier prints no state
count or an unparsed result, and when it runs past 300 s. The verifiers use two threads, and the counterexample runs use one,
so that the search is breadth first and the trace is a shortest one. Runs marked "any error" go on past the first failure and
pass when any failure matches, because a shorter failure would otherwise hide the check.

The results measured on the development machine with ``make -f protocol/model.mk model`` are:

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time
     - result
   * - ``copy_commit``
     - 3,241,330
     - 68 s
     - no error, liveness proved
   * - ``bank_pipeline``
     - 21,529,540
     - 96 s
     - no error
   * - 25 counterexample runs
     - 151 to 3,241,330 each
     - 4.6 min in total
     - each fails with its expected check

The whole target takes about 7.7 minutes. The slowest counterexample is ``cex_fence_holds_on_dirty`` (83 s), because a
liveness failure is known only after the whole state space is explored.

Copy and commit model
---------------------

The model holds one fast frame, one frame slot and two lines, and each line is a word of its own in the dirty-line tracker, so
that two lane sets and a clear can ask for the tracker's write port in one cycle. The order delay N is 3, which is more than the
two cycles of slot initialization, as N = 32 is more than the 16 initialization writes of the design. One re-copy pass is
allowed before an abort.

Time advances by a ``cycle`` rule. Between two cycles every other event can happen in any order, so AXI latencies are
anything from zero up. Each lane accepts at most one write notification a cycle, and the tracker's write port takes one write a
cycle. The write that a notification announces is a message that lands at the DDR5 controller at most N cycles after the
notification. A cycle cannot end while a write is due.

Line data is represented as current or stale rather than as a version number. A read captures the line as it is at the
DDR5 controller when its read address issues, the latest point it can. A write that lands makes stale every copy of its line
that is in flight or already in the slow frame. When the remap commit goes out, every line of the slow frame must be current
and no write to the frame may still be on its way.

The model also holds the frame's state as the bank sees it (hot, cold, taken, parked), the victim queue with one entry, and one
state-set register per lane. Sets from the lanes, the park mark and the abort release reach the bank through these registers
after any delay. The park mark and the release use set lane 0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - fails when
   * - ownership
     - a sweep takes a frame that is in a slot or already remapped (``frame taken while it is being copied or after its
       remap``). A frame enters a slot only by a take and a slot sends one remap, so this also gives one remap per copy and
       one slot per frame.
   * - data
     - the remap commit goes out while a line of the slow frame is stale or a write to the frame has not landed (``lost
       write``)
   * - order
     - the remap precedes the last write response, a read address issues before its bits are cleared or within N cycles of
       its clear or of the compare entry, or a slot is released with beats or responses outstanding
   * - messages
     - read data, a write response, a park mark or an abort release reaches a slot or frame that does not expect it
   * - progress
     - a state is reached from which the slot can no longer drain and the fence can no longer open (a liveness property)

The order checks restate guards of the model. ``ORDER_CHECKS=false`` turns them off so that a run reaches the data or message
check that a broken rule defeats.

The model leaves out the following, so the testbench must cover them:

* more frames and slots. With two frames the model had not finished after 280 s even at N = 1 (about 40 million states with
  one slot, 33 million with two), so two copies in flight at once, the fence held by one slot while another copies, and the
  round-robin choice between slots are not checked
* the reuse of a fast frame after its remap. No notification names a remapped frame
* read notifications, because a write does everything a read does in this protocol
* bursts, which are one line long, the staging segments and the read engine's segment rule
* the exact round-robin order of the tracker's write port, which is replaced by any order, and the lane skid buffers, whose
  delay is covered by the pending set waiting any time
* the take reservation (R2), resets (R6) and the ready paths of the sending ports (R8)

When a second write to a line is accepted before the first has landed, the two share the newer write's deadline. This lets the
older write land later than N cycles, which only adds behaviour.

Bank pipeline model
-------------------

The model follows one bank cycle by cycle through the six stages of the specification, section Bank pipeline. The bank holds
word 0 with two tracked frames and a second word that takes part in scheduling only. Each set lane holds one request for
either word. Lane 0 also carries park marks and abort releases for a taken frame of word 0. The hand visits the bank with any
spacing of 4 cycles or more (the design's hand comes every 16), alternates between the two words, and sets its take bit either
way. The programmed threshold is 1, and the ages of cold frames stop at 1 instead of 7, because every age at or above the
threshold behaves alike.

Every grant is applied at once to a reference copy of the word, in grant order, and the result travels with the request. The
SRAM write four cycles later is compared with it, and the hand's flags one cycle after that.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - fails when
   * - no lost set
     - a frame that a granted set (or release) made ref 1, age 0 is missing that state in the word written after it
   * - no lost sweep update
     - a frame's sweep result is missing from the word written after it
   * - order
     - any other difference from the grant-order word, such as a lost park mark
   * - victim flags
     - the flags returned to the hand differ from the grant-order flags
   * - port
     - the SRAM is read and written in one cycle
   * - hands never slip (R9)
     - the hand's request cannot be granted in its announced cycle
   * - no deadlock or starvation
     - a set waits in its lane for more than 9 clock edges
   * - frame state
     - a park mark or an abort release reaches a frame that is not taken

The model leaves out the other banks and hands, the crossbar between banks, the recent-frame filter, the victim queues and the
take reservation, the bank input crossing and the address compare done a cycle early (each is a register stage with no
decision in it), and the contents of the second word. A wrong address compare that forwards another word's data is therefore
not checked here.

Rules the RTL must follow
-------------------------

Writing the models needed the decisions below. Each is a rule for the RTL and is checked by the model with the constant
given, and the counterexample named in the last column shows what breaks without it.

.. list-table::
   :header-rows: 1
   :widths: 62 18 20

   * - rule
     - constant
     - counterexample
   * - A lane's dirty set waits in a pending register until the tracker's port writes it, and the lane holds ready low while
       it waits. A set is never dropped.
     - ``PENDING_SETS``
     - ``cex_dirty_set_dropped``
   * - Slot initialization and re-copy clears walk their words in order, one port write a cycle. A set merges with a clear or
       initialization write only when both name the word written in that cycle, and then the set wins.
     - (model structure)
     - ``cex_init_clear_wipes_set``
   * - A slot's frame enters the lanes' compare only after the last initialization write, at the start of a cycle. Every
       notification accepted from that cycle on is compared.
     - ``COMPARE_AFTER_INIT``
     - ``cex_init_clear_wipes_set``
   * - The first read address of a slot issues no earlier than N cycles after the cycle in which the frame entered the compare.
     - ``FIRST_READ_DELAY``
     - ``cex_first_read_early``
   * - A re-copy read of a line issues only after its word's clear has been written, and no earlier than N cycles after the
       cycle of that write. The count starts at the clear, not at the scan.
     - ``READ_AFTER_CLEAR``, ``RECOPY_READ_DELAY``
     - ``cex_recopy_clear_race``, ``cex_recopy_read_early``
   * - A pass ends only when the slot has no read address, read beat, write beat or write response outstanding (R4).
     - ``PASS_WAITS_FOR_RESPONSES``
     - ``cex_commit_before_write_response``
   * - After an error response the slot issues no new read address, and it is released only when every outstanding beat and
       response has returned.
     - ``ABORT_WAITS_FOR_RESPONSES``
     - ``cex_abort_before_responses``, ``cex_abort_late_response``
   * - Inside the fence, the summary is checked only after both lanes' pending dirty sets have been written.
     - ``FENCE_DRAINS_DIRTY_SETS``
     - ``cex_fence_skips_pending_set``
   * - The park mark is issued only after every state set accepted before the fence has been granted to its bank, on both
       set lanes. Draining the skid buffers alone is not enough, because a set waiting in the scheduler for lane 1 can land
       after the park mark and un-park the remapped frame.
     - ``FENCE_DRAINS_STATE_SETS``
     - ``cex_park_overtaken_by_set``
   * - When the check inside the fence finds a dirty bit, the fence opens (ready returns) and a re-copy pass starts, which
       counts against ``MAX_PASSES``. Holding the fence until the bitmap empties deadlocks, because only a re-copy clears it.
     - ``FENCE_REOPENS_ON_DIRTY``
     - ``cex_fence_holds_on_dirty``
   * - Sets leave a taken frame alone. The commit parks it, and an abort releases it to ref 1, age 0 (R1).
     - ``TAKEN_STATE``
     - ``cex_set_unparks_taken_frame``
   * - The park mark goes into set lane 0 before the remap commit. The remap commit does not wait for the park mark to reach
       the bank.
     - (model structure)
     - none
   * - No request is granted to a bank two cycles after another grant to that bank.
     - ``SCOREBOARD``
     - ``cex_scoreboard_port_collision``
   * - The merge stage takes the write-back register's data instead of the SRAM read data when both name the same word. Only
       grants one cycle apart need it, so one forwarding source is enough.
     - ``FORWARDING``
     - ``cex_forward_lost_set``, ``cex_forward_lost_take``, ``cex_forward_lost_park``
   * - The hand's announcement is visible to the scheduler two cycles before the hand's request, and the scheduler grants no
       set in that cycle. In the request cycle a set is granted only by merging with the hand's word.
     - ``HAND_ANNOUNCE``
     - ``cex_hand_slip``
   * - Hand requests to one bank are at least 4 cycles apart. With ``HAND_GAP=3`` the model finds a set that waits past the
       limit (12,640,076 states, 96 s, not part of the target).
     - ``HAND_GAP``
     - none
   * - Set lanes that name different words of one bank are served round-robin. With hands 4 cycles apart a waiting set is
       granted within 10 clock edges.
     - ``LANE_ROUND_ROBIN``
     - ``cex_set_lane_starved``
   * - Two lane requests merge into one grant when they name the same word, and the same frame only when they are of the
       same kind. A park mark or release and an access set to one frame are granted separately.
     - (model structure)
     - none
   * - In a grant that holds a set and a sweep of one frame, the victim flag is computed after the set, so the frame is not
       flagged.
     - ``SET_CANCELS_VICTIM``
     - ``cex_set_sweep_victim``

Counterexamples
---------------

Each counterexample below is a shortest trace found by the model. Cycles are counted from the first event of the trace, and
the events follow the trace in the verifier's log under ``build/protocol/NAME/``. The sequence is what the testbench test of
the same name should drive, with the design's delays in place of the model's.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - test
     - switch and check
     - sequence
   * - ``cex_set_unparks_taken_frame``
     - ``TAKEN_STATE=false`` (the plan before R1): ownership
     - Frame F is hot and a write to F is accepted. Two sweeps take F, which the old plan marks parked, and F enters the victim
       queue. The write's set then reaches the bank and un-parks F. F ages, the slot takes it from the queue, and the next
       sweep takes F a second time while it is being copied.
   * - ``cex_dirty_set_dropped``
     - ``PENDING_SETS=false`` (R3, a set that loses the port is dropped): data
     - Cycle 4, a write to line 0 sets its bit. Cycle 5, the main pass ends and the re-copy clear of line 0 takes the port. A
       second write to line 0 is accepted in the same cycle, finds the port taken and is dropped. Cycle 8, the re-copy read
       of line 0 issues before that write lands, the bitmap is empty, and the remap goes out with line 0 stale.
   * - ``cex_recopy_clear_race``
     - ``READ_AFTER_CLEAR=false`` (R3, read timed from the scan), order checks off: data
     - Cycle 5, a write to line 0 is accepted and its bit set, then the main pass ends and the scan starts the re-copy wait.
       The clear of line 0 is held off the port until cycle 8, and the re-copy read issues in the same cycle, N cycles after
       the scan but none after the clear. The write lands after the read and the remap goes out stale. With the order checks
       on, the run stops at ``read issued before its dirty bits were cleared`` (``order_recopy_before_clear``).
   * - ``cex_commit_before_write_response``
     - ``PASS_WAITS_FOR_RESPONSES=false`` (the plan before R4), order checks off: data
     - The main pass issues both read addresses in cycle 5 and ends at once. The fence, the park mark and the remap commit
       follow before any data is written to the slow frame. With the order checks on, the run stops at ``remap before the
       last write response of the frame`` (``order_remap_before_response``).
   * - ``cex_first_read_early``
     - ``FIRST_READ_DELAY=false`` (R5, start of the main pass), order checks off: data
     - Cycle 0, a write to line 0 is accepted while F is still hot, so it is not tracked. F is taken and initialized, enters the
       compare in cycle 2, and both reads issue in the same cycle, before the write lands. With the order checks on, the run
       stops at ``read issued within the order delay`` (``order_first_read_early``).
   * - ``cex_recopy_read_early``
     - ``RECOPY_READ_DELAY=false`` (R5, re-copy), order checks off: data
     - Cycle 4, a write to line 0 sets its bit. Cycle 5, the main pass ends, the clear of line 0 is written and its re-copy
       read issues in the same cycle, before the write lands. With the order checks on, the run stops at ``read issued within
       the order delay`` (``order_recopy_read_early``).
   * - ``cex_init_clear_wipes_set``
     - ``COMPARE_AFTER_INIT=false``: data
     - Cycle 0, the slot takes F. Cycle 1, F enters the compare while initialization is still at word 0, and a write to line 1
       sets its bit in word 1. Cycle 3, the initialization write of word 1 wipes that bit. Cycle 4, the reads issue N cycles
       after the compare entry but before the write lands.
   * - ``cex_fence_skips_pending_set``
     - ``FENCE_DRAINS_DIRTY_SETS=false``: data
     - Cycle 5, a write to line 0 is accepted and its set waits for the port. The main pass ends with the bitmap empty, and the
       fence checks the summary, parks and remaps in the same cycle without waiting for the pending set.
   * - ``cex_park_overtaken_by_set``
     - ``FENCE_DRAINS_STATE_SETS=false``: ownership
     - Cycle 0, a write to F on lane 1 is accepted and its state set stays in lane 1's set path. F is taken and copied, and in
       cycle 5 the fence parks F through set lane 0 and remaps it. The park mark lands first, then lane 1's set, which turns
       the parked F into ref 1, age 0. Two sweeps take the remapped F again.
   * - ``cex_fence_holds_on_dirty``
     - ``FENCE_REOPENS_ON_DIRTY=false``: progress
     - The first re-copy of line 0 runs in cycles 5 to 8. A write to line 0 in cycle 7 and one to line 1 in cycle 8 leave
       their sets pending while the pass ends with the bitmap empty. The fence closes, the sets drain into the bitmap, and
       from there the fence can never open.
   * - ``cex_abort_before_responses``
     - ``ABORT_WAITS_FOR_RESPONSES=false``: order
     - Cycle 5, the read of line 0 returns an error response and the slot is released while that line's write is still
       outstanding.
   * - ``cex_abort_late_response`` (any error)
     - ``ABORT_WAITS_FOR_RESPONSES=false``, order checks off: messages
     - As above, and the outstanding read data or write response then reaches the released slot (``read data for a slot that
       expects none`` is the shortest, ``write response for a slot that expects none`` also occurs).
   * - ``cex_forward_lost_set``
     - ``FORWARDING=false``: no lost set
     - Lane 0 sets frame 0 of word 0, granted in cycle 0, and then frame 1 of the same word, granted in cycle 1. The second
       request reads the word before the first is written, and its write in cycle 5 drops frame 0's set.
   * - ``cex_forward_lost_sweep`` (any error)
     - ``FORWARDING=false``: no lost sweep update
     - A sweep and a set of another frame of the same word granted one cycle apart. The later write restores the swept frame.
   * - ``cex_forward_lost_take``
     - ``FORWARDING=false``, lane inputs narrowed: frame state
     - The hand sweeps word 0 with take, granted in cycle 2, which takes frame 0. The park mark for frame 0 is granted in cycle
       3, reads the word before the take is written, and finds frame 0 not taken. ``cex_forward_lost_release`` (any error) is
       the same with an abort release.
   * - ``cex_forward_lost_park``
     - ``FORWARDING=false``, lane inputs narrowed, parks only after the take is written: order
     - A sweep with take takes both frames of word 0. Later, park marks for frame 0 and frame 1 are granted in consecutive
       cycles, and the second write loses the first park.
   * - ``cex_scoreboard_port_collision``
     - ``SCOREBOARD=false``: port
     - Two sets to word 0 granted in cycles 0 and 2. The second read and the first write fall in cycle 4.
   * - ``cex_hand_slip``
     - ``HAND_ANNOUNCE=false``: hands never slip (R9)
     - In cycle 0 the hand announces a request for cycle 2 and lane 0 holds a set to word 0. The scheduler grants the set in
       cycle 0, and the scoreboard blocks the hand in cycle 2.
   * - ``cex_set_lane_starved``
     - ``LANE_ROUND_ROBIN=false``: starvation
     - Lane 1 waits with a set to word 1 from cycle 0. Lane 0 sends sets to word 0 in cycles 0, 3, 6 and 7 and the hand
       requests every 4 cycles, so fixed priority to lane 0 leaves lane 1 waiting past the limit.
   * - ``cex_set_sweep_victim``
     - ``SET_CANCELS_VICTIM=false``: victim flags
     - The hand announces a sweep of word 0 without take in cycle 0, and a set of frame 0 (ref 0, age 0) arrives in cycle 2,
       the hand's request cycle, and merges with it. Frame 0 is written as ref 1, age 0, but it is also flagged as a victim.

The order checks are also seen to fail on their own (``order_recopy_before_clear``, ``order_remap_before_response``,
``order_first_read_early``, ``order_recopy_read_early``). The checks that a park mark and an abort release find a taken frame
are seen to fail only in the bank pipeline model; in the copy and commit model no tried change reaches them.

With several errors allowed, rumur also counts every failing state as a deadlock, because a state that fails an assertion has
no successor. Those counts in the "any error" runs come from the failures and not from the protocol.
