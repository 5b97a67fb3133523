Demotion engine integration notes
=================================

These notes are for you if you place ``demotion_engine`` in the memory-expansion controller. The block is flat, with its pins on
fixed edges (see the specification, section Floorplan) and its power taken from the controller's M9 bumps.

Clocks and resets
-----------------

Connect ``clk`` to the channel's 1.12 GHz core clock and ``apb_clk`` to the 100 MHz register clock. The two are asynchronous; the
block synchronizes everything that crosses. Keep both clocks running while either reset is asserted.

Assert ``rst_n`` for at least 32 ``clk`` cycles and ``apb_rst_n`` for at least 4 ``apb_clk`` cycles. Either can be asserted alone.
You must reset your side of the access lanes, both AXI4 ports and the remap port with ``rst_n``: a burst cut by the reset is not
finished by the engine afterwards, and AXI4 requires both sides of an interface to reset together.

The order delay
---------------

The engine copies a frame while the host may still write it. Its correctness rests on one bound that the request pipeline and
the DDR5 controller must keep, the order delay N: a write whose notification the engine accepted at cycle a must reach the DDR5
controller's ordering point, so that a later read returns its data, by cycle a + N. The request pipeline must perform a
fast-tier access only after the engine has accepted its notification. Program ``ORDER_DELAY`` with N in ``clk`` cycles (the
default is 32, the largest is 255).

A request can be translated to a fast frame and then wait for the engine to accept its notification while that frame's remap
commit goes out. The request pipeline must translate every such request again after the ``remap_ready`` handshake and withdraw or
change its notification before the lane's ready returns, two cycles after the handshake. It must not hold ``remap_ready`` low
until those requests drain, because the engine accepts no notification until the commit has gone, so that would deadlock. A
request that kept the old fast frame would write a frame whose copy is finished, and the write would be lost.

Software
--------

After a core reset, wait for ``STATUS.init_done``, program ``THRESHOLD``, ``SWEEP_PERIOD``, ``ORDER_DELAY`` and ``MAX_PASSES``, push
free slow-tier frames into ``DEST_PUSH`` (at most 16 are held), and set ``CTRL``. A core reset returns every core register to its
reset value, ``CTRL`` included, so the engine stays idle until you program it again. It also leaves every frame parked. Frames
become tracked at their next access. For fast frames that hold live pages, run track walks (``TRACK_FRAME``, ``TRACK_COUNT``) before
you set ``CTRL.copy_enable``, and never include a frame whose page has been demoted. Each remap commit names the fast and slow frames;
the translation block applies it, and software returns the freed fast frame to its pool. Keep ``DEST_LEVEL`` topped up, using the
``dest_empty`` interrupt. An aborted frame's destination is reported in ``LAST_ABORT_DEST`` and is not used again by the engine, so
push it again if it is still free.

Scan
----

The block has 16 scan chains: chains 0 to 14 on ``clk`` and chain 15 on ``apb_clk``. ``scan_en`` puts every scan flip-flop in shift
and enables every clock gate. Shift runs at 100 MHz on both clocks with 4.5 ns of input and output delay on every port.
