Sign-off of both blocks on the base of release 3.0
==================================================

The base of release 3.0 changes each block's constraint files (runs/030) and the testbench (runs/029), and neither block's
layout. Both blocks were signed off twice from clean clones of main, with the specification's locked limits beside the
checkout (the derivative's now with its exact outline), an empty HOME and ``make signoff SIGNOFF_FLAGS=--release``:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it shows
     - ``demotion_engine``
     - ``demotion_engine_16``
     - time
   * - first
     - 694ed8a
     - the per-block period files, before the bench changed
     - SIGNOFF PASS, 30 checks, record and 13 goals
     - SIGNOFF PASS, 30 checks, record and 17 goals
     - 62 minutes
   * - second
     - 8868970
     - the bench at any period with its new tests
     - SIGNOFF PASS, 30 checks, record and 13 goals
     - SIGNOFF PASS, 30 checks, record and 17 goals
     - 62 minutes

In both runs the project's own checks, the analysis tables and the release targets passed after each block. The record
checks passed without a new record, since every main figure is the one of runs/028::

    figures: bench_copy_lines_per_kcycle=981 bench_sweep_cycles=4102 bench_round_trip_cycles=5 synth_cells=72066
      die_area_um2=56162 core_area_um2=55139 cell_area_um2=11597 wire_length_um=7.3291e+05 power_mw=235.63 period_ns=0.893
      setup_slack_ns=0.027054 hold_slack_ns=0.008374 timed_endpoints=69354 exceptions=8 excepted_endpoints=856
      max_delays_ns=0.893
    SIGNOFF PASS demotion_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  goals        17 of 17 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS demotion_engine_16: 30 passed; not applicable: frozen, antenna, levels, faults

The layouts are the ones of release 2.0 and release 2.1 (runs/030 shows them equal byte for byte), and the workload run that
gives the power activity did not change, so power and IR drop did not move either.

.. list-table:: Figures of the second run
   :header-rows: 1

   * - figure
     - ``demotion_engine``
     - ``demotion_engine_16``
   * - setup slack at SS, hold slack
     - +27.1 ps, +8.4 ps
     - +29.0 ps, +7.5 ps
   * - power, cell area
     - 235.6 mW, 11,597 um2
     - 151.0 mW, 8,785 um2
   * - IR drop, port-register skew, clock slew
     - 1.66%, 18.9 ps, 35.0 ps
     - 2.03%, 12.8 ps, 31.3 ps
   * - mutants caught, of 30 and of 20 in control
     - 29 and 19 (96.7%, 95%)
     - 27 and 19 (90%, 95%), against 26 and 18 in runs/028

The survivors of the second run are the engine's 25 (``sram_clock_gate.sv:12`` test enable inverted) and 99
(``sweep_hand.sv:96`` start stuck at 0 in ``request_word``), and the derivative's 15, 26 and 27 and control 102 (runs/029).

Commits after 8868970 change documents and the analysis scripts. The analysis tables of the routed engine came out equal byte
for byte with the shared endpoint kinds (``scripts/endpoint_kind.tcl``) against the first run's.

CI
--

``.ci/run`` with an empty HOME passed in 1,596 s on a clean clone of 12a9f40, while another bench build ran on the machine,
and in 1,606 s (27 minutes) on a clean clone of 1024b15 with nothing else running. Both blocks and the bench's own runs at
both periods ran side by side. The trial of runs/031 runs outside CI.
