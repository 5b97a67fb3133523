Demotion engine integration notes
=================================

The controller holds four demotion engines, one for each DDR5 channel. Each is a copy of ``demotion_engine``, a flat hard block in
ASAP7 at 1.12 GHz with 41 SRAM macros around a central scheduler and crossbar. It stands between the four blocks that it talks to:
the CXL.mem request pipeline on its north edge, the channel's DDR5 controller on the west, the slow-tier controller on the east
and the address-translation block on the south. Its ports and registers are described in the interface description, and its
structure in the specification.

Every measured figure below names the run that gave it. A ``make`` target given as the source was run on the layout of run 011,
the frozen and signed-off design.

Outline and orientation
-----------------------

The outline was frozen with the RTL. It is a rectangle 1.2 times as wide as it is tall, sized so that the cells of the first
synthesis and the macros fill 62% of the core, with an equal margin between core and die on every side.

.. list-table:: Outline (runs/010)
   :header-rows: 1

   * - figure
     - width x height
     - area
   * - die
     - 259.362 x 216.540 um
     - 56,162.2 um2
   * - core
     - 257.202 x 214.380 um
     - 55,139.0 um2
   * - margin, core to die
     - 1.08 um on each side
     -

Place every engine at R0. Each edge carries a different interface and faces a different neighbour, so a mirrored or rotated
engine would turn its ports away from the blocks they serve. Mirrored about the vertical axis (MY), for example, it would offer
the fast-tier read port to the slow-tier controller and the slow-tier write port to the DDR5 controller. The abstract blocks every layer from M1 to M9 over the whole outline, so no wire of the controller crosses an engine. The
controller reaches it only at the signal pins on its edges and at the supply straps on M9.

Pins
----

Every signal pin stands on the edge that faces its neighbour. The layout tool placed the pins of each interface along their edge
by the wires inside the block, so a bus is not in bit order. The pin order file of the hand-off views (``make views``) lists
every pin with its edge, its place in order along the edge, its layer and its centre. Place the neighbours' ports in the same
order to avoid wires that cross. The table below is counted from that file, with places in um from the die's south-west corner.

.. list-table:: Pins by edge (``make views`` on run 011's layout)
   :header-rows: 1
   :widths: 9 17 24 7 7 11 25

   * - edge
     - neighbour
     - ports
     - pins
     - layer
     - closest pitch
     - extent along the edge
   * - north
     - CXL.mem request pipeline
     - ``acc0_*``, ``acc1_*``
     - 60
     - M5
     - 0.096 um
     - x = 122.892 to 146.028
   * - west
     - DDR5 controller
     - ``rd_*``
     - 560
     - M6
     - 0.128 um
     - y = 68.880 to 140.304, and ``rd_rlast`` alone at 2.064
   * - east
     - slow-tier controller
     - ``wr_*``
     - 577
     - M6
     - 0.128 um
     - y = 44.944 to 134.544
   * - south
     - address-translation block
     - ``remap_*``, ``apb_p*``, ``irq``, clocks, resets, scan
     - 192
     - M5
     - 0.096 um
     - x = 2.028 to 257.292, in the groups below

Pins on M5 are 0.024 um wide and reach 0.084 um into the die, and pins on M6 are 0.032 um wide and reach 0.069 um. The south edge
carries several interfaces, and their pins lie in groups.

.. list-table:: South edge (``make views`` on run 011's layout)
   :header-rows: 1
   :widths: 25 75

   * - x (um)
     - pins
   * - 2.028 to 3.084
     - ``apb_paddr[1:0]``, ``apb_pprot[1:0]``, ``scan_in[0]``, ``scan_in[1]``, ``scan_in[10]`` to ``scan_in[15]``
   * - 24.876
     - ``scan_en``
   * - 82.380
     - ``rst_n``
   * - 110.028
     - ``apb_clk``
   * - 123.948 to 142.476
     - ``clk`` (at 128.940), ``apb_rst_n``, the other APB ports, ``irq``, ``remap_*`` and ``scan_out``
   * - 256.524 to 257.292
     - ``scan_in[2]`` to ``scan_in[9]``, ``apb_pprot[2]``

``rd_rlast``, ``apb_paddr[1:0]`` and ``apb_pprot`` are not read by the engine (the interface description, sections Copy and
Registers). With no load inside, they were placed at the corners. Drive them all the same, as AXI4 and APB require.

Four engines in the controller
------------------------------

The four engines share no signal. Each connects only to the blocks of its own channel, and each is placed at R0 with the same
neighbours on the same edges. Engines that stand side by side in a row face each other across the gap between them, which holds
the slow-tier write port of the engine on the west and the DDR5 read port of the engine on the east.

.. list-table:: Four engines side by side
   :header-rows: 1
   :stub-columns: 1

   * -
     - engine 0
     - engine 1
     - engine 2
     - engine 3
   * - north
     - request pipeline, lanes of channel 0
     - request pipeline, lanes of channel 1
     - request pipeline, lanes of channel 2
     - request pipeline, lanes of channel 3
   * - west
     - DDR5 controller 0
     - DDR5 controller 1
     - DDR5 controller 2
     - DDR5 controller 3
   * - east
     - slow-tier controller, write port of engine 0
     - slow-tier controller, write port of engine 1
     - slow-tier controller, write port of engine 2
     - slow-tier controller, write port of engine 3
   * - south
     - translation block, remap commit and APB of channel 0
     - translation block, remap commit and APB of channel 1
     - translation block, remap commit and APB of channel 2
     - translation block, remap commit and APB of channel 3
   * - ``clk``
     - core clock of channel 0
     - core clock of channel 1
     - core clock of channel 2
     - core clock of channel 3
   * - orientation
     - R0
     - R0
     - R0
     - R0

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
