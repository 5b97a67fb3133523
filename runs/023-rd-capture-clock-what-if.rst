rd_* capture registers clocked ahead of the mean: a what-if
===========================================================

In the base, 1,592 of the 4,289 hold cells sat between the ``rd_*`` input pins and the registers that capture them, whose clock
arrived 11 ps after the mean from which the input delay counts. Clocking those registers earlier would give their inputs hold
time, but the ``beat_data`` to ``write_data`` paths behind them would lose the same time, and the registers must stay within
30 ps of the mean at every corner. The change was to be taken only if a layout what-if showed fewer hold cells over the whole
chain with that skew met.

``scripts/whatif_rd_clock.tcl`` changes a copy of the clock-tree stage: the capture registers of each leaf get a buffer of their
own, of the leaf's cell and beside it, driven from the net one level above the leaf's input. It reports the capture registers'
early arrival against the mean of all registers, with one corner loaded at a time. On the clock-tree stage of the release's
layout (placement parasitics)::

    whatif_rd_clock: 598 capture registers
    whatif_rd_clock: before, slow: capture registers 293.1 to 307.5 ps, mean 303.5 ps, all registers' mean 302.7 ps
    whatif_rd_clock: 598 capture registers of 59 leaves on 59 buffers of their own, 1 levels up
    whatif_rd_clock: after, slow: capture registers 251.7 to 326.2 ps, mean 308.4 ps, all registers' mean 304.0 ps
    whatif_rd_clock: after, typical: capture registers 192.2 to 243.8 ps, mean 228.1 ps, all registers' mean 229.0 ps
    whatif_rd_clock: after, fast: capture registers 158.2 to 200.1 ps, mean 185.2 ps, all registers' mean 187.2 ps

A level up is no earlier on average. The new buffers sit by their registers, so the wire from the upper net's driver to them is
as long as the path that they skip, and the capture registers' mean moved later, by 4.9 ps at SS and 3.5 ps at FF.
The spread grew: the earliest capture register sits 52.3 ps before the mean at SS, 36.8 at TT and 29.0 at FF, past the 30 ps of
the port-register skew at SS and TT. The what-if therefore fails its skew condition before hold is counted, and the layout was
not routed with it. The capture registers stay on the register tree. In the release's layout they already sit 0.8 ps after
the mean at SS and 4.8 ps before it at FF, and the recovery stage (runs/022) brought the ``rd_*`` hold cells from 1,592 to about
800.

The first run of the script, on an earlier clock tree (BUFx6f SRAM buffers), gave the same picture: mean 211.2 to 213.1 ps at
FF against 214.5 ps for all registers, and the earliest register 43.8 ps before the mean at SS.
