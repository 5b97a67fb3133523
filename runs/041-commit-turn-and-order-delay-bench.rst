The bench on the commit turns and an ORDER_DELAY write on the start edge
========================================================================

The RTL of 64657df changes two things in the copy control. Finished slots go to the commit unit in turn, from the slot after
the one taken last, where release 4.0 took the lowest-numbered finished slot. Under a slow ``remap_ready`` the lowest slots then
took every commit, and a frame that finished early in a high slot waited until the victim queues ran dry. The copy control's
check that a slot's first read comes at least the order delay after its frame enters the compare now loads its count at the
initialization request, from the slot timer's value. Release 4.0 loaded it from ``ORDER_DELAY`` while the slot was free, so a
lower ``ORDER_DELAY`` taken on the edge that ends the start cycle stopped simulation on that check, although the slot's first
read was legal. ``ID`` becomes 0x44450005 and 0x44451004. The bench had no case for either change.

Directed cases
--------------

Two sub-tests at the ports, each from a core reset. ``commit_turns`` ends ``test=r4``, followed since ff457b7 by
``commit_recopy`` (below), and ``order_delay_start`` ends ``test=r5``; the sign-off takes 12 runs at most, and both
descriptions hold 12.

``commit_turns`` tracks the 16 frames of order 3 in each hand, and a sweep at threshold 1 queues all 64. The remap receiver
takes a commit with a probability of 1/2,500 in each cycle, read data and write responses are prompt, there are no
notifications, and the bench tops the destination FIFO up to 16 whenever it reads below 12. It counts, for every finished
frame, the commits of other frames between its last write response and its own commit, or the 16th commit, and allows 7, one
for each other slot. Here the frames finish in turn; ``commit_recopy``, below, makes one finish out of turn. The case stops at
the 16th commit, about 52,700 cycles after ``copy_enable``.

``order_delay_start`` holds every slot with a finished copy, one of them in the commit unit with its remap commit held. With
``ORDER_DELAY`` at 163 it aligns ``apb_clk`` against ``clk``, lets the held commit go a chosen number of cycles after the
aligned edge and writes ``ORDER_DELAY`` = 46 from that edge. The released slot starts two cycles after the handshake, and each
step lets the commit go one cycle later. The frame's first read shows which value it counted, so the first step whose frame
counts 46 is the one whose write the core took on the edge that ends the start cycle. The bench dates the frame's entry into
the compare from the handshake, because the sign-off's design check refuses a bench that reaches inside the design::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/demotion_engine_tb.sv:1716 bind copy_control

A probe bound into the copy control, in an earlier commit, gave the start cycle and the cycle that took the write. It put the
case at the same step and cycle as the ports do on both blocks at both periods (start in cycle 76,811 at 32 banks and 800 ps,
75,621 at 893 ps, 64,513 and 63,124 at 16 banks), and was taken out.

Each sub-test fails on the RTL of 271f97d and passes on that of 64657df, at both bank counts and both periods. The RTL of
271f97d was copied into ``build/old_rtl-32/rtl`` and ``build/old_rtl-16/rtl`` (``git archive 271f97d rtl``) and the bench
built against it with the command of ``bench_build`` and each block's defines.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - sub-test
     - 271f97d
     - 64657df
   * - ``commit_turns``
     - four frames of the first eight still wait at the 16th commit, behind 16 commits of other frames, at both bank counts
       and periods
     - at most 7 commits of other frames ahead of any of 23 finished frames
   * - ``order_delay_start``
     - steps 0 to 4 count 163; step 5 stops on the copy control's assertion, about 49 cycles after its start
     - outcomes ``AAAAAEB``: the case at step 5, the frame read 50 cycles after it entered the compare, and copied and
       committed

Lines at 32 banks and 800 ps on the RTL of 271f97d::

    BENCH FAIL: [121228] commit_turns: frame 0x00031 finished 8177 cycles after copy_enable and still waited at commit 16, 44491 cycles later behind 16 commits of other frames, more than 7
    BENCH FAIL: [121228] commit_turns: frame 0x001b1 finished 8224 cycles after copy_enable and still waited at commit 16, 44444 cycles later behind 16 commits of other frames, more than 7
    [75679] r5: order_delay_start: step 4: handshake 37 cycles after the aligned edge, in cycle 75508; frame 0x0000c entered the compare in cycle 75511 and read 167 cycles later, under ORDER_DELAY 163
    [61488000] %Error: copy_control.sv:732: Assertion failed in demotion_engine_tb.dut.u_copy.u_control: first read of slot 2 issued within the order delay of its frame entering the compare

At 16 banks and 893 ps the frames are 0x00031, 0x00071, 0x000b1 and 0x000f1, and the assertion names
``demotion_engine_tb.dut.u_engine.u_copy.u_control``. On the RTL of 64657df::

    [121228] r4: commit_turns: 23 finished frames, at most 7 commits of other frames between a finish and its commit (frame 0x00033)
    CASE order_delay_start at step 5: handshake in cycle 76809, slot start in cycle 76811 with ORDER_DELAY 163, 46 from the next cycle; frame 0x0000d read 50 cycles after entering the compare

The remap receiver gained a ready with a probability of 1/N in each cycle and a ready held to one chosen cycle. Its default
still draws one random number a cycle, so the other ten runs of the engine at 800 ps took the same cycles as before and
reached their timed cases at the same steps.

A frame that finishes out of turn
---------------------------------

``commit_recopy`` is ``commit_turns`` with lane 0 writing the second frame once in its main pass, so that a re-copy pass makes
it finish after the third, while the first is in the commit unit. On the RTL of 64657df the copy control loaded its hand-off
register as soon as the register was empty, so when the commit unit took the first frame the hand-off had already picked the
third slot. The second frame's slot was passed over, and slot 0 came round again ahead of it: 8 commits of other frames, one
more than the rule allows. The case first ran alone as ``test=commit_recopy`` (``make bench-commit-recopy``), outside the
design descriptions' runs and CI, as a listed miss.

The RTL of ff457b7 loads the hand-off register only while the commit unit is idle, so the turn starts from the slot in the
unit. The interface description, section Copy, now states the bound: a finished frame waits for at most one commit or abort
of each other slot, seven in all. ``commit_recopy`` now ends ``test=r4``, after ``commit_turns``, and the separate run and
its make target are gone. It also checks that the case came about, from the ports: the second frame has re-copy bursts, and its
last write response comes after the third frame's and before the first frame's commit. With the lane 0 write taken out of a
copy of the bench, that check fails::

    BENCH FAIL: [181166] commit_recopy: frame 0x000b0 did not finish out of turn: 0 re-copy bursts, last write response in cycle 141396, frame 0x00130's in 141417, first commit of frame 0x00030 in 144361

The RTL of 64657df was copied into ``build/rtl_64657df-32/rtl`` and ``build/rtl_64657df-16/rtl`` (``git archive 64657df
rtl``) and the bench built against it as for 271f97d. ``test=r4`` fails there in ``commit_recopy`` on both blocks at both
periods, and passes on the RTL of ff457b7:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - block
     - period
     - 64657df
     - ff457b7
   * - engine
     - 893 ps
     - frame 0x000b0 behind 8 commits of other frames
     - frame 0x000b0 behind 1, at most 7 for any of 23 frames
   * - engine
     - 800 ps
     - frame 0x000b0 behind 8
     - frame 0x000b0 behind 1, at most 7
   * - derivative
     - 893 ps
     - frame 0x00070 behind 8
     - frame 0x00070 behind 1, at most 7
   * - derivative
     - 800 ps
     - frame 0x00070 behind 8
     - frame 0x00070 behind 1, at most 7

At 32 banks and 800 ps on the RTL of 64657df::

    [181166] r4: commit_recopy: frame 0x000b0 finished after a re-copy pass 81 cycles after frame 0x00130 and 2863 cycles before the commit of frame 0x00030
    BENCH FAIL: [181166] commit_recopy: frame 0x000b0 finished 8232 cycles after copy_enable and was committed 22030 cycles later behind 8 commits of other frames, more than 7

At 16 banks and 893 ps::

    BENCH FAIL: [159086] commit_recopy: frame 0x00070 finished 8237 cycles after copy_enable and was committed 22416 cycles later behind 8 commits of other frames, more than 7

On the RTL of ff457b7, at 32 banks and 800 ps::

    [181166] r4: commit_recopy: frame 0x000b0 finished after a re-copy pass 81 cycles after frame 0x00130 and 2863 cycles before the commit of frame 0x00030
    [181166] r4: commit_recopy: 23 finished frames, at most 7 commits of other frames between a finish and its commit (frame 0x00032)
    [181166] r4: commit_recopy: frame 0x000b0 waited behind 1 commits of other frames

``commit_turns`` passes on both RTL versions. The hand-off's extra cycle a commit moved ``test=r5`` and ``test=regs`` of the
engine at 800 ps by 13 and 25 cycles, and every timed case of ``make bench-periods`` reached the same step as on 64657df.

Faults
------

Two faults restore release 4.0's rules in a copy of the copy control, and a third the hand-off of 64657df. Each is caught at
893 and 800 ps:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - fault
     - change
     - caught by
   * - ``commit_lowest``
     - the lowest-numbered finished slot goes to the commit unit first
     - ``test=r4``: ``commit_turns: frame 0x00031 finished 8189 cycles after copy_enable and still waited at commit 16``
   * - ``delay_count_free``
     - the check's order-delay count loaded from ``ORDER_DELAY`` while the slot is free
     - ``test=r5``: ``Assertion failed in demotion_engine_tb.dut.u_copy.u_control: first read of slot 5 issued within the
       order delay of its frame entering the compare``
   * - ``handoff_busy``
     - the hand-off register loaded whenever it is empty, also while the commit unit is busy (``&& commit_idle`` dropped
       from ``done_load``)
     - ``test=r4``: ``commit_recopy: frame 0x000b0 finished 8237 cycles after copy_enable and was committed 22392 cycles
       later behind 8 commits of other frames, more than 7``; ``commit_turns`` passes on it

Results
-------

The first column is the bench before ``commit_turns`` and ``order_delay_start``, the second the bench with them on the RTL of
64657df, and the third the bench with ``commit_recopy`` in ``test=r4`` on the RTL of ff457b7.

.. list-table::
   :header-rows: 1
   :widths: 22 24 27 27

   * - check
     - before
     - 64657df
     - ff457b7
   * - ``make bench-periods``
     - not run; ``make bench`` and ``make bench-16`` passed 12 of 12 each
     - 48 of 48 runs pass
     - 48 of 48 runs pass, in 101 s
   * - ``make bench-faults``
     - not run (13 faults in runs/039)
     - 15 faults, each failing its run at both periods, in 16 and 22 minutes with ``-j2`` at a load of 6 to 11
     - 16 faults, each failing its run at both periods, in 15.8 minutes with ``-j3`` at a load of about 8
   * - ``make bench-id-case``, ``make bench-walk``
     - not run
     - pass
     - pass, in 131 and 20 s
   * - re-copy case
     - none
     - ``test=commit_recopy`` fails on both blocks at both periods (listed miss)
     - ``commit_recopy`` in ``test=r4`` passes on both blocks at both periods
   * - sign-off design and bench checks
     - not run
     - pass on both blocks; the bench check's runs took 19.6 s (engine) and 12.7 s (derivative)
     - pass on both blocks; the bench check took 62 and 61 s, its runs 29.5 s (engine) and 18.0 s (derivative), at a load
       of about 9
   * - engine's 12 runs at 800 ps, one after the other
     - 739,607 cycles, 26.0 and 29.0 s at a load of 9 to 10
     - 828,896 cycles, 33.5 and 34.0 s on the same machine between those runs
     - 888,821 cycles, 28.7 and 28.2 s, against 26.5 and 26.8 s for the bench without ``commit_recopy`` (828,884 cycles)
       between those runs, at a load of 5 to 8

``test=r4`` grew from 60,381 to 125,394 cycles at 800 ps with ``commit_turns`` and to 185,331 with ``commit_recopy``, the
longest of the engine's runs, well inside the bench's watchdog of 400,000 cycles. ``test=r5`` grew from 55,073 to 79,349
cycles with ``order_delay_start``.

Not done or not checked
-----------------------

* ``commit_recopy`` makes one frame finish out of turn, in slot 1, while slot 0's frame is in the commit unit. No frame aborts
  in either sub-test, so an abort among the commits that the interface description counts is not exercised there.
* ``commit_turns`` and ``commit_recopy`` count commits at the ports; the slot that the commit unit takes is not seen.
* ``order_delay_start`` takes the slot to start two cycles after the remap handshake that frees it, which the RTL keeps and the
  interface description leaves free. A slower release would move the case to a later step and keep the check safe; a faster
  one would make the first-read check one cycle less strict.
* The runs on the RTL of 271f97d and 64657df were built by hand, as above; no make target does it. Only ``test=r4`` and
  ``test=r5`` ran on 271f97d, and ``test=r4`` at both periods and the engine's 12 runs at 800 ps on 64657df.
* The engine's 12 runs took 28 to 29 s at 800 ps one after the other, and the sign-off's bench check ran them in 29.5 s at a
  load of about 9, against the 40 s that the sign-off allows for all runs together. ``commit_recopy`` adds about 60,000
  cycles, 2 s, to every pass of the runs in the gate-level and mutant checks.
* The sign-off's coverage, mutant and gate-level checks were not run. Neither the interface description's register table and
  section Stepping nor the README name the new ``ID`` values.
