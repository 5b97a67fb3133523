Full scan
=========

Every flop of the netlist is now a scan flop, stitched into 16 chains. The layout tool has no
scan commands and its master swap refuses a cell with more pins (ODB-0045, ``termSize``), so
``flow/scan_replace.tcl`` makes each flop again as its twin under its own name, after the
floorplan. ``flow/scan_stitch.tcl`` stitches the chains after the first global placement and
writes ``scan_chains.txt`` for the shift simulation.

=================================  =====================================================
Figure                             Value
=================================  =====================================================
Flops swapped                      15,107 (``DFFHQNx1`` to ``x3`` for ``SDFHx1`` to ``x3``)
Chains on ``clk``                  15, of 999 or 1,000 flops, in vertical strips
Chain on ``apb_clk``               1, of 121 flops (``u_registers.u_apb`` and
                                   ``u_apb_reset_sync``)
Pins on ``scan_en``                15,162, with the 55 clock gates' test enables
=================================  =====================================================

The clock of each flop is traced to its port through buffers and clock gates, so that the
register chain takes exactly the flops on ``apb_clk``. Each chain runs up the west half of its
strip and back down the east half in bands of ten rows, so that both ends lie near the south
pins. A chain that would end on a synchronizer's first stage has that flop moved one place
earlier. ``SDFH`` has only ``QN``, so every flop of a chain inverts. The RTL's tie on each
``scan_out`` and the buffer behind it are removed, and the port is driven from the chain's last
``QN``.

The scan flops are 1.35 um wide against 1.08 um, so placed utilization went from 63.5% (run 004)
to 65.9%, in the outline of run 001.

=====================  ============  =============
Figure                 Run 004       With scan
=====================  ============  =============
Placed utilization     63.5%         65.9%
Setup, slow, placed    +31.8 ps      +69.0 ps
=====================  ============  =============

The RTL changed between the runs, so the placed slacks do not compare.

The floorplan check now traces each chain from ``scan_in[i]`` to ``scan_out[i]`` by the flops'
``SI`` and ``QN`` pins through buffers and inverters, checks the clock of each flop, that no
chain ends on a first stage and that every scan flop is on a chain. It passed the placed layout.
On a copy of the placed DEF with one ``SI`` pin taken off its net, it failed as it must::

    check_floorplan: FAIL chain 8 goes on to 0 scan inputs or ports after 484 flops
    check_floorplan: FAIL 14592 of 15107 scan flops on the 16 chains
