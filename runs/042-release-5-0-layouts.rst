Release 5.0 layouts: commit turns
=================================

The RTL of release 5.0 hands finished frame slots to the commit unit in turn, from the slot after the one taken last, and only
while the commit unit is idle (runs/041 gives the bench). It also loads the copy control's order-delay assertion from the slot
timer's value, so that an ``ORDER_DELAY`` write on a slot's start edge no longer stops simulation; that count feeds the
assertion alone and leaves no cell. ``ID`` moves to the next base layers: 0x44450005 for ``demotion_engine`` and 0x44451004 for
``demotion_engine_16``. Both blocks were laid out again from their floorplans, in their outlines, pins, macro placement and power
grid.

First layout, with the hand-off register loaded whenever it was free
--------------------------------------------------------------------

The RTL of 64657df (the turn without the idle condition) laid out with release 4.0's flow met the engine's setup and hold
goals at sign-off's slack check (+11.2 and +8.0 ps), but the recovery stage left 1,435 hold cells, 1,821 with the HB port
buffers, over the bar of 1,800. Most were on the state SRAM inputs (751): the clock-tree stage could tap banks 0 to 3, 8, 9,
30 and 31 no more than 13 to 20 ps ahead of their registers, even from the SRAM root, on the register tree built for this
netlist. Sign-off had read hold 1.4 ps below the stage's worst, so the stage's floor of 10 ps came down to 8 ps (the +5 ps goal
with 3 ps in hand): 1,152 cells left. Sign-off's setup then fell from +11.2 to +9.5 ps on lane 0's ``acc0_frame[7]`` with no
cell of that path changed, because the constraints took another register as the mean arrival::

    0.2816 ^ u_copy.u_staging.slot_data[651]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    0.8616 v input external delay

The lane balance after routing now aims 3 ps above the setup goal. That layout gave +12.2 ps and +5.7 ps in sign-off's slack
check, and its whole sign-off passed every check except the pending row itself, which nothing failed under any longer.

The bench then found a frame that finished out of turn (after a re-copy pass) committed behind 8 commits of other frames,
since the hand-off register had already taken the next slot in turn during the commit under way. The RTL of ff457b7 loads it
only while the commit unit is idle, which costs one cycle a commit.

Second layout: the recovery stage stopped early
-----------------------------------------------

The changed netlist (73,120 cells at synthesis against 72,487) gave another register tree, and the recovery stage ended with
2,910 hold cells::

    hold batch 4: 1 endpoints below their limit (u_copy.u_commit.sequence_number[14]$_DFF_P_/D max slow 19.80 ps against 20.00),
      0 nets over a limit (), 27 of 27 cells kept, 0 tried again
    hold batch 4: 0 cells out, 2083 in all, ...
    hold cells: 2083 taken out, 2910 left, 52 kept for their endpoints

One setup endpoint, 0.2 ps above its 20 ps margin when the limits were noted and fed by no cell of any batch, fell under it in
every trial. The batch was halved down to its first 27 cells, which were kept, and the stage stopped at the first batch that
took nothing out. Endpoints within the extraction's 0.5 ps spread above a margin now get that spread, as those below it did,
and a batch that takes nothing out only adds its cells to those kept: 1,137 cells left.

Sign-off's slack check then read hold +4.7 ps at FF on ``beat_data[298]`` into the staging ``write_data[298]`` and +4.9 ps on
``acc1_valid`` into lane 1's ``ready_q``, against +6.6 and +8.0 ps or more in the flow's timer, and the derivative +5.0 ps on
``request_dest[26]`` into the read engine's ``next_dest[26]``. The copy path's register pairs lost up to 3.3 ps to sign-off's
extraction, so the removal keeps 9 ps (the goal with 4 ps in hand), and the lane balance aims at +8 ps of hold as at +13 ps
of setup. ``acc1_valid``'s capture register sits on a leaf 29 ps after the reference register at FF, and one threshold step
took its path from setup +16.1 and hold +5.5 ps to +11.8 and +6.8 ps in the flow's timer, the best balance that the steps reach.

.. list-table:: Flow's timer at each stage of the final layouts (8 threads for the engine, 4 for the derivative)
   :header-rows: 1

   * - stage
     - ``demotion_engine``
     - ``demotion_engine_16``
   * - synthesis
     - 73,120 cells
     - 51,759 cells
   * - place
     - setup +39.7 ps, hold -14.7 ps
     - +78.2 ps, -14.6 ps
   * - clock tree
     - +6.5 ps, -0.1 ps; SRAM leads 8.4 to 52.9 ps
     - +52.1 ps, -29.1 ps; SRAM leads 27.1 to 64.5 ps
   * - routed
     - +11.8 ps, +6.8 ps
     - +50.8 ps, +12.0 ps
   * - recovery
     - +12.0 ps, +6.7 ps; 50,232 cells RVT, 1,230 hold cells left
     - +24.1 ps, +9.1 ps; 44,053 cells RVT, 613 hold cells left

Sign-off
--------

Both blocks' hand-off LEF, pin order and macro placement rebuilt byte for byte, and their Liberty views were renewed with
``make handoff``. Each block then ran ``make signoff-block SIGNOFF_FLAGS=--record`` on a clean clone of main with the
specification's locked limits beside it and an empty HOME: the engine on a789dc8, the derivative on 8652e4f. The engine::

    PASS  slack        36 of 36 items passed, 458 s
    PASS  mutants      2 of 2 items passed, 1336 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF PASS demotion_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record
    check_targets: PASS standard-cell power: 15.682 mW at TT with the workload activity (...), at most 23.2 mW
    check_targets: PASS hold cells: 1572 of all causes (...), at most 1800
    own checks and sign-off of demotion_engine: passed

Setup is +13.0 ps at SS and hold +5.3 ps at FF, on ``acc1_valid`` into lane 1's ready register, so the engine meets every goal
and its pending row is gone. Its run took 33 minutes.

The derivative's first record run, on 3b7ea95, failed on static IR drop alone (28 checks passed)::

    FAIL  ir           0 of 2 items passed, 905 s
            fail drop/VDD: 3.4797 % (at most 3), 24.4 mV at clkbuf_sram_175333 (87.048, 78.03)
            fail drop/VSS: 3.3624 % (at most 3), 23.5 mV at clkbuf_sram_195335 (87.048, 78.3)

On the derivative's new tree 33 of its 34 SRAM branches tapped the tree's root net ``clknet_0_clk``, and the clock-tree stage
placed each branch buffer beside the tap's driver: 33 BUFx6f stood within a few microns of the root buffer at a row end, and
the lowest 108 instances of the drop map lay in that spot. Each of the derivative's branch buffers now stands 15 um from the
driver towards its gate, while the engine's stay beside its own SRAM root, so the engine's clock-tree database rebuilt byte for
byte and its record run stands. The derivative's SRAM leads became 28.4 to 67.0 ps (27.1 to 64.5 ps before).

The derivative's record run on 8652e4f::

    PASS  ir           2 of 2 items passed, 868 s
    PASS  goals        17 of 17 items passed, 0 s
    SIGNOFF PASS demotion_engine_16: 29 passed; not applicable: frozen, antenna, levels, faults, record
    check_targets: FIGURE standard-cell power: 12.868 mW at TT with the workload activity (...), no target for demotion_engine_16
    check_targets: FIGURE hold cells: 1079 of all causes (...), no target for demotion_engine_16
    own checks and sign-off of demotion_engine_16: passed

Its static drop is 2.37% (VDD) and 2.43% (VSS), still worst at branch buffers near the root, whose gates stand within 30 um
of it and keep their place. The run took 32 minutes, and ``runs/signoff.csv`` takes both blocks' rows from the two runs.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - ``demotion_engine`` 4.0 (runs/040)
     - ``demotion_engine`` 5.0
     - ``demotion_engine_16`` 4.0 (runs/040)
     - ``demotion_engine_16`` 5.0
   * - setup slack at SS
     - +11.5 ps
     - +13.0 ps
     - +37.1 ps
     - +38.1 ps
   * - hold slack at FF
     - +2.1 ps
     - +5.3 ps
     - +8.4 ps
     - +7.6 ps
   * - power at TT (``power_mw``)
     - 241.1 mW
     - 239.7 mW
     - 151.4 mW
     - 151.3 mW
   * - standard-cell power, hold cells (analysis)
     - 17.1 mW, 1,591
     - 15.7 mW, 1,572
     - 13.0 mW, 1,271
     - 12.9 mW, 1,079
   * - cell area, synthesized cells (sign-off count)
     - 11,637 um2, 72,468
     - 11,656 um2, 73,079
     - 8,883 um2, 52,434
     - 8,913 um2, 51,734
   * - port-register skew, clock slew (TT)
     - 14.1 ps, 35.4 ps
     - 11.9 ps, 40.6 ps
     - 6.8 ps, 34.2 ps
     - 7.1 ps, 35.5 ps
   * - static IR drop
     - 1.75%
     - 1.84%
     - 1.71%
     - 2.43%
   * - mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - round trip, full sweep, sustained copy
     - 5, 4,102, 981
     - 5, 4,102, 981
     - 5, 2,054, 981
     - 5, 2,054, 981

The engine's SLVT share is 4.1% (3.3% at release 4.0).

CI
--

``.ci/run`` on a clean clone of 48989dd with an empty HOME, on a machine otherwise idle, ended ``ci: passed`` in 2,093 s.
Both blocks' flows reproduced the figures above, and the testbench's 16 faulted RTL copies at both periods ended last.

Not done or not checked
-----------------------

* No ``make signoff`` with the release flag ran on release 5.0.

* The lanes' windows (setup plus hold, ``make lane-windows`` on sign-off's extraction) are 19.0 to 32.3 ps, median 27.4 ps,
  the least on ``acc1_valid`` (setup +14.0 ps, hold +5.0 ps by the flow's timer on sign-off's parasitics).
* The lanes' window still follows where the clock tree puts their capture registers against the register that the
  constraints take as the mean arrival, which each netlist moves: ``acc1_valid`` keeps +5.3 ps of hold at sign-off, and the
  copy path's register pairs +5.4 ps. The flow does not set those capture leaves.
* Banks 0 to 3, 8, 9, 30 and 31 are clocked only 8 to 20 ps ahead of their input registers at the clock-tree stage, and their
  inputs carry most of the hold cells. The clock-tree stage was not changed.
* The engine's layout still carries the unloaded BUFx24 ``clkbuf_sram_root`` that the clock-tree stage builds ahead of the
  SRAM branches.
