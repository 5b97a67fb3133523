Sign-off of the 16-bank derivative, recorded
============================================

``make signoff-block DESIGN=demotion_engine_16 SIGNOFF_FLAGS=--record`` on the layout of commit 84be20f (bench of e11b9ab),
on 8 jobs, took 25 minutes. The sign-off wrote the derivative's rows of ``runs/signoff.csv``. Every check passed but one::

    FAIL  mutants      1 of 2 items passed, 1345 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  goals        17 of 17 items passed, 0 s
    SIGNOFF FAIL demotion_engine_16 (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, levels,
    faults, record

The mutant check failed on survivors 8 and 12, which the tests of commit 8507781 catch (runs/026); with them it gives 26 of 30
and 18 of 20. The own checks that the target runs after the command all passed: equivalence of the routed netlist with the
RTL (14 s), the four-state reset simulation of the RTL and the synthesized netlist, the scan shift through 16 chains of 12,434
flops, the targets check, the integration check of four derivatives at 237.6 um, and the timing models at three corners. The
analysis tables and the targets check on them passed too, with their bad tables failing as they must.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - derivative
     - engine at release 2.0 (runs/024)
   * - setup slack at SS
     - at least +10 ps
     - +29.0 ps
     - +27.1 ps
   * - hold slack, worst corner
     - at least +5 ps
     - +7.5 ps
     - +8.4 ps
   * - ``power_mw`` at TT, workload activity
     - at most 160 mW
     - 151.0 mW
     - 235.6 mW
   * - ``cell_area_um2``
     - at most 9,500 um2
     - 8,785 um2
     - 11,597 um2
   * - die
     - 202.230 x 168.750 um
     - held, aspect 1.198
     - 259.362 x 216.540 um
   * - port-register skew, clock slew
     - at most 30 ps, 60 ps
     - 12.8 ps, 31.3 ps
     - 18.9 ps, 35.0 ps
   * - SLVT share
     - at most 28%
     - 1.1% (RVT 80.7%, LVT 18.2%)
     - 1.9%
   * - static IR drop, worse rail
     - at most 3%
     - 2.03% (14.2 mV)
     - 1.66%
   * - round trip, full sweep, copy rate
     - 6 cycles, 2,064 cycles, 950 lines
     - 5, 2,054, 981
     - 5, 4,102, 981
   * - synthesized cells, wire
     -
     - 51,559, 485,809 um
     - 72,066, 732,911 um

Power (``make analysis``, TT): 107.0 mW are the limits' fixed macro figures, 31.6 mW the macros' views (27.6 mW of it
internal, almost all on the 34 gated SRAM clock pins) and 12.58 mW the standard cells, of which registers 5.84 mW and the clock
network 3.78 mW. The banks' clock pins run at a duty of 0.080 and the staging pins at 0.492, and gating frees 44.3 mW on the
banks against ungated pins. The standard cells and hold cells have no target of their own in the derivative; the targets check
reports 12.581 mW and 1,329 hold cells of all causes (port buffers sized to delay cells included) as figures.

Power and IR drop rest on the macros' abstract power and are estimates; the SRAM paths rest on their typical-only timing view.
The DRC deck ran on a draw of the die's windows, and markers of rules that stock blocks break too are not judged.
