Hold cells, RVT cells and tie cells after routing
=================================================

The base repaired hold twice before detailed routing, at the clock-tree stage on placement parasitics and again at global
route, with a 10 ps margin each time. Its 4,289 hold cells kept a mean slack of 34 ps once routed. It also held 518 tie cells,
one per tied pin, and no RVT cell although 98% of its endpoints had 100 ps of setup slack. The figures below were measured on
the base's netlist and placement, which the flow reproduced byte for byte, so that each step is judged alone.

Hold repair on global-route parasitics
--------------------------------------

Both layouts merge the ties and run the same recovery stage:

.. list-table::
   :header-rows: 1

   * - hold repair
     - routed setup, slow
     - routed hold, fast / slow
     - hold cells routed
     - after recovery
   * - at the clock-tree stage and at global route
     - 5.7 ps
     - 11.8 / 29.7 ps
     - 4,063
     - 1,439
   * - at global route only
     - 27.7 ps
     - 11.9 / 29.4 ps
     - 3,922
     - 1,267
   * - base (runs/019)
     - 22.3 ps
     - 11.9 / 29.9 ps
     - 4,289
     - -

Hold repair now runs once, at global route. The clock-tree stage reports setup +0.1 ps and hold -0.2 ps without it, which
routing recovers.

The recovery stage
------------------

Routing now writes ``routed.odb``, and ``flow/recover.tcl`` writes the ``route.odb``, ``route.def`` and ``route.spef`` that the
sign-off and the analysis read. On the routed wires, extracted, it first swaps to RVT every LVT cell with more than 100 ps of
setup slack on all its pins, outside the clock network and the spares, and takes back round by round the cells of each path
that falls under 20 ps of setup at the slow corner or 10 ps of hold at either corner (or its slack before, if lower). Then it
takes out the hold cells in batches: a cell goes where the delays taken out ahead of each endpoint stay within its hold slack
above 10 ps at both corners, and each batch is routed and extracted again and undone where an endpoint misses. Nets are held to
95% of the 320 ps slew limit, since the first sign-off check found two pins at 322.7 and 321.5 ps on RVT nets. Ties are merged
to one per instance, beside its pins, at the clock-tree stage; the split came from ``repair_design`` in placement, which
splits them again unless they are held.

On the base netlist (8 threads; recovery 92 to 123 s):

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - recovered
   * - setup at SS, sign-off
     - +24.7 ps
     - +30.4 ps
   * - hold at SS / TT / FF, sign-off
     - 29.7 / 19.0 / 11.5 ps
     - 14.7 / 10.1 / 8.7 ps
   * - hold cells (``make analysis``)
     - 4,289
     - 1,267
   * - standard-cell power, TT
     - 25.743 mW
     - 25.028 mW
   * - cell area
     - 12,382.7 um2
     - 12,193.5 um2
   * - tie cells
     - 520
     - 16
   * - LVT / SLVT / RVT
     - 98.2 / 1.8 / 0%
     - 19.2 / 2.8 / 78.0%

82,944 cells were swapped and 69,431 stayed RVT; 2,655 hold cells came out in 7 batches, 898 stayed and 11 were kept for
their endpoints. By cause: ``rd_*`` inputs 1,592 to 796, register to register 1,574 to 82, SRAM inputs 578 to 132, scan links
217 to 41. The sign-off check of these figures was ``--only slack,electrical,routing``.

Before the margin on slew, ``electrical`` failed at SS on two pins (``entry_word[6]/SI`` 322.7 ps, ``load_slew8229/Y`` 321.5 ps,
limit 320 ps). Three take-backs found nothing to take back at first: port endpoints that lost 0.2 ps through the leaf clock
nets of swapped registers, several pins of one net counted as one, and slew carried from upstream cells. The take-back now
returns the registers on a path's leaf clock nets too.

The abstract
------------

With RVT cells in the layout, the abstract gained the RVT implant layers among its obstructions (four lines). The views stage
writes the abstract with each RVT cell as its LVT twin, which has the same footprint and pins, so the abstract equals release
1.0's byte for byte again. The netlist and constraints are written before that swap.

Left as they are
----------------

The 369 port buffers that hold repair sized to delay cells stay. The flow's 20 ps setup margin read 30.4 ps at sign-off, so
some RVT swaps go unused. The kit's RVT fast SIMPLE view has an extra default XOR and XNOR arc that the timer skips
(STA-1122); the conditional arcs are timed.
