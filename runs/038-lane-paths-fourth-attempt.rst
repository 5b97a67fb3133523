Access lanes: a fourth attempt, and a clock-tree fault that it found
=====================================================================

Release 3.0's engine (runs/037) missed its setup goal by 0.8 ps and its hold goal by 3.0 ps, both on access-lane inputs. This
run is a fourth attempt on them, in build folders of its own: the lanes' valid captured in a plain register (RTL), the lanes'
input paths in SLVT, and a hold margin of their own. One variant met both goals at sign-off's slack check, but its clock tree,
built anew on the changed netlist, left 2,019 hold cells against the bar of 1,800, so none of it is adopted and the two goals
stay open in ``signoff/pending``. On the way, the equivalence check found that the clock-tree stage could move a gated register
onto an ungated leaf. That fault is fixed in ``flow/cts.tcl``, and the engine's clock-tree database of release 3.0 rebuilds
byte for byte with the fix.

Every layout below is the engine at its pinned 8 threads.

Cause
-----

The paths were read on the release layout with sign-off's extraction of each corner, in the layout tool's timer with both
corners loaded (``scripts/lane_windows.tcl`` with ``report_checks`` added, not committed). The worst two::

    acc0_line[2] -> u_ingress.u_lane0.capture_line[2]        setup +10.4 ps at SS, hold +6.8 ps at FF
      input20 BUFx2_L 25.4, hold9466 BUFx2_L 21.6, hold9467 BUFx2_L 21.0, hold9468 BUFx4_L 29.2 ps at SS; setup time 16.6 ps
    acc1_valid -> u_ingress.u_lane1.capture_valid            setup +11.0 ps at SS, hold +1.0 ps at FF
      input57 BUFx2_L 27.6, hold10201 BUFx4_R 37.6, _101712_ AND3x1_SL 25.9 ps at SS; setup time 24.8 ps

Hold cells move a lane's window between setup and hold at a fixed price: an LVT buffer's delay is about twice as long at SS as
at FF, so each picosecond of hold at FF costs about 2.2 ps of setup at SS, and a step to RVT, which the threshold balance of
runs/036 takes for hold, costs more. A lane endpoint therefore meets both goals only where its setup plus twice its hold
reaches 20 ps; the two valid inputs had 13.0 and 16.8 ps. The AND of valid with ready and reset in front of
``capture_valid`` is an AND3x1 whose slow edge raised the register's setup time to 24.8 ps, against 16.6 ps behind a buffer.

What-ifs on that layout, each cell of a lane's paths swapped in place and the path timed again:

==============================================  ==========================  ===========================  ===============
lane paths                                      window, payload pins        ``capture_valid``, acc1      setup + 2 hold
==============================================  ==========================  ===========================  ===============
as released (mostly LVT)                        17.2 to 26.0 ps             +11.0 / +1.0 ps              13.0 ps
every cell SLVT                                 24.0 to 34.9 ps             +28.5 / -4.4 ps              19.7 ps
every cell SLVT, AND3x4 in place of AND3x1      -                           +31.8 / -1.4 ps              29.1 ps
every cell RVT                                  -4.5 to -38.9 ps            -                            -
==============================================  ==========================  ===========================  ===============

An SLVT cell is faster than its LVT twin by far more at SS than at FF, so SLVT lane paths widen every window by 6 to 15 ps,
and SLVT hold cells cost less setup for each picosecond of hold than LVT ones.

Changes tried
-------------

* RTL: each lane's valid pin captured in a plain register like the payload, a register beside it keeping the cycle's ready,
  and ``capture_valid`` their AND, so that the captured beat keeps its cycle and the ingress's busy still counts it (R24).
  The locked bench passed 48 of 48 runs at 893 and 800 ps on both blocks, and all 11 bench faults failed at both periods.
* Routing stage, engine only: after setup repair at global route, every cell between a lane input and its first registers to
  its SLVT twin, and a logic gate into such a register's D pin to its strongest size. Hold repaired first with the lane inputs
  set aside at 10 ps, then on the lanes at 6 ps, three times, with the lanes' new hold cells swapped to SLVT in between.
* Recovery stage: the lane endpoints held to their 6 ps in place of 10 ps.

Runs
----

====  =====================================================  ==================  =================  ===========  ==========
run   changes                                                setup, hold         sign-off's slack   hold cells   equivalence
                                                             (flow, recovered)   check
====  =====================================================  ==================  =================  ===========  ==========
A     SLVT lane paths, 10 ps margin everywhere               +2.9 / +4.2 ps      -                  1,978 (1)    -
B     RTL, SLVT lane paths, lanes' margin 6 ps               stopped (2)         -                  -            -
C     as B, recovery holds the lanes to 6 ps                 +11.5 / +9.8 ps     +12.1 / +6.9 ps    2,004        fails (3)
D     as C, with the clock-tree fault fixed                  +9.1 / +10.0 ps     +10.5 / +8.6 ps    2,019        passes
E     as D on release 3.0's RTL                              stopped (4)         -                  -            -
====  =====================================================  ==================  =================  ===========  ==========

* (1) The recovery stage's own count; the others are the analysis's hold table (release 3.0: 1,522 and 1,623).
* (2) The recovery stage's RVT swaps took six lane endpoints from 10.0 to 9.7 ps of hold, under its 10 ps, with no RVT cell
  on their paths to take back.
* (3) Run C's whole sign-off with the record flag, on a clean clone, gave SIGNOFF FAIL with 27 checks passed and the
  equivalence and RTL checks failed: ``2 of 15347 registers' next states differ from the synthesised netlist:
  u_copy.u_write.wr_wdata[143], u_copy.u_write.wr_wdata[150]`` (section The clock-tree fault). The project's own equivalence
  run gave no answer within its budget, and the hold-cell target failed.
* (4) After routing the lanes stood at setup +7.1 ps and hold +4.6 ps, with the threshold balance of runs/036 stepping 44
  cells, and the recovery stage stopped on eight lane endpoints that lost 0.24 ps of hold with no RVT cell to take back.

In run C the lane windows (setup plus hold, ``make lane-windows``) were 20.5 to 41.1 ps at global route, 24.4 to 46.6 ps on the
routing stage's extraction and 24.7 to 47.6 ps on sign-off's, against 12.0 to 26.0 ps at release 3.0. The lanes' hold fell by
at most 1.3 ps from global route to sign-off (median +1.4 ps), so their 6 ps margin held. Sign-off's worst setup was
``acc0_line[1]`` (+12.1 ps) and its worst hold a copy-path register (+6.9 ps), which no lane held any longer.

Why runs C and D are not adopted. The RTL change gave synthesis a new netlist, and the tree builder built a different register
tree on it: one trunk stage to the centre where release 3.0 has two, and the SRAM branches on the SRAM root in place of the
tree's first net. The SRAM clock lead fell from 22.5 to 84.3 ps to 15.1 to 52.8 ps (2 of 50 macros at 50 ps or more, against
18), and the hold cells of run D went to 1,034 on SRAM inputs (release 3.0: 128), 188 between registers (58), 562 on the
read data inputs (1,167) and 188 on the lanes (183), 2,019 in all against the bar of 1,800. Run E kept release 3.0's netlist
and tree, and its lanes did not reach the goals without the RTL change.

The clock-tree fault
--------------------

Run C's two differing registers are AXI write-data registers behind the write engine's clock gate. The clock-tree stage moves
ungated port registers to leaves near the mean arrival, and it judged a register gated only where its clock net was driven by
the gate itself. Once the tree is built, a gate drives its own buffered branch, so the stage counted 0 of 675 port registers
as gated and moved two of the write-data registers to a leaf of the free-running clock, where they lost their enable::

    place:  wr_wdata[143] CLK on _018065_, the GCLK of u_copy.u_write.u_clock_gate.u_icg
    cts:    wr_wdata[143] CLK on clknet_leaf_118_clk, a leaf of clk, with wr_awaddr registers

The stage now looks up through the tree's buffers for a gate, and counts 512 of the 675 as gated::

    cts: 675 port registers, 512 behind clock gates, 21 of 23 moves kept, farthest 16.8 ps from the reference at the worse
      corner, 16.8 before

Release 3.0's 23 moves were all of ungated registers: with the fix, the clock-tree stage on release 3.0's placed database
makes the same moves and writes ``cts.odb`` and ``cts.def`` equal byte for byte to release 3.0's. The stages after it count
their inputs' content, so routing, recovery and the views are not redone, and release 3.0's figures stand.

What was not run
----------------

* Run D's own checks, analysis tables and whole sign-off: it ran only sign-off's slack and equivalence checks and the
  analysis's hold table. The derivative took run C's RTL change and passed its whole sign-off on it (setup +39.0 ps, hold
  +8.3 ps), which is not adopted either.
* The SRAM clock lead of the new tree was tried first in the clock-tree stage alone, on run D's placed database at 4 threads, where
  that stage gave 15.1 to 52.8 ps as at 8 threads. BUFx12f SRAM branches in place of BUFx6f gave 16.7 to 52.1 ps, and BUFx12f
  branches on the root's output net in place of the BUFx24 gave 19.9 to 62.0 ps (3 of 50 at 50 ps or more), against 22.5 to
  84.3 ps (18 of 50) at release 3.0, where the branches tap the trunk net above the root. A BUFx12f on the clock pin's net
  ahead of the tree, so that the branches tap the trunk net above the root as at release 3.0, gave 32.4 to 81.4 ps (28 of 50)
  there. Run D with that buffer, and with the BUFx24 built only where a branch would tap the root's output, at 8 threads gave
  29.6 to 78.7 ps (24 of 50) and left 1,007 hold cells by the recovery stage's count, but the tree built there put
  the lanes' window at 9.1 to 19.5 ps (median 15.2 ps), and the flow's timer read setup +0.6 ps and hold +2.9 ps, both on
  lane inputs. The lanes' window follows where the tree puts their capture registers against its mean at each corner, which
  moved by more than the SLVT paths gained; a leaf branch for the capture registers placed by the flow, as the SRAM branches
  are, was not tried.
