SRAMs clocked ahead of their registers
======================================

The signed-off layout of run 010 carried 23,948 hold buffers out of 108,659 placed cells. Their
final loads were read from the clock tree stage's database: about 2,900 endpoints on SRAM inputs
(state-bank write data and address, staging write data, dirty-tracker data and mask), about 2,000
scan inputs of flops and about 900 flop data inputs. The SRAM inputs took the longest chains. Their
Liberty views ask 50 ps of hold at every corner, and each SRAM was clocked from the net of its
nearest leaf, so that its clock pin arrived with the registers that drive it or up to 10 ps after
them. At the fast corner a flop's clock-to-output is about 30 ps, and the rest of the 50 ps, the
8 ps of uncertainty and the derates came from delay cells.

``flow/cts.tcl`` now moves each SRAM's clock buffer up the tree once the tree stands. For each SRAM
it takes the mean early arrival, at the fast corner, of the registers that drive its inputs, and
climbs from the leaf's input net until the SRAM is clocked 50 ps ahead of them. It never climbs onto
the two levels below the root: a first attempt that allowed it hung seven SRAMs on a net that spans
half the die, and the mean latency of the tree rose by 37 ps. The stage log gives the lead that each
SRAM reached::

    cts: SRAMs clocked -7.2 to 50.7 ps ahead of their registers (fast, early), 1 of 41 by 50 ps or more

Most SRAMs stop at the level limit, 20 to 45 ps ahead, because the wire to a higher net gives back
part of the gain. Six banks (20 to 25), whose registers sit on a shallow branch, gain
nothing. A second attempt that placed each moved buffer beside its new driver, so that the long
wire hung on the buffer's own output, clocked some SRAMs up to 69.5 ps behind their registers and was
dropped.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of the commit "Clock each SRAM ahead of the
registers that drive it, to cut hold buffers" gave SIGNOFF PASS, and the own checks passed::

    PASS  slack        36 of 36 items passed, 814 s
    PASS  clocks       16 of 16 items passed, 3559 s
    SIGNOFF PASS demotion_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    check_targets: PASS SLVT share: 0.7% (712 of 97064 cells without taps, fill and decap), at most 28%
    own checks and sign-off: passed

==========================  ============  ============
Figure (sign-off)           Run 010       This run
==========================  ============  ============
Placed cells                108,659       97,064
Hold buffers (flow)         23,948        12,531
Cell area                   14,018.7 um2  13,037.0 um2
Utilization after routing   70.6%         68.8%
Setup, worst (func, SS)     +36.0 ps      +16.7 ps
Hold, worst (FF)            +10.3 ps      +10.0 ps
Power, workload run         369.6 mW      368.8 mW
Static IR drop              2.60%         2.59%
Clock skew                  32.8 ps       53.2 ps
Port-register skew          17.4 ps       24.4 ps
Clock slew                  37.5 ps       37.6 ps
Wire length                 736,641 um    722,284 um
==========================  ============  ============

The clock skew now includes the SRAMs' lead, which is intended. The setup slack fell by 19 ps on the
north input port paths (``acc0_line[0]`` to ``u_ingress.u_lane0.entry_line[10]``, with five hold
buffers on it in both runs). The branches to the SRAMs triple the load on the nets they hang on
(``clknet_4_1__f_clk`` from 27 to 80 fF at placement), so the registers below those nets are clocked
later and the tree's mean latency, from which the port budgets count, rose from 258 to 269 ps, while
the ingress registers kept their arrival. Port-register skew rose with it, and stays within its
limit of 44.65 ps. Power and IR drop are estimates from the macros' abstract models.

Not checked
-----------

The lock check was not applicable in the clone. The DRC deck ran on 115 of the die's 572 windows and
left the markers of rules that stock blocks break unjudged. The about 2,000 scan-input endpoints with
hold buffers were not worked on.
