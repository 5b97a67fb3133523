Hold at the ports on extracted wires
====================================

The flow was run again on the RTL of 21:30 (an APB access in the register reset), with the
flow of run 007. Sign-off's timing run passed, but hold at the fast corner was met by 0.2 ps, on
an input port path::

    hold/func/FF 0.000192 ns (at least 0), rd_rdata[321] to u_copy.u_read.beat_data[321]$_DFF_P_/D

The flow had reported 10.0 ps of hold on the same layout. Two faults of the route stage hid the
difference:

* the layout tool's extraction does not hand its parasitics to the timer without an option of its
  own (Tools, section Layout). The route stage's last report, and the timing views of
  ``flow/views.tcl``, were made on global-route estimates or on no wires at all.
* The port budgets count from a register whose clock arrives nearest the mean, which
  ``at_mean_arrival`` picks when the constraints are read. The route stage read them before any
  wire existed. On the routed layout, with extracted wires, the port path above had 3.8 ps of
  hold with the constraints read before extraction and 0.7 ps with them read after it.

The route stage now reads the constraints again after global routing and after extraction,
and runs ``repair_routed_timing`` with a hold margin of 10 ps on extracted wires, which routes
and extracts each round again. The views extract with ``-for_timing`` before they read the
constraints. Placement and the clock tree came out the same, byte for byte.

======================  ==================  ===================
Figure                  Before              After
======================  ==================  ===================
Setup, sign-off         +46.9 ps            +39.2 ps
Hold, sign-off          +0.2 ps             +11.5 ps
Hold, flow              +10.0 ps            +11.7 ps (extracted)
Setup, flow             +35.2 ps            +40.2 ps (extracted)
Hold buffers, routing   4,679               7,491
Placed cells            \-                  101,099
Utilization             \-                  69.3%
Router violations       0                   0
======================  ==================  ===================

The flow's own figures now lie within 1 ps of sign-off's. The worst hold paths are now shift
paths between flops of the staging and read datapaths.

Two ``--only`` runs of sign-off on this layout passed every check that can run without the
testbench: slack, electrical, routing, equiv, structure, placement and size in the first, and
lock, grid, macros, crossings, rtl, lvs, parasitics, corners, drc, clocks, sdc, constrained and
exceptions in the second. The first wrote ``runs/signoff.csv``. Port skew was 12.3 ps at SS
against 44.65 ps, and the clock slew 40.8 ps at TT against 60 ps.

The repair on extracted wires then moved into the layout tool's hooks (``repair_routed``), since
it is the layout tool's own command (Tools, section Layout), and the route stage reads the extraction back from SPEF. The rebuilt
route DEF was the same, byte for byte. The GDS is now written without time stamps, and two
streams of it gave the same file.
