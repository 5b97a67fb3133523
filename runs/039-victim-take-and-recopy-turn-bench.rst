The bench on the word-based take rule and the re-copy engine's turns
====================================================================

The RTL of ddd0d4d changed two rules, which the interface description (sections Sweeps and Copy) and the specification
(victim queue row and section Bank pipeline) state as of 708c451. A hand's request takes while the words queued and the
hand's taken requests in flight leave one of the queue's 17 words free, in place of 16 of 32 frames reserved per take. Slots
waiting for a re-copy pass are served in turn from the one after the last served, in place of lowest-numbered first. The bench
still held the old rule, and at 708c451 it failed 11 of its 12 runs at 800 ps on both blocks, mostly on ``VICTIM_COUNT``::

    BENCH FAIL: [12923] victims of the first sweep: register 0x13c reads 0x00000440, expected 0x00000080      (test=workload)
    BENCH FAIL: [9053] VICTIM_COUNT after the sweep: register 0x13c reads 512, expected 192 to 192           (test=r2)
    BENCH FAIL: [43844] frame 0x000a0, set before the sweep, was taken as a victim                           (test=r3)
    BENCH FAIL: [86541] take_bit_pairs: step 0 copied 1 of 1 frames at order 204 and 1 of 1 at order 206, the frames of exactly one order expected

Cause and fix
-------------

The reference model reserved 16 frames per take against 32 and tried in-flight lags of one to three requests. It now follows
the rule of the interface description: at the sample for request k the taken requests k-3 to k-1 are in flight, and the
taken words with a victim up to k-4 are held, at a round trip of 5 or 6 cycles alike. The model keeps every take state a hand
can be in (the words held, and each of the three requests in flight not taken, taken without a victim or taken with one) over
the possible queue lengths and victim counts. That gives exact must and may takes and an exact ``VICTIM_COUNT`` range for any
number of uncertain words, so the old fallback for more than two is gone.

Expectations that rested on the old rule changed with it. ``test=workload`` and ``test=walk`` expect 1,088 victims (17 words of
16 frames a hand), and ``test=walk`` keeps lane 1 off orders 0 to 16 so that the count stays exact. ``test=state`` and
``test=sweep_sets`` walk orders 0 and 1 of every hand in place of 0 to 7: the old rule took two words a hand, the new one takes
all eight, and popping them had made the two runs 38,000 and 43,000 cycles longer. ``test=state`` pops the 40 victims of its
sweep 8. ``cex_take_phases`` spares the orders still queued from its first sweep. ``take_bit_pairs`` expects both orders of
each pair, with a run of 4 so that its 16 victims fit the destination FIFO. ``queue_entries`` puts its first 13 words 12
orders apart and the last four at orders 157 to 160, where 13 words held and three takes in flight still leave a word free.
``every_bank_takes`` takes every bank in one sweep without pops, with the model exact. The comments on the old take phases
are gone.

In ``test=r2`` the new sub-test ``queue_fill`` tracks one frame in each of hand 0's orders 0 to 23. The first sweep takes
orders 0 to 16 and withholds the rest. With three words popped and 14 held, the takes of the empty orders before them, each in
flight for three requests, withhold every fourth take bit, so the second sweep takes orders 17, 18 and 20 alone. Every taken
frame is then popped in queue order, and a sweep with an empty queue takes the four withheld words.

Directed cases
--------------

Four sub-tests at the ports, each from a core reset. ``take_bank_two``, ``take_word_banks`` and ``take_two_words`` open
``test=r2``, and ``recopy_turns`` ends ``test=r3``. They first ran as a 13th run, which the sign-off's design check refused::

    FAIL  design       13 of 14 items passed, 5 s
            fail bench/runs: 13 runs (at most 12)

Each fails on the RTL of f377f77 and passes at HEAD, at both bank counts and both periods. The RTL of f377f77 was copied into
``build/old_rtl-32/rtl`` and ``build/old_rtl-16/rtl`` (``git archive f377f77 rtl``) and the bench built against it with the
command of ``bench_build`` and each block's defines.

.. list-table::
   :header-rows: 1
   :widths: 16 38 23 23

   * - sub-test
     - stimulus
     - f377f77
     - HEAD
   * - ``take_bank_two``
     - frame 1,568 tracked, three sweeps at threshold 1
     - ``VICTIM_COUNT`` 0, 0, 0
     - 1, 1, 1
   * - ``take_word_banks``
     - slot 0 of every bank of hand 0 in word 3 (8 frames, 4 at 16 banks)
     - 3, 4, 4 (2, 2, 2 at 16 banks); banks 2, 3, 6 and 7 never copied
     - 8, 8, 8 (4, 4, 4)
   * - ``take_two_words``
     - frames 1,536 and 20,480 (10,240 at 16 banks)
     - 1, 2, 2
     - 2, 2, 2
   * - ``recopy_turns``
     - one frame a hand in slots 0 to 3; lane 0 writes slots 0 to 2 in every cycle it can, slot 3 once
     - slot 3 behind 30 passes, 10,237 to 10,256 cycles, after two aborts for passes
     - behind 2 passes, 2,668 to 2,672 cycles

The bound of ``recopy_turns`` comes from the turn rule: between the end of slot 3's main pass and its re-copy burst at most
three re-copy passes of other frames may start, each of a different frame. Lines from the RTL of f377f77 at 32 banks, 800
ps::

    BENCH FAIL: [5753] take_bank_two: VICTIM_COUNT 0 after sweep 1, expected 1
    BENCH FAIL: [15203] take_bank_two: frame 0x00620 of bank 2 was never copied
    BENCH FAIL: [23140] take_word_banks: VICTIM_COUNT 3 after sweep 1, expected 8
    BENCH FAIL: [33028] take_word_banks: frame 0x00620 of bank 2 was never copied
    BENCH FAIL: [33028] take_word_banks: frame 0x00630 of bank 3 was never copied
    BENCH FAIL: [38865] take_two_words: VICTIM_COUNT 1 after sweep 1, expected 2
    BENCH FAIL: [69131] recopy_turns: slot 3's re-copy burst 10256 cycles after its main pass, behind 30 passes of other frames, a frame twice
    BENCH FAIL: [69295] recopy_turns: 2 frames aborted by the time of slot 3's re-copy burst, LAST_ABORT 0xa0000088 (reason 2)

At HEAD::

    [23315] r2: take_word_banks: VICTIM_COUNT 8 after sweep 1
    CASE recopy_turns at step 2: slot 3's re-copy burst 2672 cycles after its main pass, behind 2 passes of other frames

Faults
------

The fault that counted a pop late patched the old occupancy counter, so its sed changed nothing. Three faults of the new RTL
take its place, each caught at 893 and 800 ps:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - fault
     - change
     - caught by
   * - ``take_margin``
     - a request takes only with two words free
     - ``test=r2``: ``queue_fill: VICTIM_COUNT after the sweep with an empty queue: register 0x13c reads 0x00000010, expected
       0x00000011``
   * - ``take_phases``
     - a request takes only while fewer than two takes are in flight, the take phases of release 3.0
     - ``test=r2``: ``take_word_banks: VICTIM_COUNT 4 after sweep 1, expected 8``
   * - ``recopy_lowest``
     - the lowest-numbered waiting slot is served first, as in release 3.0
     - ``test=r3``: ``recopy_turns: slot 3's re-copy burst 10256 cycles after its main pass, behind 30 passes of
       other frames, a frame twice``

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - at 708c451
     - now
   * - ``make bench BENCH_PERIOD_NS=0.800``, both blocks
     - 1 of 12 runs pass at each bank count
     - 12 of 12
   * - ``make bench-periods``
     - not run
     - 48 of 48 runs pass
   * - ``make bench-faults``
     - ``pop_count_late`` fails (its sed changes nothing)
     - 13 faults, each failing its run at both periods
   * - ``make bench-id-case``, ``make bench-walk``
     - not run
     - pass
   * - sign-off design, bench and coverage checks
     - not run
     - pass on both blocks; the bench check's runs took 17.8 s (engine) and 11.2 s (derivative)
   * - sign-off mutants
     - 29 of 30 and 19 of 20 (engine), 27 of 30 and 18 of 20 (derivative), on the RTL of release 3.0 (runs/037)
     - 29 of 30 and 19 of 20, 28 of 30 and 18 of 20
   * - engine's 12 runs at 800 ps, one after the other
     - 677,395 cycles, 20.4 and 22.1 s with the bench and RTL of f377f77
     - 739,607 cycles, 23.8 s, between the two, at a load of about 4

The walk's last sweep takes 1,088 victims, and popping them brings ``test=walk`` to 363,438 cycles at 800 ps, so its
watchdog in ``make bench-walk`` is now 600,000 cycles.

The mutants' survivors are those of release 3.0 on the engine (an SRAM clock gate's test enable, lane 1's skid entry write
condition). On the derivative ``reserved[1]``, which the word-based queue no longer has, is gone, and the others remain:
``apb_prdata`` changed only while ``pready`` is 0, ``datapath_enable`` stuck at 1, the copy control's abort finish, and slot
7's initialization request match.

Not done or not checked
-----------------------

* ``recopy_turns`` waits about 2,670 cycles for slot 3's re-copy burst, not a few hundred. Each pass of slots 0 to 2
  re-copies most of the frame's 64 groups, about 900 cycles, so the check is on the count of passes, not on cycles.
* The bound of ``recopy_turns`` lets one pass of another slot start between the last write response of slot 3's main pass
  and slot 3 joining the waiting slots. The interface description gives no cycle for that, so a design that took longer to
  queue a slot could fail the check without breaking the turn rule.
* The specification's bank pipeline section says that a 6-cycle round trip frees a word without a victim one request later.
  By the interface description's rule, which the bench follows and the RTL shows at 5 cycles (``queue_fill``), a taken
  request is in flight through the cycle in which its flags reach the queue, and a 6-cycle round trip changes no take bit.
  No run has a round trip of 6 cycles.
* The runs on the RTL of f377f77 were built by hand, as above; no make target does it.
* The sign-off's gate-level and layout checks were not run; neither the RTL nor the flow changed here.
