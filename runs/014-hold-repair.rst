Hold repair at its causes
=========================

Run 011 signed off with 12,531 hold buffers among its 97,064 placed cells. ``make hold-table``
(``scripts/hold_buffers.tcl``) follows each hold buffer of the routed database through further
buffers and inverters to the pins that end its chain, and counts the buffers by the kind of those
pins. A chain that ends on several kinds counts as the kind with the largest hold need: macro
inputs, output ports, scan inputs, flop data inputs. Buffers fed from an input port are counted
apart. The table of run 011's flow, rebuilt at the commit "Copy the locked limits with the frozen
die area and the size setting's wording"::

    class                         buffers  load_pins  mean_delay_ps
    scan input                       5600       3438   12.4
    state SRAM inputs                2917       1261   11.8
    flop D input                     1877       1079   11.7
    input port to flop D input       1702        514   12.3
    input port to logic AO32x1/B2     141         95   12.1
    output port                       129         69   14.5
    (21 smaller classes)              165
    all                             12531

The state SRAM buffers were 1,877 on banks 20 to 25 alone (230 to 362 a bank) and under 140 on
any other bank. Every buffer was a BUFx2 or BUFx4, 12 ps at the fast corner.

Three causes were worked on, each judged at the route stage of the flow against this table. The
steps were taken in the order below, each on top of the ones before.

Hold delay cells
----------------

The platform's dont-use pattern ``*xp*_ASAP7*`` bars the kit's hold delay cells HB1xp67 to HB4xp67
together with the weak logic cells. ``flow/setup.tcl`` now names them, and the clock tree and
routing stages free them just before hold repair. The repair then used them for most of its
cells, at 19 to 29 ps each on the long chains, so the SRAM inputs needed 1,646 cells instead of
2,917.

Scan chains by clock leaf
-------------------------

The chains were stitched by location after the first placement, before the tree existed, so
neighbours on a chain often sat on leaves that split near the root. ``flow/scan_reorder.tcl``
stitches them again once the tree is built: each clock's scan flops in depth-first order down the
tree, nearest first under one net, cut into 15 chains of 1,005 or 1,006 flops on ``clk``, with
chain 15 alone on ``apb_clk`` and no chain ending on a synchronizer's first stage. After the tree,
14,650 of 15,187 links join flops of one leaf (9,935 before), and the hold buffers on scan inputs
fell from 2,923 to 17 at that stage. The chain wires are 30,625 um long (40,155 before).

SRAM clock branches
-------------------

Banks 20 to 25 reached no clock lead, because their registers sit on a shallow branch and the
level limit of the SRAM clock step stopped them on a net whose arrival was no earlier than the
registers'. The wire from that net to the SRAM then hung on the tree and slowed it. Four ways of
giving the SRAM branches their own buffers were tried:

=====  ==========================================================  ======  =====  =======  ======
Step   Change (route stage; ps at SS for setup, FF for hold)       Setup   Hold   Hold     SRAM
                                                                                  cells    cells
=====  ==========================================================  ======  =====  =======  ======
A      run 011's flow                                              +18.5   +10.4  12,531   2,917
B      A with hold delay cells                                     +18.5   +12.2   9,006   1,646
C      A, a buffer beside the driver of every net that carries     +51.3   +11.8  18,608   8,273
       SRAM branches
D      C, and SRAMs may climb one level higher                     +18.0   +11.5  17,191   6,885
E      B, a buffer shared by the SRAMs short of half the lead,     +35.3   +13.4   9,055   1,710
       one level higher
F      E, only where the estimate gains 10 ps                       +9.1   +12.5   8,367   1,021
G      F with the scan chains by clock leaf                        +23.5   +12.9   4,930   1,063
G'     G on the RTL with the copy path's error rule                +34.9   +12.1   5,733   2,878
H      G', a buffer of its own for each SRAM short of lead, kept   +26.8   +12.2   4,723     296
       where the estimated lead grows by 5 ps
=====  ==========================================================  ======  =====  =======  ======

C shows that the SRAM wires on the tree nets cost the registers' arrivals: with them behind a
buffer of their own, setup gained 33 ps, but the extra stage left most SRAMs behind their
registers and the SRAM hold cells nearly tripled. C and D were dropped. E and F keep the first
step's climb and move only the SRAMs short of lead. On the RTL with the copy path's change for the
error rule (237 more cells, so a new placement and tree), step F put 20 SRAMs on one shared branch
buffer at the centre, and the wires from it left them 20 to 57 ps behind their registers (G').
The step now gives each SRAM short of lead a buffer of its own beside the driver of the net one
level up, and takes the move back unless the estimated lead grows by 5 ps (H). At the commit "Give
each SRAM short of lead its own branch buffer, kept only where it gains"::

    cts: 20 SRAMs moved to branches of their own
    cts: SRAMs clocked 9.2 to 55.5 ps ahead of their registers (fast, early), 5 of 41 by 50 ps or more
    route: setup worst 26.8 ps (slow), total 0.0 ps, hold worst 12.2 ps (fast)

    class                         buffers  load_pins  mean_delay_ps
    flop D input                     2042       1238   11.2
    input port to flop D input       1892        514   18.2
    state SRAM inputs                 296        224   22.4
    scan input                        229        221   12.5
    (others)                          264
    all                              4723

    cells: HB1xp67 2686, HB2xp67 864, HB3xp67 660, HB4xp67 190, BUFx2 323

Hold repair also sized 430 input-port buffers to delay cells, which the table does not count,
since they keep their port buffer names.

What remains
------------

The remaining cells have two causes that no tree change above removes. The input ports are
constrained with a minimum delay of 0 ps at the registers' mean clock arrival, so every port
register clocked later than the mean, plus the derates, needs delay on its input. The 512
``rd_rdata`` bits into ``u_copy.u_read.beat_data`` take most of the 1,892 cells. The second cause is
the SRAMs' own lead: a staging SRAM clocked 55 ps early also delivers its read data early, and 371 of
the flop data inputs with hold cells are ``u_copy.u_write.wr_wdata`` bits behind the staging reads.
Clocking the whole copy path earlier would trade the input ports' hold for its output ports' hold,
whose minimum delay is 0 ps too, and was not tried.

Setup on input ports
--------------------

Run 011's worst setup path ran from ``acc0_line[0]`` through five hold buffers into
``u_ingress.u_lane0.entry_line[10]``, with 41.7 ps of hold slack at the fast corner against the
10 ps that the repair aims for. The buffers went in at the clock tree stage, where the estimated
wires and the port budget counted from the tree's mean arrival asked for more, and no later step
takes a hold buffer out while setup is met. In step G the worst path is ``wr_awready`` into
``u_copy.u_write.response_count[4]``: two hold buffers sit on the port's net ahead of its input
buffer, which also feeds the short path to ``u_copy.u_write.address_done`` that needs them (20.6 ps
of hold slack with them). Hold repair puts delay where all the loads share it, so the adder path
behind the same port carries it too. The path keeps positive slack, so no step moves the buffers.
In step H the worst setup path is inside the block, from the recent-frame filter's stored frames
through its compare into the ingress lanes, and no port path is among the worst.

The sign-off figures of this flow, before and after, are in runs/015.
