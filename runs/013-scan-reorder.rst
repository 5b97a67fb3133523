Scan chains restitched by clock leaf
====================================

Run 011 left about 2,000 scan inputs padded with hold buffers after the clock tree.
``flow/scan_stitch.tcl`` stitches the chains by location after the first global placement,
before the clock tree, so many neighbours on a chain hang on leaves that split near the root. Of
the 15,187 links between flops, 5,252 joined flops of different leaves, and 2,888 of those split
three or more levels up.

``flow/scan_reorder.tcl`` now restitches the chains in the clock-tree stage, after the SRAM clock
buffers and before repair. It walks each clock's tree depth first from the port, takes at each
net its own flops and then its branches, each nearest first from where the order stands, and
cuts the clk order into 15 chains of 1,005 or 1,006 flops. The chains take the scan inputs by
their x, west to east, and each runs from the end nearer its scan input. The apb_clk chain stays
chain 15 with its 122 flops, no chain ends on a synchronizer's first stage, and
``scan_chains.txt`` keeps its format. The script removes the 56 buffers and inverters that served
the old links alone; a scan output's own port buffer moves to the new last flop, because the
buffers before it could take the chain from a functional inverter's output. It takes 2 s::

    scan_reorder: 14650 of 15187 links between flops of one leaf

Both builds ran from the same placement. ``make scan-hold`` gives the first rows, the stage
timing files the flow slacks, and ``signoff run --only slack,electrical -j 4`` the sign-off
slacks. The port rows come from the timer on the routed database and its extraction, with the
flow's constraints. Wire lengths are the sum of the routed wires in the database.

==========================================  ===================  ===================
Figure                                      Before               After
==========================================  ===================  ===================
Links within one leaf                       9,935                14,650
Links split 2 or more levels up             3,392                106
Hold buffers after the tree                 7,187                4,480
  ending on scan inputs                     2,923 on 1,867 pins  17 on 14 pins
Hold buffers after routing                  12,531               7,487
  ending on scan inputs                     5,643 on 3,450 pins  168 on 154 pins
Setup, worst, slow, after the tree          +28.1 ps             +17.3 ps
Hold, worst, fast, after the tree           +10.0 ps             +10.0 ps
Setup, worst, slow, routed                  +18.5 ps             +39.6 ps
Hold, worst, fast, routed                   +10.4 ps             +12.3 ps
Sign-off setup, func, SS                    +16.7 ps             +37.4 ps
Sign-off hold, func and shift, FF           +10.0 ps             +11.7 ps
Sign-off shift hold at FF, scan inputs      +10.0 ps             +12.2 ps
Chain lengths                               15 of 1,005/1,006,   the same
                                            one of 122
Chain links, straight                       40,183 um            30,678 um
Port nets, routed                           4,192 um, 64 cells   6,087 um, 83 cells
Setup, scan input to first flop, slow       +211.1 ps            +200.3 ps
Setup, last flop to scan output, slow       +175.6 ps            +119.6 ps
Wire length                                 723,238 um           722,410 um
==========================================  ===================  ===================

The scan ports stayed where the placement put them for the old chains: the scan inputs at the
south-west and south-east corners, the scan outputs at the middle of the south edge. The new
chains start and end inside their regions, so the port nets grew by 1,895 um and 19 repair
buffers, and the worst scan output path has 120 ps of slack left in the 45% of the period that
the port budget leaves the block. The chain links shrank by 9,505 um, and the routed total fell
by 828 um.

The 154 scan inputs still padded after routing are 88 links between two leaves of one buffer,
9 within a leaf, 47 that split higher, and 10 first flops of a chain. The worst shift hold at FF
moved off the scan inputs to ``rd_rdata[358]``; the worst scan input is now the first stage of the
request synchronizer, at +12.2 ps. The median shift hold slack of the scan inputs fell from 19.0
to 17.9 ps, since fewer of them carry delay they do not need. The setup change after the tree is
on the path from a hand's round-trip counter to the bank field's maximum, which the repair sized
differently; routed, the worst setup path has +39.6 ps.

``make scan-shift`` passed on the routed netlist, all 16 chains with 0 of 96 bits wrong, and
``make scan-shift-case`` still fails its bad case.

Not checked
-----------

Equivalence, the whole sign-off and the other own checks did not run on this build. Stage times
rose from 37 to 60 to 113 s for the clock tree and from 85 to 133 s for routing while other runs
loaded the machine; the reorder itself takes 2 s.
