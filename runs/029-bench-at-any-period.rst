The bench at any core period, and tests for the derivative's surviving control mutants
=======================================================================================

The next release runs ``demotion_engine`` at 800 ps, and the bench is to be frozen before the RTL changes, so it must
reach each of its timed cases at any core period. On the RTL of main, three runs failed at 800 ps before this change::

    BENCH FAIL: [45953] release_meets_grant: all 4 releases came before their grants, so none met one      (test=r4, 16 banks)
    BENCH FAIL: [60378] release_meets_grant: all 4 releases came before their grants, so none met one      (test=r4, 32 banks)
    BENCH FAIL: [64204] dest_low to one above the mark: irq 1 with IRQ_ENABLE 0x10, expected 0             (test=regs, 16 banks)

Cause and fix
-------------

A register write crosses from ``apb_clk`` in about three of its periods, which is a fixed time and so a number of
``clk`` cycles that grows as the period shrinks. ``release_meets_grant`` placed its releases with a delay of 34 cycles
tuned at 893 ps, and at 800 ps the sweep started four cycles later. The test now aligns the ``CTRL`` write that starts
its four copies in the same way as the sweep command, at half a ``clk`` period after a ``clk`` edge, and takes the
crossing from the first read address that this write causes (59 cycles at 893 ps, 63 at 800 ps). The releases go
``2 x order + copy_start - 25 + i - 2`` cycles after the aligned edge, where the constant is the difference of two
pipelines in ``clk`` cycles.

``dest_low_pops`` let the sweep pace its pops, 360 cycles apart at 16 banks, and each step's five register accesses took
longer than that at 800 ps, so the next pop came before the step's checks. The bench now paces the pops itself: seven
aborted copies hold seven frame slots with their last write responses held, and each step frees one slot, so that one
victim pops, only once the previous step's checks are done. The checks of every step are the same, and the two checks
that ran at 32 banks alone (a ``DEST_LOW`` write equal to the level, and equal to 0 with the FIFO empty) now run at both
bank counts.

Pacing the pops by held responses took one check out of ``dest_low_pops``. Its victims had stood in pairs, one at order
o of hand 0 and one at o+2 in each step, with a run of 12 frames at both orders in the last step, and with the queue
otherwise empty exactly one order of each pair was taken. That check is now the sub-test ``take_bit_pairs`` at the end of
``test=regs``, apart from the register checks. It lays out the same frames, pushes a destination for each of the 16
victims and runs one sweep at threshold 1 with copies on, so that each victim pops as it comes and no register access
falls between the steps. Every copied frame must be a candidate, the copies must come in step order, each step must copy
the frames of exactly one order of its pair, and ``VICTIM_COUNT`` must read 16 with ``DEST_LEVEL`` at 0. The model then
takes the candidates not taken as flagged without the take bit and aged to ref 0, age 1. At both periods the engine took
order o at every step and the derivative o+2::

    CASE take_bit_pairs at step 4: exactly one order of each pair taken, orders 204 564 924 1284 1644 of hand 0
    CASE take_bit_pairs at step 4: exactly one order of each pair taken, orders 104 284 464 644 824 of hand 0

``make bench-fault-pop-late`` counts each pop into a victim queue's occupancy a cycle late. The request after a pop then
goes without the take bit, and the take bits move from two requests in a row to every other request, so that from step
2 on neither order of a pair is taken. ``test=regs`` fails on it at both periods, and no other run of the engine failed
on it at 893 ps::

    BENCH FAIL: [82780] take_bit_pairs: step 2 copied 0 of 1 frames at order 924 and 0 of 1 at order 926, the frames of exactly one order expected
    pop_count_late: test=regs,seed=11 fails on the fault at 0.893 ns, as it must
    pop_count_late: test=regs,seed=11 fails on the fault at 0.800 ns, as it must

The other tests whose offsets rested on the period now take them from it:

.. list-table::
   :header-rows: 1
   :widths: 24 14 32 30

   * - test
     - run
     - before
     - now
   * - ``release_meets_grant``
     - ``test=r4``
     - ``MEET_DELAY`` 34 cycles, phase 446 ps
     - the crossing of an aligned ``CTRL`` write, seen at ``rd_arvalid``; phase half the period
   * - ``dest_push_pop``
     - ``test=r6``
     - pushes from 25,340 ps in steps of 223 ps
     - from three ``apb_clk`` periods less six ``clk`` periods plus an eighth, in quarter periods, up to 14 steps
   * - ``dest_low_pops``
     - ``test=regs``
     - pops paced by the sweep
     - pops paced by held write responses
   * - ``filter_clear_offsets``
     - ``test=model_cex``
     - first batch from offset 28
     - from three ``apb_clk`` periods in cycles, less 6
   * - ``cex_abort_before_responses``
     - ``test=model_cex``
     - ``irq`` at least 15 cycles after the last response
     - at least two ``apb_clk`` periods in cycles, less 2 (21 at 893 ps, 23 at 800 ps)
   * - periodic sweeps
     - ``test=regs``
     - 4,500 cycles within 40
     - within 28 cycles and one ``apb_clk`` period
   * - registers in a core reset
     - ``test=r6``
     - 40 cycles after the reset
     - four ``apb_clk`` periods in cycles

``walk_in_sweep`` already placed its walk by the measured length of a register write, and ``release_in_sweep`` works in
fractions of the sweep, so both reach their cases at any period and only print them now.

Each timed test prints one line when it reaches its case, ``CASE NAME at step N: ...``, or ``CASE NAME missed: ...`` with
the run's failure. ``tb/bench.mk`` prints these lines under each run. It takes each block's period from the first clock of
its design description, or from ``BENCH_PERIOD_NS``, and keeps each period's logs in ``at-PERIOD`` folders. ``make
bench-periods`` runs the twelve runs of both blocks at their descriptions' periods and at 0.800 ns, and every target of
``make bench-faults`` must fail at both periods.

Tests for the surviving mutants
-------------------------------

Of the derivative's survivors in runs/026, two are in control logic and reachable from the ports:

* 96, ``dirty_tracker.sv:290``, ``!init_cleared[grant_word[3:0]]`` stuck at 1 in ``init_hit``. Every lane write to a word
  of the slot under initialization is then written as an initialization write, with a full mask, so a set wipes the sets
  before it in a word that the initialization has already cleared. ``cex_init_writes`` (``test=model_cex``) has both lanes
  write every line of the next victim once, in line order, from before its slot starts, with ``ORDER_DELAY`` 200, and
  every write after the compare entry must be copied again.
* 102, ``copy_control.sv:653``, the pass end's condition stuck at 1 in ``finish_abort``. A slot's abort flag then follows
  its bitmap after the pass has ended, and a write taken while a clean pass end waits for the commit unit turns the frame
  into an abort. ``commit_behind_aborts`` (``test=r5``) puts frame X in the highest slot and lets its clean re-copy pass
  end right behind seven aborted copies, all with their last write responses held by the bench, and writes X while it
  waits. X must be copied again and committed.

``mark_loaded`` inverted in ``access_ingress.sv`` (11) ends the fence's drain a cycle earlier, with sets and the park mark
still in order. The interface description gave no cycle for the end of the drain, and now says so in its section Copy: the
drain ends when the notifications taken before the fence reach the bitmap and the frame states, which no port shows. No
test can reach this mutant.

Both new tests fail on their mutants at 893 and 800 ps, and each is a target of ``make bench-faults``::

    init_hit_cleared: rtl/dirty_tracker.sv becomes:
      >     init_hit = grant && init_busy && grant_word[ADDRESS_W-1:4] == init_slot_q;
      BENCH FAIL: [24190] cex_init_writes: line 554 of frame 0x00000 written at 21682 is not copied again
    init_hit_cleared: test=model_cex,seed=12 fails on the fault at 0.893 ns, as it must
    init_hit_cleared: test=model_cex,seed=12 fails on the fault at 0.800 ns, as it must
    abort_finish_live: rtl/copy_control.sv becomes:
      >       if (1) begin
      BENCH FAIL: [72212] commit_behind_aborts: frame 0x00007 was not committed
    abort_finish_live: test=r5,seed=8 fails on the fault at 0.893 ns, as it must
    abort_finish_live: test=r5,seed=8 fails on the fault at 0.800 ns, as it must

Results
-------

The twelve runs of each block, at each period (``make bench-periods``), all passed:

.. list-table::
   :header-rows: 1

   * - block
     - period
     - before, 12 runs
     - after, 12 runs
   * - ``demotion_engine``
     - 0.893 ns
     - passed, 29.3 s
     - passed, 27.0 s
   * - ``demotion_engine``
     - 0.800 ns
     - ``test=r4`` failed, 29.3 s
     - passed, 30.7 s
   * - ``demotion_engine_16``
     - 0.893 ns
     - passed, 19.4 s
     - passed, 21.4 s
   * - ``demotion_engine_16``
     - 0.800 ns
     - ``test=r4`` and ``test=regs`` failed, 19.9 s
     - passed, 20.7 s

The steps printed were the same at both bank counts, except ``release_in_sweep``'s phases, which follow the sweep length:

.. list-table::
   :header-rows: 1

   * - case
     - 0.893 ns
     - 0.800 ns
   * - ``release_meets_grant``
     - step 2, ``2 x order + 34``
     - step 2, ``2 x order + 38``
   * - ``dest_push_pop``
     - step 6, push 25,560 ps before the response (outcomes ``AAAAAASSSSB``)
     - step 6, 26,100 ps (``AAAAAASSSSB``)
   * - ``filter_clear_offsets``
     - offset 40
     - offset 43
   * - ``walk_in_sweep``
     - order 48, walk 78 cycles after the command (79 at 16 banks)
     - order 60, 88 cycles (87)
   * - ``release_in_sweep``
     - 3 before and 3 after their grants (2 and 1 at 16 banks)
     - the same
   * - ``commit_behind_aborts``
     - step 2, write 11 cycles before the fence
     - the same
   * - ``dest_low_pops``
     - every step checked before the next pop
     - the same

``make bench-walk`` passed at the descriptions' period (10.3 s and 7.8 s), ``make bench-id-case`` passed (both blocks fail
a wrong ``ID``, and a bench without any one of its three defines stops at its build), and ``make bench-faults`` passed with
all eight faults failing at 0.893 and 0.800 ns (508 s).

The runs before the change ran as four sets side by side, those after one set at a time, so their times do not compare.
``make bench-walk BENCH_PERIOD_NS=0.800`` passed too (12.4 s and 8.6 s).

Mutants
-------

``signoff run ... --only bench,coverage,mutants`` on 4 cores, each configuration with its own output folder, one after the
other:

.. list-table::
   :header-rows: 1

   * - configuration
     - before (runs/026)
     - after
     - survivors after
   * - ``demotion_engine_16`` (7.6 min)
     - 26 of 30, 18 of 20
     - 27 of 30, 19 of 20
     - 15, 26 and 27, as before; control 102
   * - ``demotion_engine`` (9.9 min)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 25 (``sram_clock_gate.sv:12`` test enable) and 99 (``sweep_hand.sv:96`` start stuck at 0), as before

Mutant 96 is caught by ``test=model_cex``. Mutant 102 survives: the sign-off's mutant sticks the condition of one frame
slot's instance, while ``commit_behind_aborts`` puts the waiting frame in the highest slot alone, so it catches the change
only in that slot (and the fault of ``make bench-fault-abort-finish``, which changes every slot). With the condition stuck
in slot 0 or slot 3 alone, made by sed on a copy of the RTL, ``test=r5`` passes. A frame in a lower slot is taken by the
commit unit ahead of the higher slots that wait, so its clean end waits only for the commit unit's current abort, two to
four cycles, and a test for it must place the write within that window.

Mutant 11 (``mark_loaded`` inverted) is now caught, by ``dest_push_pop`` in ``test=r6``, whose steps now start further
before the pop::

    [33309] r6: dest_push_pop: step 3, push started 24891 ps before the response's edge: dest_low 0 at mark 4, 1 at mark 3, so the push landed after the pop
    BENCH FAIL: [33309] dest_push_pop: step 3 moved the push later against the pop, which a later pop cannot do
    [35933] r6: dest_push_pop: outcomes AASASASB (A after, S same cycle, B before), 3 steps in the cycle of the pop

The mutant makes the release of an aborted frame, and so the next slot start and its pop, come a cycle earlier or later
from one copy to the next. ``dest_push_pop`` takes the pop to follow the last write response by a fixed number of cycles,
which the interface description does not state, so this catch rests on the bench's assumption and not on a stated rule.

What was not done
-----------------

The sign-off runs the bench at the description's period, 0.893 ns, so its checks say nothing of 800 ps, and its mutants
were not run at 800 ps. Mutant 102 of the derivative still survives, as above. The 12 runs of the engine simulate 638,781 cycles at 893 ps against 619,785 before (3.1%
more, mostly ``commit_behind_aborts`` in ``test=r5``). They took 27.0 s on an idle machine and 43.1 s at a load average
of 10, over the 40 s of the design description; the sign-off's bench check passed on both blocks. The ``CASE`` line of
``commit_behind_aborts`` judges from the fence at the ports that the write reached the bitmap before the frame's turn at
the commit unit. The window of that case, about eight cycles at either period, was read from the engine's state in a
copy of the bench that printed it, which the project does not keep.

``take_bit_pairs`` adds 8,163 cycles to ``test=regs`` at 893 ps, 646,944 for the engine's 12 runs. Run one after the
other at a load average below 2, the 12 runs took 26.3 s against 26.6 s without it (27.6 s in ``make bench-periods``).
The sign-off was not run on it. The sub-test rests on each pop freeing its queue entry before the hand's next request,
which the interface description does not state. Its take rule also allows take bits on every other request, which take
both or neither order of a pair, and a pop counted a cycle late gives that pattern. No later sweep checks the model's
update of the candidates not taken. ``test=regs`` ends there, and with the queue empty the next sweep's take bits fall
on the same orders, so it would not take them either.
