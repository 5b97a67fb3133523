Sign-off after the second review's fixes, and RTL freeze
========================================================

The second reading of the plan (design review R10 to R13) changed the RTL in two places. Every frame
is now parked after a core reset, with a track walk through ``TRACK_FRAME`` and ``TRACK_COUNT`` to
return live frames to tracked, and the park at a commit removes the frame's recent-frame filter entry.
The first synthesis grew from 73,187 to 78,032 cells, most of it the track operation in the 32
read-merge-write units. The flow routed it with +25.7 ps of setup and +10.2 ps of hold slack on
extracted wires, against +40.2 ps and +11.7 ps before (run 008).

First run: the bench would not build
------------------------------------

The first ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with these changes, before the
bench split functions, ended in SIGNOFF FAIL. Six checks stopped at the same build error::

    ERROR bench        0 of 1 items passed, 121 s
            error run: make exited with 2: Vbench_demotion_engine_tb__8.cpp:2534:111: error:
            '__Vfork_11__sync' was not declared in this scope

Sign-off builds the bench with ``--output-split-cfuncs 1000``. That split one new fork-join (the quiet
window of ``review_case3``) away from its wait. ``make bench`` did not split functions, so it had built
and passed. The watch now runs as ``join_none`` with a done flag, and ``make bench`` splits functions as
sign-off does. Every layout and timing check of this run passed. The own checks passed as well.

Second run: SIGNOFF PASS
------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of the commit "Run the own checks in make
signoff, drop the pending rows that now pass, hold the outline" rebuilt the layout in about five
minutes and ran the sign-off in 57 minutes, with other layout runs sharing the machine::

    PASS  gatesim      24 of 24 items passed, 1316 s
    PASS  ir           2 of 2 items passed, 1314 s
    PASS  mutants      2 of 2 items passed, 1870 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS demotion_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own checks that follow in ``make signoff`` passed too::

    Verdict: EQUIVALENT (exit 0)
    reset_x: PASS
    scan_shift: PASS
    check_targets: PASS SLVT share: 1.5% (1602 of 108659 cells without taps, fill and decap), at most 28%
    check_targets: PASS pin order: 1389 pins ... (60 north, 192 south, 560 west, 577 east)
    check_targets: PASS macro placement: 41 macros ... at the layout's places and orientations
    own checks and sign-off: passed

=============================  ===========  ===========
Figure (sign-off)              Run 009      This run
=============================  ===========  ===========
Setup, worst (func, SS)        +39.2 ps     +36.0 ps
Hold, worst (FF)               +11.5 ps     +10.3 ps
Cells from synthesis           73,146       78,040
Cells after routing            101,099      108,659
Utilization after routing      69.3%        70.6%
Power, workload run            373.3 mW     369.6 mW
Static IR drop                 2.60%        2.60%
Clock skew                     30.4 ps      32.8 ps
Port-register skew             12.3 ps      17.4 ps
Clock slew                     40.8 ps      37.5 ps
=============================  ===========  ===========

Power and IR drop are estimates, because they rest on the macros' abstract models. The figures of
``runs/signoff.csv`` were written by this run.

RTL freeze
----------

The RTL is frozen as of the commit "Park every frame after a core reset, walk frames back to tracked,
clear the filter at a park", the last one that changed ``rtl/``. The outline is the one that 62%
starting utilization of the first synthesis (9,552.6 um2 of cells and 24,625.2 um2 of macros)
gives at 1.2:1:

============  ==========  ===========  ============
Outline       Width (um)  Height (um)  Area (um2)
============  ==========  ===========  ============
Core          257.202     214.380      55,139.0
Die           259.362     216.540      56,162.2
============  ==========  ===========  ============

The die adds a 1.08 um margin on each side. ``signoff/demotion_engine.toml`` holds the die's width
and height as goals, ready to join the locked limits as the goal on die area. A later RTL change
needs a reason from a report, a review or a failing test, named in its commit.

Not checked
-----------

The lock check was not applicable in the clone. The DRC deck ran on 115 of the die's 572 windows and
left the markers of rules that stock blocks break unjudged.
