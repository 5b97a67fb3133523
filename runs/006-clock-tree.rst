Clock trees
===========

The clock enters at the middle of the south edge. The plan has it run as a trunk to the centre
and branch from there to the ring. Three ways of building that were tried on the placed layout
of run 005, with the same buffers (``BUFx4`` to ``BUFx12f``), 20 ps of skew asked and clock wires
estimated on M5:

======================================  ==================  ==============================
Tree                                    Skew at registers   Result
======================================  ==================  ==============================
Three trunk buffers placed by script,   \-                  the tree builder removed them
then the tree from the pin                                  and built its own
Trunk buffers, tree from the trunk's    253 ps              each clock gate's branch is
end and the 55 gated nets                                   built alone, and not balanced
Trunk buffers kept by ``dont_touch``    \-                  no tree below them at all
Tree from the pin                       16.4 ps (builder)   balanced across the gates
======================================  ==================  ==============================

The tree from the pin already has the planned shape: its root stage runs from the south pin to
a buffer at the centre, and the branches go out from there. ``flow/cts.tcl`` builds it and prints
the trunk, which in the final run is a ``BUFx12f`` at 125.8, 16.2 um and a ``BUFx8`` at 141.9,
119.6 um, beside the scheduler.

The 50 clock pins of the SRAMs are taken off ``clk`` before the tree is built, or the builder
would give them a tree of their own. Each SRAM then gets a buffer beside its pins, of the size of
the nearest leaf buffer of the ungated tree and driven by the same net, so that it is clocked
with the registers of that leaf. By the flow's timer the SRAM clock pins arrive from 169.0 to
211.4 ps against a mean of 186.8 ps at the registers.

The constraints are read again once the tree stands, with ``clock_tree_built`` set, so that the
port budgets count from the tree's mean arrival; setup is then repaired at the slow corner and
hold at the fast one. Hold repair added 15,057 buffers, most of them on the SRAM inputs, whose
views ask about 50 ps of hold, and on the shift paths between flops of different clock leaves.

Sign-off's clock figures on the routed layout (run 007):

==========================  ============  ===========
Figure                      Value         Limit
==========================  ============  ===========
Port register skew, SS      8.9 ps        44.65 ps
Port register skew, FF      11.8 ps       44.65 ps
Clock slew, TT              38.8 ps       60 ps
Mean latency, SS            302.9 ps      \-
==========================  ============  ===========
