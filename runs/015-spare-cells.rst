Spare cells
===========

The layout now carries 686 spare cells for metal-only fixes, in 49 clusters of 14 spread over the
core, with every bank channel and both staging channels holding one (the specification, section
Spare cells). ``flow/spares.tcl`` makes them after the first global placement, ties their inputs
to the cluster's own ``TIEHIx1`` and ``TIELOx1``, and holds them FIRM through the second global
placement. Legalization then places them with the rest. The place stage logged::

    spares: 49 clusters on a grid of 12 by 5 windows
    spares: cluster 4 at 97.53 43.74 um, window 4 0, in open rows, flops on apb_clk
    spares: 686 cells in 49 clusters: 49 TIEHIx1, 49 TIELOx1, 49 INVx1, 49 INVx4, 49 BUFx2, 49 BUFx4,
      49 NAND2x1, 49 NOR2x1, 49 AOI21x1, 49 OAI21x1, 49 AO32x1, 49 XOR2x2, 98 SDFHx1

The ties and gates are dont_touch, and every repair step reports that it left their 98 tie
outputs alone. The first version also kept the flops off the chains, with their scan inputs
and enables tied low and the tie nets dont_touch. Repair then sized a spare ``SDFHx2``, which had
no timing path, down to ``SDFHx1``, so every spare flop is now an ``SDFHx1``. The tree stage
restitches every scan flop by clock leaf since the commit "Restitch the scan chains by clock leaf
once the tree is built". The database refuses to take a pin off a dont_touch net, and a flop
whose enable is tied low would break the shift. The spare flops therefore take ``scan_en`` and join the chains
at the place stage, and only their ``D`` is tied. A flop with its clock tied instead is an
unclocked register. On a copy of the routed layout with the clock of ``spare_3_SDFHx1`` tied
low, ``check_setup`` listed that pin as the one unclocked register pin.

``scripts/check_spares.py`` (``make check-spares``) passed the routed layout, and its bad case, a
cut tie on one input, failed as it must::

    check_spares: 392 inputs tied high and 735 tied low, 294 flop pins on the clock, scan enable and chains
    check_spares: 87 spares moved after placement, at most 7.290 um
    check_spares: PASS
    check_spares: FAIL spare_0_NAND2x1/B is on no net

Of the 87 moves after placement, 86 are 1.4 um or less. The largest is one flop of cluster 5.
Repair sized two spare flops up to ``SDFHx2``.

Figures
-------

The run without spares is the flow of the commit "Merge the scan chain reorder by clock leaf",
from which this branch starts. Slacks are the flow's own, and placed cells leave out taps, fill,
decap and macros, as sign-off counts them.

==================================  ===================  ===================
Figure                              Without spares       With spares
==================================  ===================  ===================
Placed cells                        89,002               88,900, 686 spares
Hold delay cells (``HB``)           5,045                3,560
Scan flops on the chains            15,203               15,301
Chain links within one leaf         14,650 of 15,187     14,481 of 15,285
Setup, worst, placed (SS)           +75.2 ps             +69.3 ps
Setup, worst, after the tree (SS)   +12.8 ps             +3.8 ps
Hold, worst, after the tree (FF)    +10.1 ps             +10.1 ps
Setup, worst, routed (SS)           +23.5 ps             +22.4 ps
Hold, worst, routed (FF)            +12.9 ps             +12.2 ps
==================================  ===================  ===================

The spares lie on none of the worst setup paths. Their only timing paths are their chain links,
which hold repair brought to +12.5 ps and more, against +12.2 ps on the worst path. The placement
around them differs everywhere, and the repair that follows with it. Sign-off measured the layout
with spares as follows.

============================  ============
Figure (sign-off)             With spares
============================  ============
Placed cells                  88,900
Cell area                     12,355.4 um2
Utilization after routing     67.6%
Setup, worst (func, SS)       +19.3 ps
Hold, worst (FF)              +12.2 ps
Clock skew                    48.1 ps
Port-register skew            25.1 ps
Clock slew                    34.0 ps
Wire length                   720,301 um
============================  ============

Checks
------

The sign-off command ran 15 checks on the routed layout with ``-j 4``::

    signoff run signoff/demotion_engine.toml --only sdc,constrained,exceptions,structure,macros,grid,
      routing,slack,electrical,lvs,placement,equiv,rtl,clocks,crossings -j 4 --out build/signoff/spares

It gave SIGNOFF PARTIAL with all 15 passed, in 66 minutes::

    PASS  placement    4 of 4 items passed, 80 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  lvs          7 of 7 items passed, 383 s
    PASS  rtl          7 of 7 items passed, 1492 s
    PASS  constrained  19 of 19 items passed, 3932 s
    PASS  sdc          23 of 23 items passed, 3935 s

=============  =======  =========================================================================
Check          Verdict  What it holds the spares to
=============  =======  =========================================================================
placement      PASS     legal sites and taps for the new cells
structure      PASS     undriven nets, unread inputs, constant outputs
crossings      PASS     the two spare flops on ``apb_clk``
equiv          PASS     extra registers against the synthesized netlist
rtl            PASS     extra registers against the RTL
macros         PASS     nothing of theirs
grid           PASS     supply pins of the new cells
routing        PASS     opens and shorts on the tie nets and chain links
lvs            PASS     pins of the new cells against the GDS
slack          PASS     the chain links through the spare flops
electrical     PASS     the tie nets' load
clocks         PASS     98 more sinks on the trees
sdc            PASS     nothing of theirs
constrained    PASS     unclocked registers and unconstrained endpoints
exceptions     PASS     nothing of theirs
=============  =======  =========================================================================

A second run with ``--only drc`` passed the GDS, with the deck on 115 of the die's 572 windows::

    PASS  drc          3 of 3 items passed, 1879 s

``rtl`` noted that 7 of 50,081 compare points rest on 20,000 random cycles, three bits of the
hands' queue occupancy and four of ``u_banks.victims_taken``. No spare is among them, and the
whole sign-off of run 011 had left 9 points so.

Run and not run
---------------

On the commit "Check the spare cells of the routed layout, with a floating input as the bad
case", with the baseline build copied in, ``make route gds`` redid the place, tree and route
stages and the GDS. ``make check-spares``, ``check-spares-case``, ``check-floorplan``,
``equivalence`` and ``scan-shift`` passed. The equivalence checker proved the routed netlist
equal to the RTL in 32 s, with ``scan_en`` held at 0. The scan shift passed all 16 chains, the spare flops among them.
The sign-off command ran with ``--only`` on the checks above and ``-j 4``. A later commit changed
only a comment in ``flow/spares.tcl``, and the place, tree and route stages rebuilt from it gave
the same route DEF and GDS, byte for byte.

The first scan shift failed four chains. A rerun of the place stage had given a place DEF equal
to the one before, so the tree stage was skipped and ``scan_chains.txt`` held the place stage's
chains instead of the tree stage's. A rerun of the tree stage put the file right. Since the commit
"Write the placement's scan chains to a file of their own", the place stage writes
``scan_chains_placed.txt`` and only the tree stage writes ``scan_chains.txt``.

The whole sign-off was not run in this record, nor its checks power, ir, gatesim, size, design,
bench, coverage and mutants. The whole sign-off of this layout is in runs/016. No fix that uses the spares was tried.
