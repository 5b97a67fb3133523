Pin access of the corridor macros
=================================

The first routing run (clock tree and routing scripts as first written) left 353 router
violations, and extraction then refused the layout::

    Violations left: 184 Metal Spacing on M4, 70 Short on M4, 48 Lef58EolKeepOut on M4,
    18 Lef58EolKeepOut on M5, 8 Short on M6, 6 Lef58SpacingEndOfLine on M5, ...
    [ERROR RCX-0577] 82 faults of the layout; no parasitics are kept.

Nearly all lay at x = 156 to 158 um, y = 90 to 125 um: the pin edge of the dirty-line macro.
It has 212 pins on 33.6 um of its left edge, and 192 of them carry distinct signals (the
staging macros tie their 64 mask pins to one net). Its pins faced the back of a staging macro
across a 10 um channel that the dirty tracker's and the staging buffer's cells also filled.

The dirty-line macro now stands in MY, back to back with the staging block, its pins facing
east into the open corridor. That left 26 violations, all between the obstructions of macros
that stood back to back 0.02 um apart (the site grid of 0.054 um against a macro width of
16.72 um). Macros that stand back to back now keep 0.1 um apart, and routing closed.

The filler step also stopped (DPL-0050) for want of SLVT fillers; the fill list now holds
both thresholds.

=====================  =========  =====================  ===================
Figure                 First run  Dirty macro turned     0.1 um clearance
=====================  =========  =====================  ===================
Router violations      353        26                     0
Setup, slow, routed    none       +50.8 ps               +23.8 ps
Hold, fast, routed     none       +8.2 ps                +7.0 ps
=====================  =========  =====================  ===================

The RTL changed between these runs, so the slacks do not compare. Routed slack comes from the
flow's own extraction, not sign-off's. Global routing ended with 16 edges over the adjusted
capacity and none over the real one. The clock tree's skew (250 ps between the copy datapath's
clock gate and the flops) and the SRAM clock pins were not worked on.
