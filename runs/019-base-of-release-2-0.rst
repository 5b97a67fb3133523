Base of release 2.0
===================

Release 1.1's function now stands in the sources: the patch of its RTL and bench was applied to ``rtl/`` and ``tb/``, and
``ID`` reads 0x44450002, the second base-layer stepping with no metal stepping. This run lays that RTL out with the flow of
release 1.0 and signs it off from a clean clone of 060deb8 with the locked limits beside it and an empty HOME. Nothing in the
layout was changed on purpose. The layout is the starting point of the power and area recovery of release 2.0, and the tables
below measure where its power and area go.

Pins held to release 1.0
------------------------

The first layout of the folded RTL placed its pins by its own cells, as every layout had so far. The built abstract and pin
order then differed from the committed ones in ``handoff/``, which the controller's top builds on::

    DIFF demotion_engine.lef
    DIFF demotion_engine.pin_order.txt
    same demotion_engine.macro_placement.tcl

The flow now draws each signal pin as the rectangle and layer of the committed abstract, in database units (``place_ports`` in
``flow/setup.tcl``), and no longer moves the pins after the first placement. A first version gave each pin its centre and size,
which rounded the half-unit edges of the west and east pins (``RECT 0 89.856 0.069 89.888`` became ``0.07``). With the
rectangles taken as they stand, the abstract, pin order and macro placement rebuild byte for byte, and the sign-off's
``rebuilt`` check holds them equal. The timing models in ``handoff/`` come from this layout.

The SRAM branch buffer
----------------------

The clock tree stage failed on the new netlist::

    Error: cts.tcl, 232 invalid command name "NULL": a call before this one found nothing

It is the first layout in which a move of an SRAM clock pin to a branch of its own gained too little and was taken back. The
stage looked the new buffer up by the name that it had given, but the tool numbers that name (``clkbuf_sram_branch_06948``). The
stage now finds the buffer through the SRAM's clock pin.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the clean clone took 1,892 s and passed. The command's lines and the own checks
that follow it:

::

    signoff 1.6d: demotion_engine (block, asap7); logs in build/signoff/demotion_engine
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 43 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  design       14 of 14 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 142 s
    PASS  crossings    7 of 7 items passed, 147 s
    PASS  lvs          7 of 7 items passed, 255 s
    PASS  parasitics   3 of 3 items passed, 302 s
    PASS  electrical   13 of 13 items passed, 303 s
    PASS  slack        36 of 36 items passed, 306 s
    PASS  corners      11 of 11 items passed, 306 s
    PASS  bench        16 of 16 items passed, 462 s
    PASS  coverage     3 of 3 items passed, 636 s
    PASS  routing      5 of 5 items passed, 753 s
    PASS  macros       15 of 15 items passed, 776 s
    PASS  power        4 of 4 items passed, 798 s
    PASS  ir           2 of 2 items passed, 972 s
    PASS  rtl          7 of 7 items passed, 974 s
    PASS  gatesim      24 of 24 items passed, 1161 s
    PASS  drc          3 of 3 items passed, 1334 s
    PASS  mutants      2 of 2 items passed, 1484 s
    PASS  exceptions   3 of 3 items passed, 1693 s
    PASS  clocks       16 of 16 items passed, 1693 s
    PASS  constrained  19 of 19 items passed, 1693 s
    PASS  sdc          23 of 23 items passed, 1697 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_copy_lines_per_kcycle=981 bench_sweep_cycles=4102 bench_round_trip_cycles=5 synth_cells=78509
      die_area_um2=56162 core_area_um2=55139 cell_area_um2=12383 wire_length_um=7.5884e+05 power_mw=368.8 period_ns=0.893
      setup_slack_ns=0.024707 hold_slack_ns=0.011504 timed_endpoints=68836 exceptions=8 excepted_endpoints=824
      max_delays_ns=0.893
    SIGNOFF PASS demotion_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record
    equivalence: PASS
    reset_x: PASS
    reset_x: PASS
    scan_shift: PASS
    check_targets: PASS starting utilization: 62.0% (9552.6 um2 of the first synthesis and 24625.2 um2 of macros in a core of 55139.0 um2), target 62%
    check_targets: PASS SLVT share: 1.8% (1640 of 89506 cells without taps, fill and decap), at most 28%
    check_targets: PASS pin order: 1389 pins of build/demotion_engine/views/demotion_engine.pin_order.txt on the layout's layers, places and order (60 north, 192 south, 560 west, 577 east)
    check_targets: PASS macro placement: 41 macros of build/demotion_engine/views/demotion_engine.macro_placement.tcl at the layout's places and orientations
    check_targets: PASSED
    check_integration: PASS
    check_liberty: PASS
    check_liberty: PASS
    check_liberty: PASS
    own checks and sign-off: passed

Before and after
----------------

Release 1.1 is the ECO layout of runs/017 and runs/018 (its sign-off figures in the release run of runs/018). Hold cells are
counted by ``make analysis``, port buffers that hold repair sized to delay cells included. For release 1.1 it ran on the
layout of release 1.0, whose cells the ECO kept with their masters and places, so release 1.1 has 3,233 here where runs/014
counted 3,086 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - base of 2.0
   * - setup slack at SS
     - +18.4 ps
     - +24.7 ps
   * - hold slack at FF
     - +11.7 ps
     - +11.5 ps
   * - port-register skew
     - 23.8 ps
     - 24.0 ps
   * - clock skew
     - 51.4 ps
     - 46.5 ps
   * - power (TT, workload)
     - 368.49 mW
     - 368.80 mW
   * - static IR drop
     - 2.589% (18.12 mV)
     - 2.585% (18.09 mV)
   * - wire length
     - 715,658 um
     - 758,840 um
   * - placed cells
     - 87,740
     - 89,506
   * - hold cells
     - 3,233
     - 4,289
   * - cell area
     - 12,287.9 um2
     - 12,382.7 um2
   * - cells at synthesis
     - 78,093
     - 78,509
   * - spares
     - 50 used, 636 tied
     - 686 tied

Wire length grew by 6%, and hold cells by 1,056. The hold table below puts the growth at the staging macros (510 hold cells on
their inputs against 1 in release 1.0, with their clock lead down to 23.2 ps on average and 14.6 ps at least) and at the
``rd_*`` inputs (1,592 against 1,150, with their registers clocked 11.1 ps after the mean against 5.1 ps). Release 1.0 placed
its pins by its own cells and then its cells by those pins; here the same pins meet a new placement.

Where the power goes
--------------------

``make analysis`` times and prices the routed layout at the sign-off's corner (TT, mode ``func``) with the activity of the
sign-off's workload run. It ran on the clean clone's build after the sign-off, in 93 s, and the tables here are its output as
written. Its total is within 0.1% of the sign-off's ``power_mw``. The difference is in switching power, because
the tables take the flow's SPEF and the sign-off extracts again.

::

    Power by group and kind, routed layout
    corner TT (the sign-off's, mode func), cells of build/demotion_engine/route.odb, wires of build/demotion_engine/route.spef,
    activity of the sign-off's workload run build/signoff/demotion_engine/activity/activity.tcl on 372900 of 372900 pins

    group                      cells   internal  switching   leakage     total   share       RVT
                                             mW         mW        mW        mW       %        mW
    SRAM macros                   41    150.676      0.427     5.285   156.388    42.4   156.386
    clock network               1054      2.507      5.092     0.004     7.602     2.1     7.564
    registers                  15202     13.035      0.493     0.044    13.572     3.7    13.212
    combinational logic        63514      0.622      1.332     0.067     2.021     0.5     1.897
    hold cells                  4289      0.300      0.308     0.002     0.611     0.2     0.571
    port buffers                 977      0.116      0.728     0.002     0.845     0.2     0.832
    repair buffers              3784      0.119      0.826     0.010     0.955     0.3     0.915
    spare cells                  686      0.135      0.000     0.001     0.136     0.0     0.136
    taps and fill             128565      0.000      0.000     0.000     0.000     0.0     0.000
    macro figures (limits)                                             187.000    50.7   187.000
    total                     218112    167.510      9.206     5.415   369.131   100.0   368.514

    Standard cells draw 25.743 mW, 7.0% of the total. The RVT column swaps the cells that the setup what-if kept at RVT:
    standard cells 25.128 mW (-0.615 mW, -2.4%).
    The macro figures are the sign-off's macro_mw of signoff/demotion_engine.limits.toml, added to each macro as the sign-off adds them.

    Against the sign-off
    figure                    measured  sign-off  difference
    total                      369.131   368.805      +0.326
    internal                   167.510   167.497      +0.013
    switching                    9.206     8.893      +0.313
    leakage                      5.415     5.415      -0.000
    clock (tool group)           7.602     7.442      +0.160
    sequential (tool group)     13.708    13.670      +0.038
    combinational (tool)         4.433     4.324      +0.109
    macro (tool group)         343.388   343.368      +0.020

    The total differs from the sign-off's power_mw by +0.326 mW (+0.09%), within 1%.
    The sign-off extracts the layout again with its own via resistances, and this table takes the flow's route.spef,
    so the switching power differs most.

    Registers by clock gate and by the share of clock cycles in which their output changes (workload activity)
    clock gate            output changes    flops  with enable  power mW
    clock gate            -                  8472         5040     4.185
    none, fastest clock   never              4191         3691     5.938
    none, fastest clock   under 1%           1687         1158     2.318
    none, fastest clock   1 to 10%            778          304     1.151
    none, fastest clock   10% or more          48           30     0.099
    none, slower clock    -                   124          112     0.016

    Ungated registers of the fastest clock whose output changes in under 10% of cycles, largest ten
    register                                                          flops  power mW
    u_banks.g_hand[*].u_queue.entry_mask[*]$_DFFE_PP_                  1024     1.436
    u_banks.g_hand[*].u_queue.entry_word[*]$_DFFE_PP_                   512     0.721
    u_copy.u_control.dest_entry[*]$_DFFE_PP_                            512     0.713
    u_banks.u_scheduler.bank_word[*]$_DFF_P_                            256     0.372
    u_banks.u_scheduler.bank_set_slot[*]$_DFF_P_                        256     0.364
    u_copy.u_control.word_lines[*]$_DFFE_PP_                            256     0.361
    u_copy.u_control.slot_dest[*]$_DFFE_PP_                             256     0.355
    u_banks.g_hand[*].u_queue.entry_bank[*]$_DFFE_PP_                   192     0.270
    u_copy.u_control.slot_frame[*]$_DFFE_PP_                            136     0.190
    u_banks.u_scheduler.bank_set_op[*]$_DFF_P_                          128     0.181

The macros draw 343.7 mW, of which 187 mW are the specification's per-macro estimates. Standard cells draw 25.7 mW, and the
registers and the clock network are 21.2 mW of that. 4,191 ungated flops of ``clk`` never change in the workload.

Where the area goes
-------------------

::

    Cells and cell area by class, routed layout
    build/demotion_engine/route.odb; classes by the flow's instance names, by synthesis (build/demotion_engine/synth.v)
    and by the hold analysis; the share is of the standard-cell area without taps and fill

    class                                  cells    area um2  share %
    function: logic                        59015      5449.6     44.0
    function: registers                    14463      5272.0     42.6
    resized: drive                          2258       422.1      3.4
    repair: buffers                         3784       318.7      2.6
    resized: threshold only                 1920       178.3      1.4
    clock: tree buffers                      945       172.4      1.4
    hold: input port rd_*                   1592       123.5      1.0
    hold: register to register              1574        97.3      0.8
    spare cells                              686        88.6      0.7
    port buffers                             977        75.1      0.6
    repair: rebuilt logic                    540        60.1      0.5
    hold: SRAM inputs                        578        43.1      0.3
    repair: tie cells split per load         518        22.7      0.2
    clock: clock gates                        55        14.4      0.1
    hold: scan links                         217        12.7      0.1
    clock: SRAM clock buffers                 54        10.7      0.1
    hold: input port acc0_*                   99         6.9      0.1
    hold: input port acc1_*                   82         5.7      0.0
    hold: output port                         86         5.0      0.0
    hold: input port apb_*                    42         2.5      0.0
    hold: input port wr_*                     11         0.7      0.0
    hold: input port scan_*                    5         0.3      0.0
    hold: input port remap_*                   3         0.2      0.0
    function: tie cells                        2         0.1      0.0
    SRAM macros                               41     24625.2        -
    cells without taps and fill            89547     37007.9
      of which standard cells              89506     12382.7    100.0
    fill and decap                        118862     14954.9
    taps and end caps                       9703       282.9
    layout                                218112     52245.7

    The layout holds 218112 cells (route.def declares 218112) of 52245.7 um2, and the classes add up to both.
    Area that resizing added over the cells of synthesis (scan twins for flops): resized: drive +48.3 um2, resized: threshold only +0.0 um2.
    Thresholds of the cells without taps, fill and macros: LVT 87866 (98.2%), SLVT 1640 (1.8%), RVT 0 (0.0%).

Setup slack
-----------

::

    Setup slack at SS, routed layout
    slow corner with the flow's constraints and route.spef; scan enable is free and its paths untimed

    endpoints                    all   timed  worst ps   >50 ps  >100 ps  >200 ps
    scan enable                15300       0         -        0        0        0
    scan input                 15300   15300     168.6    15300    15300    15294
    flop D                     15194   15194      22.3    15089    14508    11100
    SRAM input                  3145    3136      94.1     3136     3135     3128
    output port                  739     733      83.4      733      731      534
    clock gate enable             55      55      67.9       55       39       34
    clock gate test enable        55       0         -        0        0        0
    other                         13      13     264.3       13       13       13
    all                        49801   34431      22.3    34326    33726    30103
    share of timed, %                                      99.7     98.0     87.4

    Cells whose every pin has more than 100 ps of setup slack, without taps, fill and macros. A candidate
    has an RVT twin and lies outside the clock network and the spares. Kept: candidates still RVT after the what-if
    took back the swapped cells on the worst path of each endpoint that fell below 10 ps or its slack before.

    group                    cells  untimed   above  above %  area %  candid.    kept  kept area
    combinational logic      63514      520   59943     94.4    93.7    59943   49043     4294.4
    registers                15202        0   14236     93.6    93.6    14236   10114     3693.5
    hold cells                4289        0    3959     92.3    92.8     3959    3823      268.3
    repair buffers            3784      544    3089     81.6    72.9     3089    2269      164.6
    clock network             1054        0     913     86.6    84.6        0       0        0.0
    port buffers               977        1     951     97.3    97.2      951     933       71.6
    spare cells                686      588      98     14.3    40.3        0       0        0.0
    all                      89506     1653   83189     92.9    92.6    82178   66182     8492.4

    All 82178 candidates at RVT: setup worst -372.3 ps, 4261 endpoints below their limit.
    Rounds of taking back: 2. Then 66182 cells stay RVT, setup worst 10.0 ps (before 22.3), hold worst 11.4 ps fast (before 11.9), 0 hold endpoints below 0.
    RVT cells have the footprints of their LVT and SLVT twins, so the swap keeps the area; the Vt rule of the
    specification bounds SLVT only.

98% of the timed endpoints have more than 100 ps of setup slack. Swapping every cell with more than 100 ps through all its pins
to RVT breaks setup by 372 ps, because many small gains add up on one path. The what-if takes back the swapped cells on the
worst path of each endpoint that falls below 10 ps, and 66,182 cells stay RVT with setup at +10.0 ps and hold at +11.4 ps.

Hold cells by cause
-------------------

::

    Hold cells by cause, routed layout
    cause by the tightest hold path through each cell (either corner); port buffers that hold repair sized to delay
    cells count here too; excess: cells that the slack above the 10 ps margin of hold repair would let go

    cause                       cells  area um2  power mW  delay ps mean slack  excess   skew  skew p90
    input port rd_*              1592     123.5     0.342     30095       34.2     503      -         -
    register to register         1574      97.3     0.045     17954       33.9    1255    0.2      10.5
    SRAM inputs                   578      43.1     0.150     11029       40.9     371  -26.3     -17.7
    scan links                    217      12.7     0.005      2667       25.2     195    0.3       1.8
    input port acc0_*              99       6.9     0.006      1452       30.4      38      -         -
    output port                    86       5.0     0.057      3557       41.2       4      -         -
    input port acc1_*              82       5.7     0.007      1553       26.8      17      -         -
    input port apb_*               42       2.5     0.000       453       22.1      35      -         -
    input port wr_*                11       0.7     0.000       145       38.4       8      -         -
    input port scan_*               5       0.3     0.000       153       40.9       2      -         -
    input port remap_*              3       0.2     0.000        50       40.0       2      -         -
    all                          4289     297.9     0.611     69107       34.3    2430   -6.3      10.0
    skew: capture clock less launch clock of the tightest path, early arrivals at the fast corner, mean and
    90th percentile, where both ends are clocked

    By the class of the loads at the end of each chain, by the procs of the flow's hold table, with the port
    buffers at delay cells counted too
    class                                         cells
    flop D input                                   1643
    input port to flop D input                     1591
    fakeregfile_64x64 input                         510
    scan input                                      217
    input port to logic AO32x1_ASAP7_75t_L/B2       135
    output port                                      82
    state SRAM inputs                                60
    fakeregfile_128x64 input                          8
    logic OAI22x1_ASAP7_75t_L/B2                      7
    input port to scan input                          5
    logic HB1xp67_ASAP7_75t_L/A                       4
    input port to logic AO21x1_ASAP7_75t_L/A1         3
    logic OA332x1_ASAP7_75t_L/C1                      3
    logic AO21x1_ASAP7_75t_L/A1                       3
    logic AO32x1_ASAP7_75t_L/B2                       3
    logic AO332x1_ASAP7_75t_L/B2                      2
    logic OA33x2_ASAP7_75t_L/B3                       2
    logic AO32x1_ASAP7_75t_L/A2                       2
    input port to logic AND3x1_ASAP7_75t_L/C          2
    input port to logic AO32x1_ASAP7_75t_L/A2         1
    input port to logic HB1xp67_ASAP7_75t_L/A         1
    input port to logic AND3x1_ASAP7_75t_SL/A         1
    input port to logic OR2x2_ASAP7_75t_L/A           1
    input port to logic OR2x2_ASAP7_75t_L/B           1
    logic AO32x1_ASAP7_75t_L/A1                       1
    logic AOI21x1_ASAP7_75t_L/A2                      1

    SRAM clock lead: early arrival at the fast corner, mean of the registers against the SRAM's clock pins
    (in: registers that drive its inputs, out: registers that its outputs feed); hold cells: to its inputs by
    the chains' final loads, from its outputs by the fan-out cone

    group                  macros  clock ps  lead in  min in  lead out  hold to  hold from
    banks 0-1 north             2     116.7     60.9    60.4      61.0        0          0
    banks 2-3 north             2     105.4     67.1    62.4      67.2        4          0
    banks 4-5 north             2      94.5     78.8    71.9      78.6        4          0
    banks 6-7 north             2     128.3     52.1    36.8      52.1       17          0
    banks 8-9 north             2     138.6     43.2    43.1      43.2        0          0
    banks 10-11 inside          2     114.7     65.0    60.2      65.0        0          0
    banks 12-13 east            2     117.9     65.4    59.3      65.5       14          0
    banks 14-15 east            2     130.3     46.8    46.7      46.8       12          0
    banks 16-17 south           2     138.2     38.1    37.0      38.3        1          0
    banks 18-19 south           2     133.2     53.3    48.0      53.3        0          0
    banks 20-21 south           2     113.6     72.1    71.1      72.1        0          0
    banks 22-23 south           2     131.2     50.0    46.2      50.1        0          0
    banks 24-25 south           2     125.1     52.5    51.0      52.4        0          0
    banks 26-27 inside          2     115.3     61.5    53.7      61.4        6          0
    banks 28-29 west            2     110.6     66.9    66.5      66.8        2          0
    banks 30-31 west            2     125.1     51.9    51.1      52.1        0          0
    regfile_128x64 corridor      1     138.4     47.2    47.2      50.5        8          0
    regfile_64x64 corridor      8     134.6     23.2    14.6      31.8      510          0
    all north                  10     116.7     60.4    36.8      60.4       25          0
    all east                    4     124.1     56.1    46.7      56.2       26          0
    all south                  10     128.3     53.2    37.0      53.2        1          0
    all west                    4     117.8     59.4    51.1      59.5        2          0
    all inside                  4     115.0     63.2    53.7      63.2        6          0
    all corridor                9     135.1     25.8    14.6      33.9      518          0
    all SRAMs                  41     124.2     50.8    14.6      52.6      578          0

    Input ports: early arrival at the fast corner of the registers that each group feeds, against the mean
    register arrival of its clock, and the hold cells in the groups' fan-out cones

    group     clock     ports  regs  mean ps  offset  latest  later hold cells  by cause
    acc0_*    clk          29    60    180.9    +2.1    +4.4     48         99        99
    acc1_*    clk          29    60    181.6    +2.8    +5.4     60         82        82
    rd_*      clk         517   598    189.8   +11.1   +16.6    567       1609      1592
    wr_*      clk           5   648    170.8    -8.0    +9.3     12        218        11
    remap_*   clk           1    22    185.6    +6.8    +9.2     22          3         3
    apb_*     apb_clk      56   124     63.1    +0.0    +0.5     60         42        42

    offset and latest: registers' mean and latest arrival less the mean register arrival of the clock;
    later: registers clocked after that mean.

Recovery plan
-------------

::

    Recovery estimates from the measured tables

    Hold cells. A chain of hold cells loses cells, smallest delay first, while the delay taken out stays within the
    hold slack of its tightest path above the repair's 10 ps, plus what a fix adds to that path
    (capped by the setup slack at its endpoint less 10 ps). The what-if took the excess out of the layout and timed it.

    fix                                               cells  area um2  power mW
    excess after routing, estimated                    2430     159.9     0.237
      of which kept for endpoints below margin           81       6.1     0.013
    excess after routing, checked by the what-if       2349     153.7     0.225
    input port registers 20 ps before the mean, estimated    811      65.1     0.132
    SRAM inputs 20 ps more lead, estimated              207      16.5     0.054
    hold cells, all of the above                       3367     235.3     0.410
    hold cells in the layout                           4289     297.9     0.611

    What-if with the 2430 estimated cells out: hold worst -3.6 ps fast (before 11.9), 13.5 ps slow,
    48 endpoints below 10 ps or their slack before, 3 below 0; setup worst 35.3 ps (before 22.3).
    The 81 listed cells that feed those endpoints stay in the checked row.

    other cause                                       cells  area um2  power mW
    clock gates on rarely changing enable registers    +185     +48.6    -7.088
    RVT where setup allows (66182 cells swapped)         +0      +0.0    -0.615
    one tie cell per load instance                     -503     -22.0    +0.000
    repair buffers (cost, for the record)              3784     318.7     0.955
    resized cells, drive (cost, for the record)        2258     422.1     1.076

    Standard cells draw 25.743 mW at TT with the workload activity. A hold cell taken out is priced by its own
    power, which leaves out the smaller load on the net that drove it.
    Clock gates: 5153 ungated flops with an enable, on the fastest clock, whose output changes in under
    10% of cycles, in 185 registers by name, one gate each at the mean of the layout's 55 gates
    (0.78 uW, 0.262 um2). The gain is their power times the share of cycles without a change,
    an upper bound since an enable is high at least as often as the output changes. The 4837 gates that
    feed such a flop's D from its own output (590.0 um2, 0.017 mW) lose that input and may shrink,
    which the area column leaves out.
    Tie cells: one per instance that the split ties now serve, at the mean area of the split ties.

Each row of the plan starts from a measured cause:

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 12 12

   * - cause
     - fix
     - hold cells
     - area um2
     - std-cell power
   * - Hold cells that routed timing no longer needs: the mean hold slack through them is 34.3 ps against the 10 ps margin
     - Take out after extraction the hold cells whose path keeps the margin without them, and route their nets again
     - -2,349
     - -153.7
     - -0.23 mW
   * - ``rd_*`` capture registers clocked 11.1 ps after the mean, against an input delay that counts from the mean
     - Clock those registers 20 ps ahead of the mean, from a branch above the read engine's clock gate
     - -811
     - -65.1
     - -0.13 mW
   * - Staging macros clocked only 23.2 ps ahead of the registers that write them (14.6 ps at least)
     - Clock them one level higher, as banks 20 to 25 are, to reach the 50 ps lead of the banks
     - -207
     - -16.5
     - -0.05 mW
   * - 5,153 ungated ``clk`` flops with an enable whose output changes in under 10% of cycles (victim queues, destination
       entries, copy slots)
     - Clock gates on those 185 registers in the RTL, by the clock gate wrapper
     - 0
     - +48.6
     - up to -7.09 mW
   * - Setup slack above 100 ps on most paths
     - RVT cells after routing where the what-if keeps them
     - 0
     - 0
     - -0.62 mW
   * - One tie cell per load pin (518, most on the staging macros)
     - One tie cell per instance
     - 0
     - -22.0
     - 0

Together the rows take hold cells from 4,289 to about 922, standard-cell area down by about 209 um2 (1.7%), and standard-cell
power down by up to 8.1 mW (31%), about 2.2% of the block's power. The clock gate and RVT gains overlap, so they do not add
exactly. The hold rows are estimates with one check: the what-if that takes the 2,430 estimated cells out left hold at -3.6 ps at
FF with 3 endpoints below 0, and the 81 cells that feed the 48 endpoints below their margin stay in the checked row.

Spares moved after placement
----------------------------

``make check-spares`` reports 1 spare moved after placement on this layout (0.054 um) and 0 on release 1.0, where runs/015
recorded 87 (up to 7.29 um). Both figures are right for their layouts. A rebuild of the commit of runs/015 gave 87 again, all
moved by the clock tree stage, which moved 34,824 of the 93,622 placed cells there while it repaired a total negative slack of
-10.6 ns after the tree. At release 1.0 port nets are held to port and buffer alone, and the SRAMs take branches of their own
(the commits "Keep every signal port net as port and buffer alone" and "Give each SRAM short of lead its own branch buffer,
kept only where it gains"), so that stage repaired -0.5 ns and moved 2,752 cells, none of them spares.

The bench
---------

The sign-off's bench check took 24.1 s for the 12 runs (``rtl_simulation_s``) in the recorded run above, and its mutant check
caught 30 of 30 and 18 of 20 in control, with the two survivors that the review lists. ``make bench-16``
passes all 12 runs at 16 banks, and ``make bench-walk`` the walk over the whole table at both bank counts.

CI
--

The first ``.ci/run`` on a clean clone of main with an empty HOME failed after 495 s in the floorplan check of the placed
layout::

    check_floorplan: FAIL chain 11 goes on to 0 scan inputs or ports after 496 flops
    check_floorplan: FAIL 14785 of 15300 scan flops on the 16 chains

Repair had sized the inverter between ``rd_arlen[4]``'s ``QN`` and the next scan input to ``CKINVDCx20``, and the check
followed a scan link only through cells named ``BUF``, ``INV`` and ``HB``. The chain was whole, and the routed layout, which
the clock tree stage stitches again, passed the scan shift simulation. The check now takes ``CKINV`` cells as inverters and
still fails its bad case. The next run, on a clean clone of 64262b1 with nothing else running, passed in 1,088 s (18 minutes).
Without the parts of release 1.1, CI no longer rebuilds release 1.0 or runs the ECO's function and routed checks, which took
32 to 71 minutes together before.

What was not run
----------------

The recovery estimates for the input ports and the staging macros were not tried in a layout, and no RVT cell was placed. The
power of the macros rests on the specification's estimates and their abstract timing views, as in every run before.
