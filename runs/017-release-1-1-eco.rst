Release 1.1 as a metal-only ECO
===============================

Release 1.1 adds the destination low-water interrupt (``DEST_LOW``, ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 4) and the first
metal stepping of ``ID`` to the routed layout of release 1.0 in metal alone. The RTL and bench change is
``eco/release_1_1.patch``. ``flow/eco_metal.tcl`` applies ``eco/release_1_1_spares.tcl`` to the routed database that ``make``
rebuilds from the unchanged sources of release 1.0.

Release 1.0 rebuilt
-------------------

A clean rebuild of release 1.0 from main gave a route DEF and GDS byte for byte equal to the working build that the release's
hand-off files came from (``runs/release_1_0.sha256``)::

    f34a89384fa0195610c82a5a671b3d59bd7b141d60ee278c46a483e075e02921  build/demotion_engine/route.def
    077ecd6b27753696929d4152acb855ad2c928f31bd36739f6c05c8af6f4f8fd6  build/demotion_engine/demotion_engine.gds

The release run of runs/016 did not keep its DEF and GDS, so the sums are those of two rebuilds at 8 threads, not of that run's
own files.

The change on spare cells
-------------------------

The change stage took 50 of the 686 spares from 11 clusters of the south half, rewired 163 pins, made 43 nets and routed 115
nets again (the new ones, the old nets of the rewired pins and the ties of the clusters used). Detailed routing of those nets
took a few seconds and left no router violation and no antenna violation. The stage's own check found all 220,394 cells of the
start (fill and taps included) with their masters, places and orientations. The first attempt routed clean, so no other way of
routing was needed.

========  =====  ===========================================================
kind      used   clusters
========  =====  ===========================================================
AO32x1    11     3, 4, 5, 12, 13, 14, 15, 23, 24, 25, 26
NOR2x1    9      4, 5, 12, 13, 14, 15, 24, 25, 26
SDFHx1    7      13 (2), 15, 24 (2), 25 (2), all on ``clk``
OAI21x1   6      4, 5, 12, 13, 14, 15
INVx1     6      4, 5, 13, 14, 15, 25
NAND2x1   5      4, 13, 14, 24, 25
XOR2x2    4      13, 14, 15, 25
AOI21x1   2      13, 14
========  =====  ===========================================================

A spare lies at most 62.0 um and on average 36.1 um (along x and y) from the cells it joins; ``build/eco/eco_spares.txt``
lists each one, and ``build/eco/eco_registers.txt`` gives the RTL register of each of the seven flops. ``make eco-check-spares``
found the same 50 used and 636 still tied. The new paths meet timing with room: at SS the worst one into ``irq_level`` has
+56.6 ps, and at FF the worst hold into a spare flop has +32.9 ps, on the ECO stage's own extraction.

Equivalence
-----------

The equivalence checker did not decide the ECO layout. On its netlist against the patched RTL it ended INCONCLUSIVE (exit 2, "no relation
between the registers was found") with the stages of the patched synthesis as hints, with those of 1.0's synthesis, with both,
with both resets named, and with the seven spare flops renamed after their RTL registers so that every register was paired. The
same script proves the layout of release 1.0 against its RTL in 29 s. The ECO is therefore proved in two steps, which
``make eco-equivalence`` runs: the equivalence checker proves the patched synthesis equal to the patched RTL (27 s), and the sign-off command's
``equiv`` proves the ECO layout equal to that synthesis (6 of 6 items, 93 s). Its ``rtl`` check compares the ECO layout with the
patched RTL directly in the whole sign-off.

The check was seen to fail on a bad change: with the DEST_LOW word decoded from held address bits 4 and 2 instead of 4 and 3,
``equiv`` failed::

    FAIL  equiv        5 of 6 items passed, 189 s
            fail registers: 6 of 15252 registers' next states differ from the synthesised netlist:
            u_registers.u_core.held_read_data[0], ... [4] and 1 more

Sign-off of the ECO
-------------------

On a clean clone of the commit "Add the timing models of the ECO layout of release 1.1, written by make eco-handoff" (88e974c),
with the locked limits beside it and an empty HOME, ``make eco-synth eco-views eco-gds`` rebuilt release 1.0 and the ECO in
348 s, and ``signoff run signoff/demotion_engine_eco.toml --record`` took 3,284 s::

    PASS  frozen       4 of 4 items passed, 541 s
    PASS  equiv        6 of 6 items passed, 1019 s
    PASS  bench        16 of 16 items passed, 1103 s
            note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
    PASS  rtl          7 of 7 items passed, 2108 s
    PASS  gatesim      24 of 24 items passed, 2174 s
    PASS  mutants      2 of 2 items passed, 3009 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS demotion_engine_eco: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` reports 0 cells added, removed, moved or resized and 136 nets rerouted, and the rebuilt check holds the ECO's LEF, pin
order and macro placement equal to the files of release 1.0. The recorded figures are the ``demotion_engine_eco`` rows of
``runs/signoff.csv``. ``make eco-verify`` then failed in that clone, because its equivalence target named the configuration by
an unset variable, after the equivalence checker had passed on the patched synthesis. The next commit mended the variable, and the target
passed in the working tree (equiv 6 of 6 items). The whole ``make signoff`` of both configurations, with ``--record`` and then
``--release``, has not been run yet.

Before and after
----------------

==========================  ==============  ==============
Figure (sign-off)           Release 1.0     Release 1.1
==========================  ==============  ==============
Setup, worst (func, SS)     +18.5 ps        +18.4 ps
Hold, worst (FF)            +11.7 ps        +11.7 ps
Port-register skew          23.7 ps         23.8 ps
Clock skew                  51.0 ps         51.4 ps
Power, workload run         368.5 mW        368.5 mW
Static IR drop              2.59%           2.59%
Wire length                 711,852 um      715,658 um
Spare cells used            0 of 686        50 of 686
Placed cells                87,740          87,740
==========================  ==============  ==============

Release 1.0's figures are those of runs/016.

Not checked
-----------

* A push and a pop of the destination FIFO in the same cycle cannot be arranged from the ports, so the bench does not reach that
  case. A copy of the RTL in which a pop counts even with a push beside it passes all 12 runs.
* The lock check does not hold ``signoff/demotion_engine_eco.toml`` to the locked limits, because it checks the include only for
  a configuration of the locked name. The file includes them, and it does not parse without them.
