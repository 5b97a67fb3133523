SRAM clock gates
================

The base (runs/019) drew 150.7 mW of its 368.8 mW on the 50 SRAM clock pins. The macros' Liberty views charge 1.345 pJ for
every clock transition whatever the chip enable, so each pin drew 3.0 mW in every cycle, accessed or not. This change puts one
clock gate on each SRAM clock pin inside its wrapper, enabled by that pin's access enable. Every figure here that rests on the
macros' power or timing is an estimate, because their views are abstract and typical only.

Enable duties and the power goal
--------------------------------

The duties come from the activity of the base's gate-level workload run, the one that priced its power. The table is the
SRAM clock table of ``make analysis`` (``scripts/sram_clock_gating.py``) on that activity, shortened::

    macro                                       pin   enable    enable   clock      pin  ungated    freed
                                                              duty   / clk       mW       mW       mW
      state banks, 32 clk pins, mean and sum                    0.0645  1.0000   96.394   96.394   90.180
      staging regfiles, 8 rclk pins, mean and sum               0.4545  1.0000   24.099   24.099   13.145
      staging regfiles, 8 wclk pins, mean and sum               0.4545  1.0000   24.099   24.099   13.145
    u_copy.u_dirty.u_sram.u_macro               rclk  ren_in    0.0008  1.0000    3.012    3.012    3.010
    u_copy.u_dirty.u_sram.u_macro               wclk  wen_in    0.0089  1.0000    3.012    3.012    2.985
    all 50 SRAM clock pins, mean and sum                        0.1869  1.0000  150.616  150.616  122.467

    Power goal: min(300, 368.8 - 0.9 x 122.467 - 2.5) = 256.080 mW, at most 256.0 mW for the sign-off's power_mw.

A bank is enabled in 6.5% of the workload's cycles, well under the 25% that four hands and two set lanes could take. The
staging macros are written and read in 45% of the cycles, the share of the run that copies lines. The goal of 256.0 mW stands in
``signoff/demotion_engine.toml`` beside the locked limits.

The gate and its place on the tree
----------------------------------

The gate is ``ICGx8DC`` behind the ``sram_clock_gate`` wrapper, since a one-finger gate takes 144 ps into the 25 fF pin at the
slow corner. The clock-tree stage takes the gates off ``clk`` before the tree is built, as it took the SRAM clock pins off
before, and hangs each where the SRAM's branch buffer stood. Three layouts decided how:

.. list-table::
   :header-rows: 1

   * - tree structure
     - banks' lead, CTS stage
     - staging lead
     - register-to-register hold cells, routed
     - skew at them, mean
   * - gate on the tree net, moved to a BUFx12f branch below 25 ps
     - 31.7 ps mean
     - 33.3 ps
     - 2,534
     - 17.1 ps
   * - gate behind a BUFx6f of its own beside the tapped net's driver, walked up once
     - 43.1 ps mean
     - 26.2 ps
     - 3,922
     - 0.1 ps
   * - gate behind a BUFx4 of its own, walked up twice, steps up to 80 ps
     - 51.6 ps mean
     - 61.8 ps
     - see the recovery stage (runs/022)
     -
   * - the same, with the branch wires repeated and a third walk (the release)
     - 46.3 ps mean
     - 55.4 ps
     - see the recovery stage (runs/022)
     -

The leads of the first two rows are the stage's own report, against the registers' arrivals before the moves; those of the
last two come from ``scripts/report_sram_lead.tcl`` (below). The gate's clock pin takes 6.8 fF, and fifty of them on the tree's nets, or BUFx12f branches in their place, skewed the
register tree. A small buffer of each gate's own, beside the driver of the net that it taps, leaves the tree net with one pin
of 0.6 fF and puts the long wire on that buffer. The walk moves the buffer's input up one net at a time until the macro leads
the mean of its input registers by 50 ps. Taps made later load the nets near the root and slow the gates walked before them
(the staging write gates fell from 51.6 to 15.8 ps), so the walk runs twice. With BUFx6f buffers the 37 taps on the first
level below the root cost routed setup 25 ps (9.3 ps against 35.2 ps without the second pass); BUFx4 gave 28.5 ps. Hold cells
in the second row are high because setup repair at global route upsized cells; runs/022 moves hold repair.

SRAM clock lead (R10)
---------------------

``scripts/report_sram_lead.tcl`` gives the lead of each SRAM clock pin at the clock-tree stage: the mean early arrival of the
registers that drive the macro's inputs less the pin's own arrival, with the gate's delay in the pin's arrival. The same script
on the base's clock-tree stage gives the base's column, at the fast corner::

    group                 base lead   min   release 2.0 lead   min   slew ps, slow corner: base   2.0
    banks 00-01                55.0  53.5               17.1   8.5                              38.6  34.2
    banks 02-03                61.9  54.7               46.2  45.4                              37.5  34.2
    banks 04-05                76.8  66.8               51.7  50.8                              36.6  34.0
    banks 06-07                52.7  42.6               39.5  39.4                              37.5  34.1
    banks 08-09                45.0  43.6               26.2  19.5                              66.5  34.3
    banks 10-11                64.7  61.7               65.1  62.5                              44.5  34.4
    banks 12-13                63.9  60.6               38.3  38.2                              44.2  34.7
    banks 14-15                50.3  50.3               50.7  45.0                              37.0  35.0
    banks 16-17                39.7  38.6               38.2  37.5                              37.3  34.9
    banks 18-19                49.7  48.4               64.4  62.9                              37.3  33.7
    banks 20-21                64.9  63.2               46.9  46.0                              26.1  34.3
    banks 22-23                49.4  41.9               51.5  50.9                              35.9  33.7
    banks 24-25                55.4  53.6               50.7  49.2                              35.9  34.1
    banks 26-27                63.3  56.3               57.4  56.7                              36.0  35.0
    banks 28-29                70.2  70.0               51.7  51.6                              38.0  33.5
    banks 30-31                53.6  52.9               45.6  43.4                              38.9  34.9
    fakeregfile_128x64         46.5  46.4               70.3  70.2                              68.1  34.7
    fakeregfile_64x64          20.4  11.7               55.4  50.1                             122.0  38.5

The staging macros now lead by 55.4 ps, about the banks' lead, against 20.4 ps, and the dirty macro by 70.3 against 46.5 ps.
The SRAM clock pins' slew at the slow corner is at most 38.5 ps, against 122 ps at the staging macros in the base. The banks
keep the base's lead in four of 16 groups only (46.3 ps on average against 57.3). The walk stops at 50 ps, where the base's
larger steps had overshot it; banks 0 and 1 gain nothing from a higher tap, whose wire is longer by as much as its buffer is
earlier; and the repeaters below take 5 to 20 ps from the farthest banks (08-09 and 12-13). The miss of R10's row for 12 bank
groups is listed in the README. The routed hold cells at SRAM inputs are in runs/024.

Repeated branch wires
---------------------

A sign-off check of the first recovered layout failed ``electrical`` at SS on one pin::

    fail slew/func/SS: 1 pins over; worst u_banks.g_bank[13].u_bank.u_sram.u_clock_gate.u_icg/CLK 0.3268 ns (at most 0.32)

The flow's extraction gave 100 to 320 ps at eleven gates' clock pins, each at the end of one BUFx4's wire from a net near the
root. Sizing that buffer up to BUFx12f left 132 ps and loaded the tapped nets (146 ps at their inputs). The tool's repair of
long clock wires (``repair_clock_nets``) buffered the register tree as well, and the ``acc1_valid`` port paths fell to -2.6 ps.
The stage now repeats each gate's branch wire every 70 um with buffers of the branch's cell, placed evenly from the gate back to
its buffer, and walks a third time for their delay. Every gate's clock pin then sees 82 ps or less at the routed slow corner,
with routed setup +19.9 ps and hold +10.1 ps after the recovery stage.

Gate enables (R11)
------------------

Setup at the slow corner of every SRAM gate's enable at the gate's own clock pin, on the recovered layout and the flow's
extraction (``report_checks`` to each ``ENA`` pin), worst first::

    ENA    106.4 ps  u_copy.u_staging.g_sram[0].u_sram.u_read_clock_gate.u_icg  from u_copy.u_staging.read_count[0]
    ENA    109.7 ps  u_copy.u_staging.g_sram[1].u_sram.u_read_clock_gate.u_icg  from u_copy.u_staging.read_count[0]
    ...
    ENA    162.6 ps  u_copy.u_staging.g_sram[7].u_sram.u_write_clock_gate.u_icg  from u_copy.u_staging.write_valid
    ...
    ENA    424.6 ps  u_banks.g_bank[0].u_bank.u_sram.u_clock_gate.u_icg  from u_banks.g_bank[0].u_bank.u_rmw.write_valid

The staging read enable (``read_issue``) keeps 106.4 ps at its gates, so it is not computed a cycle ahead; no pin stays
ungated. The slack table of ``make analysis`` counts these enables as ``SRAM clock gate enable``.

Sign-off of the first layout
----------------------------

``signoff run --only power,slack,clocks,electrical`` on the first layout (SRAM gates alone, first tree structure) gave
power_mw 245.99 (macros 33.89 mW, standard cells and gates 25.10 mW), setup +22.8 ps at SS, hold +12.0 ps at FF, and passed
clocks with port_skew_ns 0.0324, over the 30 ps of the specification's port-register skew though within the command's bound.
The later structure and the register gates changed the tree; the release run (runs/024) gives the final figures.
