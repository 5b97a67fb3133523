Release 2.0
===========

Release 2.0 is the layout of main with the SRAM clock gates (runs/020), the register clock gates (runs/021) and the recovery
stage after routing (runs/022), signed off with the goals of the specification's section Power and area targets of release 2.0
beside the locked limits. The bench is the locked one, unchanged.

Recorded sign-off
-----------------

``make signoff SIGNOFF_FLAGS=--record`` on the build of 6d583a5 ("Renew the timing views from the layout with repeated SRAM
branch wires") took 35 minutes and gave SIGNOFF PASS; the figures went into ``runs/signoff.csv`` at adc3b67::

    signoff 1.6d: demotion_engine (block, asap7); logs in build/signoff/demotion_engine
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 5 s
    PASS  electrical   13 of 13 items passed, 313 s
    PASS  slack        36 of 36 items passed, 316 s
    PASS  power        4 of 4 items passed, 723 s
    PASS  ir           2 of 2 items passed, 925 s
    PASS  bench        16 of 16 items passed, 1087 s
    PASS  gatesim      24 of 24 items passed, 1470 s
    PASS  drc          3 of 3 items passed, 1708 s
    PASS  clocks       16 of 16 items passed, 1936 s
    PASS  mutants      2 of 2 items passed, 1987 s
    PASS  goals        13 of 13 items passed, 0 s
    figures: bench_copy_lines_per_kcycle=981 bench_sweep_cycles=4102 bench_round_trip_cycles=5 synth_cells=72066
      die_area_um2=56162 core_area_um2=55139 cell_area_um2=11597 wire_length_um=7.3291e+05 power_mw=235.63 period_ns=0.893
      setup_slack_ns=0.027054 hold_slack_ns=0.008374 timed_endpoints=69354 exceptions=8 excepted_endpoints=856
      max_delays_ns=0.893
    SIGNOFF PASS demotion_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's checks after it first failed the scan shift simulation: its cell models had been written from the LVT and SLVT
views before the kit list gained RVT, and make did not rebuild them for a list change::

    build/demotion_engine/verify/route.v:415485: error: no module, interface, program or primitive is named SDFHx1_ASAP7_75t_R

The models now depend on ``tools/verify.mk`` too, and ``make verify`` then passed: equivalence, both reset simulations, the
scan shift through all 16 chains, the targets, the integration check and the timing models at all three corners. ``make
analysis`` and the release targets passed in the same run::

    check_targets: PASS SLVT share: 1.9% (1531 of 78923 cells without taps, fill and decap: LVT 14546, SLVT 1531, RVT 62846), at most 28%
    check_targets: PASS standard-cell power: 14.914 mW at TT with the workload activity (build/demotion_engine/analysis/power.txt), at most 23.2 mW
    check_targets: PASS hold cells: 1432 of all causes (build/demotion_engine/analysis/hold.txt), at most 1800

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of adc3b67, with the locked limits beside it and an empty HOME,
rebuilt every stage from the committed files and took 39 minutes 19 s. The command gave the same figures as the recorded run,
and its record check compared them::

    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_copy_lines_per_kcycle=981 bench_sweep_cycles=4102 bench_round_trip_cycles=5 synth_cells=72066
      die_area_um2=56162 core_area_um2=55139 cell_area_um2=11597 wire_length_um=7.3291e+05 power_mw=235.63 period_ns=0.893
      setup_slack_ns=0.027054 hold_slack_ns=0.008374 timed_endpoints=69354 exceptions=8 excepted_endpoints=856
      max_delays_ns=0.893
    SIGNOFF PASS demotion_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    equivalence: PASS
    reset_x: PASS
    reset_x: PASS
    scan_shift: PASS
    check_targets: PASSED
    check_integration: PASS
    check_liberty: PASS
    check_liberty: PASS
    check_liberty: PASS
    analysis took 88 s, tables in build/demotion_engine/analysis
    check_targets: PASS standard-cell power: 14.914 mW at TT with the workload activity (build/demotion_engine/analysis/power.txt), at most 23.2 mW
    check_targets: PASS hold cells: 1432 of all causes (build/demotion_engine/analysis/hold.txt), at most 1800
    check_targets fails its deliberately bad tables, as it must
    own checks and sign-off: passed

The abstract, pin order and macro placement rebuilt byte for byte against ``handoff/`` (``rebuilt``, 6 of 6), so the controller's
top takes the block without a change.


Against the base
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - base (runs/019)
     - release 2.0
   * - power_mw (TT, workload)
     - 368.80 mW
     - 235.63 mW
   * - SRAM macros (views and fixed figures)
     - 343.4 mW
     - 220.9 mW
   * - standard cells (``make analysis``)
     - 25.74 mW
     - 14.91 mW
   * - cell area
     - 12,382.7 um2
     - 11,597.0 um2
   * - placed standard cells
     - 89,506
     - 78,923
   * - hold cells
     - 4,289
     - 1,432
   * - setup at SS / hold at FF
     - +24.7 / +11.5 ps
     - +27.1 / +8.4 ps
   * - port-register skew / clock slew (TT)
     - 24.0 / 39.4 ps
     - 18.9 / 35.0 ps
   * - IR drop, worse rail
     - 2.58%
     - 1.66%
   * - wire
     - 758,840 um
     - 732,911 um
   * - thresholds (LVT / SLVT / RVT)
     - 98.2 / 1.8 / 0%
     - 18.4 / 1.9 / 79.6%
   * - bench runs on the RTL
     - 24.1 s
     - 26.1 s

The power goal is the lower of 300 mW and 368.8 - 0.9 x 122.467 - 2.5 = 256.08 mW (runs/020), so 256.0 mW; release 2.0 is
20.4 mW under it. The gated SRAM clock pins draw 28.1 mW against 150.6 mW ungated at the same activity.

Tables of ``make analysis``
---------------------------

``make analysis`` ran in 95 s on the recorded build, with the activity of the sign-off's workload run, and its totals lie within
0.1% of the sign-off's ``power_mw`` (+0.200 mW, all in switching power from the flow's own extraction). Shortened::

    Power by group and kind, routed layout
    group                      cells   internal  switching   leakage     total   share
                                             mW         mW        mW        mW       %
    SRAM macros                   41     28.210      0.422     5.285    33.916    14.4
    clock network               1388      1.763      3.261     0.006     5.031     2.1
    registers                  15202      5.411      0.491     0.015     5.917     2.5
    combinational logic        56232      0.537      1.363     0.025     1.925     0.8
    hold cells                  1432      0.104      0.096     0.000     0.201     0.1
    port buffers                1081      0.120      0.803     0.001     0.924     0.4
    repair buffers              2902      0.094      0.681     0.006     0.781     0.3
    spare cells                  686      0.135      0.000     0.001     0.136     0.1
    macro figures (limits)                                             187.000    79.3
    total                     202692     36.375      7.117     5.339   235.831   100.0

    Hold cells by cause, routed layout
    cause                       cells  area um2  power mW  delay ps mean slack  excess   skew  skew p90
    input port rd_*               651      47.6     0.130     17376       26.3      26      -         -
    register to register          433      35.9     0.055      8339       25.1      56    6.8      12.3
    SRAM inputs                   185      15.9     0.007      3929       23.6       1  -13.9      -8.1
    scan links                     56       3.3     0.001       858       23.9      19    2.0       5.9
    input port acc0_*              47       3.2     0.003       840       19.1       1      -         -
    input port acc1_*              45       2.9     0.004       830       20.1       2      -         -
    all                          1432     109.9     0.201     32526       25.0     106    0.7      12.1

    SRAM clock lead (routed, fast corner)
    group                  macros  clock ps  lead in  min in  lead out  hold to  hold from
    banks 0-1 north             2     163.6     17.8     8.7      17.7      123          0
    banks 8-9 north             2     152.8     30.7    22.7      30.7       54          0
    banks 10-11 inside          2     111.4     72.5    71.1      72.6        0          0
    regfile_128x64 corridor      1     113.9     68.2    68.2      70.4        0          0
    regfile_64x64 corridor      8      93.3     57.3    53.3      92.0        1          0
    all SRAMs                  41     125.0     51.4     8.7      58.1      182          0

    Cells and cell area by class, routed layout (largest and new classes)
    class                                  cells    area um2  share %
    resized: threshold only                58591      8604.3     74.2
    function: logic                         8036       876.0      7.6
    function: registers                     2146       782.6      6.7
    clock: clock gates                       264        69.3      0.6
    clock: SRAM clock gates                   50        35.0      0.3
    clock: SRAM clock buffers                106        10.8      0.1
    repair: tie cells split per load          14         0.6      0.0
      of which standard cells              78923     11597.0    100.0

    Setup slack at SS, routed layout
    endpoints                          all   timed  worst ps   >50 ps  >100 ps  >200 ps
    flop D                           15194   15194      19.9    15086    13946    10192
    SRAM input                        3145    3136     124.7     3136     3136     3121
    clock gate enable                  264     264      57.2      264      199       87
    SRAM clock gate enable              50      50     106.4       50       50       36
    all                              50325   34696      19.9    34586    33325    29046

"Resized: threshold only" holds the cells that the recovery stage swapped to RVT, which keep their footprint. The staging macros'
hold cells fell from 510 to 1, and the SRAM inputs' from 578 to 185, of which banks 0 and 1, the two that lead by only 17.8 ps,
take 123 (runs/020, R10). The ``rd_*`` inputs keep 651; runs/023 shows why their registers stay on the register tree.

What was not run
----------------

Release 2.0 was not laid out at 16 banks. The bench's own runs at 16 banks passed on the RTL. CI's duration is in the README.
