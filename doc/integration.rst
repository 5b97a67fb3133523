Demotion engine integration notes
=================================

The controller holds four demotion engines, one for each DDR5 channel. Each is a copy of ``demotion_engine``, a flat hard block in
ASAP7 with 41 SRAM macros around a central scheduler and crossbar. It stands between the four blocks that it talks to: the CXL.mem
request pipeline on its north edge, the channel's DDR5 controller on the west, the slow-tier controller on the east and the
address-translation block on the south. Its ports and registers are described in the interface description, and its structure in
the specification.

Every measured figure below names the run that gave it. Release 2.0 keeps release 1.0's outline, pins, macro placement,
keep-outs and power grid, so the tables of those name the layout of release 1.0 (runs/016). The timing, clock, power and scan
figures are release 2.0's, whose sign-off runs/024 records, and a ``make`` target given as their source was run on its layout.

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
the fast-tier read port to the slow-tier controller and the slow-tier write port to the DDR5 controller. The abstract blocks
every layer from M1 to M9 over the whole outline, so no wire of the controller crosses an engine. The controller reaches it only
at the signal pins on its edges and at the supply straps on M9.

Pins
----

Every signal pin stands on the edge that faces its neighbour. The layout tool placed the pins of each interface along their edge
by the wires inside the block, so a bus is not in bit order. The pin order file of the hand-off views (``make views``) lists
every pin with its edge, its place in order along the edge, its layer and its centre. Place the neighbours' ports in the same
order to avoid wires that cross. The table below is counted from that file, with places in um from the die's south-west corner.

.. list-table:: Pins by edge (``make views`` on the layout of runs/016)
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
     - x = 108.876 to 144.396
   * - west
     - DDR5 controller
     - ``rd_*``
     - 560
     - M6
     - 0.128 um
     - y = 68.752 to 140.688, and ``rd_rlast`` alone at 2.064
   * - east
     - slow-tier controller
     - ``wr_*``
     - 577
     - M6
     - 0.128 um
     - y = 43.280 to 133.904
   * - south
     - address-translation block
     - ``remap_*``, ``apb_p*``, ``irq``, clocks, resets, scan
     - 192
     - M5
     - 0.096 um
     - x = 2.028 to 257.292, in the groups below

Pins on M5 are 0.024 um wide and reach 0.084 um into the die, and pins on M6 are 0.032 um wide and reach 0.069 um. The south edge
carries several interfaces, and their pins lie in groups.

.. list-table:: South edge (``make views`` on the layout of runs/016)
   :header-rows: 1
   :widths: 25 75

   * - x (um)
     - pins
   * - 2.028 to 3.084
     - ``apb_paddr[1:0]``, ``apb_pprot[1:0]``, ``scan_in[0]``, ``scan_in[1]``, ``scan_in[10]`` to ``scan_in[15]``
   * - 113.868 to 152.844
     - ``apb_clk`` (at 113.868), the other APB ports, ``scan_en``, ``apb_rst_n``, ``irq``, ``clk`` (at 128.076), ``remap_*``
       and ``scan_out``
   * - 187.308
     - ``rst_n``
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
     - address-translation block, with the APB, ``irq``, resets and scan of channel 0
     - address-translation block, with the APB, ``irq``, resets and scan of channel 1
     - address-translation block, with the APB, ``irq``, resets and scan of channel 2
     - address-translation block, with the APB, ``irq``, resets and scan of channel 3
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

Give engine k its origin at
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

The engine takes its supply on M9 only, through the straps of its power grid. It has 24 VSS straps centred at 3.08 + n x 10.8 um
and 24 VDD straps centred at 6.28 + n x 10.8 um from its west edge, each 1.6 um wide and as tall as the core. Its M8 straps carry
no pin.
Run the top's M9 straps over these places, at x0 + 3.08 + n x 10.8 um for VSS and x0 + 6.28 + n x 10.8 um for VDD.

``make check-integration`` tries the committed abstract and pin order as the top uses them. It reads the technology, cell and SRAM
LEFs and ``handoff/demotion_engine.lef`` into a fresh database, places four engines from (32.4 um, 43.2 um) at the pitch above in
a top of its own with the platform's routing tracks, and checks every pin. It needs no build. With ``DESIGN=demotion_engine_16``
it reads ``handoff/demotion_engine_16/`` and places four 16-bank derivatives at a pitch of 237.6 um (22 times the strap pitch),
the least that leaves 32 um between two of them.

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

Macros and keep-outs
--------------------

The 32 state banks ring the core in pairs, clockwise from the north-west corner, so that the eight banks of each hand lie
together. A bank has its pins on its left edge, so the left macro of a pair stands in MY and the right one in R0, and their pin
edges face a shared channel that holds both read-merge-write units. The core is too narrow for six pairs in a row, so the north
and south rows hold five pairs each and one pair from each stands inside the ring, beside the corridor. The copy corridor crosses
the block at mid-height between the side columns and carries the 512-bit copy path from the read engine at its west end to the
write engine at its east end. The eight staging macros and the dirty-line tracker stand in its middle. The hand-off views hold
the placement of every macro as placement commands.

.. list-table:: Macro placement (``make views`` on the layout of runs/016)
   :header-rows: 1
   :widths: 22 26 26 26

   * - group
     - macros
     - x (um)
     - y (um)
   * - north row
     - banks 0 to 9
     - 20.736 to 238.498
     - 173.424 to 215.424
   * - inside, north
     - banks 10 and 11
     - 171.126 to 214.576
     - 126.000 to 168.000
   * - east column
     - banks 12 and 13, banks 14 and 15
     - 214.704 to 258.154
     - 126.000 to 168.000, 48.528 to 90.528
   * - south row
     - banks 16 to 25, from east to west
     - 20.736 to 238.498
     - 1.104 to 43.104
   * - inside, south
     - banks 26 and 27
     - 44.658 to 88.108
     - 48.528 to 90.528
   * - west column
     - banks 28 and 29, banks 30 and 31
     - 1.080 to 44.530
     - 48.528 to 90.528, 126.000 to 168.000
   * - staging buffer
     - eight ``fakeregfile_64x64`` in two rows of two pairs
     - 98.712 to 152.270
     - 80.208 to 136.336
   * - dirty-line tracker
     - one ``fakeregfile_128x64`` in MY, back to back with the staging block
     - 152.388 to 160.748
     - 91.440 to 125.040

Keep-outs around the macros were set in the floorplan and hold in the routed layout. The channels and the corridor are measured
between macro edges in the placement above.

.. list-table:: Keep-outs (floorplan of the layout of release 1.0, runs/016)
   :header-rows: 1
   :widths: 45 25 30

   * - keep-out
     - size
     - purpose
   * - channel between the pin edges of a pair
     - 10 um
     - the read-merge-write units of both banks, and pin access
   * - macros back to back
     - 0.118 to 0.128 um
     - clears the spacing of their M1 to M4 obstructions
   * - gap between the bank rows and the side columns
     - 5.424 um
     - lets the channels open into the core
   * - copy corridor, between the side columns
     - 35.472 um tall, y = 90.528 to 126.000 um
     - the copy path and its cells
   * - standard-cell rows from a macro
     - 1.08 um at its sides, 0.54 um at its top and bottom
     - rows and taps stay clear of the macro
   * - power grid halo of a macro
     - 0.5 um at its sides, 0.27 um at its top and bottom
     - the rails beside a macro keep their vias

Signals cross the bank rows on M5 to M7 above the macros, which block M1 to M4 only.

Clocks
------

Connect ``clk`` to the channel's core clock at 1.25 GHz for ``demotion_engine`` of release 3.0 (1.12 GHz for release 2.0
and ``demotion_engine_16``) and ``apb_clk`` to the 100 MHz register clock. The two are asynchronous,
and the engine synchronizes everything that crosses between them. The engines share no path, so their clocks need not be
balanced against each other.

``clk`` enters at the middle of the south edge and runs as a trunk to a buffer at the centre, from which it branches to the ring.
Each SRAM is clocked up to 50 ps ahead of the registers that drive it (the specification, section Floorplan), so the insertion
delay spreads from the earliest clock pin inside the block to the latest register. The Liberty view of each corner gives both
against the transition at the pin.

The port budgets count from the mean arrival of each clock at the engine's registers. At every corner the functional constraints
take as reference the register whose clock arrives nearest that mean (the sign-off command's ``at_mean_arrival``), and each port
delay is counted from that register's clock edge. The arrival is measured from an ideal edge driven into the clock pin by the
``BUFx4`` that the constraints assume at every input.

Balance the controller's tree so that the registers that talk to an engine are clocked at the engine's mean arrival, with your
last clock buffer in place of that ``BUFx4``. The engine's own port registers lie within the port-register skew of the table
around the mean, and that spread is paid for inside the block. Skew that the top leaves between its registers and the mean
arrival is the top's own:

* For setup, a launch at the top later than the mean arrival, or a capture earlier, takes from the top's share of the budget.
* For hold, the ports were closed with no minimum delay outside the block. A register of the top that launches ahead of the mean
  arrival, or captures after it, has only its own clock-to-output and wire delay and the block's worst hold slack of the table to
  cover that skew.

Time the top against the Liberty views, which hold the block's real port paths, to check both. The views were written without
the ``BUFx4`` drive, so your own drivers count once. They leave out the exceptions on paths between ``clk`` and ``apb_clk``, so
an APB input that reaches a core register can show a setup check at the top that the block does not have. Such a path is
bounded by one core period, as in the block's constraints.

.. list-table:: Clock insertion and arrival, rising edge
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - figure
     - slow (SS)
     - typical (TT)
     - fast (FF)
     - source
   * - ``clk`` insertion delay, earliest to latest sink
     - 136.3 to 354.2 ps
     - not measured
     - 77.7 to 216.0 ps
     - ``make verify`` (targets check) on the layout of release 3.0, runs/037
   * - ``clk`` mean arrival at the registers
     - 295.0 ps (release 2.0: 325.3 ps)
     - 220.3 ps (245.4 ps)
     - 179.9 ps (201.2 ps)
     - runs/037 (runs/024)
   * - ``apb_clk`` insertion delay, earliest to latest sink
     - 83.9 to 103.8 ps
     - not measured
     - 48.9 to 63.5 ps
     - ``make verify`` (targets check) on the layout of release 3.0, runs/037
   * - ``apb_clk`` mean arrival at the registers
     - 92.9 ps (release 2.0: 141.1 ps)
     - 68.7 ps (103.3 ps)
     - 55.3 ps (81.8 ps)
     - runs/037 (runs/024)

The earliest ``clk`` sinks are the SRAM clock gates, which clock the macros ahead of their registers (the specification,
section Floorplan).

.. list-table:: Clock and port timing of the block, release 3.0 at 800 ps (runs/037)
   :header-rows: 1
   :widths: 50 30 20

   * - figure
     - value (release 2.0, runs/024)
     - limit
   * - port-register skew, farthest register on a port path from the mean arrival
     - 23.2 ps (18.9 ps)
     - 30 ps (the specification's)
   * - worst hold slack, every path and port (FF), ``acc1_valid`` into lane 1's capture register
     - +2.0 ps (+8.4 ps into bank 1's SRAM)
     - 0 (+5 ps, the target, open)
   * - worst setup slack (SS), ``acc*`` inputs into the lanes' capture registers
     - +9.2 ps (+27.1 ps from bank 9's SRAM read data)
     - 0 (+10 ps, the target, open)
   * - clock slew at the registers (TT)
     - 36.3 ps (35.0 ps)
     - 60 ps

The access-lane inputs keep 580 ps outside the block at 1.25 GHz, and with the 0 ps minimum input delay their setup and hold
slack add up to 12 to 24 ps. A top that launches the lanes from registers clocked later than the engine's mean arrival, or
captures their ready earlier, takes that time from the block's +9.2 ps of setup, and one that launches earlier from its +2.0 ps
of hold.

Port budgets
------------

Every data port is registered at the boundary (the interface description, section Ports). A port's budget is the delay outside
the engine, counted from the mean arrival, that the block was closed against, in and out alike. Meet it on your side, with each
input driven at least as strongly as a ``BUFx4`` and each output loaded with no more than 8 fF, as the constraints assume. The
minimum delay is 0 at every port. The setup uncertainty and the derates are given in the specification, section Timing budgets.

In shift mode both clocks run at 100 MHz (10 ns) and ``scan_en`` is held at 1. In the functional mode it is held at 0. Neither
mode times the paths of ``scan_en`` itself, so the test program must let it settle between shift and capture.

.. list-table:: Port budgets by mode
   :header-rows: 1
   :widths: 30 8 10 30 22

   * - ports
     - edge
     - clock
     - functional mode
     - shift mode
   * - ``acc0_*``, ``acc1_*``
     - north
     - ``clk``
     - 580 ps for ``demotion_engine``, 580.45 ps for ``demotion_engine_16`` (65% of the period, and never under 580 ps)
     - 4.5 ns
   * - ``rd_*``
     - west
     - ``clk``
     - 400 ps
     - 4.5 ns
   * - ``wr_*``
     - east
     - ``clk``
     - 400 ps
     - 4.5 ns
   * - ``remap_*``
     - south
     - ``clk``
     - 360 ps
     - 4.5 ns
   * - ``apb_p*``, ``irq``
     - south
     - ``apb_clk``
     - 4.5 ns
     - 4.5 ns
   * - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - south
     - ``clk``
     - 45% of the period (360 ps for ``demotion_engine``, 402 ps for ``demotion_engine_16``)
     - 4.5 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - south
     - ``apb_clk``
     - 45% of the period (4.5 ns)
     - 4.5 ns
   * - ``rst_n``, ``apb_rst_n``
     - south
     - none
     - one core period from the pin to the synchronizer, no hold check
     - as functional

Resets
------

Both resets are active low and asynchronous at the pins. Each goes to a two-flip-flop synchronizer in its own domain, so it takes
effect, and ends, two to three cycles of its clock after the pin changes. Either can be asserted alone. Keep both clocks running
while either reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - reset
     - minimum assertion
     - clears
   * - ``rst_n``
     - 32 ``clk`` cycles
     - the core domain, its registers and the engine's side of the access, AXI4 and remap interfaces
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - the APB completer, the register-domain registers and ``irq``

The core reset must last long enough for the register domain to see it, and the register reset must reach both stages of its
synchronizer (the specification, section Clocks, resets and test). Reset your side of the access lanes, both AXI4 ports and the
remap port with ``rst_n``. A burst cut by the reset is not finished by the engine afterwards, and AXI4 requires both sides of an
interface to reset together. What the ports do during and after each reset is given in the interface description, section
Resets.

Power
-----

The engine has one supply pair, ``VDD`` and ``VSS``, and no power domains. Its grid runs from rails on M1 and M2 along the rows
through straps on M5 to M9. M8 and M9 carry power alone and take most of the current sideways. The straps on M5 to M7 stay
narrow, because signals cross the bank rows on those layers. Each SRAM has its supply pins on M4, crossed by M5 straps of its
own that join the M6 mesh.

The M9 straps are the block's supply pins, and nothing else of its grid can be reached from above. Join every strap of both rails
to the controller's bumps, with vias onto the straps or with M9 straps of the controller's own laid over them.

.. list-table:: Power grid (floorplan of the layout of release 1.0, runs/016)
   :header-rows: 1
   :widths: 16 14 12 16 14 28

   * - layer
     - direction
     - width
     - spacing, ``VSS`` to ``VDD``
     - pitch of a rail
     - first ``VSS`` centre from the die's west or south edge
   * - M1, M2
     - along the rows
     - 0.018 um
     -
     - 0.54 um
     - on the row boundaries
   * - M5
     - vertical
     - 0.12 um
     - 0.072 um
     - 5.4 um
     - 1.380 um
   * - M5, over each SRAM
     - vertical
     - 0.12 um
     - 0.072 um
     - 2.7 um
     - 1.0 um from the macro's west edge
   * - M6
     - horizontal
     - 0.288 um
     - 0.096 um
     - 5.4 um
     - 1.593 um
   * - M7
     - vertical
     - 0.544 um
     - 0.48 um
     - 10.8 um
     - 3.080 um
   * - M8
     - horizontal
     - 1.6 um
     - 1.6 um
     - 10.8 um
     - 3.080 um
   * - M9
     - vertical
     - 1.6 um
     - 1.6 um
     - 10.8 um
     - 3.080 um

.. list-table:: Supply pins (``make views`` on the layout of runs/016)
   :header-rows: 1
   :widths: 10 10 12 40 28

   * - pin
     - layer
     - straps
     - centres, x
     - extent, y
   * - ``VSS``
     - M9
     - 24
     - 3.08 um to 251.48 um, every 10.8 um
     - 1.071 um to 215.469 um
   * - ``VDD``
     - M9
     - 24
     - 6.28 um to 254.68 um, every 10.8 um
     - 1.071 um to 215.469 um

The specification holds the static drop within 3% on each rail, from the controller's bumps to the cells. That limit is shared
between the levels. Sign-off computes the block's share at a supply of 0.7 V with ideal supplies at its M9 straps, and the top's
grid from the bumps to the straps may take only what is left. The power is an estimate from a workload run, and the SRAMs, whose
power rests on their abstract models, draw most of it.

.. list-table:: Current and static drop
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - value
     - source
   * - power, workload run at TT, 1.25 GHz
     - 241.0 mW, of which the macros' own figures and views 224.3 mW and standard cells 17.0 mW (release 2.0 at 1.12 GHz:
       235.6 mW)
     - runs/037 (runs/024)
   * - mean current in each rail
     - 344 mA
     - runs/037, power over the supply
   * - mean current in one M9 strap
     - 14 mA
     - runs/037, over 24 straps
   * - static drop in the block, worse rail
     - 2.12% (14.8 mV)
     - runs/037
   * - left for the top, bumps to the block's straps
     - 0.88% (6.2 mV)
     - the limit less runs/037

The order delay
---------------

The engine copies a frame while the host may still write it. Its correctness rests on one bound that the request pipeline and
the DDR5 controller must keep together, the order delay N. A write whose notification the engine accepted at cycle a must reach
the DDR5 controller's ordering point by cycle a + N, so that a later read returns its data. The request pipeline must perform a
fast-tier access only after the engine has accepted its notification. Program ``ORDER_DELAY`` with N in ``clk`` cycles. Its
default is 32 and its largest value 255, so the queues between the lanes and the ordering point must stay within that bound.

A request can be translated to a fast frame and then wait for its notification to be accepted while that frame's remap commit
goes out. The request pipeline must translate every such request again after the ``remap_ready`` handshake, and withdraw or
change its notification before the lane's ready returns, two cycles after the handshake. A request that kept the old fast frame
would write a frame whose copy is finished, and the write would be lost. Do not hold ``remap_ready`` low until those requests
drain. The engine accepts no notification until the commit has gone, so that would deadlock.

Software
--------

After a core reset, wait for ``STATUS.init_done``, program ``THRESHOLD``, ``SWEEP_PERIOD``, ``ORDER_DELAY`` and ``MAX_PASSES``, push
free slow-tier frames into ``DEST_PUSH`` (at most 16 are held), and set ``CTRL``. A core reset returns every core register to its
reset value, ``CTRL`` included, so the engine stays idle until you program it again. It also leaves every frame parked, and a
parked frame becomes tracked at its next access. For fast frames that hold live pages, run track walks (``TRACK_FRAME``,
``TRACK_COUNT``) before you set ``CTRL.copy_enable``, and never include a frame whose page has been demoted.

Each remap commit names the fast and the slow frame. The translation block applies it, and software returns the freed fast frame
to its pool. An aborted frame's destination is reported in ``LAST_ABORT_DEST`` and is not used again by the engine, so push it
again if it is still free.

Keep the destination FIFO topped up, because a frame slot starts only while it holds an entry. Set the low-water mark
``DEST_LOW`` (0x160, reset 4) and ``IRQ_ENABLE.dest_low`` (bit 4), and push more destinations when ``IRQ_STATUS.dest_low``
rises. The engine sets it when a pop leaves the FIFO holding exactly the mark (interface description, section Destination
low-water interrupt). The ``dest_empty`` interrupt (bit 3) tells you that copies have already stalled.

Read ``ID`` to learn which part you drive (interface description, section Stepping). Release 1.0 reads 0x44450001. Release 1.1,
the first metal stepping on the base layers of 1.0, reads 0x44450011, release 2.0, on the second base layers, reads
0x44450002, release 3.0 at 1.25 GHz, on the third, reads 0x44450003, release 4.0, on the fourth, reads 0x44450004, and
release 5.0, on the fifth, reads 0x44450005. ``demotion_engine_16`` reads 0x44451001 at release 2.1, 0x44451002 at release 3.0,
0x44451003 at release 4.0 and 0x44451004 at release 5.0. Releases before 5.0 hand finished frames to the commit unit lowest slot
first, and releases before 4.0 also leave victims in some banks untaken and serve re-copy passes lowest slot first (interface
description, section Stepping). Releases 1.1 and later have the low-water interrupt. Release 1.0 has no ``DEST_LOW``, so on it 0x160 answers with
``pslverr`` 1 and bit 4 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` stays 0. Releases 1.0 and 1.1 have the same pins, abstract and macro
placement, and the top takes either without a change. Release 2.0 has base layers of its own, and its hand-off files come from its
own layout (section Hand-off files).

Measured rates
--------------

The testbench measures the rates that the neighbours see, on the RTL, and sign-off records them. The copy rate holds while the
DDR5 controller returns read data within 40 cycles of the address and the slow-tier controller does not stall the write data
(the specification, section Copy, dirty lines and the commit fence). Forty cycles are 32.0 ns at 1.25 GHz and 35.7 ns at
1.12 GHz. Release 3.0 copies 11.6% more lines a second than release 2.0 only with a controller that returns read data within
32.0 ns, and no faster with one that takes 33 to 35 ns. The bench copies with read data 32 cycles after the address
and write responses 8 to 24 cycles after the last beat, while the lanes carry notifications. The sweep is measured while the
lanes set frames.

.. list-table:: Rates from the testbench (recorded by runs/024)
   :header-rows: 1
   :widths: 34 16 18 32

   * - figure
     - measured
     - required
     - bench run
   * - round trip of a hand to the farthest bank, without contention
     - 5 cycles
     - at most 6
     - ``test=workload``
   * - full sweep of 32 banks under set traffic
     - 4,102 cycles
     - at most 4,112
     - ``test=workload``, ``test=sweep_sets``
   * - sustained copy
     - 981 lines per 1,000 cycles
     - at least 950
     - ``test=workload``

Scan
----

Every flip-flop of the block is a scan flip-flop, the 98 spare flip-flops included (section Spare cells). The flip-flops are
stitched by location into 16 chains after a first placement and stitched again in the order of the clock tree's leaves once the
tree is built (the specification, section Clocks, resets and test). Chains 0 to 14 run on ``clk`` and chain 15 on ``apb_clk``, and
chain i runs from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` selects shift in every scan flip-flop and enables every clock
gate. Both clocks shift at the rate and with the budgets of the shift mode (section Port budgets), and a full load takes as many
shift cycles as the longest chain has flip-flops. Each flip-flop passes its stored bit on inverted, so a chain of an odd length
inverts the data between its ports, and the test patterns must allow for it. The chain list that the clock tree stage writes names
every flip-flop of each chain in order.

.. list-table:: Scan chains (``make verify``, scan shift, on the layout of runs/024)
   :header-rows: 1
   :widths: 34 14 20 32

   * - chains
     - clock
     - flip-flops each
     - data at ``scan_out``
   * - 2, 7, 9, 11
     - ``clk``
     - 1,011
     - inverted
   * - 0, 1, 3, 4, 5, 6, 8, 10, 12, 13, 14
     - ``clk``
     - 1,012
     - as shifted in
   * - 15
     - ``apb_clk``
     - 124
     - as shifted in
   * - all 16
     -
     - 15,300 in total
     -

Spare cells
-----------

The block carries 686 spare cells for metal-only changes, in 49 clusters of 14 spread over the core (the specification, section
Spare cells). Each cluster holds ten gates and two scan flip-flops, with the gates' inputs and the flip-flops' data inputs tied to
the cluster's own high and low tie cells. Every instance name begins with ``spare_``. The spare flip-flops are clocked and stand
on the scan chains, the two of the cluster next to the register block on ``apb_clk`` and all others on ``clk``.

.. list-table:: Spare cells (``make check-spares`` on the layout of runs/016)
   :header-rows: 1
   :widths: 18 52 14 16

   * - kind
     - cells
     - in a cluster
     - in the block
   * - gates
     - ``INVx1``, ``INVx4``, ``BUFx2``, ``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AO32x1``, ``XOR2x2``
     - 10, one each
     - 490
   * - scan flip-flops
     - ``SDFHx1``
     - 2
     - 98
   * - ties
     - ``TIEHIx1``, ``TIELOx1``
     - 2, one each
     - 98
   * - all
     -
     - 14
     - 686

A change takes the spares of the right kinds nearest the logic that it alters, frees the inputs that it uses from their ties and
connects them in metal, so the cells and the base layers stay as they are. The pins and the supply straps do not move, so the
controller's wiring to the engine stays the same, but the hand-off views are written again from the changed layout and the
controller takes the new netlist and timing views.

The 16-bank derivative
----------------------

A controller whose channels carry 4 GiB of fast tier places ``demotion_engine_16`` in place of ``demotion_engine``, four of
them, one for each channel. It has the engine's ports, budgets, clocks, resets, scan and registers, with 16 banks, and reads
``ID`` 0x44451002 (0x44451001 at release 2.1), by which software tells it from the 32-bank engine. It tracks frames 0 to 65,535. A notification of a
higher frame is counted in ``UNTRACKED_COUNT`` and dropped, so the request pipeline must not count on the engine to demote
frames past 4 GiB. Its hand-off files stand in ``handoff/demotion_engine_16/``, under the same names with its cell name, and are
built and checked as the engine's are (``make views``, ``make handoff`` and ``make check-integration`` with
``DESIGN=demotion_engine_16``). Its layout is release 2.1's (runs/027).

.. list-table:: Outline of the derivative (runs/025)
   :header-rows: 1

   * - figure
     - width x height
     - area
   * - die
     - 202.230 x 168.750 um
     - 34,126.3 um2
   * - core
     - 200.070 x 166.590 um
     - 33,329.7 um2
   * - margin, core to die
     - 1.08 um on each side
     -

Place every derivative at R0, for the same reason as the engine. Its abstract blocks M1 to M9 over the whole outline.

.. list-table:: Pins of the derivative by edge (``handoff/demotion_engine_16/demotion_engine_16.pin_order.txt``)
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - closest pitch
     - extent along the edge
   * - north
     - ``acc0_*``, ``acc1_*``
     - 60
     - M5
     - 0.096 um
     - x 88.332 to 106.092 um
   * - west
     - ``rd_*``
     - 560
     - M6
     - 0.128 um
     - y 44.176 to 116.112 um, between the bank rows
   * - east
     - ``wr_*``
     - 577
     - M6
     - 0.128 um
     - y 44.176 to 117.904 um, between the bank rows
   * - south
     - ``remap_*``, ``apb_*``, ``irq``, clocks, resets, scan
     - 192
     - M5
     - 0.096 um
     - x 2.028 to 200.172 um, ``clk`` at 102.924 um

The 25 macros stand as ``handoff/demotion_engine_16/demotion_engine_16.macro_placement.tcl`` gives them. Banks 0 to 7 stand
along the north edge with their origins at y 125.664 um and banks 8 to 15 along the south edge at y 1.104 um, in pairs from x
13.986 um at a pitch of 43.578 um, the even bank of each pair at MY. The staging macros stand in one row at y 70.368 um from x
43.308 to 150.542 um, and the dirty-line macro at (150.660, 67.584) um, at MY. Each macro keeps a keep-out of 1.08 um at its
sides and 0.54 um at its top and bottom.

The derivative takes its supply on M9 only, through 19 VSS straps centred at 2.315 + n x 10.8 um and 19 VDD straps centred at
5.515 + n x 10.8 um from its west edge, each 1.6 um wide and as tall as the core. These are centred on its core, so they lie
0.765 um west of where the engine's offset would put them. Give derivative k its origin at (x0 + k x 237.6 um, y0), with x0 a
multiple of 10.8 um and y0 a multiple of 0.064 um, which leaves 35.37 um between two derivatives and puts the straps of all
four on one grid of the top, at x0 + 2.315 + n x 10.8 um for VSS and x0 + 5.515 + n x 10.8 um for VDD.
``make check-integration DESIGN=demotion_engine_16`` places four derivatives so and checks every pin.

.. list-table:: Figures of the derivative's sign-off on the RTL of release 3.0 (runs/037; release 2.1 in runs/027)
   :header-rows: 1

   * - figure
     - derivative
   * - power at TT with the workload's activity, an estimate from the macros' abstract power
     - 151.3 mW, of which 107 mW the fixed macro figures and 12.9 mW the standard cells
   * - static IR drop, worse rail
     - 1.73%
   * - setup slack at SS, hold slack at the worst corner
     - +31.3 ps, +9.3 ps
   * - port-register skew, clock slew
     - 10.4 ps, 36.5 ps

Its timing models are written and checked as the engine's are, so the clocking and port budget rules of the sections above
hold for it unchanged.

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
     - 3.6 to 3.7 MB each

The derivative's files stand in ``handoff/demotion_engine_16/`` under the same names with ``demotion_engine_16`` in place of
``demotion_engine``, and its sign-off configuration names them apart from the engine's.

Sign-off holds each of them equal to the view that ``make views`` has just built from the routed layout (its rebuilt check, with
the Liberty figures allowed to differ by 1% or 0.5 ps), and ``make signoff`` builds the views before it runs. A layout change that
moves a pin or changes a delay therefore fails sign-off until you run ``make handoff``, which builds the views and copies them
over the committed ones, and commit the result with the change.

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
arc (152.11 ps from ``clk`` to a rising ``acc0_ready`` at the slow corner, where the model of release 1.0 gave 479.32 ps).

Model and block must agree within 2 ps. On the layout of runs/024 the setup arcs agree within 0.02 ps and the delay arcs within
0.81 ps at the slow corner and 0.69 ps at the typical one (``make verify``). The check writes the block's paths to
``build/demotion_engine/check_liberty_CORNER.txt``. Since it reads the build, it fails after a layout change until the models are
renewed with ``make handoff``. ``make check-liberty-case`` passes only when the check fails on a slow model in which
``tests/cases/liberty_setup_tampered.sed`` has turned the rising setup of ``acc0_frame[3]`` at zero slew from -132.03 ps into
-9132.03 ps.

.. list-table:: Arcs at the slow corner (``make check-liberty`` on the layout of runs/024), model against block, in ps
   :header-rows: 1

   * - arc
     - edge
     - model
     - block
   * - ``acc0_frame[3]`` setup to ``clk``, rise and fall
     - north
     - -132.03, -135.50
     - -132.03, -135.50
   * - ``clk`` to ``acc0_ready``, rise and fall
     - north
     - 458.63, 450.76
     - 458.36, 450.63
   * - ``rd_rvalid`` setup to ``clk``, rise and fall
     - west
     - 9.47, 13.47
     - 9.47, 13.47
   * - ``clk`` to ``rd_arvalid``, rise and fall
     - west
     - 587.19, 577.80
     - 586.38, 577.06
   * - ``wr_wready`` setup to ``clk``, rise and fall
     - east
     - 27.62, 25.34
     - 27.62, 25.34
   * - ``clk`` to ``wr_wvalid``, rise and fall
     - east
     - 636.71, 619.34
     - 636.41, 618.85
   * - ``remap_ready`` setup to ``clk``, rise and fall
     - south
     - 30.78, 40.95
     - 30.78, 40.95
   * - ``clk`` to ``remap_valid``, rise and fall
     - south
     - 514.67, 501.75
     - 514.30, 501.30
   * - ``apb_pwdata[5]`` setup to ``apb_clk``, rise and fall
     - south
     - 16.10, 14.65
     - 16.10, 14.65
   * - ``apb_clk`` to ``apb_pready``, rise and fall
     - south
     - 319.82, 305.29
     - 319.92, 305.47
