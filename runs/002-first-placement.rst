First placement
===============

The first floorplan, power grid and placement ran on the netlist of run 001.

Floorplan
---------

The banks stand round the ring in index order, clockwise from the north-west corner, so that
each hand's eight banks lie together. Pairs are MY and R0 across a 10 um channel. The eight
staging macros stand in two rows of two pairs in the middle of the corridor. The power grid has
M1 and M2 rails, straps on M5 (0.12 um, 5.4 um pitch), M6 (0.288 um, 5.4 um), M7 (0.544 um,
10.8 um), M8 and M9 (1.6 um, 10.8 um), and M5 straps over each macro across its M4 supply pins.

Result
------

=====================================  ==============
Figure                                 Value
=====================================  ==============
Setup, worst, slow corner, ideal clock +57.4 ps
Setup, total negative                  0
Hold, worst, fast corner               -18.0 ps
Utilization (cells, taps, macros)      63%
Run time, floorplan and placement      2 s and 15 s
=====================================  ==============

The slow corner carries the 5% derates and 27 ps of setup uncertainty. The worst path ran from a
hand's round-trip counter to the bank field's maximum, through 22 gates (791.6 ps of 849.0 ps
required). Hold is left to the clock-tree step; the worst hold paths end on the dirty-line
macro's write data.

Two faults of the first floorplan were mended before this run. The tool cut the rows in the
channels, and a row piece that had no tap had to be found and tapped by script; the tool's
tap step did put end caps (which are tap cells) on the short rows, so the script now only
checks that each row piece has a tap and adds one where it has none. The macro grid's halo of
1.08 um left the rails beside the staging macros without vias (PDN-0257); a halo of 0.5 um by
0.27 um, inside the 1.08 by 0.54 um that the rows keep clear, mended it.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` passed the placed DEF. On ``tests/cases/floorplan_bad.def``
(bank 5 in R180, one channel at 6 um, a read pin on the north edge, no rows, cells or mesh) it
failed with 15 findings and exit status 1, as it must.
