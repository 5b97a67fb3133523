Integration of release 3.0 at 800 ps
====================================

This run puts the RTL of runs/033, the clock tree of runs/034 and the placement and repair of runs/035 together and takes the
engine through routing and recovery at its pinned 8 threads, then fixes what the full flow showed. Each layout below is a
``make route`` of main at the commit named, and sign-off's slack check ran on one of them.

First full layouts
------------------

On the lanes, queues and filter RTL with the new clock tree and repair, the engine routed with setup +0.4 ps and hold +2.9 ps
in the flow's timer, and the recovery stage stopped::

    routed: setup worst 0.4 ps (slow), total 0.0 ps, hold worst 2.9 ps (fast)
    recover: RVT round 7: 3 endpoints below their limit, 0 nets over a limit, 0 cells taken back
    Error: recover: no RVT cell left to take back for 3 endpoints and 0 nets (u_ingress.u_lane0.ready_q$_DFF_P_/D min fast
      2.58 ps against 2.89, u_ingress.u_lane0.capture_valid$_DFF_P_/D min fast 7.13 ps against 7.45, ...)

Three lane endpoints already under the 10 ps hold margin lost 0.3 ps when slack-rich cells went to RVT, with no RVT cell on
their paths. Their hold was short because the routing stage's hold repair buffers a driver's net for all of its loads, and on
a lane input that net also feeds a path with next to no setup slack, so it added nothing there. A port path's clock side is
the reference register's leaf, so the take-back now looks there too (it found nothing to take back here), and a stage that
stops names each endpoint with its slack and limit.

With the copy side's RTL as well, the engine routed with setup +0.9 ps and hold -1.9 ps, and the recovery stage passed with
setup +1.0 ps and hold -2.0 ps and 1,522 hold cells left (2,773 taken out). Sign-off's slack check on that layout agreed with
the flow to 0.2 ps::

    FAIL  slack        32 of 36 items passed, 466 s
            fail hold/func/FF: -0.002142 ns (at least 0), acc1_valid to u_ingress.u_lane1.capture_valid$_DFF_P_/D
    figures: period_ns=0.8 setup_slack_ns=0.00148 hold_slack_ns=-0.002142

Every class but the access lanes held +19 ps of setup or more after recovery (``make endpoint-classes CLASSES_STAGE=route``):

==========================================  ========================  ==========================
class                                       setup at SS, worst        hold, worst of both corners
==========================================  ========================  ==========================
flops, all                                  +1 ps (35 under +10)      -2.0 ps
access ingress, lanes in                    +1 ps (35 under +10)      -2.0 ps (3 under +5)
merge of 32 banks                           +19.7 ps                  -
copy control / dirty tracker                +28 / +21 ps              -
victim queues, sweep control, filter        +31 ps or more            -
register / SRAM clock-gate enables          +27 / +54 ps              +70.9 / +113.2 ps
SRAM inputs (state, staging, dirty)         +132 / +72 / +289 ps      +16.7 / +51.5 / +43.1 ps
west AXI read in / out                      +34 / +94 ps              +10.2 / +32.1 ps
east AXI write in / out                     +42 / +50 ps              +13.1 / +33.9 ps
==========================================  ========================  ==========================

The lane windows (``make lane-windows``) were 10.5 to 21.5 ps at global route (median 18.2 ps) and 12.8 to 24.0 ps after
recovery (median 19.1 ps), against the trial's 0.9 to 17.1 ps (median 12 ps). A lane input needs 15 ps of window to hold
+10 ps of setup and +5 ps of hold.

Balancing the lanes
-------------------

A delay cell costs a lane input about twice its fast-corner delay in setup, and the smallest buffer adds 8 to 12 ps at FF, too
coarse for a window of 13 to 24 ps. The routing stage therefore balances each lane capture endpoint that misses either goal by
stepping the threshold of one cell at a time on its worse side's path, slower for hold and faster for setup, keeping the step
that leaves its lesser margin highest, while the design's worst setup and hold do not fall under their goals or below the
margin that the step leaves. A threshold swap keeps the footprint and the wires. Within that stage the swap to RVT needs the
RVT views, which the routing stage now reads before the pass.

=====================================================  ====================================  ================
engine, routed, flow's timer                           before the pass                       after (47 steps)
=====================================================  ====================================  ================
worst setup at SS                                      +1.5 ps (lane 1 ``capture_line``)     +8.5 ps
worst hold at FF                                       -1.9 ps (lane 1 ``capture_valid``)    +2.4 ps
lane 1 ``capture_valid``, setup / hold                 +23.2 / -1.9 ps                       +9.3 / +2.4 ps
lane 0 ``capture_valid``, setup / hold                 +18.0 / +2.0 ps                       +9.5 / +4.5 ps
=====================================================  ====================================  ================

A slower threshold stretches a path more at SS than at FF, so each step also narrows the window: lane 1's ``capture_valid``
went from 21.3 to 11.7 ps. The two ``capture_valid`` endpoints, whose port also feeds ready and the count, stay under the
hold goal.

Hold cells after recovery
-------------------------

With the balanced lanes the recovery stage left 1,997 hold cells (2,298 taken out), against 1,522 before. From its fourth
batch on, every trial failed on the same 78 lane endpoints, about 2 ps worse in setup whatever the batch held, and each batch
was halved down to nothing::

    recover: hold batch 4: 82 endpoints below their limit (u_ingress.u_lane1.capture_valid$_DFF_P_/D max slow 7.45 ps
      against 9.44, u_ingress.u_lane0.capture_valid$_DFF_P_/D max slow 7.90 ps against 9.75, ...)

Each trial read the constraints again, which takes the register nearest the mean arrival anew; after the third batch that
pick moved, and with it every lane input's budget by about 2 ps. The trials now keep the constraints read before the batches.
