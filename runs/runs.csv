run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001,synth,-8,,,,,33677.5,72011,first synthesis; slack is the synthesis estimate of the layout; sizes the outline
002,place,57.4,0,-18.0,,,34768,,first placement on the first synthesis; hold before the clock tree
003,route,,,,0,353,,,router left 353 violations at the dirty-line macro's pins; extraction refused the layout
003,route,23.8,0,7.0,0,0,36165,88469,dirty-line macro turned to face the corridor and back-to-back macros 0.1 um apart
004,place,31.8,0,-18.1,,,35148,77660,RTL of 19:13; early sign-off passes on this DEF
004,cts,29.0,0,7.9,,,35771,,
004,route,23.8,0,7.0,0,0,36165,88469,
005,place,69.0,0,-13.4,,,36174,,15107 flops made scan flops and stitched into 16 chains; hold before the tree
006,cts,26.5,0,10.0,,,,,tree from the south pin with its trunk to the centre; SRAM clock pins on the register tree; 15057 hold buffers
006,route,54.3,0,10.0,0,0,,,route with repair_design and a 10 ps hold margin after the tree and after global routing
007,signoff,39.8,0,7.4,0,0,37686,98043,whole sign-off of run 006; timing and layout checks pass; figures are sign-off's
008,route,35.2,0,10.0,0,0,,,RTL of 21:30 rebuilt with the flow of run 007; flow slacks on global-route estimates; sign-off hold +0.2 ps
008,route,40.2,0,11.7,0,0,37940,101099,constraints read again on routed wires and repair_routed_timing; flow slacks extracted; sign-off setup +39.2 ps hold +11.5 ps
009,signoff,39.2,0,11.5,0,0,37940,101099,whole sign-off from a clean checkout before the second review's fixes; gatesim power and ir pass; failed only on their stale pending rows and the record
010,synth,,,,,,34360.6,78032,parked initial state and track walk; filter entry removed at a park
010,route,25.7,0,10.2,0,0,,,flow slacks on extracted wires
010,signoff,,,,,,,,sign-off could not build the bench (fork-join lost by split functions); every layout and timing check passed
010,signoff,36.0,0,10.3,0,0,38644,108659,SIGNOFF PASS from a clean checkout; own checks pass; RTL frozen
011,route,18.5,0,10.4,0,0,,,SRAMs clocked ahead of the registers that drive them; 12531 hold buffers against 23948; flow slacks on extracted wires
011,signoff,16.7,0,10.0,0,0,37662,97064,SIGNOFF PASS from a clean checkout; own checks pass; setup lost on north input port paths
013,route,39.6,0,12.3,,0,,,scan chains restitched by clock leaf after the tree; 7487 hold buffers against 12531; 168 end on scan inputs against 5643
014,route,26.8,0,12.2,21,0,,88579,hold delay cells + scan chains by clock leaf + SRAM branch buffers on the RTL with the copy error rule; 4723 hold cells against 12531; overflow is the global route's before detailed routing
015,route,22.4,0,12.2,0,0,,88900,686 spare cells in 49 clusters; spare flops on the chains; flow slacks on extracted wires
015,signoff,19.3,0,12.2,0,0,36981,88900,15 routed checks with --only pass; not a whole sign-off
016,signoff,18.5,0,11.7,0,0,36913,87740,SIGNOFF PASS from a clean checkout with the lock; own checks pass; recorded; 3086 hold cells; 686 spare cells
016,release,18.5,0,11.7,0,0,36913,87740,make signoff --release on a clean clone of b9d2a8f: SIGNOFF PASS with the record check; own checks pass; release 1.0
017,eco,18.4,0,11.7,0,0,36913,87740,metal-only ECO of release 1.1 on 50 spares: SIGNOFF PASS of the ECO configuration from a clean clone with --record; frozen 0 cells added removed moved; 136 nets rerouted; both-configuration release run not yet
018,signoff,18.4,0,11.7,0,0,36913,87740,make signoff --record on a clean clone of 1be9783: SIGNOFF PASS for release 1.0 and the ECO of 1.1; frozen 0 cells added removed moved; own checks pass; recorded figures unchanged
018,release,18.4,0,11.7,0,0,36913,87740,make signoff --release on a clean clone of 1be9783: SIGNOFF PASS for both configurations with the record check; own checks pass; release 1.1
019,signoff,24.7,0,11.5,0,0,37008,89506,make signoff --record on a clean clone of 060deb8: SIGNOFF PASS; own checks pass; base of release 2.0 with the folded RTL of release 1.1 and ID 0x44450002; pins from the committed abstract
019,ci,24.7,0,11.5,0,0,37008,89506,.ci/run on a clean clone of 64262b1 with an empty HOME: passed in 1088 s; the run before failed the floorplan check on a scan link through CKINVDCx20
020,signoff-part,22.8,0,12.0,,,,,SRAM clock gates alone (first tree structure): power 245.99 mW against 368.80; --only power slack clocks electrical passed; port skew 32.4 ps
021,power,,,,,,,,register clock gates: power 239.87 mW with the first step and 236.30 mW with both; synthesis 72066 cells and 9713.8 um2 against 78509 and 10258.7
022,route,30.4,0,8.7,0,0,,86044,recovery stage on the base netlist (sign-off slack check): hold cells 4289 to 1267; standard-cell power 25.743 to 25.028 mW; 69431 cells RVT
023,cts,,,,,,,,rd_* capture registers a level up (what-if on the clock-tree stage): earliest 52.3 ps before the mean at SS; not taken
024,signoff,27.1,0,8.4,0,0,36222,78923,make signoff --record on the build of 6d583a5: SIGNOFF PASS with 13 goals; power 235.63 mW; cell area 11597 um2; hold cells 1432; own checks pass after the cell models were rebuilt
024,release,27.1,0,8.4,0,0,36222,78923,make signoff --release on a clean clone of adc3b67 with an empty HOME: SIGNOFF PASS with the record check; own checks and release targets pass; release 2.0; 39 min
024,ci,19.9,0,10.1,0,0,,,.ci/run on a clean clone of 9d4afa5 with an empty HOME: passed in 1605 s; slack is the flow's after the recovery stage
025,synth,-405,,,,,20404.1,51584,derivative first synthesis; cells 7286.8 um2 beside 13389.4 um2 of macros; sizes its outline to 202.230 x 168.750 um
025,place,55.8,0,-14.7,,,21764,,derivative with the staging block in one row of four pairs; two rows of two gave 48.9 ps and 17 global-route edges over capacity against 9
025,route,21.7,0,10.2,0,0,,,derivative first layout: release 2.0's walk-up SRAM taps and full setup repair at global route (1011 cells resized); 1031 hold cells
025,route,20.4,0,10.1,0,0,,,derivative with top-down SRAM taps on BUFx6f branches and setup repair of failing paths (24 cells); leads 33.8 to 60.4 ps at the tree; 821 hold cells
026,bench,,,,,,,,bench takes BENCH_ENGINE and BENCH_NUM_BANKS; queue_entries and SRAM clock assertion; engine synthesis equal to release 2.0 byte for byte; mutants engine 29/30 19/20 and derivative 24/30 to 26/30 after cex_exhausted_passes and filter_clear_offsets
027,signoff,29.0,0,7.5,0,0,22174,51559,make signoff-block DESIGN=demotion_engine_16 --record on 84be20f: all checks pass but mutants (24/30 on the bench before 8507781); 17 goals; power 151.0 mW; cell area 8785 um2; IR 2.03%; own checks pass
028,release,29.0,0,7.5,0,0,22174,51559,demotion_engine_16: make signoff --release on a clean clone of 5f86e99 with an empty HOME: SIGNOFF PASS 30 checks with record and 17 goals; own checks pass; release 2.1
028,release,27.1,0,8.4,0,0,36222,72066,demotion_engine in the same run: SIGNOFF PASS 30 checks with record and 13 goals; own checks and release targets pass; 70 min for both blocks
028,ci,,,,,,,,.ci/run on a clean clone of 3467da0 with an empty HOME: both blocks and the bench's own runs side by side; passed in 1384 s (1990 s on 5aa2cc8 with the bench runs after the blocks)
029,bench,,,,,,,,make bench-periods on 06f6241: 48 runs pass (12 a block at 0.893 and 0.800 ns); bench-faults 8 faults fail at both periods; mutants derivative 27/30 19/20 (was 26/30 18/20) and engine 29/30 19/20
030,layout,37.0,0,12.1,0,,36222,72066,both blocks rebuilt on 4643dde after each block took its own period file: every stage and hand-off view equal byte for byte to runs/028; period check fails its bad case
031,global_route,-1.0,,-10.2,,,,72381,demotion_engine trial at 800 ps on 4643dde with the period setting moved (uncommitted); 8 threads; 113 flop inputs under +10 ps; lanes bind; merge +91.3; what-if taps+restrained repair -13.5; SLVT swap +4.4 at 5.68%
032,signoff,27.1,0,8.4,0,0,36222,72066,demotion_engine: make signoff --release on clean clones of 694ed8a and 8868970: SIGNOFF PASS 30 checks with record and 13 goals both times; mutants 29/30 19/20; 62 min for both blocks
032,signoff,29.0,0,7.5,0,0,22174,51559,demotion_engine_16 in the same runs: SIGNOFF PASS 30 checks with record and 17 goals; mutants 27/30 19/20
032,ci,,,,,,,,.ci/run on clean clones with an empty HOME: 1596 s on 12a9f40 (another bench build running) and 1606 s on 1024b15; bench runs at both periods beside both blocks
033,global_route,-0.5,,,,,,72974,demotion_engine RTL of release 3.0 with main's flow at the time (lanes captured plainly; reply count; filter clear match); 4 threads; filter +29.0 queues +25.6 sweep +44.3; lanes -0.5
033,global_route,0.9,,,,,,71899,demotion_engine copy-side RTL (word pick; init request; staging enables) with main's flow at the time; 4 threads; copy control +0.9 dirty tracker +12.0 staging gate +16.5
034,global_route,9.1,,10.0,,,,72277,demotion_engine clock tree: re-read fix; top-down SRAM taps on BUFx6f from own root; skew bound 40; port registers at mean; release 2.0 RTL; insertion SS 281 ps FF 167 ps; 2420 hold cells at GR
035,route,-4.2,,-7.7,,,,,demotion_engine port regions, partial setup repair, hold floor, recovery thresholds on main's clock tree; 4 threads; 3234 hold cells left after recovery
036,route,1.0,,-2.0,0,0,,72311,demotion_engine integrated RTL and flow on 8 threads before the lane balance; 1522 hold cells left; sign-off slack +1.48 / -2.14 ps
036,route,9.2,,2.2,0,0,,72311,demotion_engine with the lane threshold balance and steadier recovery; 1522 hold cells left; sign-off slack +9.2 / +2.0 ps
037,signoff,9.2,0,2.0,0,0,11636,72311,demotion_engine release 3.0 at 800 ps: make signoff --release on a clean clone of bbee354: SIGNOFF FAIL on the two pending goals (setup +9.2 hold +2.0 ps) and the record (release 2.0 figures); 28 checks passed; mutants 29/30 19/20
037,signoff,9.2,0,2.0,0,0,11636,72311,demotion_engine record run on a clean clone of 3ee9338: SIGNOFF OPEN (28 passed; goals open in signoff/pending); own checks passed; standard-cell power 16.99 mW; hold cells 1623
037,signoff,31.3,0,9.3,0,0,8972,52544,demotion_engine_16 record run on a clean clone of 3ee9338: SIGNOFF PASS 29 checks with 17 goals; own checks passed; mutants 27/30 18/20; standard-cell power 12.91 mW; hold cells 1391
037,ci,,,,,,,,.ci/run on a clean clone of bbee354 with an empty HOME: passed in 2188 s beside a release sign-off run; not timed idle
037,signoff,9.2,0,2.0,0,0,11636,72311,release run make signoff --release on a clean clone of 8069c6e: demotion_engine SIGNOFF FAIL on the two pending goals alone (29 passed with the record); demotion_engine_16 SIGNOFF PASS 30 checks with record and 17 goals; own checks passed for both; 57 min
038,ci,,,,,,,,.ci/run on a clean clone of 85777f2 with an empty HOME on a machine otherwise idle but for three short timing runs on 2 threads: passed in 1691 s
038,route,2.9,0,4.2,,,,,demotion_engine run A: SLVT lane input paths with the 10 ps hold margin everywhere on release 3.0's RTL; flow's timer after recovery; 1978 hold cells left by recovery; not adopted
038,route,,,,,,,,demotion_engine run B: plain valid capture in the RTL with SLVT lane paths and a 6 ps lane hold margin; recovery stopped on six lane endpoints at 9.7 ps of hold against its 10 ps; not adopted
038,signoff,12.1,0,6.9,0,0,11645,72300,demotion_engine run C (as B with recovery holding the lanes to 6 ps): sign-off with the record flag on a clean clone: SIGNOFF FAIL on equiv and rtl (two gated registers moved to an ungated leaf by the clock-tree stage); analysis hold cells 2004 against 1800; not adopted
038,route,9.1,0,10.0,,,,,demotion_engine run D (as C with the clock-tree stage's gate test fixed): sign-off's slack check setup +10.5 hold +8.6 ps and equivalence passed; analysis hold cells 2019 against 1800; not adopted
038,route,7.1,0,4.6,,,,,demotion_engine run E (as D on release 3.0's RTL): routed figures in the flow's timer; recovery stopped on eight lane endpoints that lost 0.24 ps of hold; not adopted
038,ci,,,,,,,,.ci/run on a clean clone of e511de9 with an empty HOME: passed in 1642 s beside clock-tree trials of runs/038 on 4 to 8 threads
038,ci,,,,,,,,.ci/run on a clean clone of 9271884 with an empty HOME on an idle machine: passed in 1532 s
039,bench,,,,,,,,bench on the word-based take rule and the re-copy turns (708c451): make bench-periods 48 runs pass; bench-faults 13 faults fail at both periods; the take cases of test=r2 and recopy_turns of test=r3 fail on the RTL of f377f77 at both bank counts and periods; mutants engine 29/30 19/20 and derivative 28/30 18/20; 12 runs at 32 banks 23.8 s at 800 ps
040,route,,,,,,,72509,demotion_engine new RTL (word-based take rule and re-copy turns) on release 3.0's flow: routed +4.6 / +2.3 ps; recovery stopped on 46 lane endpoints that lost 0.22 ps of hold to an RVT swap of the constraints' reference register
040,route,10.6,0,2.4,0,0,,72509,demotion_engine with the recovery stage holding port paths to the constraints' reference register; flow's timer; 1221 hold cells left by recovery
040,route,34.4,0,10.2,0,0,,52459,demotion_engine_16 new RTL; flow's timer; 747 hold cells left by recovery
040,signoff,11.5,0,2.1,0,0,11637,72468,demotion_engine release 4.0 record run on a clean clone of dfc25dc: SIGNOFF OPEN (28 passed; hold goal open); own checks passed; standard-cell power 17.108 mW; hold cells 1591; mutants 29/30 19/20
040,signoff,37.1,0,8.4,0,0,8883,52434,demotion_engine_16 release 4.0 record run on a clean clone of a21aabd: SIGNOFF PASS 29 checks with 17 goals; own checks passed; standard-cell power 13.008 mW; hold cells 1271; mutants 28/30 18/20
040,ci,,,,,,,,.ci/run on a clean clone of 8a9f1c8 with an empty HOME on an otherwise idle machine: passed in 1862 s
041,bench,,,,,,,,commit_turns (test=r4) and order_delay_start (test=r5) on 64657df: make bench-periods 48 runs pass; bench-faults 15 faults fail at both periods; both sub-tests fail on the RTL of 271f97d at both bank counts and periods; commit_recopy (test=r4) fails on the RTL of 64657df at both bank counts and periods (8 commits ahead of a frame that finished out of turn against the rule's 7); on ff457b7 make bench-periods 48 runs pass and bench-faults 16 faults (with handoff_busy) fail at both periods; engine's 12 runs 28.2 and 28.7 s at 800 ps at a load of 5 to 8
042,route,8.4,0,9.4,0,0,,72487,demotion_engine RTL of 64657df with release 4.0's flow; flow's timer; 1435 hold cells left by recovery (1821 with the HB port buffers); sign-off slack +11.2 / +8.0 ps
042,route,8.9,0,8.2,0,0,,72487,demotion_engine RTL of 64657df; recovery floor 8 ps; lanes balanced to +13 ps setup; 1152 hold cells left; sign-off slack +12.2 / +5.7 ps; whole sign-off failed only on the pending row
042,route,13.2,0,5.3,0,0,,73120,demotion_engine RTL of ff457b7; recovery stopped at a batch that took nothing out; 2910 hold cells left
042,route,12.0,0,6.7,0,0,,73120,demotion_engine RTL of ff457b7; recovery spread and batch fix; floor 9 ps; lanes to +13 / +8 ps; 1230 hold cells left; sign-off slack +13.0 / +5.3 ps
042,route,24.1,0,9.1,0,0,,51759,demotion_engine_16 RTL of ff457b7 with the same flow; 613 hold cells left; sign-off slack +38.7 / +6.1 ps
042,signoff,13.0,0,5.3,0,0,11656,73079,demotion_engine release 5.0 record run on a clean clone of a789dc8: SIGNOFF PASS 29 checks with 13 goals; own checks passed; standard-cell power 15.682 mW; hold cells 1572; IR 1.84%; mutants 29/30 19/20
042,signoff,38.7,0,6.1,0,0,8926,51734,demotion_engine_16 record run on a clean clone of 3b7ea95: SIGNOFF FAIL on static IR drop alone (3.48% VDD at clkbuf_sram_175333; 33 SRAM branch buffers beside the root)
042,signoff,38.1,0,7.6,0,0,8913,51734,demotion_engine_16 release 5.0 record run on a clean clone of 8652e4f (branch buffers 15 um towards their gates): SIGNOFF PASS 29 checks with 17 goals; own checks passed; standard-cell power 12.868 mW; hold cells 1079; IR 2.43%; mutants 28/30 19/20
042,ci,,,,,,,,.ci/run on a clean clone of 48989dd with an empty HOME on an otherwise idle machine: passed in 2093 s
