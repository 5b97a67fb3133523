Release 1.0 sign-off
====================

This layout is run 014's flow with the spare cells of run 015, the scan chain file of the
placement kept apart from the tree stage's, and the signal port nets held as port and buffer
alone. That last change came from a sign-off run with ``--only`` on the layout with spares, whose
electrical check failed::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rd_rresp[0]

Setup repair at the clock tree stage had moved an ``OA211x2`` onto the port net, which the copy
path's new error flag made timing-critical. ``flow/place.tcl`` now marks every signal port net
dont-touch once the ports are buffered, the clock nets apart. Hold repair then pads the buffer's
side of each input instead of the port's, and the hold cells fell from 4,739 to 3,086.

Recorded sign-off
-----------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of the commit "Merge the integration
notes' figures from the layout of release 1.0" (3ed389b), with the locked limits beside it and an
empty HOME, in 3,811 s. Its route DEF and GDS are byte for byte those of the working build from which
the hand-off files were made::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 9 s
    PASS  slack        36 of 36 items passed, 686 s
    PASS  drc          3 of 3 items passed, 2797 s
            note: the deck ran on 115 of the die's 572 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2994 s
    PASS  sdc          23 of 23 items passed, 3417 s
    SIGNOFF PASS demotion_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record
    check_targets: PASS SLVT share: 1.4% (1258 of 87740 cells without taps, fill and decap), at most 28%
    own checks and sign-off: passed

The worst setup path runs from ``wr_awready`` into ``u_copy.u_write.response_count[4]`` (+18.5 ps at
SS), and the worst hold path is a scan link in the register block (+11.7 ps at FF). The commit
"Record the sign-off figures of the layout of release 1.0" (b9d2a8f) holds the recorded figures.

=============================  =============  =============
Figure (sign-off)              Run 011        This run
=============================  =============  =============
Placed cells                   97,064         87,740
Hold cells (flow table)        12,531         3,086
Spare cells                    none           686
Cell area                      13,037.0 um2   12,287.9 um2
Utilization after routing      68.8%          67.5%
Setup, worst (func, SS)        +16.7 ps       +18.5 ps
Hold, worst (FF)               +10.0 ps       +11.7 ps
Power, workload run            368.8 mW       368.5 mW
Static IR drop                 2.59%          2.59% (18.1 mV)
Clock skew                     53.2 ps        51.0 ps
Port-register skew             24.4 ps        23.7 ps
Clock slew                     37.6 ps        35.1 ps
Wire length                    722,284 um     711,852 um
SLVT share                     0.7%           1.4%
Synthesized cells              78,040         78,277
=============================  =============  =============

The hold cells of this layout by the class of their loads (``make hold-table``)::

    class                         buffers  load_pins  mean_delay_ps
    flop D input                     1392        890   12.3
    input port to flop D input       1102        514   28.3
    scan input                        235        227   12.4
    state SRAM inputs                 100         70   20.9
    (others)                          257
    all                              3086

    cells: HB1xp67 1536, HB2xp67 201, HB3xp67 447, HB4xp67 836, BUFx2 52, BUFx3 2, BUFx4 12

The setup slack came back by 1.8 ps over run 011, not by the 19 ps that the SRAM clock lead had
cost. The worst path carries two hold cells at the ``wr_awready`` input that a short path to
``u_copy.u_write.address_done`` needs (runs/014 gives the cause). Power and IR drop are estimates
from the macros' abstract power.

Release run
-----------

A first attempt that gave ``--record`` and ``--release`` together stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the figures were recorded first, above, and committed before the release run.
``make signoff SIGNOFF_FLAGS=--release`` then ran on a clean clone of b9d2a8f, with the locked limits
beside it and an empty HOME, in 5,223 s (CI shared the machine for its first 43 minutes)::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS demotion_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks and sign-off: passed

b9d2a8f is release 1.0. Nothing was open: ``signoff/pending`` is empty.

CI
--

``.ci/run`` on a clean clone of the commit "Say in run 015 how the stale chain file was fixed and
where the whole sign-off is" (b7af411), with an empty HOME, passed in 2,550 s, while the release run
shared the machine. CI no longer runs the routed sdc, constrained and exceptions checks, which took
68 of its 90 minutes in run 011's measurement, and leaves them to ``make signoff``; the early run
still audits the constraints on the placed layout::

    PASS  exceptions   3 of 3 items passed, 302 s
    PASS  constrained  19 of 19 items passed, 303 s
    PASS  sdc          23 of 23 items passed, 305 s
    check_spares fails its deliberately bad case, as it must
    check_liberty fails its deliberately bad case, as it must
    ci: passed

It stays above the 30 minutes that CI aims at: the flow to routing, the function checks with
mutants and the equivalence proof take most of it.

Not checked
-----------

The DRC deck judged 115 of 572 windows and none of the 77,530 markers of the 14 rules that stock
blocks break. LVS traced metal and vias to the cells' pins, since the kit has no LVS deck, and took
the SRAMs as their LEF pins. No metal-only change that uses a spare cell was tried.
