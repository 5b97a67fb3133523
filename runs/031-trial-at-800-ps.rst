Trial of the engine at 800 ps
=============================

The engine signs off at 893 ps (run record "Release 2.0"). This trial times today's RTL and flow at 800 ps in the same
outline, pins and macro placement, up to the global-route database, and measures every endpoint class there and at
placement. Only the engine's period setting and the clock period in its design description moved to 800 ps. The access
lanes keep their floor of 580 ps outside the block, which leaves them 193 ps inside it (the specification, section Timing
budgets).

The trial and both what-ifs were laid out on 8 threads, the engine's pinned count in the Makefile, with no override, so the
figures are those of the main flow. The trial's build is ``build/demotion_engine`` of a clone of 4643dde with the period at
800 ps. What-if 1 ran in a second clone, of 9d64036, which differs from 4643dde in documents only. It took the trial's
synthesis, floorplan and placement files and ran its own clock-tree and routing stages, and its two halves ran alone in two
folders beside its build. What-if 2 is a timing session on the trial's global-route database, which it does not write back.
The release 2.0 column is the same script at 893 ps on the engine's build of the release 2.1 run (run record "Release 2.1").

An earlier pass on 4 threads gave the same results byte for byte. The netlist and the DEF and database of every stage up to
global route are equal at both counts, for the trial, what-if 1 and both halves, and so are all class and path tables. Only
the wall times differ.

.. image:: ../doc/trial_800_placed.png

The picture shows the trial's global-route layout with its placement density, drawn by ``scripts/layout_picture.tcl``.

Running the trial
-----------------

From a clone of the commit that holds this record, only the engine's period setting and its design description move to
800 ps, and the routing stage stops once it has written the global-route database::

    sed -i 's/^set core_period 893$/set core_period 800/' constraints/demotion_engine_period.sdc
    sed -i '0,/"period_ns": 0.893/s//"period_ns": 0.800/; 0,/"target_ns": 0.893/s//"target_ns": 0.800/' design.json
    FLOW_STOP_AT_GLOBAL_ROUTE=1 make routed

What-if 1 also selects the engine in the three places where the clock-tree and routing stages select the derivative: the
branch cell and the walk-up taps in ``flow/cts.tcl``, and the restrained setup repair in ``flow/route.tcl`` (each
``$design eq "demotion_engine_16"`` test made to take ``demotion_engine`` too). None of these edits is committed, so the
engine's own build stays at 893 ps.

Running the tables
------------------

``scripts/endpoint_classes.tcl`` times one stage's database at the slow corner with the block's constraints and derates. The
placed layout is timed with ideal clocks on placement parasitics and the global-route layout with propagated clocks on its
global routes. Run it from the repository root, on 4 threads::

    make endpoint-classes CLASSES_STAGE=place
    make endpoint-classes CLASSES_STAGE=global_route SLVT_PATHS=1
    make endpoint-classes-case

The tables go to ``build/demotion_engine/classes``. A flop's class is its unit by instance path, and the merge of bank ``b``
is the 80 output registers of its read-merge-write unit (``write_data`` and ``response_flags``). An input interface counts
each port by the worst path that starts there. The script fails when it cannot read the database or the constraints, or
when a class has no timed endpoint, and the bad case asks for a 33rd bank::

    endpoint_classes: FAIL no endpoints of class D: merge, bank 32
    endpoint_classes fails its deliberately bad case, as it must

Wall time
---------

The stages ran one at a time with ``FLOW_STOP_AT_GLOBAL_ROUTE=1 make routed``, which ends in a make error because the
routing stage stops before it writes ``routed.timing.txt``. Each half is the routing stage alone, on the clock tree of one
clone and the routing script of the other.

=======================================  ==========  =========  =========  ===========
stage, s                                 trial       what-if 1  taps only  repair only
=======================================  ==========  =========  =========  ===========
synthesis, floorplan, placement          14, 1, 32   trial's    trial's    trial's
clock tree                               62          78         what-if 1  trial's
routing up to the global-route database  28          16         24         20
stages run                               137         94         24         20
=======================================  ==========  =========  =========  ===========

The machine was shared with a sign-off and a testbench build, and the 1-minute load rose from 7.8 to about 15 during the
trial and stayed at 7.4 to 8.9 during the what-ifs. The 4-thread pass had taken 116 s and 151 s, so these times do not
compare the two counts. What-if 1's clock tree takes longer because each SRAM gate tries every tap from the root down. The
class tables take 3 to 7 s a stage. Synthesis at 800 ps gave 72,381 cells (72,066 at 893 ps) and 15,202 registers, and the
flow reported::

    place: setup worst 40.7 ps (slow), total 0.0 ps, hold worst -14.9 ps (fast)
    cts: setup worst 3.6 ps (slow), total 0.0 ps, hold worst -0.6 ps (fast)
    route: setup repair changed 2383 cells, listed in route.setup_repair.txt

Classes at placement and global route
-------------------------------------

At placement, with ideal clocks, every class holds +40 ps or more. At global route the trial's worst is -1.0 ps, on an
access-lane input, and 113 flop inputs stand under +10 ps. The clock tree costs most of the difference. With the tree
propagated, the derates take the launch clock 5% late and the capture clock 5% early over about 300 ps of insertion, of which
often only the root's 40 ps is shared. Flop-to-flop paths therefore lose 50 to 65 ps against ideal clocks, and the clock
reconvergence credit gives back 7 to 37 ps.

Each cell gives the endpoints under 0 ps, those under +10 ps and the worst slack. Both what-ifs keep the trial's placement
and share its placed column. Classes with no timed path or far more slack (scan enables, test enables, the reset) are left
out.

.. csv-table:: Setup slack by class at 800 ps, under 0 ps / under +10 ps / worst in ps, and release 2.0 at 893 ps
   :header: class, timed, "trial, placed, worst", "trial, global route", "what-if 1, global route", "what-if 2, global route", "release 2.0, global route, worst"
   :widths: 26, 7, 10, 14, 14, 14, 13

   "flops, all", 15194, +40.7, 2 / 113 / -1.0, 30 / 136 / -13.5, 0 / 42 / +4.4, +33.6
   "flops, access ingress", 356, +47.0, 2 / 91 / -1.0, 26 / 118 / -11.9, 0 / 42 / +4.4, +35.8
   "flops, recent-frame filter", 358, +82.5, 0 / 0 / +15.6, 0 / 4 / +3.5, 0 / 0 / +15.6, +63.2
   "flops, bank scheduler", 833, +92.9, 0 / 0 / +21.2, 0 / 0 / +45.8, 0 / 0 / +21.2, +63.4
   "flops, sweep control", 79, +57.0, 0 / 0 / +11.8, 1 / 4 / -11.4, 0 / 0 / +11.8, +34.7
   "flops, sweep hand 0", 122, +144.0, 0 / 0 / +89.1, 0 / 0 / +103.2, 0 / 0 / +89.1, +104.0
   "flops, sweep hand 1", 122, +133.9, 0 / 0 / +95.0, 0 / 0 / +113.4, 0 / 0 / +95.0, +100.8
   "flops, sweep hand 2", 122, +129.7, 0 / 0 / +100.4, 0 / 0 / +118.6, 0 / 0 / +100.4, +103.9
   "flops, sweep hand 3", 122, +131.3, 0 / 0 / +54.1, 0 / 0 / +86.1, 0 / 0 / +54.1, +94.4
   "flops, victim queue 0", 485, +67.1, 0 / 0 / +32.1, 0 / 0 / +16.3, 0 / 0 / +32.1, +40.1
   "flops, victim queue 1", 485, +64.5, 0 / 0 / +11.2, 1 / 1 / -13.5, 0 / 0 / +11.2, +47.2
   "flops, victim queue 2", 485, +67.9, 0 / 0 / +19.2, 0 / 0 / +17.3, 0 / 0 / +19.2, +66.3
   "flops, victim queue 3", 485, +70.9, 0 / 0 / +18.7, 0 / 0 / +28.8, 0 / 0 / +18.7, +42.7
   "flops, bank pipeline, other", 2112, +266.0, 0 / 0 / +196.6, 0 / 0 / +193.5, 0 / 0 / +196.6, +312.1
   "flops, merge of 32 banks", 2560, +93.2, 0 / 0 / +91.3, 0 / 0 / +108.4, 0 / 0 / +91.3, +89.5
   "flops, copy control", 1633, +40.7, 0 / 22 / +1.1, 1 / 7 / -3.1, 0 / 0 / +10.7, +35.5
   "flops, read engine", 688, +67.4, 0 / 0 / +25.8, 1 / 1 / -1.4, 0 / 0 / +25.8, +73.9
   "flops, staging buffer", 2117, +100.3, 0 / 0 / +55.2, 0 / 0 / +44.4, 0 / 0 / +55.2, +73.9
   "flops, write engine", 847, +69.9, 0 / 0 / +29.3, 0 / 1 / +8.0, 0 / 0 / +29.3, +37.8
   "flops, dirty tracker", 389, +64.2, 0 / 0 / +10.8, 0 / 0 / +34.5, 0 / 0 / +10.8, +65.8
   "flops, commit unit", 219, +97.5, 0 / 0 / +27.3, 0 / 0 / +36.2, 0 / 0 / +27.3, +85.7
   "flops, registers", 571, +51.4, 0 / 0 / +19.4, 0 / 0 / +37.1, 0 / 0 / +19.4, +33.6
   "register clock-gate enables", 264, +129.9, 0 / 0 / +11.3, 2 / 7 / -5.3, 0 / 0 / +11.3, +44.8
   "SRAM clock-gate enables", 50, +202.0, 0 / 0 / +17.1, 0 / 0 / +30.7, 0 / 0 / +17.1, +59.3
   "SRAM inputs, state", 2368, +396.1, 0 / 0 / +267.0, 0 / 0 / +237.4, 0 / 0 / +267.0, +287.8
   "SRAM inputs, staging", 624, +231.0, 0 / 0 / +55.0, 0 / 0 / +88.8, 0 / 0 / +55.0, +91.4
   "SRAM inputs, dirty", 144, +548.0, 0 / 0 / +389.3, 0 / 0 / +405.8, 0 / 0 / +389.3, +466.2
   "north access lanes, in", 58, +47.0, 1 / 46 / -1.0, 15 / 58 / -11.9, 0 / 24 / +4.4, +35.8
   "north access lanes, out", 2, +60.6, 0 / 0 / +13.4, 0 / 0 / +31.7, 0 / 0 / +13.3, +102.0
   "west AXI read, in", 516, +67.4, 0 / 0 / +25.8, 1 / 1 / -1.4, 0 / 0 / +25.8, +73.9
   "west AXI read, out", 43, +62.8, 0 / 0 / +11.3, 0 / 0 / +18.4, 0 / 0 / +11.3, +30.9
   "east AXI write, in", 5, +69.9, 0 / 0 / +29.3, 0 / 1 / +8.0, 0 / 0 / +29.3, +37.8
   "east AXI write, out", 572, +80.6, 0 / 0 / +11.4, 0 / 0 / +26.2, 0 / 0 / +11.4, +71.7
   "south remap, in", 1, +97.5, 0 / 0 / +81.1, 0 / 0 / +74.3, 0 / 0 / +81.1, +85.7
   "south remap, out", 65, +125.8, 0 / 0 / +131.4, 0 / 0 / +83.0, 0 / 0 / +131.4, +243.8
   "APB and irq, in", 49, +4893.4, 0 / 0 / +4900.7, 0 / 0 / +4895.7, 0 / 0 / +4900.7, +4978.2
   "APB and irq, out", 35, +5228.7, 0 / 0 / +5274.3, 0 / 0 / +5275.8, 0 / 0 / +5274.3, +5292.7
   "scan inputs (SI)", 15300, +110.0, 0 / 0 / +108.9, 0 / 0 / +100.3, 0 / 0 / +108.9, +150.5

The merge of every bank holds at 800 ps. The worst is bank 12's SRAM read data through the merge, +91.3 ps at global route,
and only banks 9 and 12 have endpoints under +100 ps (1 and 5). The table gives the worst of each bank's 80 merge endpoints
in ps, placed and at global route for the trial, at global route for what-if 1 and for release 2.0 at 893 ps. What-if 2
leaves every bank as the trial has it.

====  ======  ======  =========  ===========  ====  ======  ======  =========  ===========
bank  placed  route   what-if 1  release 2.0  bank  placed  route   what-if 1  release 2.0
====  ======  ======  =========  ===========  ====  ======  ======  =========  ===========
00    +126.8  +152.5  +130.4     +216.9       16    +126.7  +157.3  +180.6     +186.0
01    +110.7  +139.9  +179.1     +165.0       17    +93.2   +116.8  +127.9     +150.0
02    +142.1  +123.9  +122.2     +196.8       18    +135.2  +115.4  +162.2     +252.9
03    +149.4  +169.0  +169.4     +188.9       19    +110.9  +127.7  +126.4     +224.0
04    +130.6  +101.4  +161.0     +217.9       20    +116.6  +143.5  +146.5     +211.0
05    +141.0  +144.5  +159.0     +214.7       21    +132.2  +188.6  +138.7     +226.1
06    +126.8  +128.5  +167.0     +249.8       22    +116.6  +150.9  +150.8     +162.1
07    +147.6  +154.7  +160.5     +172.1       23    +111.2  +168.9  +133.3     +176.8
08    +113.3  +144.8  +158.5     +238.5       24    +119.7  +168.6  +154.0     +126.2
09    +120.9  +99.0   +147.6     +89.5        25    +122.1  +162.6  +158.8     +175.2
10    +120.8  +122.8  +153.8     +224.4       26    +140.8  +126.6  +122.5     +229.8
11    +114.2  +120.5  +134.5     +233.9       27    +129.3  +160.5  +156.7     +245.9
12    +110.2  +91.3   +124.1     +126.9       28    +118.7  +172.1  +170.0     +188.8
13    +135.8  +118.0  +196.5     +237.1       29    +122.4  +158.2  +158.7     +209.9
14    +116.5  +158.7  +133.1     +225.5       30    +113.1  +127.2  +143.9     +207.9
15    +96.4   +105.4  +108.4     +236.8       31    +132.1  +137.1  +139.1     +225.5
====  ======  ======  =========  ===========  ====  ======  ======  =========  ===========

Against release 2.0
-------------------

Release 2.0's sign-off figures come from its routed, recovered layout with sign-off extraction. The recovery stage swaps
every cell with more than 100 ps of slack to RVT and takes back those left under 20 ps, so its slacks sit lower than at
global route, where no cell is RVT yet. The like-for-like column (2.0, global route) is the same script on release 2.0's
global-route database at 893 ps.

==========================================  ==================  ===================  ===================
figure                                      2.0, sign-off       2.0, global route    trial, global route
==========================================  ==================  ===================  ===================
flop inputs, worst                          +19.9 ps            +33.6 ps             -1.0 ps
flop inputs under +50 / +100 ps             108 / 1,248         99 / 786             662 / 1,847
register clock-gate enables, worst          +57.2 ps            +44.8 ps             +11.3 ps
SRAM clock-gate enables, worst              +106.4 ps           +59.3 ps             +17.1 ps
SRAM inputs, worst                          +124.7 ps           +91.4 ps             +55.0 ps
merge, worst                                +27.1 ps (bank 9)   +89.5 ps             +91.3 ps (bank 12)
lanes in, worst setup / worst hold                              +35.8 / +16.0 ps     -1.0 / -10.2 ps
cells changed by setup repair                                   4,146                2,383
hold cells added at global route                                3,027                3,970
worst hold at global route, FF                                  +9.9 ps              -10.2 ps
==========================================  ==================  ===================  ===================

Release 2.0's own global-route layout, timed at 800 ps by the same script, misses by 62.1 ps (633 flop inputs under 0 ps,
all 58 lane inputs under 0 ps with the worst at -56.8 ps, and the merge at -3.5 ps). Synthesis and repair for 800 ps
therefore win back about 60 ps of the 93. The 93 ps taken from the period shows almost whole on the classes with deep cones
(flop inputs +33.6 to -1.0 ps, register gates +44.8 to +11.3 ps, SRAM gates +59.3 to +17.1 ps), and not on the merge, whose
cone synthesis built faster for 800 ps. Release 2.0's worst merge path at global route has 18 levels and 664 ps of cells,
the trial's flop-launched merge paths 11 to 14 levels and 458 to 556 ps. Release 2.0's merge at +27.1 ps at sign-off is the
recovery stage's doing.

Worst paths
-----------

Levels count the cells after the launching register, port or macro, and launch is its clock-to-output. For a port, launch
is the input delay over the mean clock arrival with the port's own wire. Cells and wires are the rest of the data path. The
launch clock is the late arrival and the capture clock the early one, so their difference holds the derates' 10% spread. The
last column is the library setup time, or a port's output delay.

.. csv-table:: Worst path of each class at global route, in ps
   :header: path, slack, levels, launch, cells, wires, launch clock, capture clock, CRPR, setup
   :widths: 34, 7, 6, 7, 7, 6, 7, 7, 6, 7

   "access ingress and lanes in, acc1_line[3] to lane 1 entry_line[13]", -1.0, 5, 942.7, 116.0, 3.4, -, 300.8, 0.0, 12.7
   "lanes out, lane 1 ready_q to acc1_ready", +13.4, 2, 63.3, 62.7, 6.9, 349.9, 296.1, 7.1, 580.0
   "filter, clear_word_q[3] to entry 12 stored_frame[2]", +15.6, 18, 88.3, 580.6, 13.6, 351.3, 293.5, 7.1, 24.3
   "scheduler, set queue 1 out_data[8] to bank 9 word[7]", +21.2, 14, 61.9, 572.6, 41.3, 348.0, 298.7, 7.1, 33.8
   "sweep control, hand 2 reply_flags[6] to victims_taken[5]", +11.8, 18, 70.8, 617.9, 7.3, 353.8, 294.3, 17.0, 22.6
   "hand 0, control elapsed[0] to ahead_valid", +89.1, 20, 72.0, 534.7, 14.5, 355.9, 292.8, 17.0, 16.6
   "hand 1, control elapsed[0] to ahead_valid", +95.0, 20, 72.0, 533.2, 14.4, 355.9, 299.3, 17.0, 18.8
   "hand 2, control elapsed[1] to ahead_valid", +100.4, 19, 67.5, 530.1, 13.4, 355.8, 296.7, 21.5, 24.0
   "hand 3, control elapsed[1] to request_take", +54.1, 20, 67.5, 565.0, 15.4, 355.8, 295.2, 21.5, 31.9
   "queue 0, hand 0 reply_flags[1] to occupancy[5]", +32.1, 19, 92.4, 601.4, 4.0, 345.1, 295.2, 25.4, 18.5
   "queue 1, hand 1 reply_flags[12] to occupancy[5]", +11.2, 19, 102.0, 585.6, 12.7, 354.2, 299.1, 17.0, 23.4
   "queue 2, queue 3 head_valid to entry_count[4]", +19.2, 16, 88.2, 614.9, 7.5, 353.0, 300.7, 31.1, 22.0
   "queue 3, queue 0 head_valid to entry_count[4]", +18.7, 17, 82.1, 604.7, 9.7, 351.1, 298.5, 17.0, 22.3
   "bank pipeline, threshold_q[0] to bank 30 threshold_q[0]", +196.6, 7, 91.2, 316.2, 85.4, 356.8, 291.2, 17.0, 34.9
   "merge, bank 12 SRAM rd_out[37] to write_data[36]", +91.3, 11, 239.8, 403.0, 2.7, 324.3, 298.7, 7.1, 17.7
   "copy control, word_head[0] to request_dest[1]", +1.1, 25, 56.2, 631.4, 28.0, 357.0, 298.9, 20.3, 18.4
   "read engine and AXI read in, rd_arready to segment_slot[3]", +25.8, 8, 768.0, 221.3, 35.9, -, 301.3, 0.0, 23.3
   "staging buffer, wr_wready to slot_count[1]", +55.2, 7, 766.4, 219.7, 7.8, -, 297.9, 0.0, 21.9
   "write engine and AXI write in, wr_bvalid to response_count[4]", +29.3, 8, 762.8, 248.1, 8.8, -, 299.6, 0.0, 23.7
   "dirty tracker, copy control phase[20] to init_busy", +10.8, 18, 79.0, 639.1, 7.4, 360.8, 300.2, 37.3, 13.4
   "commit unit, set queue 0 out_data[5] to release_valid", +27.3, 15, 65.0, 591.6, 20.8, 351.6, 301.6, 7.1, 25.4
   "registers, commit abort_done to counter 1 count[31]", +19.4, 19, 79.4, 605.6, 6.7, 353.7, 295.1, 21.5, 24.7
   "filter entry 5 clock gate, from clear_word_q[43]", +11.3, 16, 88.4, 513.6, 7.6, 349.4, 243.4, 7.1, 53.2
   "staging 2 read clock gate, from read_count[1]", +17.1, 10, 75.3, 350.4, 22.8, 356.1, 142.1, 7.1, 100.5
   "state SRAM 9 addr_in[1], from write_valid", +267.0, 5, 69.1, 319.3, 5.3, 355.3, 286.0, 7.1, 50.0
   "staging 0 ren_in, from read_count[1]", +55.0, 9, 75.3, 373.6, 27.6, 356.1, 157.5, 7.1, 50.0
   "dirty SRAM raddr_in[5], from lock_word[5]", +389.3, 1, 98.6, 91.6, 4.0, 352.4, 197.0, 15.9, 50.0
   "rd_araddr[1] from its read engine register", +11.3, 3, 87.3, 175.3, 48.2, 354.1, 296.1, 7.1, 400.0
   "wr_wdata[342] from its write engine register", +11.4, 3, 68.0, 207.3, 31.6, 357.9, 296.1, 7.1, 400.0
   "remap_ready to commit state[1]", +81.1, 7, 718.4, 227.9, 19.2, -, 296.9, 0.0, 23.3
   "remap_data[22] from its commit register", +131.4, 2, 96.5, 114.6, 33.9, 354.3, 296.1, 21.5, 360.0
   "apb_paddr[5] to apb_prdata[29]", +4900.7, 9, 4628.5, 503.8, 28.1, -, 105.6, 0.0, 17.5
   "apb_prdata[12] from its register", +5274.3, 2, 71.2, 107.8, 15.3, 121.1, 105.3, 11.4, 4500.0
   "scan_in[13] to a queue entry SI", +108.9, 7, 748.6, 120.0, 72.2, -, 294.9, 0.0, 18.1
   "bank 4 response_flags[6] to scan_out[7]", +89.7, 3, 91.0, 181.2, 16.6, 347.5, 296.1, 17.0, 360.0

Wires are a small share everywhere except the AXI outputs, so the register-to-register classes are bound by logic depth and
the clock spread, not by placement. Two of these paths carry hold cells that setup pays for: the access-lane input (three
cells, 60 ps at SS) and the copy control's ``request_dest[1]`` (two HB1xp67, 48 ps). Both come from the 3,970 hold cells
that the routing stage added on global-route wires with its 10 ps margin. The access-lane input, with its input delay counted
from a register 353.7 ps late::

    580.0  933.7 v input external delay
      9.0  942.7 v acc1_line[3] (in)
     31.2  973.9 v input50/Y (BUFx2_ASAP7_75t_L)
     22.5  996.4 v hold9758/Y (BUFx2_ASAP7_75t_L)
     15.8 1012.2 v hold9730/Y (BUFx3_ASAP7_75t_SL)
     21.7 1033.8 v hold9731/Y (HB1xp67_ASAP7_75t_L)
     28.2 1062.0 v _100203_/Y (AO32x1_ASAP7_75t_SL)
          1100.8 ^ u_ingress.u_lane1.entry_line[13]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
    -27.0 1073.8   clock uncertainty
    -12.7 1061.1   library setup time
            -1.0   slack (VIOLATED)

The bank 12 merge starts at the SRAM's clock pin, which arrives 25.6 ps later than the capture register (late against
early)::

           324.3 ^ u_banks.g_bank[12].u_bank.u_sram.u_macro/clk (fakeram_256x64)
    239.8  564.1 v u_banks.g_bank[12].u_bank.u_sram.u_macro/rd_out[37] (fakeram_256x64)
     51.9  615.9 v _096475_/Y (AO32x1_ASAP7_75t_L)
     39.6  655.6 v _096477_/Y (AND2x2_ASAP7_75t_L)
     29.5  685.0 v _096481_/Y (AO21x1_ASAP7_75t_L)
     38.9  724.0 v _096487_/Y (AO32x1_ASAP7_75t_L)
     33.4  757.4 v _096488_/Y (MAJx2_ASAP7_75t_L)
     47.0  804.4 v _118317_/Y (OR4x1_ASAP7_75t_L)
     55.6  860.0 ^ _118318_/Y (INVx1_ASAP7_75t_L)
     46.4  906.4 ^ _118364_/Y (OA332x1_ASAP7_75t_L)
     28.2  934.6 ^ _118375_/Y (AO221x1_ASAP7_75t_L)
     10.1  944.7 v _118376_/Y (INVx1_ASAP7_75t_L)
     25.1  969.7 v _118377_/Y (AO21x1_ASAP7_75t_L)
          1098.7 ^ u_banks.g_bank[12].u_bank.u_rmw.write_data[36]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    -27.0 1071.7   clock uncertainty
      7.1 1078.8   clock reconvergence pessimism
    -17.7 1061.1   library setup time
            91.3   slack (MET)

The access lanes
----------------

The lane inputs must meet setup and hold against the same reference, the register nearest the mean clock arrival, with
580 ps outside the block for setup and 0 ps for hold. What is left for both is the sum of each input's setup and hold slack,
which hold cells can only move from one to the other, at two SS picoseconds for each FF picosecond of hold fixed. On the
trial's global-route layout the 58 lane inputs keep 0.9 to 17.1 ps of this window (median 12 ps), against 53.5 to 97.3 ps
(median 83.2 ps) for release 2.0 at 893 ps. Six trial inputs still miss hold, by up to 10.2 ps, because the routing stage's
hold repair would not take more setup slack from them. The table takes ``acc1_line[3]`` for setup at SS and ``acc0_line[2]``
for hold at FF.

======================================================  ====================================
share of the window                                     ps
======================================================  ====================================
period less the input delay                             800 - 580 = 220
setup uncertainty and library setup time                27 + 12.7 = 39.7
capture register early against the reference late, SS   353.7 - 300.8 = 52.9
hold uncertainty and library hold time                  8 + 6.9 = 14.9
capture register late against the reference early, FF   217.3 - 186.8 = 30.5
left for the data path's spread, SS max against FF min  220 - 39.7 - 52.9 - 14.9 - 30.5 = 82.0
======================================================  ====================================

The data path must take at least 45.4 ps at FF to meet hold, and the same cells take about twice that at SS, so the port
buffer, the hold cells and the skid buffer's load mux (AO32) use the 82 ps with next to nothing over. Most of the loss is
the clock. The capture and reference registers each hang about 300 ps below the root on branches of their own, and the
derates on that latency, with the registers' own skew, cost 52.9 ps at SS and 30.5 ps at FF.

What-if 1: the derivative's SRAM taps and setup repair
------------------------------------------------------

The second clone takes two of the derivative's choices for the engine too (run record "The 16-bank derivative: first
synthesis, outline, floorplan and clock tree"). In the clock-tree stage the SRAM gates' branches are BUFx6f and each gate is
tried on every tap from the root down, and in the routing stage the hook repairs only the cells of failing paths::

    cts: SRAM clock pins clocked 43.0 to 80.4 ps ahead of their registers (fast, early), 43 of 50 by 50 ps or more
    cts: setup worst -6.4 ps (slow), total -13.0 ps, hold worst -0.2 ps (fast)
    route: setup repair changed 0 cells, listed in route.setup_repair.txt

The trial's walk-up taps gave 16.0 to 77.2 ps, 29 of 50 by 50 ps or more. The restrained repair found 8 failing endpoints
(worst -12.4 ps, in victim queue 1), and took its whole try back because it ended worse than it began, so no cell
changed. The hold repair after it added 4,348 hold cells.

After the clock tree, at FF, the trial's banks 0, 1 and 6 to 13 lead their registers by 21.2 to 33.4 ps on average and
16.5 ps at the least, while what-if 1 gives every SRAM 42.9 ps or more. At global route, at SS, the mean lead in ps of each
group (``scripts/report_sram_lead.tcl``, placement parasitics) is:

===========  =====  =========  ===========  =====  =========
group        trial  what-if 1  group        trial  what-if 1
===========  =====  =========  ===========  =====  =========
banks 00-01  40.5   83.5       banks 18-19  88.7   81.4
banks 02-03  74.5   83.7       banks 20-21  81.4   84.6
banks 04-05  51.7   82.8       banks 22-23  88.4   89.7
banks 06-07  15.8   88.7       banks 24-25  78.1   87.4
banks 08-09  18.5   61.4       banks 26-27  89.2   83.0
banks 10-11  24.8   78.0       banks 28-29  86.2   85.3
banks 12-13  12.8   80.1       banks 30-31  56.2   78.2
banks 14-15  56.5   93.5       dirty        94.2   86.2
banks 16-17  50.2   64.7       staging      71.5   84.1
===========  =====  =========  ===========  =====  =========

The top-down taps give every group 61 ps or more at SS, where the trial's banks 6 to 13 lead by 13 to 25 ps. Each choice
was also run alone on the same placement:

.. csv-table:: What-if 1 and its halves at global route
   :header: layout, setup repair, hold cells added, "worst setup, SS", flop inputs under +10 ps, lane inputs under +10 ps, "worst hold, FF"
   :widths: 30, 30, 8, 8, 8, 8, 8

   "trial: walk-up taps, BUFx4, repair of every cell", "2,383 cells (379 added, 621 resized, 1,228 to another threshold, 155 both)", "3,970", -1.0 ps, 113, 46, -10.2 ps
   "what-if 1: top-down taps, BUFx6f, repair of failing paths", "none, the try taken back", "4,348", -13.5 ps, 136, 58, -5.8 ps
   "top-down taps, BUFx6f, repair of every cell", "2,578 cells (2 added, 851 resized, 974 to another threshold, 751 both)", "4,330", 0.0 ps, 62, 37, -8.1 ps
   "walk-up taps, BUFx4, repair of failing paths", "1,304 cells (1,246 hold cells added within the repair, 58 resized)", "2,436", -0.2 ps, 120, 51, -2.5 ps

The taps alone help. They leave 62 flop inputs under +10 ps against 113, and lift the merge's worst from +91.3 to +108.4 ps,
since the SRAMs of banks 8 to 13 now lead at the setup check. The restrained repair alone is as good as the full one in slack
with 1,304 changed cells against 2,383, and it leaves fewer hold cells and a better hold. Together they lose, because on the
taps' layout the restrained repair's try ends worse and it keeps nothing, and the 8 endpoints that it should have mended
stay. The taps also raise the register tree's insertion by about 15 ps (launch clocks 365 to 379 ps against 345 to 361 ps on
the worst paths), which widens the spread between launch and capture by about 5 ps on most register paths. The engine would
take the taps with the full repair, or with the restrained repair once that keeps a partial gain.

What-if 2: SLVT on the failing paths
------------------------------------

In a session on the trial's global-route database, every LVT cell of the worst path to each endpoint under +10 ps is swapped
to its SLVT twin of the same function and size, and the session times again until no such path has an LVT cell left. Clock
gates stay, since a faster gate moves the clock of every register behind it::

    endpoint_classes: SLVT round 1, 113 paths under 10 ps, 216 cells swapped, worst 4.4 ps
    endpoint_classes: SLVT round 2, 42 paths under 10 ps, 2 cells swapped, worst 4.4 ps
    endpoint_classes: SLVT round 3, 42 paths under 10 ps, 0 cells swapped, worst 4.4 ps

=========================================  ====================  ==============================
figure                                     trial, global route   after the swap
=========================================  ====================  ==============================
worst setup, SS                            -1.0 ps               +4.4 ps
flop inputs under +10 ps                   113                   42, all access-lane captures
lane inputs under +10 ps                   46                    24
copy control, worst                        +1.1 ps               +10.7 ps
endpoints missing hold, FF                 10 (worst -10.2 ps)   13 (worst -10.2 ps)
SLVT cells, of 84,306 standard cells       4,569 (5.42%)         4,787 (5.68%)
=========================================  ====================  ==============================

Of the 218 swapped cells 149 are hold cells, 5 are port buffers on the lane inputs, 40 are flops and 24 are logic cells,
mostly in the copy control. The share stays far under the 28% limit, but the lanes keep 24 inputs under +10 ps because their
paths have nothing left to swap, and three more endpoints miss hold because their hold cells got faster too. The count of
standard cells leaves out taps, fill and decap.

Changes each class needs
------------------------

The gains are estimates from the measured paths above, before the recovery stage, which takes any slack over 20 ps back to
RVT. A class meets 800 ps when it holds +10 ps after routing, so each change is sized for that with room for the routed
wires.

.. csv-table::
   :header: class, cause, change, expected gain
   :widths: 16, 30, 40, 14

   "lanes in", "580 ps outside, the clock's derate spread (52.9 ps at SS, 30.5 at FF) and the hold cells that a 0 ps minimum input delay needs leave 0.9 to 17.1 ps of window", "Interface: a minimum input delay from the controller's own clock-to-output (40 ps at FF takes the hold need from 45.4 to 5.4 ps and the hold cells off). Clock: the lane registers on a branch of their own from high in the tree, within the 30 ps port-register skew. RTL: capture the lanes in plain registers without the skid buffer's load mux, with a third skid entry for the beat in flight", "+40 to +60 ps of setup from the interface, +10 to +15 ps of window from the clock, +12 ps from the RTL"
   "lanes out", "registered ready, 2 levels", "none, or a larger port buffer if routing takes the margin", ""
   "copy control", "25 levels from ``word_head`` through the word pick to ``request_dest``, and 48 ps of hold cells at the capture", "RTL: register the word pick a cycle ahead of the request load, so that the request registers take a registered pick. The round trip is the hands' and does not move", "+150 ps"
   "dirty tracker", "18 levels from the copy control's ``phase`` to ``init_busy``, across units", "RTL: register the slot initialization request in the copy control and count the order delay from that register", "+200 ps"
   "victim queues, sweep control", "the count of the 16 reply flags (four full-adder stages, 200 ps) sits in the cycle that updates ``occupancy`` and ``victims_taken``", "RTL: count the flags into a register after the hand's reply register, and return a take's unused entries one cycle later, which keeps the reservation rule conservative. The response still lands at t+5", "+150 ps"
   "filter, register clock-gate enables", "the clear compare (``clear_word_q`` into OR5 trees) drives both the entries and their gates, whose clocks are about 100 ps ahead of the launch and whose setup is 53 ps", "RTL: register each entry's clear match a cycle ahead, with the pending clear compared against the incoming frame so that no access is dropped in between", "+150 ps"
   "SRAM clock-gate enables, staging SRAM inputs", "the staging read enable reaches eight gates through two buffers (133 ps, 113 ps of slew), and the ICGx8DC then needs 100.5 ps of setup ahead of its early clock", "RTL: one copy of the enable's last stages for each staging macro, beside its gate and ``ren_in``", "+100 ps"
   "AXI read and write, out", "the output registers stand far from their edge (drivers of 40 to 96 ps into 12 to 26 fF, up to 135 ps of slew) and launch from late leaves (354 to 358 ps against the mean's 296 early)", "Placement: a region for the output registers within 20 um of their edge and a larger port buffer. Clock: those registers on leaves at the mean", "+60 to +100 ps from placement, +20 ps from the clock"
   "scheduler, registers, commit unit, read and write engines, AXI inputs", "logic depth (14 to 19 levels) against the derate spread on about 300 ps of unshared clock latency", "Clock: a shared trunk to each quadrant before the balanced tree, so that the reconvergence credit covers more of the latency. Vt: SLVT on paths under +30 ps if the routed figures need it", "about +10 ps for each 100 ps of shared latency"
   "merge", "11 to 14 levels after the SRAM or the forward register, +91.3 ps", "none needed, and the top-down taps of what-if 1 add 17.1 ps", ""
   "SRAM inputs, south remap, APB and irq, scan", "+55 ps or more", "none", ""
   "hold cells on setup paths (flow)", "the routing stage's 10 ps hold margin pads the lane inputs and the copy control's captures at two SS picoseconds for each FF picosecond", "a 5 ps margin on endpoints with under 30 ps of setup slack", "about +10 ps on those endpoints"

The bench is held fixed for these changes, and it checks some timing that the interface description leaves free (runs/029).
``take_bit_pairs`` expects exactly one victim of each pair two orders apart to be taken with the queue otherwise empty, which
rests on each pop freeing its queue entry before the hand's next request, and ``dest_push_pop`` expects the destination pop
to follow the last write response by a fixed number of cycles. The victim queues' change, which returns unused entries a cycle
later, and any change to the copy control's slot start must keep both, or the held bench fails on a design that the interface
allows.

The merge's budget at 800 ps
----------------------------

The merge path starts at the SRAM's clock pin and ends at a ``write_data`` register of the same bank. Sign-off times the
macro's typical-only view with 10% more delay, so 218 ps of clock-to-read-data count 239.8 ps at SS. The library setup time
of the ``write_data`` flop (SDFHx1, SS, at the path's slews) is 17.7 ps.

=====================================================================  ======  ======
term, ps                                                               800 ps  893 ps
=====================================================================  ======  ======
period                                                                 800.0   893.0
SRAM clock lead over its bank's flops                                  +50.0   +50.0
SRAM clock-to-read-data, 218 ps with 10% for the typical-only view     -239.8  -239.8
setup uncertainty                                                      -27.0   -27.0
flop setup time                                                        -17.7   -17.7
left for the merge logic and its wires                                 565.5   658.5
=====================================================================  ======  ======

Bank 12's worst merge path uses 405.7 ps of it (11 cells, 403.0 ps, and 2.7 ps of wire), which leaves 159.8 ps with a 50 ps
lead. At the setup check the lead is not 50 ps, though. The SRAM's clock pin arrives at 324.3 ps late and the capture
register at 298.7 ps early, and with 7.1 ps of reconvergence credit the SRAM trails by 18.5 ps. That costs 68.5 ps against
the budget, and 159.8 - 68.5 = 91.3 ps is the measured slack. Without the 10% on the view, the budget is 587.3 ps at 800 ps.

What was not run
----------------

* Detailed routing, extraction, the repair on extracted wires, the recovery stage, sign-off and power. Every slack here is
  at placement or global route. Release 2.0 read +30.9 ps at global route with this script and +37.0 ps after detailed
  routing in the flow's report, before the recovery stage took it to +19.9 ps.
* Hold is not closed at global route. 10 endpoints miss it by up to 10.2 ps at FF, among them the captures of six lane
  inputs, and 13 after the SLVT swap, which was neither legalized nor written back and got no hold repair after it.
* Whether detailed routing repeats across thread counts was not checked. The stages up to global route gave the same files
  on 4 and 8 threads, and the detailed router was run on neither.
* What-if 1 and its halves reuse the trial's synthesis and placement, so their placed columns are the trial's. What-if 2 was
  not run on what-if 1's layout.
* None of the proposed changes was tried. Their gains are estimates from the measured paths.
* The typical corner was not timed, and the placed tables time ideal clocks, so they do not compare with the global-route
  ones.
* The class tables list 16 full-adder carry pins (``other FAx1_ASAP7_75t_*/CON``) that the timer makes endpoints where it cuts a loop.
  They have no path of their own and belong to no class above.
* The script classes the engine's instance names. On the derivative, whose engine stands under ``u_engine``, it stops at
  its first class.
* What-if 1's clock-tree stage reports -6.4 ps in its own session and -2.8 ps when its database is read again, while the
  trial's agrees at +3.6 ps both ways. The cause was not looked for.
