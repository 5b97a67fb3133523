Release 1.1 sign-off
====================

This run signs off release 1.0 and release 1.1 together, each in its own configuration, from clean clones with the locked
limits beside them and an empty HOME. The layout of the ECO is that of runs/017. Only the bench at 16 banks and the documents
changed since.

The patched bench at 16 banks
-----------------------------

``make eco-bench-16`` had not been run on the patched bench with the low-water test in it, and ``test=regs`` failed there::

    BENCH FAIL: [61246] dest_low: set by a write of DEST_LOW equal to DEST_LEVEL 14

A trace of the interrupt source showed that the RTL was right. The test places its pops at fractions of a hand's orders, and
a hand has half the orders at 16 banks, so the pops come twice as often. The next pop (14 to 13) came before the write of
``DEST_LOW`` landed, while the mark was still 13::

    DBG 54573000 dest_fell level 13 mark 13
    DBG 54573000 dest_low source level 13 mark 13
    DBG 54585000 mark write 14 level 13 fell 0

At 16 banks the test now writes ``DEST_LOW`` equal to the level once the FIFO is empty, and the 32-bank runs are unchanged.
CI now runs ``make eco-bench-16``, which passes all 12 runs.

Faults for the tests of release 1.1
-----------------------------------

Each of these copies of the 1.1 RTL was built and run with the named runs. The review's table (What the tests leave open)
gives the case of each.

=====================================================================  ==============================  ===================
fault                                                                  runs                            result
=====================================================================  ==============================  ===================
lane 1 notification taken while the walk pushes onto set lane 1        ``test=sweep_sets``             fails
track set dropped when it meets the sweep                              ``test=sweep_sets``             fails
``TRACK_COUNT`` without its top bit                                    ``test=walk``                   fails
untracked notifications of lane 1 not counted (16 banks)               ``test=regs``, ``test=r2``      ``regs`` fails
release leaves the ref bit clear                                       ``test=r4``                     fails
release dropped when it meets its word's grant                         ``test=r4``                     passes
access leaves a parked frame parked                                    ``test=r5``                     fails
``DEST_LOW`` compared with the level less one                          ``test=regs``, ``test=resets``  both fail
``IRQ_ENABLE`` bit 4 left out of ``irq``                               ``test=regs``, ``test=resets``  both fail
ID of release 1.0                                                      ``test=regs``, ``test=resets``  ``regs`` fails
every pop a fall, with a push beside it or not                         all 12 runs                     all pass
=====================================================================  ==============================  ===================

The two faults that pass are listed as open in the review. ``release_in_sweep`` reported 0 releases meeting their word's
grant, so that cycle is never reached.

Sign-off
--------

A first ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of the commit "Record the sign-off of the ECO of release 1.1"
(7aeb8d7), before the change at 16 banks, passed in 4,003 s: SIGNOFF PASS for both configurations and every own check.

Recorded sign-off
~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` then ran on a clean clone of the commit "List in the review the tests of release 1.1
for the cases 1.0 left open" (1be9783), with the locked limits beside it and an empty HOME, in 3,888 s. It rebuilt release 1.0
and the ECO, ran the whole sign-off of each configuration, and then ``make verify``, ``make eco-verify`` and
``make check-release-1-0``. The command wrote 16 figures of each configuration to ``runs/signoff.csv``, and the file came out
equal to the committed one, so the recorded figures stand as they were::

    PASS  bench        16 of 16 items passed, 535 s
            note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 1735 s
    PASS  sdc          23 of 23 items passed, 1746 s
    SIGNOFF PASS demotion_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

    PASS  frozen       4 of 4 items passed, 284 s
    PASS  bench        16 of 16 items passed, 390 s
    PASS  equiv        6 of 6 items passed, 483 s
    PASS  drc          3 of 3 items passed, 1591 s
    PASS  mutants      2 of 2 items passed, 1721 s
    SIGNOFF PASS demotion_engine_eco: 30 passed; not applicable: antenna, levels, faults, record

    check_spares: 50 spares used and 636 still tied
    check-release-1-0: PASS the layout rebuilds as released
    own checks and sign-off: passed

``frozen`` reported 0 cells added, removed, resized or moved, 136 nets rerouted, and no change to the base layers, pins, pin
order or outline. The sign-off's ``rtl_simulation_s`` figure gives the time of the bench's 12 runs. The patched bench of release
1.1 took 22.6 s in this run and 30.7 s in the first one, and 27.5 s in a run of the bench check alone. Release 1.0's bench took
40.8 s here and 34.3 s in the first run. It is the bench of release 1.0, whose sources stay as they are.

Release run
~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release`` on a second clean clone of 1be9783, with the locked limits beside it and an empty HOME,
took 3,613 s. Both configurations passed with their record check, so the figures of both layouts equal those recorded::

    PASS  bench        16 of 16 items passed, 333 s
    PASS  mutants      2 of 2 items passed, 1597 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS demotion_engine: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  frozen       4 of 4 items passed, 264 s
    PASS  bench        16 of 16 items passed, 472 s
    PASS  mutants      2 of 2 items passed, 1594 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS demotion_engine_eco: 31 passed; not applicable: antenna, levels, faults

    check_spares: 50 spares used and 636 still tied
    check-release-1-0: PASS the layout rebuilds as released
    own checks and sign-off: passed

``frozen`` again gave 0 cells added, removed, resized or moved and 136 nets rerouted. The bench's 12 runs took 25.6 s for
release 1.1 and 29.3 s for release 1.0 in this run. Release 1.1 is the commit 1be9783.

Not checked
-----------

* A push and a pop of the destination FIFO in the same cycle, and a release that meets its word's grant, are not reached by any
  test.
* The lock check does not hold ``signoff/demotion_engine_eco.toml`` to the locked limits, because it checks the include only for
  a configuration of the locked name. The file includes them, and it does not parse without them.
