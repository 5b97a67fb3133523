Register clock gates
====================

runs/019 found 5,153 flops of ``clk`` with a load enable that were on the free clock although their output changes in under
10% of the workload's cycles. Synthesis gave each a hold multiplexer, and each flop drew clock power in every cycle. The RTL now
gates them through the ``clock_gate`` wrapper, one gate per group of at least 8 flops that share a load enable, with the load
enable (and the synchronous reset, where the group has one) as the gate's enable. Two changes landed, the second for the copy
path's units.

Groups
------

.. list-table::
   :header-rows: 1

   * - unit
     - groups
     - gates x flops
   * - victim queues
     - entries (bank, word, mask) of each hand; head registers
     - 64 x 27, 4 x 20, 4 x 11
   * - scheduler
     - word, set slot and set operation of each bank, with a new load enable (the next grant's valid)
     - 32 x 20
   * - sweep control
     - elapsed, sweep cycles, initialization count
     - 32, 20, 9
   * - core registers
     - held read data, sweep period by byte lane, order delay, track registers, destination frame, event counters, last abort
     - 17 gates, 416 flops
   * - read and write engines, request queues, ingress
     - next burst, write segments, queue outputs, track frame
     - 14 gates, 463 flops
   * - copy control
     - destination entries, slot frame and destination, slot timers, word line groups, word timers, request and done registers
     - 54 gates, 1,377 flops
   * - commit unit
     - done registers, remap data, abort registers, sequence number
     - 4 gates, 203 flops
   * - dirty tracker
     - pending lane sets, scan data, slot initialization, write port registers, summary rows
     - 13 gates, 369 flops

209 groups and 5,381 flops in all. These stay on the free clock: the staging buffer's ``landed`` bits, which feed the staging
read gates' enable, and its segment lengths (4 flops); the AXI address registers, whose enable is the port's ready, high in
most cycles; the skid buffer entries, which capture the lanes' pins and whose enable is high about half the time; groups under 8
flops; registers assigned in every cycle; and the ``apb_clk`` groups, which draw about 4 uW each.

Synthesis (R14)
---------------

The gated RTL was synthesized once in each step and counted against the synthesis before it:

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - cell area um2
     - flops on gated clocks
     - clock gates
     - feedback gates
   * - base (runs/019)
     - 78,509
     - 10,258.7
     - 8,594
     - 55
     - 9,989
   * - first step, without the SRAM gates
     - 74,869
     - 9,927.5
     - 12,026
     - 193
     - 7,538
   * - main with the SRAM gates and the first step
     - 74,840
     - 9,962.1
     - 12,026
     - 243
     - 7,436
   * - second step, the copy path
     - 72,066
     - 9,713.8
     - 13,975
     - 314
     - 5,988

Power
-----

``signoff run --only power`` on each routed layout, before the recovery stage of runs/022:

.. list-table::
   :header-rows: 1

   * - layout
     - power_mw
     - standard cells and gates, mW
   * - base (runs/019)
     - 368.80
     - 25.44
   * - SRAM gates
     - 245.99
     - 25.10
   * - SRAM gates and the first step
     - 239.87
     - 19.04
   * - SRAM gates and both steps
     - 236.30
     - 15.43

Bench and mutants
-----------------

All 12 runs of the locked bench pass on each step at 32 and 16 banks. The sign-off's function checks on the second step:
lines 100% (1,319 of 1,319), branches 99.4% (537 of 540), mutants 28 of 30 and 19 of 20. Three mutants survive. One is the
earlier survivor in ``sweep_hand`` (hand 0's start as a condition). One holds a victim queue entry's gate enable at 0
(hand 3, entry 7), which no run reads back. One inverts the test enable of a bank's SRAM gate, which keeps that macro's clock
running in the functional mode and changes no output. The bench is locked, so no test was added; the survivors are listed in
the README.
