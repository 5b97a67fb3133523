Each block's core period in its own constraints
===============================================

Until this run the derivative's constraints sourced the engine's functional and shift files, and those set the core period to
893 ps. Release 3.0 moves the engine to 800 ps. Had the engine's file simply been changed, the derivative would have followed it
into synthesis, repair, sign-off and its timing views, and nothing would have flagged it, because the locked period is a
maximum (R20 in the design review). Its +29.0 ps at 893 ps (runs/028) would have become about -64 ps.

Change
------

Each block now sets ``core_period`` once, in ``constraints/demotion_engine_period.sdc`` and
``constraints/demotion_engine_16_period.sdc``. Each block's ``_func.sdc`` and ``_shift.sdc`` read its own period file and then
the shared mode bodies, ``constraints/func_mode.sdc`` and ``constraints/shift_mode.sdc``, which stop with an error when no
period was set. The shift mode needs the period too, because the crossings are bounded by one core period in both modes.

The access lanes' budget became ``max(580, 0.65 x period)`` (R21): 580.45 ps at 893 ps, as before, and 580 ps at 800 ps, since
the request pipeline's address decode does not get faster with the engine's clock.

The derivative's design description named the engine's functional constraints under ``flow``. It names its own now.

Own check
---------

``scripts/check_floorplan.tcl``, which CI runs on each block's placed layout, reads the block's design description (the
``period_ns`` of ``clk``), then each mode's constraints in turn, and fails when the functional clock's period or the shift
mode's ``core_period`` differs from it. On the placed layouts of this run (``make check-floorplan`` for each block)::

    check_floorplan: ok   func constraints time clk at 893 ps, as the design description
    check_floorplan: ok   shift constraints time clk at 893 ps, as the design description
    check_floorplan: PASSED

Its bad case (``make check-floorplan-case``) now also moves the design description's core clock to 800 ps with
``tests/cases/design_period_moved.sed``, and must fail on both modes besides the turned bank and moved pin it had::

    check_floorplan: FAIL func constraints time clk at 893 ps, the design description at 800 ps
    check_floorplan: FAIL shift constraints time clk at 893 ps, the design description at 800 ps
    check_floorplan fails the bad case, as it must

It failed in this way on both blocks.

Both blocks stay where they were
--------------------------------

``make layout-views@demotion_engine layout-views@demotion_engine_16`` on commit 4643dde rebuilt every stage of both blocks,
since the constraint files' content changed. Each result was compared with the release run of release 2.1 (runs/028):

.. list-table::
   :header-rows: 1

   * - result
     - ``demotion_engine``
     - ``demotion_engine_16``
   * - synthesized netlist, floorplan, placed, tree, global-route, routed and recovered DEF
     - equal byte for byte
     - equal byte for byte
   * - route and recovered SPEF, GDS
     - equal byte for byte
     - equal byte for byte
   * - hand-off LEF, netlist, SDC, pin order, macro placement, three Liberty views and SPEF
     - equal byte for byte
     - equal byte for byte

The whole rebuild of both blocks side by side took about 7 minutes. The written SDC of the hand-off views is the same, so the
constraints that the tools see did not change. The sign-off of both blocks on this state is in runs/032.
