First synthesis
===============

The first synthesis of the full RTL sets the outline. It ran on all files of ``rtl/`` (macro
models aside) at 893 ps, with LVT and SLVT cells and the register policy ``keep``.

====================  =================================================
Figure                Value
====================  =================================================
Cells                 72,011, of them 41 macros and 14,875 registers
Area                  33,677.5 um2, of it 24,124.9 um2 of macros by their Liberty
Cell area             9,552.6 um2
SLVT cells            1,563 (2.2%)
Clock                 missed by 8 ps by the synthesis estimate of the layout
Run time              8 s at 8 threads
====================  =================================================

The latest path of the estimate runs from the registered ready of access lane 0 to the port
``acc0_ready``, which has 65% of the period outside the block. The estimate counts the port
buffer and the wire to the north edge; the placed layout met this path (run 002).

Outline
-------

The macros take 24,625 um2 by their LEF outlines. At 62% of cells and macros the core is
55,125 um2, and at 1.2:1 it is 257.202 um wide and 214.380 um tall (whole sites and rows). That
is less than the 261 um that six pairs of banks need, so the north and south rows hold five pairs
each. The last pair of the north row (banks 10 and 11) stands inside the ring above the corridor
beside the east column, and the first pair of the south row (banks 26 and 27) below the corridor
beside the west column. The outline keeps the cell area of this synthesis, 9,552.6 um2, as the
floorplan's setting until the RTL is frozen.

Note that the RTL was still changing: later syntheses gave 73,399 to 74,008 cells and 9,748 to
9,784 um2 of cells.

Number of banks
---------------

``NUM_BANKS`` is chosen to bring the cell count nearest to the planned 80,000. Both sizes were
synthesized from the same RTL with the LVT cells alone and no constraints (built for area), so that
they compare directly:

==============  ========  ==========  ==============
``NUM_BANKS``   cells     registers   area (um2)
==============  ========  ==========  ==============
16              51,451    12,066      19,627.0
32              67,757    14,804      32,421.2
==============  ========  ==========  ==============

Timed at 893 ps, the 32-bank design gives 72,011 cells (above). 32 banks come nearest 80,000, so
``NUM_BANKS`` stays at 32, the plan's value, and the block tracks all 131,072 frames.
