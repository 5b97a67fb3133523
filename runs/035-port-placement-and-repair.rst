Port placement, repair and recovery at 800 ps
=============================================

This run changes the placement of the port registers and the repair and recovery around routing (``flow/place.tcl``,
``flow/route.tcl``, ``flow/recover.tcl``), for the classes and flow items of runs/031. Changes 1 to 4 were judged at global
route on 4 threads on release 2.0's RTL at 800 ps, with the clock tree of main at the time; one run went through routing and
recovery. ``scripts/lane_windows.tcl`` (``make lane-windows``) gives each lane input's setup slack at SS, hold slack at both
corners and their sum, the window that hold cells can only move between the two.

AXI outputs
-----------

The registers behind the ``rd_*`` outputs (west) and ``wr_*`` outputs (east), found through buffers from each port, are placed
in a region of the row segments within 20 um of their edge, and their port buffers are BUFx6f, held so that the repairs do not
size them back. The regions are dropped after placement, so that later hold cells and tree buffers are not kept out.

======================================================  =========  ==================  ====================
figure at global route                                  runs/031   main at the time    regions, BUFx6f
======================================================  =========  ==================  ====================
west AXI read out, worst                                +11.3 ps   +70.5 ps            +158.9 ps
east AXI write out, worst                               +11.4 ps   +42.9 ps            +71.1 ps
registers beyond 20 um of their edge, read / write      -          33 of 43 / 561      11 of 43 / 347 of
                                                                   of 572              572 (20.5 / 24.0 um
                                                                                       at most)
======================================================  =========  ==================  ====================

On one layout the port buffer alone gave read / write worsts of +129.3 / +29.7 ps (BUFx2), +133.7 / +34.8 (BUFx4), +153.0 /
+55.0 (BUFx6f) and +143.3 / +43.8 ps (BUFx8). The east outputs are now set by their launch clock (386 ps on the write engine's
gated branch) and an INVx1 that also drives internal loads.

Access lanes in
---------------

The registers that an access-lane input reaches through logic alone, and the lanes' port buffers, are placed in a region under
the pins. The only rows within 20 um of them are the 7.8 um channel between banks 4 and 5, which also carries both banks'
SRAM pins. The minimum input delay stays 0 ps.

=================================================  ==================  ==================  ==================
figure at global route                             runs/031            main at the time    lane region
=================================================  ==================  ==================  ==================
capture registers beyond 20 um of their pins       -                   120 of 120 (79 um)  3 (21.1 um)
window, least to most (median)                     0.9 to 17.1 (12)    -27.1 to 20.3       -11.8 to 22.2 (9.3)
windows under 0 / under +10 ps                     -                   42 / 45             2 / 32
lane inputs under 0 / +10 ps of setup, worst       1 / 46, -1.0        44 / 46, -21.8      6 / 45, -7.0
=================================================  ==================  ==================  ==================

The narrowest windows are ``acc1_valid`` and ``acc0_valid``, which reach the count and ready through more cells.

Setup repair at global route
----------------------------

With the clock tree of main at the time, every setup repair that sees hold took back its whole try and changed no cell: the
full repair of the engine, the restrained one of the derivative, and one round a call, the last gasp left out, a given
sequence, the WNS phases alone and hold repaired first. Each gained in sizing (restrained: -3.6 to +2.8 ps in one round), and
the hold cells added inside the same try then made the timing end worse (-15 to -30 ps). With the hold checks set aside while
the repair runs (a hold false path from every clock, taken off again with the constraints read anew, so that the crossings'
own hold exceptions come back), it keeps its gain. Without reading the constraints again, hold read -139.6 ps, since the
crossings' false paths were lost.

===============================================  ===========  ===========  ===============  ========  ========  =============
repair, one clock tree                           cells        worst setup  flops under 0 /  lane      hold      worst hold
                                                 changed      at SS        +10 ps           window    cells     at FF
                                                                                            median    added
===============================================  ===========  ===========  ===============  ========  ========  =============
full or restrained, seeing hold                  0, taken     -3.6 ps      30 / 116         -0.6 ps   2,323     -5.9 ps
                                                 back
restrained, hold aside, hold cells held          112          +4.0 ps      0 / 35           6.4 ps    2,328     -8.6 ps
restrained, hold aside                           114          +8.2 ps      0 / 22           6.2 ps    2,335     -10.2 ps
full, hold aside, hold cells held                2,748        -0.3 ps      4 / 42           8.2 ps    2,340     -12.7 ps
full, hold aside                                 2,487        +0.2 ps      0 / 14           4.2 ps    2,460     -16.4 ps
===============================================  ===========  ===========  ===============  ========  ========  =============

Both blocks now take the restrained repair with the hold checks aside and the clock tree's hold cells held. In every variant
the hold misses were only the 120 lane captures, so a stronger repair only moved slack from their hold to their setup.

Hold after routing
------------------

The routed repair is the layout tool's own hook and takes back a round that loses, and it left lane captures under +5 ps
("the rounds end short of the target, since round 3 was undone"). The routing stage now repairs hold again on extracted wires
while an endpoint stays under +5 ps at either corner, for up to three rounds that gain, and lists what stays under +5 ps in
``route.hold_floor.txt`` (R25). The margin stays at 10 ps until the drift from global route to sign-off is measured (runs/036).
The steps that the integration added to this stage are recorded there.

Recovery at 800 ps
------------------

The recovery stage keeps its rule. Its thresholds, with the reason written beside each in the script:

====================  ======  ======  ====================================================================================
threshold             893 ps  800 ps  reason
====================  ======  ======  ====================================================================================
hold margin           10 ps   10 ps   the +5 ps goal and 5 ps for sign-off's own extraction (1.3 ps lower at release 2.0)
setup take-back       20 ps   20 ps   the +10 ps goal and 10 ps for sign-off's extraction (10.4 ps apart at release 2.0)
RVT swap              100 ps  90 ps   release 2.0's share of the period (100 x period / 893), so the derivative keeps 100
====================  ======  ======  ====================================================================================

An RVT cell is about 1.30 times its LVT twin at SS (1.24 to 1.32 over 11 cells of the kit's Liberty), so the swap's cost
scales with the path delay near the threshold. The first full run took out no hold cell at all: endpoints already under their
margin (lane captures) moved by 0.04 to 0.13 ps at every extraction, against an allowance of 0.01 ps, and since no removed cell
fed them, each whole batch was kept. The stage now notes its limits again on a fresh extraction before the batches, lets an
endpoint already under its margin move by 0.2 ps in that phase only, and halves a batch whose failure names no cell.

====================================  ==================  ==================
engine after recovery                 first run           with the changes
====================================  ==================  ==================
cells swapped to RVT / staying RVT    69,933 / 56,440     the same
hold cells out / left (bar 1,800)     0 / 5,182           1,948 / 3,234
worst setup at SS, hold at FF / SS    -4.2, -7.7 / +3.5   the same
stage time                            68 s                321 s
====================================  ==================  ==================

The 3,234 left fed the read engine (1,109), other registers (609), staging (593), scan links (363), SRAM inputs (339), lanes
(178) and write engine (43). From the second batch on ``wr_wvalid`` failed in 42 trials (18.38 against 19.39 ps before),
whatever was taken out; the cause was not found. These figures are on the clock tree of main at the time; the clock tree of
runs/034 leaves far fewer hold cells (runs/036).

The derivative
--------------

The same flow on the derivative at 893 ps, to global route and through recovery, on main's clock tree at the time:

============================  ===========  ===========
derivative                    main's flow  this flow
============================  ===========  ===========
routed setup                  +23.3 ps     +2.7 ps
setup after recovery          +20.5 ps     +17.5 ps
hold after recovery           +9.3 ps      +10.1 ps
hold cells left               754          1,549
============================  ===========  ===========

Of its hold cells, 150 are on AXI output paths, which need padding with their registers at the edge and a 0 ps minimum
output delay, and 475 on the staging unit against 12 before; the second was not traced to one change. The derivative's
figures on the final flow are in runs/036.

Other findings
--------------

* The scan reorder after the tree walks each scan input's path through BUF and INV cells only, and stopped at a CKINVDCx16
  pair that repair had put on ``scan_in[2]``. Placement now keeps CKINVDC cells out of data repair.
* Three runs that differ only in the AXI port buffer cell gave -7.0 to +4.0 ps worst at global route, so single runs here
  carry several ps of noise.
* Sign-off, power, area, the SLVT share, skew, clock slew and the typical corner were not run in this record.
