Release 2.1: the ID parameter, the bench's defines and the new tests
====================================================================

The engine's ``ID`` is now a parameter, 0x44450002 by default, carried down to the register block, and
``demotion_engine_16`` sets 0x44451001 (R15). The bench places the module that ``BENCH_ENGINE`` names as ``dut``, at
``BENCH_NUM_BANKS``, and overrides no parameter (R16). Each design description gives its block's values.

The engine's netlist
--------------------

``make synth`` on the changed RTL gives ``build/demotion_engine/synth.v`` equal to release 2.0's byte for byte (``cmp``
against the synthesis of adc3b67), so its equivalence with release 2.0 needs no proof. The engine's layout, rebuilt with every
flow change of release 2.1 in place, gives ``floorplan.def``, ``place.def``, ``cts.def``, ``routed.def``, ``route.def`` and
``route.spef`` equal to release 2.0's byte for byte.

Tests and checks added
----------------------

.. list-table::
   :header-rows: 1

   * - test or check
     - run
     - what it checks
     - fault it was seen to fail on
   * - ``queue_entries``
     - ``test=r2``
     - fills the head and all 16 entries of every hand's victim queue (two sweeps at threshold 1 over 17 words a hand) and
       reads each of the 68 victims back through aborted copies against the reference model
     - hand 3's entry 7 clock gate stuck off (``make bench-fault-queue-entry``): ``queue_entries: hand 3 read back frame
       0x00180 from queue position 8 (entry 7), expected 0x01991``
   * - SRAM clock assertion
     - every RTL run
     - in each SRAM wrapper, a gated macro clock pulses only in a cycle whose access enable or ``scan_en`` is high; an enable
       still unknown before reset is not judged
     - the state bank gate's test enable inverted (``make bench-fault-state-gate``): the workload run stops at the first edge
       on ``state_sram.sv:35``
   * - ``cex_exhausted_passes``
     - ``test=model_cex``
     - with ``MAX_PASSES`` 3 and a frame written every 24 cycles during its copy, the frame aborts for passes and
       ``RECOPY_COUNT`` grows by exactly 3
     - ``max_passes[3]`` stuck at 1 in the pass compare (``make bench-fault-pass-count``; the sign-off's mutant 8 of the
       derivative): ``RECOPY_COUNT`` reads 5, expected 4
   * - ``filter_clear_offsets``
     - ``test=model_cex``
     - notes on both lanes timed against each hand's sweep order, at even and odd orders; each batch must give exactly 12
       filter hits
     - a bit of ``clear_word_q`` inverted (``make bench-fault-filter-clear``; mutant 12 of the derivative): 14 hits at even
       orders and 10 at odd
   * - wrong ID, both blocks
     - ``make bench-id-case``
     - the engine built to expect 0x44450011 and the derivative built to expect 0x44450002 fail on the ``ID`` read; a bench
       built without ``EXPECTED_ID``, ``BENCH_ENGINE`` or ``BENCH_NUM_BANKS`` stops at its build
     - the case is itself the bad input

The sign-off's bench and design checks pass on both configurations, and its ``dut`` item finds ``demotion_engine_16`` on the
derivative. The bench figures are those of release 2.0: 981 lines per 1,000 cycles, a full sweep of 4,102 cycles (2,054 at 16
banks) and a round trip of 5 cycles. The new sub-tests add about 14,500 cycles at 32 banks; the 12 runs took 29 to 38 s on a
loaded machine, against the 40 s of the design description.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - configuration
     - before the new tests
     - after
     - survivors after
   * - ``demotion_engine`` (bars 26 of 30, 14 of 20)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - ``sram_clock_gate.sv:12`` test enable inverted (the sign-off's mutants leave assertions out, so only the Verilator
       bench's assertion sees it); ``sweep_hand.sv:96`` start stuck at 0 in the logic of ``request_word``, which a start
       replaces before its valid rises
   * - ``demotion_engine_16``
     - 24 of 30 (fails), 18 of 20
     - 26 of 30, 18 of 20
     - 11 ``mark_loaded`` inverted (moves the drain's end by a cycle, with sets and the park mark still in order); 15 the
       ``start_crossing`` match stuck at 1 (``apb_prdata`` changes only while ``pready`` is 0, where neither APB nor the
       interface description defines it); 26 ``datapath_enable`` stuck at 1 (a clock-gate enable, power only); 27
       ``reserved[1]`` stuck at 0 (``reserved`` never exceeds 2); control 96 and 102, not targeted

The counts after come from ``signoff run ... --only mutants`` on each configuration with the bench of commit 8507781. The
recorded sign-off of the derivative (runs/027) ran its mutants on the bench before that commit and failed them at 24 of 30.
