The 16-bank derivative: first synthesis, outline, floorplan and clock tree
=========================================================================

``demotion_engine_16`` is the engine at ``NUM_BANKS`` 16 under a top of its own (``u_engine``), with ``ID`` 0x44451001. Its
layout runs on 4 threads, beside the engine's 8, from the same flow scripts with ``DESIGN=demotion_engine_16``.

First synthesis and outline (R18)
---------------------------------

The first synthesis of the derivative, with release 2.0's register and SRAM clock gates (``make synth
DESIGN=demotion_engine_16``)::

    cells 51584
    registers 12356
    area 20404.083

The area counts the macros at their Liberty area (13,117.3 um2), so the cells take 7,286.8 um2, with 232 register clock gates
and 34 SRAM clock gates. The macros take 13,389.4 um2 in their LEF (16 banks at 702.24, 8 staging macros at 234.08 and the
dirty macro at 280.90). The outline follows the specification's rule, in ``flow/floorplan_16.tcl``:

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - core area, (7,286.8 + 13,389.4) / 0.62
     - 33,348.7 um2
   * - core width, sqrt(33,348.7 x 1.2) = 200.046 um on the 0.054 um site grid
     - 200.070 um
   * - core height, sqrt(33,348.7 / 1.2) = 166.705 um on the 0.27 um row grid
     - 166.590 um
   * - die, with the 1.08 um margin on each side
     - 202.230 x 168.750 um
   * - die area and aspect
     - 34,126.3 um2, 1.198
   * - starting utilization of the core
     - 62.0%

The die lies inside the locked window (32,800 to 36,200 um2, aspect 1.19 to 1.21). Its width and height stand as goals in
``signoff/demotion_engine_16.toml`` to 1 nm.

Floorplan and the staging block's shape
---------------------------------------

Banks 0 to 7 stand along the north edge and 8 to 15 along the south edge, four pairs a row (pair pitch 43.578 um, row 174.3 um
wide, centred). The band between the rows is 82.6 um tall. The staging block was placed both ways, and the placed layouts
compared by ``scripts/copy_path_wires.tcl`` (copy path: every net on a staging macro's data pin and on an ``rd_rdata`` or
``wr_wdata`` port, as bounding-box length; congestion: a global route of the placed cells with the routing stage's layer
adjustments):

.. list-table::
   :header-rows: 1

   * - staging block
     - copy path wire
     - all signal wire
     - global-route edges over capacity
     - placed setup, SS
   * - one row of four pairs, 115.7 um wide (taken)
     - 66,730 um
     - 405,905 um
     - 9
     - +55.8 ps
   * - two rows of two pairs, 62.0 um wide
     - 68,789 um
     - 414,761 um
     - 17
     - +48.9 ps

With one row, the staging write data nets are half as long (6,911 um against 13,892 um) and the read data nets 3,500 um
longer. The two-row block's overflowing edges lie along its west side (six of 16 at x 69.5 um) and in its own channels; the
one-row block's nine are spread along the corridor. The two-row run was made with ``staging_rows`` set to 2 in a copy of the
floorplan script, in a build folder of its own.

Clock tree: why release 2.0's banks 0 and 1 led so little
---------------------------------------------------------

Release 2.0's banks 0 and 1 led their input registers by 17.1 ps at the clock-tree stage and took 123 of its 185 hold cells at
SRAM inputs. The cause was read off release 2.0's clock-tree database, at the fast corner on placement parasitics:

* The input registers are not early. Every bank's registers see 184.8 to 191.4 ps, since the register tree is balanced. The
  macros' clock pins are late.
* Banks 0 and 1 stand in the north-west corner, about 285 um from the root buffer beside the south-edge pin. The gate's branch,
  a BUFx4 beside the tap's driver with BUFx4 repeaters every 70 um, costs about 0.40 ps a micron, against about 0.29 ps for the
  tree's BUFx12f stages, so a branch loses to the register tree in proportion to its length.
* The walk up the tree tries one step at a time and stops at the first step that loses lead. From ``clknet_4_0_0_clk`` one step
  up gained 19.7 ps of arrival but put 131 um of unrepeated wire on the BUFx4 (23.9 against 26.5 ps of lead), so the two top
  nets were never tried. The repeaters were placed once, before the third pass, and not again after a later move, which left
  bank 1 with a repeater that cost it 13 ps.

A what-if on a copy of that database rebuilt a gate's branch on every net of the tree. With BUFx4 at 70 um no tap gave banks 0
and 1 more than 26.5 ps. With BUFx6f at 70 um on the root's net or the net below it, banks 0 and 1 led by 49.8 ps (min 49.0)
and banks 8 and 9 by 63.9 ps, and the other groups moved by 1.4 ps or less. The engine's tree is part of release 2.0 and stays
as it is.

Clock tree of the derivative
----------------------------

The derivative's branches are BUFx6f, and each gate tries every tap from the root's net down to its first tap, rebuilding the
branch, repeaters included, at each try. It keeps the lowest tap that leads by 50 to 80 ps, or the tap nearest that window,
in two passes. The first layout of the derivative had release 2.0's walk and BUFx4 branches. Leads at the clock-tree stage,
fast corner (``scripts/report_sram_lead.tcl`` for the second)::

    group                first layout, mean   derivative, mean   min     slew ps
    banks 00-01                 9.2                34.0          33.8     17.2
    banks 02-03                33.4                51.8          51.8     17.1
    banks 04-05                38.1                56.3          55.9     17.1
    banks 06-07                15.6                41.1          40.5     17.1
    banks 08-09                39.9                54.1          51.2     16.9
    banks 10-11                64.5                56.7          55.8     16.8
    banks 12-13                51.8                59.6          58.7     16.7
    banks 14-15                35.6                51.8          51.0     17.1
    fakeregfile_128x64         40.1                57.4          57.3     17.4
    fakeregfile_64x64          37.2                44.2          37.1     20.6

Banks 0 and 1 are the one group under 40 ps. Like release 2.0's, they stand in the corner farthest from the south-edge root
(about 230 um away), and both already hang on the root's own net, the top of the tree. The routed layout has 7 hold cells at
SRAM inputs in all, 6 on bank 0 and 1 on bank 1 (``make hold-table DESIGN=demotion_engine_16``), against 185 in release 2.0.

Setup repair on global-route wires
----------------------------------

On the first layout the router's setup repair before detailed routing found no failing path, yet resized 1,011 cells (88 up,
338 down, 585 to another threshold), since it sizes every cell together. The derivative now calls a hook that repairs only the
cells of failing paths, and the route stage lists every cell that the repair resized or added in ``route.setup_repair.txt``:
24 cells on the derivative, all of them buffers added, and 4,146 on the engine, whose flow is unchanged.

.. list-table::
   :header-rows: 1

   * - derivative layout
     - setup repair at global route
     - routed setup, SS
     - routed hold, FF
     - after recovery
     - hold cells after recovery
   * - first: walk-up taps, BUFx4 branches, repair of every cell
     - 1,011 cells resized
     - +35.0 ps
     - +12.3 ps
     - +21.7 / +10.2 ps
     - 1,031
   * - taken: top-down taps, BUFx6f branches, repair of failing paths
     - 24 cells added
     - +22.3 ps
     - +12.3 ps
     - +20.4 / +10.1 ps
     - 821

Both changes came in one run, so the table does not separate them. Slacks are the flow's, on its own extraction.
