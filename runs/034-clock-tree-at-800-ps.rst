Clock tree of the engine at 800 ps
==================================

At 800 ps the register tree's insertion of about 340 ps at SS, shared only at the root, takes 50 to 65 ps from each
flop-to-flop path through the derates and most of the access lanes' window (runs/031). This run changes the clock-tree stage
(``flow/cts.tcl``) in the order that the plan gives: first the stage's own report, then the SRAM taps, the register tree's
insertion and the port registers. Every try ran on 4 threads from one placement of release 2.0's RTL at 800 ps (place worst
+15.3 ps), and was judged at the clock-tree stage and at global route with ``make endpoint-classes`` and
``scripts/report_clock_tree.tcl``, which gives the insertion, the clock slew by pin kind and the port-register skew.

The stage's report against a re-read
------------------------------------

The constraints pick the port budgets' reference register, the one nearest the mean clock arrival, when they are read, from the
wire estimates that the session holds then. The stage read them once, before the SRAM tap search, the branch repeaters, the
repair and the last legalization, so its own report timed every port path from a register that a later session does not pick.
In main's tree the stage took a register 365.9 ps late, and a session on ``cts.odb`` took one at 369.1 ps, which is the 3.3 ps
between the two reports. Port delays do not pile up over reads (``write_sdc`` shows one delay a port), the routing layers
change nothing, and the tap search's rebuilt instances leave no stale wires: the difference of the two sessions' reports
pointed only at the reference register.

The stage now estimates the wires, reads the constraints and estimates again (``time_on_tree``) after each step that moves the
tree or its cells, and before its repair and its report.

=======================================  =============================  ==============================
layout                                   stage's report, setup / hold   session on cts.odb
=======================================  =============================  ==============================
main's tree                              -42.0 / -0.1 ps                -45.3 / -0.1 ps
top-down taps, before the fix            -32.5 / -0.1 ps                -35.9 / -0.1 ps
top-down taps, with the fix              -55.6 / -0.7 ps                -55.600 / -0.715 ps
derivative, main's flow                  +13.1 / -30.1 ps               +19.193 / -30.295 ps
derivative, with the fix                 +29.2 / -30.7 ps               +29.189 / -30.712 ps
=======================================  =============================  ==============================

Every later try agreed as well. The stage's repair now works against the finished tree's budgets, which is why the
derivative's report moved; its tree and its 34 tap choices are unchanged, and its SRAM leads differ by 0.3 ps at most.

Tries
-----

Endpoints under 0 ps and under +10 ps and the worst, at global route, at SS. Insertion is the minimum, mean and maximum arrival
at register clock pins. Try 3a bounds the engine's tree at 40 ps of skew, 4b moves the port registers to leaves at the mean,
and 5 gives the SRAM branches a root buffer of their own.

=============================================  ==============  ==============  ==============  ==============  ==============
figure                                         main's tree     what-if 1,      3a: skew 40     4b: port        5: SRAM root
                                                               fixed                           registers
=============================================  ==============  ==============  ==============  ==============  ==============
flop inputs                                    106/145/-21.8   119/135/-28.0   10/107/-16.2    16/116/-17.3    0/7/+9.1
access lanes in                                44/46/-21.8     57/58/-28.0     6/45/-16.2      10/46/-17.3     0/4/+9.1
copy control                                   22/45/-15.4     0/12/+7.1       0/8/+1.3        0/8/+4.6        0/0/+12.0
register clock-gate enables                    0/1/+4.9        0/4/+3.2        0/0/+20.5       0/5/+3.6        0/1/+9.8
merge, worst                                   +92.2           +80.4           +81.4           +85.2           +100.9
hold cells added at global route               5,740           5,423           2,286           2,574           2,420
worst hold at FF, global route                 -17.0           -11.5           +1.2            +5.2            +10.0
insertion at SS, clock tree                    330/341/350     352/365/376     286/298/312     286/298/312     259/272/290
insertion at SS, global route                  351/375/413     373/393/423     297/312/339     293/310/339     261/281/310
insertion at FF, clock tree                    192/204/214     208/218/228     163/174/190     164/174/190     149/160/174
insertion at FF, global route                  212/230/265     225/238/264     168/184/206     167/182/207     148/167/192
port-register skew, global route, SS / FF      23.4 / 16.4     16.3 / 11.7     27.3 / 22.6     29.5 / 24.8     28.7 / 23.3
SRAM lead at SS, least pin / group means       12 / 14-87      75 / 78-133     29 / 35-100     29 / 35-100     20 / 26-97
stage time, clock tree / to global route, s    62 / 42         153 / 36        138 / 28        154 / 42        135 / 25
=============================================  ==============  ==============  ==============  ==============  ==============

The tree builder's skew bound sets the insertion. At 25 ps or less it delays every leaf to the depth of the gated branches;
the screen of settings on the shared placement gave:

============================================================  ===========================  ======
setting                                                       latency at SS, clock tree    depth
============================================================  ===========================  ======
main's: BUFx4, 6f, 8, 12f, BUFx12f root, skew 20, slew 50     319 to 338 ps                7-9
BUFx12f, 16f, 24 with a BUFx24 root                           316 to 334 ps                7-9
sink clusters of 32                                           327 to 358 ps                7-9
sink cluster diameter 60                                      312 to 327 ps                10-12
skew 25                                                       as skew 20                   7-9
skew 30, 40 or 60 with the larger buffers                     263 to 299 ps                6-8
skew 40 with main's cells                                     261 to 285 ps                5-7
no insertion-delay balance                                    231 to 443 ps (212 skew)     5-10
============================================================  ===========================  ======

Early and late arrivals at one register differ by about 17% of its insertion at SS (283.96 against 335.81 ps at a lane
register), more than the 5% derates alone give, and a port path pays that on its whole insertion. That spread was not
traced further. A BUFx24 root for the whole tree (try 3b) was no better at global route, where the root net's wire sets the
slew, and raised the mean insertion to 315 ps. Moving port registers up to 30 um (try 4) gave register pins 69 ps of clock
slew and left the farthest port register 15.1 ps from the reference against 10.5 ps before.

Without its own root, the SRAM branches loaded the root net of the engine's shallower tree (56 loads, 121.7 fF, 93 ps at SS)
and lost setup everywhere. With the root, on the RTL of runs/033 (lanes, queues and filter) at global route:

==========================================  ===================  =====================  ================
figure                                      main's tree          skew 40, no SRAM root  final tree
==========================================  ===================  =====================  ================
stage's report, own / session on cts.odb    +3.2 / +3.1 ps       -10.0 / -10.0 ps       +3.7 / +3.7 ps
flop inputs                                 4/49/-0.5            23/78/-8.0             0/16/+4.0
register clock-gate enables                 0/0/+15.1            11/11/-8.8             0/0/+11.4
hold cells added / worst hold at FF         5,179 / +0.1 ps      2,499 / +4.6 ps        2,637 / +9.9 ps
insertion, global route, SS / FF mean       350 / 213 ps         325 / 196 ps           290 / 174 ps
port-register skew, global route, SS / FF   33.3 / 29.8 ps       30.1 / 25.1 ps         18.6 / 13.7 ps
clock slew at SS: registers / gates / tree  75.8 / 87.7 / 125.9  82.3 / 87.0 / 184.1    77.2 / 86.3 / 115.9
==========================================  ===================  =====================  ================

Adopted
-------

* The re-read of the constraints after each step that moves the tree, for both blocks.
* The top-down SRAM taps with BUFx6f branches, for both blocks; the derivative's behaviour is as before.
* The engine's tree bounded at 40 ps of skew with the same cells and BUFx12f root; the derivative keeps 20 ps.
* A BUFx24 root of the engine's SRAM branches beside the tree's root, on the same input.
* The port registers' move to leaves at the mean. It barely helps: the mean offset of the 735 port registers went from 2.8 to
  2.4 ps at the clock-tree stage and from 8.3 to 8.1 ps at global route, where the routes spread them about three times as
  much as the estimate (``remap_data[33]``: +11.0 ps at the clock tree, +29.5 ps at global route). It costs about 16 s.

What was not run or stays open
------------------------------

* Shared trunks by the floorplan's unit groups were not built: the tree builder refused trees on group trunk nets (CTS-0900,
  the tree does not reach its root). No trunk gain is counted.
* Clock slew at SS on global routes stays over 60 ps on some pins: register pins 63 to 77 ps, clock-gate pins 77 to 87 ps,
  tree-buffer inputs 114 to 116 ps. Which pins the sign-off's clock slew figure counts is in the release's run record.
* At FF only 2 of 50 SRAM pins lead their registers by 50 ps (14 to 55 ps); the worst hold at FF is +10.0 ps at global route.
* The clock estimate stays on M5, since the class tables and the lead report read with M5.
* Global-route figures of single runs carry noise of about 10 ps, which was not separated. Detailed routing, extraction and
  the recovery stage were not run here (runs/035).
