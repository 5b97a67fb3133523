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
16 frames a hand), and ``test=walk`` keeps lane 1 off orders 0 to 16 so that the count stays exact. ``test=state`` expects 464
after sweep 7 and pops the 40 victims of sweep 8. ``cex_take_phases`` spares the orders still queued from its first sweep.
``take_bit_pairs`` expects both orders of each pair, with a run of 4 so that its 16 victims fit the destination FIFO.
``queue_entries`` puts its first 13 words 12 orders apart and the last four at orders 157 to 160, where 13 words held and
three takes in flight still leave a word free. ``every_bank_takes`` now takes every bank in one sweep without pops, with
the model exact. In ``test=r2`` the new sub-test ``queue_fill`` fills hand 0's queue to 17 words, pops three, and checks that
with 14 words held the next sweep takes orders 17, 18 and 20 alone: the takes of the empty orders before them, each in flight
for three requests, withhold every fourth take bit. Every taken frame is then popped in queue order, and a sweep with an
empty queue takes the four withheld words. The comments on the old take phases are gone.

New run ``test=rules``
----------------------

Four sub-tests at the ports, each from a core reset. Each fails on the RTL of f377f77 and passes at HEAD, at both bank counts
and both periods. The RTL of f377f77 was copied into ``build/old_rtl-32/rtl`` and ``build/old_rtl-16/rtl`` (``git archive
f377f77 rtl``) and the bench built against it with the command of ``bench_build`` and each block's defines.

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
     - slot 3 behind 30 passes, 8,510 to 9,232 cycles, after two aborts for passes
     - behind 2 passes, 2,673 to 2,676 cycles

The bound of ``recopy_turns`` comes from the turn rule: between the end of slot 3's main pass and its re-copy burst at most
three re-copy passes of other frames may start, each of a different frame. Lines from the RTL of f377f77 at 32 banks, 800
ps::

    BENCH FAIL: [5763] take_bank_two: VICTIM_COUNT 0 after sweep 1, expected 1
    BENCH FAIL: [23151] take_word_banks: VICTIM_COUNT 3 after sweep 1, expected 8
    BENCH FAIL: [33038] take_word_banks: frame 0x00620 of bank 2 was never copied
    BENCH FAIL: [38876] take_two_words: VICTIM_COUNT 1 after sweep 1, expected 2
    BENCH FAIL: [68176] recopy_turns: slot 3's re-copy burst 8510 cycles after its main pass, behind 30 passes of other frames, a frame twice
    BENCH FAIL: [68351] recopy_turns: 2 frames aborted by the time of slot 3's re-copy burst, LAST_ABORT 0xa0000088 (reason 2)

At HEAD::

    CASE recopy_turns at step 2: slot 3's re-copy burst 2675 cycles after its main pass, behind 2 passes of other frames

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
     - ``test=r2``: ``queue_fill: VICTIM_COUNT after the sweep with an empty queue: register 0x13c reads 0x00000100, expected
       0x00000110``
   * - ``take_phases``
     - a request takes only while fewer than two takes are in flight, the take phases of release 3.0
     - ``test=rules``: ``take_word_banks: VICTIM_COUNT 4 after sweep 1, expected 8``
   * - ``recopy_lowest``
     - the lowest-numbered waiting slot is served first, as in release 3.0
     - ``test=rules``: ``recopy_turns: slot 3's re-copy burst 9232 cycles after its main pass, behind 30 passes of other
       frames, a frame twice``

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - at 708c451
     - now
   * - ``make bench BENCH_PERIOD_NS=0.800``, both blocks
     - 1 of 12 runs pass at each bank count
     - 13 of 13
   * - ``make bench-periods``
     - not run
     - 52 of 52 runs pass
   * - ``make bench-faults``
     - ``pop_count_late`` fails (no change made)
     - 13 faults, each failing its run at both periods
   * - ``make bench-id-case``, ``make bench-walk``
     - not run
     - pass
   * - 32-bank runs at 800 ps, one after the other
     - 12 runs of f377f77's bench and RTL in 29.4 s
     - 13 runs in 37.9 s, at a load of about 3

The new sub-tests and the larger drains add about 157,000 cycles to the engine's runs at 800 ps (834,848 against 677,395):
``test=rules`` takes 65,279 cycles, and ``test=sweep_sets`` and ``test=state`` now pop up to eight words a hand where the
old rule took two. The walk's last
sweep takes 1,088 victims, and popping them brings ``test=walk`` to 363,438 cycles at 800 ps, so its watchdog in
``make bench-walk`` is now 600,000 cycles.

Not done or not checked
-----------------------

* ``recopy_turns`` waits 2,675 cycles for slot 3's re-copy burst, not a few hundred. Each pass of slots 0 to 2 re-copies
  most of the frame's 64 groups, about 900 cycles, so the check is on the count of passes, not on cycles.
* The bound of ``recopy_turns`` lets one pass of another slot start between the last write response of slot 3's main pass
  and slot 3 joining the waiting slots. The interface description gives no cycle for that, so a design that took longer to
  queue a slot could fail the check without breaking the turn rule.
* The specification's bank pipeline section says that a 6-cycle round trip frees a word without a victim one request later.
  By the interface description's rule, which the bench follows and the RTL shows at 5 cycles (``queue_fill``), a taken
  request is in flight through the cycle in which its flags reach the queue, and a 6-cycle round trip changes no take bit.
  No run has a round trip of 6 cycles.
* The 13 runs at 32 banks took 39.1 s at 893 ps and 41.0 s at 800 ps in ``make bench-periods`` at a load of about 10,
  against the 40 s of the design description. The sign-off's bench check and its mutants were not run.
* The runs on the RTL of f377f77 were built by hand, as above; no make target does it.
