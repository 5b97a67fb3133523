Design review
=============

The architecture plan was reviewed before any design work by working concrete cases through it: ordinary operation, limits,
errors and mode changes, and the budgets. Each finding below was fixed in the plan, and each has a testbench run or a flow run
that covers it. Testbench runs are named by their plusargs (see the README).

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 25 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A set un-parks a frame under copy. A write during the copy sets ref 1, age 0; after the commit the frame ages, is taken
       again and copied from the stale fast frame, and a second remap loses the writes made to the first slow frame.
     - high
     - A taken state (ref 1, age 6) that sets and sweeps leave alone. The commit parks it through set lane 0 inside the fence;
       an abort releases it to ref 1, age 0.
     - bench ``test=r1``; copy and commit protocol model
   * - R2
     - The take bit ignored takes in flight. With 16 entries free, requests at t, t+2 and t+4 all took before the first flags
       returned, and 32 taken frames were lost to demotion for good.
     - high
     - Reserve 16 entries per take at issue, return the unused ones when the flags arrive, take only with 16 unreserved.
     - bench ``test=r2``; assertion in the victim queue that reserved entries never exceed free ones
   * - R3
     - The dirty tracker's one write port met two lane sets and a clear at three addresses in one cycle. Dropping a set lost a
       dirty line, deferring the clear wiped a later set, and sets always winning starved the re-copy.
     - high
     - A pending set per lane with back-pressure through the skid buffer; round-robin sharing of the port; a line's re-copy
       read issues only after its clear is written.
     - bench ``test=r3``
   * - R4
     - The commit went out when the bitmap emptied at the last re-copy read, about 30 cycles before that line was written and
       before its write response, so a read of the slow frame could be stale and a late error could no longer abort.
     - high
     - A pass ends only with no read address, read beat, write beat or write response outstanding; the bitmap is checked then
       and again inside the fence.
     - bench ``test=r4``
   * - R5
     - The DDR5 ordering had no bound. A write accepted at a could reach the DDR5 controller after a re-copy read at a+6, which
       returned old data with the bit already clear. The same hole opened at the start of the main pass.
     - high
     - The order delay N in the integration notes; the frame enters the compare at least N cycles before the first read, and
       re-copy reads issue at least N cycles after their clear.
     - bench ``test=r5``; copy and commit protocol model with the delayed write as a message
   * - R6
     - A core reset alone in mid-traffic left AXI bursts half done: old read beats landed in a new staging segment, write beats of
       a cut burst were counted into the next one, and old write responses closed new slots.
     - high
     - ``rst_n`` resets the engine's side of the access, AXI and remap interfaces, and the connected blocks reset theirs with it.
     - bench ``test=r6`` and ``test=resets``
   * - R7
     - The bank ring fits only if the first synthesis gives at least about 10,500 um2 of cells: twelve banks in a row need 261 um
       with 10 um channels, and the outline is frozen after that.
     - high
     - The first synthesis decides the row length; below 261 um one pair from each of the north and south rows moves inside
       the ring beside the corridor.
     - floorplan run at the first synthesis area (runs/)
   * - R8
     - Registering ready where the engine sends (read and write addresses, write data, remap) halved the write rate and sent a
       second address or commit after acceptance.
     - high
     - The incoming ready drives the output registers' hold enable directly; 466 ps (AXI) and 506 ps (remap) remain for it.
       Lane ready returns two cycles after the remap handshake.
     - bench ``test=workload`` (``copy_lines_per_kcycle`` at least 950) and handshake assertions in every run; placed timing of
       the ready-to-enable paths (runs/)
   * - R9
     - A set granted two cycles before a hand's request took the hand's read slot, so hands slipped under set traffic and a sweep
       took more than 4,096 cycles.
     - medium
     - Hands announce their bank two cycles ahead, and the scheduler grants no set that would take a hand's slot.
     - bench ``test=sweep_sets`` (``sweep_cycles`` at most 4,112); bank pipeline protocol model
