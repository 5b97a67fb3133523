Release 4.0 layouts: victim takes and re-copy turns
===================================================

The RTL of release 4.0 changes two rules (runs/039 gives the bench). A hand's victim queue reserves one of its 17 words per
taken request in flight, in place of 16 of 32 frames, so every request takes while the queue is short. The re-copy engine
serves the waiting slots in turn from the one after the last served, in place of the lowest-numbered first. ``ID`` moves to
the next base layers: 0x44450004 for ``demotion_engine`` and 0x44451003 for ``demotion_engine_16``. Both blocks were laid
out again from their floorplans with release 3.0's flow, in their outlines, pins, macro placement and power grid.

Recovery stopped on the lane inputs
-----------------------------------

The engine routed at setup +4.6 ps and hold +2.3 ps in the flow's timer, and the recovery stage then stopped::

    recover: RVT round 5: 46 endpoints below their limit, 0 nets over a limit, 0 cells taken back
    Error: recover.tcl, 272 recover: no RVT cell left to take back for 46 endpoints and 0 nets
      (u_ingress.u_lane1.capture_valid$_DFF_P_/D min fast 2.01 ps against 2.26, ...)

All 46 endpoints were access-lane capture registers, and each had lost 0.22 to 0.25 ps of hold. The failing path, written
out with its clock, showed the cause: the input delay counts from the clock pin of the register that the constraints took as
the mean arrival (here ``u_banks.g_hand[2].u_queue.g_entry[10].bank[1]``), and that register had been swapped to RVT, which
moved its clock arrival from 161.62 to 161.37 ps::

    159.231 ^ clkbuf_0__018017_/Y (BUFx12f_ASAP7_75t_L)
    161.394 ^ u_banks.g_hand[2].u_queue.g_entry[10].bank[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    161.394 v input external delay

The stage takes back the registers on the leaf of a port path's reference register, but it asked for the mean-arrival
register after its RVT swap, when the mean had moved and named another register. A probe that swapped every candidate and
then took back the sequential cells alone brought the lane path back to its start (2.015 to 2.264 ps). The stage now asks for
the reference before the swap, takes back the loads of every net on the clock paths of a failing path's ends, and the other
loads of the failing path's own nets (a sibling load, ``remap6715`` on the lane 1 valid input's net, moved that path by
0.027 ps), and writes the worst failing path to ``recover.failing.txt`` when it stops.

.. list-table:: Flow's timer at each stage (8 threads for the engine, 4 for the derivative)
   :header-rows: 1

   * - stage
     - ``demotion_engine``
     - ``demotion_engine_16``
   * - synthesis
     - 72,509 cells
     - 52,459 cells
   * - place
     - setup +59.6 ps, hold -15.1 ps
     - +80.5 ps, -14.7 ps
   * - clock tree
     - +3.2 ps, -0.0 ps
     - +52.2 ps, -36.7 ps
   * - routed
     - +4.6 ps, +2.3 ps
     - +50.3 ps, +12.4 ps
   * - recovery, before the fix
     - stopped (46 lane endpoints)
     - +34.4 ps, +10.2 ps
   * - recovery, with the fix
     - +10.6 ps, +2.4 ps; 46,403 cells RVT, 1,221 hold cells left
     - +34.4 ps, +10.2 ps; 40,471 cells RVT, 747 hold cells left

The engine's worst routed setup path, before recovery, runs in the copy control from a slot's phase through the burst pick
to ``request_frame[12]``, with two hold buffers of 49 ps at its end. Recovery's hold-cell removal takes them out.

Sign-off
--------

Both blocks' hand-off LEF, pin order and macro placement rebuilt byte for byte, and their Liberty views were renewed with
``make handoff``. Each block then ran ``make signoff-block SIGNOFF_FLAGS=--record`` on a clean clone of main with the
specification's locked limits beside it and an empty HOME: the engine on dfc25dc, the derivative on a21aabd, which differs from
it in documents only. The engine::

    PASS  slack        36 of 36 items passed, 292 s
    PASS  mutants      2 of 2 items passed, 1469 s
    OPEN  goals        12 of 13 items passed, 0 s
            fail hold_slack_ns: 0.002143 (at least 0.005) [open: +2.1 ps at FF against +5 ps, ...]
    SIGNOFF OPEN demotion_engine (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
    check_targets: PASS standard-cell power: 17.108 mW at TT with the workload activity (...), at most 23.2 mW
    check_targets: PASS hold cells: 1591 of all causes (...), at most 1800
    own checks and sign-off of demotion_engine: passed

The setup goal is met: +11.5 ps at SS on lane 0's ``capture_frame[5]``, so its row left ``signoff/pending``. The hold goal
stays open at +2.1 ps at FF on ``acc1_valid`` into lane 1's ``capture_valid``, whose setup at SS is +15.0 ps.

The derivative::

    PASS  goals        17 of 17 items passed, 0 s
    SIGNOFF PASS demotion_engine_16: 29 passed; not applicable: frozen, antenna, levels, faults, record
    check_targets: FIGURE standard-cell power: 13.008 mW at TT with the workload activity (...), no target for demotion_engine_16
    check_targets: FIGURE hold cells: 1271 of all causes (...), no target for demotion_engine_16
    own checks and sign-off of demotion_engine_16: passed

The engine's run took 35 minutes and the derivative's 28, one after the other, and ``runs/signoff.csv`` takes both blocks'
rows from them.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - ``demotion_engine`` 3.0 (runs/037)
     - ``demotion_engine`` 4.0
     - ``demotion_engine_16`` 3.0 (runs/037)
     - ``demotion_engine_16`` 4.0
   * - setup slack at SS
     - +9.2 ps
     - +11.5 ps
     - +31.3 ps
     - +37.1 ps
   * - hold slack at FF
     - +2.0 ps
     - +2.1 ps
     - +9.3 ps
     - +8.4 ps
   * - power at TT (``power_mw``)
     - 241.0 mW
     - 241.1 mW
     - 151.3 mW
     - 151.4 mW
   * - standard-cell power, hold cells (analysis)
     - 17.0 mW, 1,623
     - 17.1 mW, 1,591
     - 12.9 mW, 1,391
     - 13.0 mW, 1,271
   * - cell area, synthesized cells (sign-off count)
     - 11,636 um2, 72,311
     - 11,637 um2, 72,468
     - 8,972 um2, 52,544
     - 8,883 um2, 52,434
   * - port-register skew, clock slew (TT)
     - 23.2 ps, 36.3 ps
     - 14.1 ps, 35.4 ps
     - 10.4 ps, 36.5 ps
     - 6.8 ps, 34.2 ps
   * - static IR drop
     - 2.12%
     - 1.75%
     - 1.73%
     - 1.71%
   * - mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - round trip, full sweep, sustained copy
     - 5, 4,102, 981
     - 5, 4,102, 981
     - 5, 2,054, 981
     - 5, 2,054, 981

CI
--

``.ci/run`` on a clean clone of 8a9f1c8 with an empty HOME, on a machine otherwise idle, ended ``ci: passed`` in 1,862 s.
Both blocks' flows and checks ended before the testbench's side, whose 13 faulted RTL copies at both periods ran last.

Not done or not checked
-----------------------

* The engine's hold goal is open (``signoff/pending``). No fifth attempt on the lane window was made in this change.
* The engine's layout still carries the unloaded BUFx24 ``clkbuf_sram_root`` that the clock-tree stage builds ahead of the
  SRAM branches.
* Mutant survivors got no new test in this change: engine 25 and 90, derivative 14, 26, 103 and 105.
* No ``make signoff`` with the release flag ran on this layout, and no ECO or metal change is involved.
* CI took 31 minutes, over its 30-minute aim.
