First sign-off of the routed block
==================================

The layout of runs 005 and 006 was routed on M2 to M7 with M1 for the cells' pins, filled, and
streamed to GDS by KLayout with the platform's layer map. A first timing run (``--only
slack,electrical,clocks``) and then one whole sign-off were made on it.

Timing run
----------

The timing run passed slack and clocks and failed the slew limit on four pins::

    fail slew/func/SS: 4 pins over; worst u_copy.u_read.u_clock_gate.u_icg/ENA 0.4324 ns (at most 0.32),
        u_copy.u_write.u_clock_gate.u_icg/ENA 0.4302 ns (at most 0.32)

One ``INVx1`` drove the enables of the read, staging and write clock gates, 60 um apart. The
flow had repaired slew only at placement, before the hold buffers and the tree moved cells. Hold
at the fast corner was met by 0.5 ps, 6 ps less than the flow's own extraction gave. The flow
now runs ``repair_design`` after the tree and after global routing, and repairs hold with a
margin of 10 ps in place of 5.

=========================  ============  ============
Figure (sign-off)          Before        After
=========================  ============  ============
Setup, worst               +30.1 ps      +39.8 ps
Hold, worst                +0.5 ps       +7.4 ps
Pins over the slew limit   4             0
=========================  ============  ============

Whole sign-off
--------------

``signoff run signoff/demotion_engine.toml -j 8`` took 29 minutes. Its verdict was SIGNOFF FAIL.
Every timing, layout and deck check passed: slack (36 items, both modes, SS, TT and FF), clocks,
electrical, sdc, constrained, exceptions, corners, parasitics, placement, macros, grid, routing
(0 router violations), drc (0 judged markers), lvs, equiv and rtl. Antenna was not applicable,
since the kit has no antenna rules.

Two failures were in the configuration and are mended:

* ``structure:unread_input`` listed ``apb_paddr[1:0]``, ``apb_pprot`` and ``rd_rlast``. The
  interface ignores the first two, and the read engine counts the beats of a burst, so RLAST
  feeds an assertion only. They are listed under ``[[allow]]`` with that reason.
* ``crossings:reset/rst_n#2``, the reset entry for the shift mode, matched nothing, because
  sign-off searches no crossings in a mode that only shifts chains. The entry is removed.

Structure and crossings then passed in a run of their own.

The rest wait for the testbench, which ``design.json`` does not name yet: design (its item
``bench``), bench, coverage, mutants, gatesim, power and ir, whose runs need the bench, and the
three goals, which are the bench's figures. Record failed because ``runs/signoff.csv`` did not
exist. These stand in ``signoff/pending``.

Not checked
-----------

The DRC deck ran on 115 of the die's 572 windows; 77,805 markers in 14 rules that stock blocks
also break were not judged. Power and static IR drop were not computed, for want of the
workload. SRAM timing rests on typical-only views with 10% derates, so paths through the macros
are estimates.
