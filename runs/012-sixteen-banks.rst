Sixteen banks
=============

``NUM_BANKS`` is accepted from 16 to 32, and every earlier run used 32. This run builds the
frozen RTL once at 16 banks, through the testbench and synthesis, to show that the smaller size
works and builds. The bench ran on a clean clone of the commit "Set the bench's bank count by a
define, so the sign-off bench overrides no parameter", and synthesis, beside a synthesis at 32
banks, on the commit "Take top parameters and the thread count into synthesis from make". The
RTL and the synthesis script are the same in both. Every build used 4 threads.

Testbench
---------

``make bench-16`` builds the bench with ``NUM_BANKS`` = 16 in ``build/bench-16/`` and runs the 10
runs whose stimulus follows the bank count. All passed, in 82 s, of which 17 s were the runs::

    PASS test=workload (0.8 s)
      FIGURE copy_lines_per_kcycle 981
      FIGURE sweep_cycles 2054
      FIGURE round_trip_cycles 5
    PASS test=sweep_sets,seed=2 (0.6 s)
      FIGURE sweep_cycles 2054
      FIGURE round_trip_cycles 5
    PASS test=state,seed=3 (2.0 s)
    PASS test=r1,seed=4 (2.5 s)

==========================================  ============  ============  =================
Figure (bench)                              32 banks      16 banks      bound at 16 banks
==========================================  ============  ============  =================
Full sweep, ``SWEEP_CYCLES``                4,102         2,054         at most 2,064
Sustained copy, lines per 1,000 cycles      981           981           at least 950
Hand round trip, cycles                     5             5             at most 6
==========================================  ============  ============  =================

The sweep is 6 cycles past its 2,048 cycles of words at 16 banks, as it is past 4,096 at 32. The
copy and the round trip do not depend on the bank count. In ``test=r1`` the walk of 8,000 frames
from 65,536 up meets only untracked frames at 16 banks, and it took 8,074 to 8,152 cycles with no
frame slot starting.

Synthesis
---------

The 16-bank run::

    make synth SYNTH_PARAMETERS=NUM_BANKS=16 BUILD=build/banks16/demotion_engine THREADS=4
    synth took 21 s
    cells 59232
    registers 12357
    area 20986.988

and its macros, from the cell report::

       16    11007.536   fakeram_256x64
        1      275.188   fakeregfile_128x64
        8     1834.592   fakeregfile_64x64

==============================  ==============  ==============
Figure (synthesis)              32 banks        16 banks
==============================  ==============  ==============
Cells                           78,081          59,232
Registers (flops)               15,203          12,357
Area                            34,367.5 um2    20,987.0 um2
Macro area                      24,124.9 um2    13,117.3 um2
Area without macros             10,242.6 um2    7,869.7 um2
State-bank SRAMs                32              16
Staging and dirty-line SRAMs    9               9
Clock gates                     55              39
Worst slack, estimate           -367.6 ps       -247.2 ps
Run time, 4 threads             28 s            21 s
==============================  ==============  ==============

Halving the banks takes 18,849 cells (24%) and 2,846 registers off the block, about 1,180 cells
and 178 registers a bank with its read-merge-write unit, and 16 clock gates, one a bank. The worst
slack is the synthesis estimate before any repair. At both sizes it ends on
``u_copy.u_staging.landed``, in the copy path, which does not change with the bank count.

At 32 banks the netlist equals the default build's byte for byte. Run 010 recorded 78,032 cells
for the same RTL.

What failed on the way
----------------------

At 16 banks ``test=r1`` first failed on "a frame slot started during a walk (STATUS 0x00000005)". The
walk ended two cycles before the slot started, and the bench had judged a STATUS snapshot taken
before the walk's end against a first read seen after it. The check now counts only the first reads
seen before its request, and still fails when slots may start during a walk.

The first 16-bank bench set the bank count on the engine's instance, and the sign-off command's
design check failed on it (``bench/parameters``). The count now comes from a define that only
``make bench-16`` gives, and ``--only design,bench`` passes.

Not run
-------

Nothing at 16 banks went past synthesis. The floorplan places 32 banks in a ring sized for them,
so neither the layout nor sign-off, equivalence or the reset and scan simulations were run at 16
banks, and no row goes into the table of runs. ``test=r2`` and ``test=regs`` were not run at 16
banks, because their every-bank and filter cases build frame numbers for 32 banks, so no run
checks a non-zero ``UNTRACKED_COUNT``.
