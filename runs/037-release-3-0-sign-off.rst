Release 3.0 sign-off
====================

The release is the commit 8069c6e ("Record the sign-off figures of release 3.0 for both blocks"), which adds the record of
both blocks' figures to 3ee9338 ("Leave held cells out of the analysis's RVT what-if"). Every run below started from a clean
clone of main with the specification's locked limits copied beside it and an empty HOME, and built both blocks from
nothing. The engine's layout is the same in all of them and in the layouts of runs/036 at the same flow: the routed DEF of a
rebuild from the floorplan was equal byte for byte.

Runs
----

The first ``make signoff SIGNOFF_FLAGS=--release``, on bbee354, gave for the engine::

    FAIL  goals        11 of 13 items passed, 0 s
            fail setup_slack_ns: 0.009163 (at least 0.01) [open: +9.2 ps at SS against +10 ps, ...]
            fail hold_slack_ns: 0.002027 (at least 0.005) [open: +2.0 ps at FF against +5 ps, ...]
    FAIL  record       14 of 18 items passed, 0 s
            fail max_delays_ns: 0.8, recorded as 0.893 (within 0.0179)
            fail period_ns: 0.8, recorded as 0.893 (within 0.0179)
            fail power_mw: 241.03, recorded as 235.63 (within 4.71)
            fail setup_slack_ns: 0.009163, recorded as 0.027054 (within 0.016)
    SIGNOFF FAIL demotion_engine (not signed off): 28 passed; failed: goals, record; not applicable: frozen, antenna, levels, faults

Every other check passed, the constraint audit, DRC, LVS, equivalence, the gate-level runs and the mutants among them. The
project's own checks passed up to ``make analysis``, which stopped in its RVT what-if on a held port buffer (ODB-0368, a master
change of a dont_touch instance); 3ee9338 leaves held cells out of the what-if. That run was stopped during the derivative's
sign-off.

The record holds release 2.0's figures, and the engine's period, power and setup moved, so the figures were written again.
The sign-off command refuses the record flag in a release run (``CI and releases compare figures with the record; write it in
a run of your own``), so each block's sign-off and own checks ran with ``--record`` on 3ee9338 (``make signoff-block
SIGNOFF_FLAGS=--record``), side by side in two clean clones, and ``runs/signoff.csv`` takes both blocks' rows from them.

The engine's record run::

    FAIL  goals        11 of 13 items passed, 0 s
            fail setup_slack_ns: 0.009163 (at least 0.01) [open: ...]
            fail hold_slack_ns: 0.002027 (at least 0.005) [open: ...]
    SIGNOFF OPEN demotion_engine (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
    check_targets: PASS standard-cell power: 16.992 mW at TT with the workload activity, at most 23.2 mW
    check_targets: PASS hold cells: 1623 of all causes, at most 1800
    own checks and sign-off of demotion_engine: passed

The derivative's record run::

    PASS  goals        17 of 17 items passed, 0 s
    SIGNOFF PASS demotion_engine_16: 29 passed; not applicable: frozen, antenna, levels, faults, record
    check_targets: FIGURE standard-cell power: 12.906 mW at TT with the workload activity, no target for demotion_engine_16
    check_targets: FIGURE hold cells: 1391 of all causes, no target for demotion_engine_16
    own checks and sign-off of demotion_engine_16: passed

Both runs took about 30 minutes side by side. The record was committed as 8069c6e, and ``make signoff SIGNOFF_FLAGS=--release``
ran on a clean clone of it (section Release run).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 8069c6e, with the locked limits beside it and an empty HOME, gave
for the engine::

    PASS  record       18 of 18 items passed, 0 s
    FAIL  goals        11 of 13 items passed, 0 s
            fail setup_slack_ns: 0.009163 (at least 0.01) [open: +9.2 ps at SS against +10 ps, ...]
            fail hold_slack_ns: 0.002027 (at least 0.005) [open: +2.0 ps at FF against +5 ps, ...]
    SIGNOFF FAIL demotion_engine (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

A release run admits nothing open, so the two pending goals fail it; every other check passed, the record among them. The
project's own checks passed after it: equivalence of the routed netlist, the four-state reset runs, the scan shift through
all 16 chains, the integration and Liberty checks, and the targets with the analysis tables (standard-cell power 16.992 mW,
hold cells 1,623). For the derivative::

    PASS  goals        17 of 17 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS demotion_engine_16: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks and sign-off of demotion_engine_16: passed

The run took 57 minutes for both blocks and ended ``sign-off of demotion_engine demotion_engine_16: failed``, on the engine's
two open goals alone.

Targets
-------

.. list-table:: Release 3.0 against release 2.0 (runs/024) and the derivative
   :header-rows: 1

   * - figure
     - target
     - engine 2.0 at 893 ps
     - engine 3.0 at 800 ps
     - derivative at 893 ps
   * - setup slack at SS
     - at least +10 ps
     - +27.1 ps
     - +9.2 ps, open
     - +31.3 ps
   * - hold slack at every corner
     - at least +5 ps
     - +8.4 ps
     - +2.0 ps at FF, open
     - +9.3 ps
   * - power at TT, workload activity
     - at most 256 mW (derivative 160 mW)
     - 235.6 mW
     - 241.0 mW
     - 151.3 mW
   * - standard-cell power
     - at most 23.2 mW
     - 14.9 mW
     - 17.0 mW
     - 12.9 mW (no target)
   * - hold cells
     - at most 1,800
     - 1,432
     - 1,623
     - 1,391
   * - cell area
     - at most 12,100 um2 (derivative 9,500 um2)
     - 11,597 um2
     - 11,636 um2
     - 8,972 um2
   * - SLVT share
     - at most 28%
     - 1.9%
     - 3.3%
     - 0.9%
   * - port-register skew, clock slew (TT)
     - at most 30 ps, 60 ps
     - 18.9 ps, 35.0 ps
     - 23.2 ps, 36.3 ps
     - 10.4 ps, 36.5 ps
   * - static IR drop, worse rail
     - at most 3%
     - 1.66%
     - 2.12%
     - 1.73%
   * - round trip, sweep, copy
     - 6, 4,112 (2,064), at least 950
     - 5, 4,102, 981
     - 5, 4,102, 981
     - 5, 2,054, 981
   * - mutants, all and control
     - 85%, 70%
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 27 of 30, 18 of 20

The engine's register tree has a mean insertion of 295 ps at SS, 220 ps at TT and 180 ps at FF (325, 245 and 201 ps at
release 2.0), and clock pins from 136.3 to 354.2 ps at SS and 77.7 to 216.0 ps at FF. The wire is 737,905 um, 855,672 vias,
with no router violation. Thresholds: LVT 26.2%, SLVT 3.3%, RVT 70.5% of 79,493 standard cells.

Analysis tables
---------------

From ``make analysis`` on the engine's sign-off activity, against the same tables of release 2.0 (runs/024)::

    Power by group and kind, routed layout (TT, workload activity)
    group                      cells   internal  switching   leakage     total   share
    SRAM macros                   41     31.157      0.832     5.285    37.274    15.4
    clock network               1378      2.128      3.731     0.005     5.864     2.4
    registers                  15249      6.048      0.791     0.020     6.860     2.8
    combinational logic        56463      0.616      1.592     0.033     2.241     0.9
    hold cells                  1623      0.162      0.081     0.000     0.243     0.1
    port buffers                1280      0.297      0.511     0.003     0.811     0.3
    repair buffers              2814      0.080      0.732     0.010     0.822     0.3
    spare cells                  686      0.151      0.000     0.001     0.152     0.1
    macro figures (limits)                                             187.000    77.5
    total                     207236     40.638      8.271     5.358   241.267   100.0
    Standard cells draw 16.992 mW, 7.0% of the total (release 2.0: 14.914 mW).

    Hold cells by cause, routed layout
    cause                       cells  area um2  power mW  delay ps mean slack  excess   skew  skew p90
    input port rd_*              1167      91.3     0.219     21701       19.7      36      -         -
    SRAM inputs                   128       8.2     0.006      4083       37.2       1  -31.9     -28.7
    input port acc0_*              94       7.3     0.009      1029       10.1       0      -         -
    input port acc1_*              89       7.1     0.008      1009        9.8       0      -         -
    scan links                     82       5.0     0.001      1315       23.7      20    2.5       7.1
    register to register           58       4.4     0.000      1107       28.4      26    7.1      13.3
    input port wr_*                 3       0.2     0.000        59       26.1       0      -         -
    input port scan_*               2       0.1     0.000        63       37.8       0      -         -
    all                          1623     123.6     0.243     30365       20.5      83  -13.0       8.4
    (release 2.0: rd_* 651, register to register 433, SRAM inputs 185, scan links 56, lanes 92, all 1,432)

    SRAM clock lead at FF             macros  clock ps  lead in  min in  hold to
    banks 0-1 north                        2     132.4     33.4    32.9       60
    banks 8-9 north                        2     131.5     31.5    28.9       55
    all SRAMs                             41     104.3     53.3    28.9      128
    (release 2.0: banks 0-1 17.8 ps with 123 hold cells, all SRAMs 51.4 ps, least 8.7 ps)

The lower-insertion tree takes most register-to-register hold cells away (433 to 58), and the top-down SRAM taps give every
SRAM 28.9 ps or more of lead where release 2.0's least was 8.7 ps. The AXI read data inputs carry 1,167 hold cells against
651: with the 0 ps minimum input delay they need the same absolute hold, and their drift from global route to sign-off is the
largest of any class (below).

Hold drift from global route to sign-off (R25)
----------------------------------------------

``make endpoint-classes`` on the engine's global-route database and on its final layout with sign-off's own extraction of
each corner (``SPEF_DIR``), then ``make class-drift``. The worst hold of each class, in ps, the largest drifts and the lanes::

    class                               before ps   after ps  drift ps
    D: read engine                           17.2        8.4      -8.8
    in: west AXI read                        17.2        8.5      -8.7
    out: west AXI read                       44.3       35.7      -8.6
    D: commit unit                           18.2       10.9      -7.3
    D: write engine                          16.6        9.8      -6.8
    D: victim queue 2                        27.5       20.8      -6.7
    D: bank pipeline, other                  12.0        7.5      -4.5
    D: copy control                          14.2       10.7      -3.5
    SRAM input: state SRAMs                  17.2       13.7      -3.5
    D: access ingress                         1.3        1.0      -0.3
    in: north access lanes                    1.3        1.0      -0.3
    D: sweep hand 1                          21.1       35.9     +14.8
    class_drift: 73 classes compared, worst drift -8.8 ps (D: read engine)

The largest loss from global route to sign-off is 8.8 ps, on the AXI read inputs, so the routing stage's 10 ps margin covers
the +5 ps goal there only together with the repair after routing, which holds +5 ps on extracted wires. The margin stays at
10 ps; a margin of 5 ps plus each class's drift would take it to 13.8 ps on the read engine's class and lower it elsewhere,
which was not tried. The lane inputs drift by 0.3 ps. The drift tables of the engine are in its build folder; the derivative's
were not made.

The lanes
---------

With sign-off's extraction, the 58 lane inputs keep a window of 12.0 to 26.0 ps (median 22.2 ps), against 10.5 to 21.5 ps at
global route and the trial's 0.9 to 17.1 ps (``make lane-windows``). The narrowest::

    port          setup_slow_ps  hold_fast_ps  window_ps  endpoint
    acc1_valid             11.0           1.0       12.0  u_ingress.u_lane1.capture_valid$_DFF_P_/D
    acc0_valid             10.0           3.4       13.4  u_ingress.u_lane0.capture_valid$_DFF_P_/D
    acc0_line[2]           10.4           6.8       17.2  u_ingress.u_lane0.capture_line[2]$_DFF_P_/D
    acc0_line[5]           12.3           6.4       18.6  u_ingress.u_lane0.capture_line[5]$_DFF_P_/D

The layout tool's timer reads these two ``capture_valid`` paths about 1 ps apart from the sign-off's (+11.0 and +1.0 ps
against the sign-off's +9.2 ps of setup on ``capture_line`` and +2.0 ps of hold). The two goals stay open in
``signoff/pending`` with these figures, after three attempts: the plain capture registers (runs/033), the capture registers at
their pins and the lower-insertion tree with the port registers at the mean (runs/034, runs/035), and the threshold balance
of each capture path after routing (runs/036).

CI
--

``.ci/run`` on a clean clone of bbee354 with an empty HOME passed in 2,188 s (36.5 minutes), while the first release sign-off
ran beside it on the same 15 cores. It was not timed on an idle machine; the base of release 3.0 took 27 minutes there, and
the clock-tree stage (128 s against 62 s) and the recovery stage (94 s against about 70 s) now take longer.

What was not run
----------------

* The hold margin at global route was not set per class from the drift table.
* The derivative's hold drift and lane windows were not measured.
