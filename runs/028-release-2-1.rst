Release 2.1
===========

Release 2.1 is the commit 5f86e99 ("Run the testbench's own runs beside the two blocks in CI"). It adds the 16-bank derivative
``demotion_engine_16`` beside ``demotion_engine``, which stays at release 2.0.

The release run: a clean clone of 5f86e99 in a folder beside the specification's locked limits, with an empty build folder and
an empty HOME, ``make signoff SIGNOFF_FLAGS=--release``, on 15 cores with nothing else running. It built both layouts side by
side in about 6 minutes, then signed off each block in turn with its own checks, and took 4,206 s (70 minutes) in all::

    SIGNOFF PASS demotion_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks and sign-off of demotion_engine: passed
    SIGNOFF PASS demotion_engine_16: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks and sign-off of demotion_engine_16: passed
    sign-off of demotion_engine demotion_engine_16: passed

Both configurations passed ``lock`` (2 of 2 locked files), ``rebuilt`` (6 of 6 hand-off files each, the engine's three corner
files named apart from the derivative's), ``goals`` (13 for the engine, 17 for the derivative) and ``record`` against
``runs/signoff.csv`` (18 and 19 figures). The own checks that passed after each: equivalence of the routed netlist with the RTL,
the four-state reset simulation of the RTL and the synthesized netlist, the scan shift through every chain, the targets check,
the integration check of four blocks, the timing models at three corners, the analysis tables, the release targets on them and
the bad cases of each.

.. list-table::
   :header-rows: 1

   * - figure
     - ``demotion_engine_16``
     - ``demotion_engine``
   * - setup slack at SS, hold slack at the worst corner
     - +29.0 ps, +7.5 ps
     - +27.1 ps, +8.4 ps
   * - ``power_mw``, standard cells (``make analysis``)
     - 151.0 mW, 12.58 mW
     - 235.6 mW, 14.91 mW
   * - ``cell_area_um2``, hold cells (``make analysis``)
     - 8,785 um2, 1,329
     - 11,597 um2, 1,432
   * - port-register skew, clock slew
     - 12.8 ps, 31.3 ps
     - 18.9 ps, 35.0 ps
   * - static IR drop, worse rail
     - 2.03%
     - 1.66%
   * - round trip, full sweep, copy rate
     - 5 cycles, 2,054 cycles, 981
     - 5 cycles, 4,102 cycles, 981
   * - mutants caught (all, control)
     - 26 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - RTL simulation of the 12 runs
     - 15.4 s
     - 28.6 s

The engine's figures equal release 2.0's (runs/024) in every digit that the record holds. Power and IR drop rest on the macros'
abstract power and are estimates; the SRAM paths rest on their typical-only timing view. The DRC deck ran on a draw of windows
and does not judge the rules that stock blocks break too. The mutant survivors are listed in the review (What the tests leave
open).
