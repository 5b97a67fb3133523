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

Hand-off files
--------------

The controller's top builds on the files under ``handoff/``. They are generated files. Each begins with a comment that names its
generator and says that it comes from the routed layout of the commit that holds it.

.. list-table:: Hand-off files
   :header-rows: 1
   :widths: 44 36 20

   * - file
     - contents and generator
     - size
   * - ``handoff/demotion_engine.lef``
     - abstract, ``flow/views.tcl``
     - 219 kB
   * - ``handoff/demotion_engine.pin_order.txt``
     - edge, order, layer and centre of each signal pin, ``scripts/handoff_files.tcl``
     - 56 kB
   * - ``handoff/demotion_engine.macro_placement.tcl``
     - places of the 41 SRAM macros, ``scripts/handoff_files.tcl``
     - 5 kB
   * - ``handoff/demotion_engine_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at the three corners, ``flow/views.tcl``
     - 3.7 to 3.8 MB each

Sign-off holds each of them equal to the view that ``make views`` has just built from the routed layout (its rebuilt check, with
the Liberty figures allowed to differ by 1% or 0.5 ps), and ``make signoff`` builds the views before it runs. A layout change that
moves a pin or changes a delay therefore fails sign-off until you run ``make handoff``, which builds the views and copies them
over the committed ones, and commit the result with the change.

Placing four engines
--------------------

The controller's top places four engines side by side, one for each DDR5 channel, all at R0. Give engine k its origin at
(x0 + k x 291.6 um, y0) in the top, with x0 a multiple of 10.8 um and y0 a multiple of 0.064 um. The top's routing tracks are the
platform's, counted from the top's origin, and the engine's pins lie on the same tracks counted from its own origin, so these
origins put every pin on a track of the top.

.. list-table:: Arrangement of four engines
   :header-rows: 1
   :widths: 24 22 54

   * - what
     - value
     - reason
   * - engine
     - 259.362 x 216.540 um
     - the frozen outline
   * - pitch
     - 291.6 um
     - 27 times the 10.8 um pitch of the M9 supply straps, so that the straps of all four engines lie on one grid
   * - channel between engines
     - 32.238 um
     - takes the write port of one engine and the read port of the next, 1,137 wires that leave on M6, across 2,070
       vertical tracks (895 on M3, 671 on M5 and 504 on M7)
   * - origin x
     - multiple of 10.8 um
     - puts the north and south pins on the M5 tracks at 0.012 + n x 0.048 um and keeps the M9 grid
   * - origin y
     - multiple of 0.064 um
     - puts the west and east pins on the M6 tracks at 0.016 + n x 0.064 um

The abstract obstructs M1 to M9 over the whole engine, so nothing of the top crosses it. Its 1,389 signal pins are on M5 on the
north and south edges and on M6 on the west and east edges, and each leaves its edge straight on its own track.

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
   * - north
     - ``acc0_*``, ``acc1_*``
     - 60
     - M5
   * - west
     - ``rd_*``
     - 560
     - M6
   * - east
     - ``wr_*``
     - 577
     - M6
   * - south
     - ``remap_*``, ``apb_*``, ``irq``, clocks, resets, scan
     - 192
     - M5

The engine takes its supply on M9 only, through the straps of its power grid. It has 24 VSS straps centred at 3.08 + n x 10.8 um
and 24 VDD straps centred at 6.28 + n x 10.8 um from its west edge, each 1.6 um wide and as tall as the core. Its M8 straps carry
no pin.
Run the top's M9 straps over these places, at x0 + 3.08 + n x 10.8 um for VSS and x0 + 6.28 + n x 10.8 um for VDD.

``make check-integration`` tries the committed abstract and pin order as the top uses them. It reads the technology, cell and SRAM
LEFs and ``handoff/demotion_engine.lef`` into a fresh database, places four engines from (32.4 um, 43.2 um) at the pitch above in
a top of its own with the platform's routing tracks, and checks every pin. It needs no build.

.. list-table:: What the integration check shows
   :header-rows: 1
   :widths: 60 40

   * - check
     - result
   * - channels between the engines at least 32 um
     - 32.238 um
   * - each signal pin on the edge of its interface, on a layer that leaves that edge straight, on a track of the top, at least
       the layer's pitch from its neighbour, clear of the other engines
     - all 1,389 pins of each of the four engines
   * - the pin order gives the places of the abstract
     - 1,389 pins at the same places
   * - supply pins on M9 only, at the places of the power grid, and on one 10.8 um grid across the four engines
     - 24 VSS and 24 VDD straps, no supply pin on M8

``make check-integration-case`` passes only when the check fails on two abstracts made from the committed one by the sed scripts
in ``tests/cases/``. ``integration_pin_off_track.sed`` moves ``acc0_frame[0]`` along the north edge to half an M5 track off, and
``integration_pin_wrong_edge.sed`` moves ``wr_wvalid`` to the west edge.

Timing models
-------------

``make check-liberty`` compares each committed timing model with the routed block's own timing at the same corner, one corner a
session. It times the routed database with that corner's SPEF and the functional constraints read without the ports' driving
cells, as the models are written, and looks up 20 arcs of the model at the block's clock and input slews and output loads. They
are the setup of one input on each edge to its clock and the delay from the clock to one output on each edge, rising and falling.
On the south edge it takes one input and one output of the remap port on ``clk`` and of the APB on ``apb_clk``.

A model's setup arc is the worst, over the paths from the port, of the data arrival after the port less the capture clock's
latency, plus the setup time, and it includes the on-chip variation derates of the constraints. Its delay arcs leave those
derates out, because your timer applies them to the model's arcs as to every other cell, so the check times the outputs without
them. The load of a delay arc includes the block's own wire to the pin, which the model gives as the pin's capacitance, so the
check looks the arc up at the total capacitance of the port's net.

Time the engines with propagated clocks. A model's clock-to-output arcs include the engine's clock insertion delay, which the
model also gives as the clock tree path of its clock pin, and with an ideal clock OpenROAD's timer took that delay out of the
arc (152.13 ps from ``clk`` to a rising ``acc0_ready`` at the slow corner, where the model gives 447.94 ps).

Model and block must agree within 2 ps. When the check was added, in the commit "Check the committed timing models against the
routed block at each corner", the setup arcs agreed within 0.01 ps and the delay arcs within 0.52 ps at the slow corner, 0.23 ps
at the typical one and 0.19 ps at the fast one. The check writes the block's paths to
``build/demotion_engine/check_liberty_CORNER.txt``. Since it reads the build, it fails after a layout change until the models are
renewed with ``make handoff``. ``make check-liberty-case`` passes only when the check fails on a slow model in which
``tests/cases/liberty_setup_tampered.sed`` has turned the rising setup of ``acc0_frame[3]`` at zero slew from -91.73 ps into
-991.73 ps.

.. list-table:: Arcs at the slow corner when the check was added, model against block, in ps
   :header-rows: 1

   * - arc
     - edge
     - model
     - block
   * - ``acc0_frame[3]`` setup to ``clk``, rise and fall
     - north
     - -91.73, -77.68
     - -91.73, -77.68
   * - ``clk`` to ``acc0_ready``, rise and fall
     - north
     - 447.94, 432.34
     - 447.64, 431.83
   * - ``rd_rvalid`` setup to ``clk``, rise and fall
     - west
     - -96.85, -100.41
     - -96.85, -100.41
   * - ``clk`` to ``rd_arvalid``, rise and fall
     - west
     - 405.19, 399.06
     - 404.75, 398.82
   * - ``wr_wready`` setup to ``clk``, rise and fall
     - east
     - 60.28, 69.88
     - 60.28, 69.88
   * - ``clk`` to ``wr_wvalid``, rise and fall
     - east
     - 505.57, 492.49
     - 505.10, 492.16
   * - ``remap_ready`` setup to ``clk``, rise and fall
     - south
     - 107.74, 123.27
     - 107.74, 123.27
   * - ``clk`` to ``remap_valid``, rise and fall
     - south
     - 472.23, 461.43
     - 471.89, 461.19
   * - ``apb_pwdata[5]`` setup to ``apb_clk``, rise and fall
     - south
     - 28.29, 27.07
     - 28.29, 27.07
   * - ``apb_clk`` to ``apb_pready``, rise and fall
     - south
     - 224.30, 214.35
     - 224.44, 214.59
