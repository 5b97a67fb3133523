Early sign-off and power grid
=============================

The flow ran from the RTL of 19:13 through routing with ``make route``.

===========  ========  =========  ======================  =====================
Stage        Time      Setup      Hold                    Other
===========  ========  =========  ======================  =====================
synth        9 s       \-         \-                      73,399 cells, 33,872.4 um2, SLVT 3.5%
floorplan    1 s       \-         \-                      core 257.202 x 214.380 um
place        13 s      +31.8 ps   -18.1 ps (before CTS)   utilization 63.5%
cts          13 s      +29.0 ps   +7.9 ps                 
route        18 s      +23.8 ps   +7.0 ps                 0 router violations
===========  ========  =========  ======================  =====================

Setup is at the slow corner, hold at the fast one, with 5% derates and 27 ps of setup and 8 ps
of hold uncertainty. The worst placed path ran from the copy control's word head through a
62-fanout OR gate to a burst length register.

``signoff run signoff/demotion_engine.toml --early build/demotion_engine/place.def`` passed in
2 minutes 17 seconds::

    PASS  lock         2 of 2 items passed
    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: apb_rst_n, rst_n
    PASS  sdc          23 of 23 items passed
    SIGNOFF PARTIAL demotion_engine (not signed off): 5 passed

Static drop
-----------

The flow's own analysis on the clock-tree layout, with M8 and M9 at 8.4e-3 and 8.9e-3 and each
SRAM at the power of the specification, fed along the M9 straps (all of them are the block's
supply pins):

========  ===========  =========
Net       Worst drop   Share
========  ===========  =========
VDD       8.6 mV       1.37% of 0.63 V
VSS       10.2 mV      1.62%
========  ===========  =========

This is an estimate: the SRAM power rests on abstract models, the cells' power on default
activity (220 mW in all), and the feed on the straps, not on the controller's bumps. The
analysis also noted that 5.3% of a staging macro's VSS pin metal is joined to no strap. Sign-off's
grid and drop checks were not run.
