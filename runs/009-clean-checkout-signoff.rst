Whole sign-off from a clean checkout, before the second review's fixes
=====================================================================

``make signoff`` ran on a fresh clone of the commit "Carry the protocol counterexamples in the bench and
answer mutant survivors", with an empty build folder. It synthesized, placed, built the trees, routed
and streamed the GDS, then ran ``signoff run signoff/demotion_engine.toml -j 8``. The flow took about
three minutes to the GDS, and the sign-off 38 minutes. The verdict was SIGNOFF FAIL.

This was the first whole run in which the testbench was named, so gatesim, power and IR drop were
judged for the first time. All three passed. They failed only on their pending rows, which sign-off
rejects once nothing under them fails::

    FAIL  gatesim      24 of 25 items passed, 1977 s
            fail pending/*: nothing fails under the pending row demotion_engine:gatesim:*: remove the row
    FAIL  power        4 of 5 items passed, 1724 s
            fail pending/*: nothing fails under the pending row demotion_engine:power:*: remove the row
    FAIL  ir           2 of 3 items passed, 1912 s
            fail pending/*: nothing fails under the pending row demotion_engine:ir:*: remove the row
    FAIL  record       9 of 10 items passed, 0 s
            fail listed: 8 figures are not in runs/signoff.csv (--record writes them): ...

The three rows are removed, and the whole sign-off is now run with ``--record`` (``make signoff
SIGNOFF_FLAGS=--record``). Every other check passed: placement, size, structure, grid, design,
crossings, equiv, lvs, parasitics, electrical, slack (36 items, both modes at SS, TT and FF),
corners, rtl, routing, bench, macros, exceptions, constrained, clocks, sdc, coverage, drc, mutants
and goals.

=============================  ==================  ==============================
Figure (sign-off)              Value               Note
=============================  ==================  ==============================
Setup, worst                   +39.2 ps            func, SS
Hold, worst                    +11.5 ps            func, FF
Power, workload run            373.3 mW            macros 344.0 mW, estimates
Static IR drop                 2.60% (18.2 mV)     limit 3%
Clock skew                     30.4 ps
Port-register skew             12.3 ps
Cells after routing            101,099             73,146 from synthesis
Utilization after routing      69.3%
copy_lines_per_kcycle          981                 at least 950
sweep_cycles                   4,102               at most 4,112
round_trip_cycles              5                   at most 6
=============================  ==================  ==============================

Not checked
-----------

Power and IR drop rest on the macros' abstract models (5 mW a state bank and 3 mW a two-port
macro) and on activity from a run without cell delays, so they are estimates. IR drop was computed
with ideal supplies at the block's 24 M9 pin shapes of each rail. The DRC deck ran on 115 of the
die's 572 windows, and 76,539 markers in 15 rules that stock blocks also break were not judged.
The lock check was not applicable in the clone. The project's own checks (``make verify``) were not
part of ``make signoff`` at the time and did not run here.
