Control cones and lane capture at 800 ps
========================================

The trial of release 2.0's RTL at 800 ps (runs/031) left the access lanes and the control cones of the copy control, dirty
tracker, victim queues, sweep control, filter and staging read enables under or near +10 ps at global route. This run
records the RTL changes of release 3.0 for those classes, each written into the specification first. The bench is held to its
locked copy, so each change keeps the ports' behaviour as the bench checks it. Each change was judged at placement and global
route on 4 threads, in a clone of its own, with ``make endpoint-classes``; the other changes and the flow were those of main at
the time (release 2.0's clock tree and repair).

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - class
     - change
     - why the bench's timing holds
   * - access lanes in
     - Frame, line and write flag go into capture registers that load on every edge, with the port behind its buffer on D
       and no enable. The head of a lane is its oldest skid entry, or the capture register while the entries are empty.
       Ready counts the capture register and the entries together and falls at two beats, as before. The capture
       register's valid counts in the ingress's busy, so the fence's drain waits for a beat that it holds (R24).
     - Each beat reaches the filter and the set and note queues in the same cycle as before, and ready moves in the same
       cycles. The 52 FIGURE and CASE lines of ``make bench-periods`` equal those of main before the change.
   * - victim queues, sweep control
     - The count of a hand's 16 reply flags is registered a cycle after the hand's reply register. Occupancy and the
       entered count take it a cycle later, and the reservation ends in that cycle, so it still covers the word.
     - A hand samples ``take_allowed`` one cycle before each request, at t+5 and t+7 around a reply at t+5 with the
       5-cycle round trip. The count is absent at t+5 and present at t+7 before and after, so every take bit is the same
       (``take_bit_pairs``).
   * - filter, register clock-gate enables
     - Each entry's clear match, for granted words and the parked frame, is computed in the grant cycle, for the entries
       and for both lanes' incoming frames, and registered. At grant + 1 an entry inserted at the grant takes its incoming
       frame's match, every other entry its own.
     - The clear still takes effect at grant + 1, and a frame inserted at grant + 1 is kept.
   * - copy control
     - The head word's next re-copy burst (ready flag, line, last line) is registered a cycle before the request load. A
       load clears the burst's group and the request register then stays valid for a cycle, so no load takes a stale pick
       (an assertion checks the pick against the head word at every re-copy load).
     - A slot's start is as before. After a word is used up, the next word's first re-copy burst can go a cycle later:
       r5 gives 1,359 and 1,363 read bursts against 1,361 on the engine at 893 ps and the derivative at 800 ps, and passes.
   * - dirty tracker
     - The slot initialization request is registered in the copy control. In the cycle after the start the register holds
       the slot's wait, loads its timer (N - 1, since it counts from a cycle after the frame enters the compare) and gives
       the tracker its first word, and it blocks a start in that cycle (R23).
     - The first read still comes N + 2 cycles after the start, as before, and the start, the destination pop and the
       tracker's writes are cycle for cycle as before (``dest_push_pop``).
   * - staging SRAM clock-gate enables and read enables
     - Each staging macro has two copies of the read enable's last gate, one for its read clock gate and one for
       ``ren_in``, held through synthesis (a keep attribute did not stop their merge, dont_touch did).
     - No change at any port.

Two RTL assertions cover the reviews' findings. The ingress asserts that the drain never ends while a lane's capture register
or skid entries hold a beat (R24). The copy control counts the order delay from each frame's entry into the compare in a
counter that only the check reads, which synthesis drops, and asserts that a slot's first read does not load before it has run
out (R23). The copy control's earlier check that the slot timer reads 0 at a main-pass load fired in the same cycle on the
fault below and stopped the simulator before the new message, so it was taken out; it was one cycle stricter on a slot's
first burst.

Bench
-----

On the final RTL ``make bench-periods`` passes 12 of 12 runs for each block at 893 and at 800 ps, ``make bench-walk`` and
``make bench-id-case`` pass, and each of the 11 bench faults fails at both periods. The two new faults::

    capture_busy_dropped: access_ingress.sv, "|| |lane_captured" deleted from busy, test=workload
      [19613000] %Error: access_ingress.sv:347: Assertion failed in demotion_engine_tb.dut.u_ingress   (893 ps)
      [18514000] %Error: access_ingress.sv:347: Assertion failed in ...                                 (800 ps)
    wait_skips_request: copy_control.sv, the request register taken out of the slot's wait, test=workload
      [12293000] %Error: copy_control.sv:722: Assertion failed in demotion_engine_tb.dut.u_copy.u_control: first read of
      slot 0 issued within the order delay of its frame entering the compare   (893 ps; at 800 ps at 11213000)

Only the assertion catches ``capture_busy_dropped``. Every other run of the engine passes on it at both periods, so no bench
check notices an early end of the drain by itself. The filter fault ``filter_clear_word`` follows the new clear compare and
fails as before (``filter offsets: 14 hits at even orders, expected 12``). The sign-off's lock, design and bench checks pass on
the final RTL (round trip 5 cycles, sweep 4,102 cycles, copy 981 lines per 1,000 cycles, as at release 2.0).

Synthesis
---------

==================================  ================  ================  ================
block                               main at 800 ps    lanes, queues,    copy control,
                                                      filter            tracker, staging
==================================  ================  ================  ================
engine cells / registers            72,277 / 15,202   72,974 / 15,236   71,899 / 15,215
derivative cells / registers        51,584 / 12,356   51,488 / 12,390   52,350 / 12,369
==================================  ================  ================  ================

The lanes add 58 capture flops and one skid flop a lane, the filter loses 50 and the victim queues gain 24. The copy side adds
the request register, the burst's ready, line (10) and last-line (4) registers, less the tracker's 3-bit slot register.

Classes
-------

Worst setup slack in ps at SS. Each column is one run of the changed RTL with main's flow at the time. Single runs of nearly
the same RTL moved classes that no change touched by up to 40 ps (the write engine +32.8 and +1.3 ps, the filter +62.5 and
+21.9 ps between two runs that differ in one decrement), so a class is judged by its cause being gone from its worst path as
much as by its figure.

=================================  ========  ======  ==========  ========  ============
class                              runs/031  main    lanes,      runs/031  copy side,
                                   placed    placed  queues,     global    global route
                                                     filter, GR  route
=================================  ========  ======  ==========  ========  ============
access lanes in                    +47.0     -       -0.5        -1.0      -
recent-frame filter                +82.5     -       +29.0       +15.6     -
register clock-gate enables        +129.9    -       +15.1       +11.3     -
sweep control                      +57.0     -       +44.3       +11.8     -
victim queues, worst               +64.5     -       +25.6       +11.2     -
copy control                       +40.7     +19.5   -           +1.1      +0.9
dirty tracker                      +64.2     +35.7   -           +10.8     +12.0
SRAM clock-gate enables            +202.0    +122.5  -           +17.1     +16.5
SRAM inputs, staging               +231.0    +154.2  -           +55.0     +59.4
=================================  ========  ======  ==========  ========  ============

The causes named in runs/031 are gone from the worst paths. The filter's worst now starts at a lane's ``entries_empty``
register (22 levels), the sweep control's at ``round_trip_max`` in the bank field, the victim queues' at ``entry_count``; the
registered flag count, occupancy and ``victims_taken`` stand at +66 to +68 ps. The copy control's 25-level path from
``word_head`` is gone; its worst, ``phase[10]`` to ``outstanding[12]`` at +0.9 ps, carries three hold cells (64 ps) from the
routing stage. The dirty tracker's cross-unit path from ``phase`` to ``init_busy`` is gone, and its worst is inside the tracker
(``scan_state`` to ``write_mask``). The staging read gate's enable arrives with 20.5 ps of slew against 125.6 ps, and the
gate needs 89.3 ps of setup against 99.7 ps; the landed compare from ``read_count`` and the late launch clock set its slack
now.

The lanes stay at -0.5 ps with main's flow: the hold repair took back the setup that the RTL freed, because the inputs' window
is set by the clock (runs/034). The figures of the integrated layout are in runs/035.

What was not run
----------------

* No run went past global route here, and the derivative was neither placed nor routed.
* A 6-cycle round trip would move the flag count past the t+7 sample, and the take decision would lag four requests, outside
  the bench model's range of 1 to 3. This was worked through by hand and not simulated; the bench's round trip is 5 cycles.
* The order-delay check reads the order delay a cycle before the timer loads, so it would fire falsely if software lowered
  ``ORDER_DELAY`` by 2 or more in exactly that cycle. No run does that; r5 changes it between phases, to 0 among others.
