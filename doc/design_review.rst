Design review
=============

The architecture plan was reviewed before any design work by working concrete cases through it: ordinary operation, limits,
errors and mode changes, and the budgets. Each finding below was fixed in the plan, and each has a testbench run or a flow run
that covers it. Testbench runs are named by their plusargs (see the README). R10 to R13 come from a second reading of the plan,
made after the RTL was written. Each has a directed test, and the fix column says what changed in the design.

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
     - The queue holds 17 words of flags. A take reserves one word from its request until its flags arrive, and a request
       takes only while the words held and reserved leave one free, so every request takes while the queue is short.
     - bench ``test=r2`` (``queue_fill``, ``take_bank_two``, ``take_word_banks``, ``take_two_words``); assertion in the
       victim queue that the words held and reserved never exceed its 17 words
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
   * - R10
     - A request translated to fast frame F waits with its write notification while the commit fence holds ready low. F's
       remap commit goes out, ready returns, the notification is accepted and the write lands in F, whose copy is finished,
       so the write is lost. Holding ``remap_ready`` until such requests drain would deadlock the fence instead.
     - high
     - The lanes may withdraw or change a notification while ready is 0. The request pipeline translates every request whose
       notification was not accepted at the remap handshake again before ready returns two cycles later, and ``remap_ready``
       never waits for them (interface description, section Access lanes; integration notes, section The order delay). The
       RTL needed no change, because it samples a lane only on a transfer.
     - bench ``test=r1`` (sub-test ``review_case1``)
   * - R11
     - A core reset wrote every frame to ref 0, age 0. A frame demoted before the reset, whose page now lives in the slow tier,
       aged, was selected again and its stale fast-tier contents were copied to a second slow frame and committed.
     - high
     - Initialization writes every frame as parked. An access, or a track walk that software starts through ``TRACK_FRAME``
       and ``TRACK_COUNT`` for frames that hold live pages, returns a frame to tracked. A walk never overlaps a copy.
     - bench ``test=r1`` (sub-test ``review_case2``)
   * - R12
     - With the configuration in a register file on ``apb_clk``, a core reset alone returned the core's copy of the order delay to
       32 while the registers still read back the 64 that software had programmed, and re-copies read lines too early.
     - medium
     - None in the design. The configuration registers sit in the core domain and reset with it, so a read after a core reset
       shows the defaults that the core uses, and ``CTRL`` at 0 keeps the engine idle until software programs it again. The
       specification and the integration notes now say so.
     - bench ``test=regs`` (sub-test ``review_case3``)
   * - R13
     - A read of F during its copy left F in the recent-frame filter. After the commit the fast frame was reused and its first
       accesses were all filtered before any sweep reached the word, so F stayed parked and its cold page was never demoted.
     - medium
     - The park at a commit removes the frame's filter entry while the lanes are fenced.
     - bench ``test=r4`` (sub-test ``review_case4``)

What the tests leave open
-------------------------

The directed tests of R10 to R13 were each seen to fail on a copy of the design or bench with the fault that they target put
back (a notification changed two cycles after the handshake, a commit held while a notification is offered, no filter removal
at the park, the old initial state, a track that changes other states, a walk accepted with a slot busy, configuration kept
through a core reset).

The cases in the table below were open after that review and now have tests. Each test was seen to fail on the fault in its
last column.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - case
     - test
     - seen to fail on
   * - After an error response no new read address of the frame is offered (specification, section Rules from the protocol
       models). The monitor of every run fails a read address that is first offered two or more cycles after a read beat of
       its frame that is not OKAY, or three or more cycles after such a write response. An address that was already valid
       may stay until it is accepted.
     - every run; bench ``test=r4`` (sub-test ``read_error_stops``: read and write errors of a lone frame, with and without
       read address stalls, and a read error beside another frame)
     - the RTL before the read engine's per-slot failed flag, in 10 of the 12 runs. A read address that waited for a
       staging segment went out up to 25 cycles after the stop.
   * - An engine that waits for offered notifications while the lanes drain. Both lanes offer reads of other frames every
       cycle, and one lane changes its read to a write to the frame in the first cycle in which the fence holds ready at 0,
       so notifications stay offered through the drain and the final check.
     - bench ``test=r1`` (sub-test ``review_case1``, the two copies offered through the drain)
     - a copy whose drain waits while a notification of the fence's frame is offered: no remap commit followed. That copy
       also fails ``test=model_cex`` when the random writes of ``cex_pass_end_races`` meet the fence.
   * - The reference model applied a notification deferred during a sweep after a commit of the same frame in that sweep.
       The commit check now applies the frame's deferred notifications before the park.
     - bench ``test=r2`` (sub-test ``park_in_sweep``: one frame read and written before its park, another read after its
       park, in one sweep)
     - the old model ordering, and a copy of the design in which a set takes a taken frame to accessed

Release 1.0 left these cases open:

* Track walks never ran across a sweep, never with lane 1 traffic and never over the whole table.
* At 16 banks ``test=r2`` and ``test=regs`` were not run, and no run checked a non-zero ``UNTRACKED_COUNT``.
* The branch of the parked-frame test in which such a frame is accessed again no longer happened, because the lane model always
  translates a held notification again after a remap.
* No test aborted a tracked frame while a sweep ran, because the reference model took the release only after the frame slots
  went idle.

The bench of release 1.1, which is now the bench of the sources, has a test for each of them, and the reference model takes a
release in its order among the sweep's grants. Each test was seen to fail on a copy of the 1.1 RTL with the fault in its last
column.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - case
     - test
     - seen to fail on
   * - A walk across a sweep, with lane 1 traffic
     - bench ``test=sweep_sets`` (sub-test ``walk_in_sweep``: a walk over two words of hand 0 meets the hand's sweep while
       both lanes notify other hands)
     - a lane 1 notification accepted in a cycle in which the walk pushes onto set lane 1 (``VICTIM_COUNT`` 84, 96
       expected), and a track set dropped when it meets the sweep in one read-modify-write (95, 96 expected)
   * - A walk over the whole table
     - bench ``test=walk`` at both bank counts (``make bench-walk``, outside the design description's runs because it takes
       131,072 cycles)
     - ``TRACK_COUNT`` without its top bit, so a count of 131,072 walks nothing
   * - ``test=r2`` and ``test=regs`` at 16 banks, with a non-zero ``UNTRACKED_COUNT``
     - ``make bench-16``, all 12 runs
     - untracked notifications of lane 1 not counted (``UNTRACKED_COUNT`` 1, 2 expected, in ``test=regs``)
   * - A tracked frame aborted while a sweep runs, with the release in order
     - bench ``test=r4`` (sub-test ``release_in_sweep``: copies aborted before, between and after the grants of their words)
     - a release that leaves the frame with its ref bit clear (the model allows 35 victims, the design flags 38)
   * - The parked frame accessed again
     - bench ``test=r5`` (two sweeps at threshold 1: the parked frame is not taken, the one read again is)
     - an access that leaves a parked frame parked (``VICTIM_COUNT`` 30, 31 to 47 expected)
   * - The low-water interrupt and the stepping of release 1.1
     - bench ``test=regs`` and ``test=resets``
     - ``DEST_LOW`` compared with the level less one, and ``IRQ_ENABLE`` bit 4 left out of ``irq`` (both tests fail),
       and the ID of release 1.0 (``test=regs``)

Release 1.1 left two cases that no test reached. Both are reached now, and ``make bench-faults`` builds the bench against each
faulted copy of the RTL and sees the run fail with the message given.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - case
     - test
     - seen to fail on
   * - A push and a pop of the destination FIFO in one cycle
     - bench ``test=r6`` (sub-test ``dest_push_pop``: a write of ``DEST_PUSH`` moved against a slot start in 223 ps steps of
       the phase of ``apb_clk``, each step run at the marks 4 and 3, so that the outcome shows whether the push landed after,
       in or before the cycle of the pop; the run prints the step at which the same cycle is reached, which is step 1 at both
       bank counts)
     - a copy in which every pop counts as a fall (``dest_fall`` without ``!dest_write``): "step 1 moved the push from after
       the pop to before it in 223 ps, less than a clk period"
   * - A release that meets its word's grant
     - bench ``test=r4`` (sub-test ``release_meets_grant``: four releases one cycle apart across the grants of their words in
       one sweep; the run prints the step at which a release falls in the cycle of its word's grant, and checks that the
       frame ends at ref 1 and age 0)
     - a copy that drops a release in the cycle of a sweep's read-modify-write: "3 of 4 released frames taken again"

These remain open:

* ``walk_in_sweep`` follows the walk by reading ``TRACK_COUNT`` over APB, so it places the walk against the sweep only to the
  spacing of those reads.
* In the walk over the whole table at 32 banks, 36 notifications of lane 1 are accepted in about 226 us, because the walk takes
  set lane 1 ahead of lane 1's notifications. The specification allows this, and no test bounds how long lane 1 may wait.
* At 16 banks the pops of ``test=regs`` come too close together for a write of ``DEST_LOW`` between two of them, so there it
  checks a write of ``DEST_LOW`` equal to the level once the FIFO is empty.
* Three drawn mutants survive the sign-off's mutant check of release 2.0's RTL (28 of 30 and 19 of 20 caught, with 6 set aside
  by the command's rule). The bench is locked for release 2.0, so none has a new test.

  * Hand 3's request word with the start condition stuck at 0 (``sweep_hand``) also loads on a start that falls on a beat. A
    start writes the request valid to 0, and the valid rises again only on the edge that loads the word from position 0. The
    scheduler, the banks and the filter clear read the word only with that valid. It can change no port.
  * The clock gate of hand 3's victim queue entry 7 with its enable stuck at 0 never stores that entry, so a victim read from
    it would come from the entry's old contents. No run queues eight victims on hand 3 and reads the eighth back. This is a
    gap of the bench.
  * A bank SRAM clock gate's test enable inverted keeps that macro's clock running in the functional mode. The macro's chip
    enable still decides every access, so only power changes, and no port can show it.

* Release 2.1 opened the bench again (runs/026). ``queue_entries`` in ``test=r2`` reads back every entry of every hand's victim
  queue and fails on the entry 7 gate stuck off. An assertion in each SRAM wrapper fails on a gate's test enable inverted in
  every RTL run, but the sign-off's mutants are drawn and run without assertions, so that survivor stays in its count. With
  ``cex_exhausted_passes`` and ``filter_clear_offsets`` in ``test=model_cex`` the engine's draw gives 29 of 30 and 19 of 20, and
  the derivative's 26 of 30 and 18 of 20. The derivative's survivors:

  * ``mark_loaded`` inverted in the ingress changes only the busy term of the fence's drain, which then ends a cycle early or
    late. Sets and the park mark stay in order on set lane 0, so no port shows a value that the interface forbids. Not tested.
  * The ``start_crossing`` match stuck at 1 in ``apb_interface`` reloads ``apb_prdata`` in cycles where ``apb_pready`` is 0, and
    neither APB nor the interface description defines ``apb_prdata`` then.
  * ``datapath_enable`` stuck at 1 in the copy path is a clock-gate enable, so only power changes.
  * ``reserved[1]`` stuck at 0 in the victim queue's ``reserved == 2'd1`` differs only at a count of 3, which a take never
    reaches, since a take needs a count of 0 or 1.
  * Two control mutants, in the dirty tracker's initialization hit and in the copy control's abort finish, were not targeted,
    since the control bar is met.

Release 2.0
-----------

The power and area recovery of release 2.0 was reviewed the same way before its layout, against the measured base (runs/019).
Its findings are numbered R10 to R14 within this review. The plan was changed as the fix column says.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 25 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R10
     - A one-finger gate (ICGx1) in the SRAM wrapper drives the 25 fF clock pin in 67 ps at FF and 144 ps at SS. Four bank
       pairs fall to 12 to 22 ps of clock lead and the staging macros to about none, and one more clock stage before the SRAMs
       had more than doubled their hold cells (runs/014). The pin's slew leaves the macro view's table.
     - high
     - An ``ICGx8DC`` gate (``sram_clock_gate``) stands where the SRAM's branch buffer stood, behind a small buffer of its own
       that is walked up the tree until the macro leads its registers by 50 ps, with the gate's delay counted.
     - runs/020: lead, arrival and slew per bank group at the clock-tree stage against the base
       (``scripts/report_sram_lead.tcl``); staging 55.4 against 20.4 ps, 12 of 16 bank groups below the base's lead;
       SRAM input hold cells in runs/024
   * - R11
     - The staging read enable ``read_issue`` had 94 ps of setup slack at the macro. At the gate's clock pin, earlier by the
       gate's delay and by the staging macros' raised lead, it falls to about -50 to -93 ps with a one-finger gate.
     - high
     - Every gate's enable is timed at the gate's own clock pin; the staging read enable is computed a cycle ahead where that
       fails, and a pin whose gate can't be timed stays ungated.
     - runs/020: setup at SS of all 50 gate enables on the recovered layout, worst 106.4 ps, at the
       staging read gates, so no enable moved; the locked bench and its gate-level runs in runs/024
   * - R12
     - Clocking the ``rd_*`` capture registers 20 ps before the mean moves them 31 ps at FF and about 50 ps at SS; the earliest
       sits about 41 ps before the mean at SS, past the 30 ps port-register skew, and the 512 ``beat_data`` to ``write_data``
       paths lose the same hold.
     - medium
     - Taken only if a layout what-if over the whole chain shows fewer hold cells with the skew met at SS, TT and FF.
     - runs/023: the what-if put the earliest capture register 52.3 ps before the mean at SS and 36.8 ps at TT, so the
       registers stay on the register tree
   * - R13
     - The 300 mW target is met by the bank gates alone at the plan's worst duty of 25%, and the workload's first phase has no
       set traffic, so the staging and dirty gates and every standard-cell change could fail unnoticed.
     - medium
     - ``power_mw`` at most 300 mW and at most the base less 90% of the clock-pin power that the measured enable duties free,
       less 2.5 mW.
     - runs/020: duties of all 50 pins from the base's workload activity, goal 256.0 mW in the sign-off configuration; the
       release run's ``power_mw`` in runs/024
   * - R14
     - 12,000 um2 of cell area can't be reached from the measured rows: 12,187 um2 before any feedback gate goes, and sized
       SRAM gates add 35 um2.
     - low
     - ``cell_area_um2`` at most 12,100 um2 with the gate cells counted, and the gated RTL synthesized and counted once before
       the layout.
     - runs/021: cells, area, clock gates and feedback gates of each synthesis; the release run's ``cell_area_um2`` in runs/024

Release 2.1
-----------

The 16-bank derivative ``demotion_engine_16`` was reviewed the same way before its layout, given the requirements, the plan,
the derivative's locked limits and the built project with its runs. Its findings are numbered R15 to R18 within this review.
The plan was changed as the fix column says.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 25 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R15
     - The register block's ``ID`` was a fixed constant, 0x44450002, so the same RTL at 16 banks read as the 32-bank engine,
       software could not tell the two apart, and a bench of the derivative that expects its own value failed on the first
       register read.
     - high
     - ``ID`` is a parameter of ``demotion_engine``, carried down to the register block, 0x44450002 by default;
       ``demotion_engine_16`` sets 0x44451001, listed in the interface description. The engine's netlist does not change.
     - The derivative's bench runs with its own ``EXPECTED_ID`` and its wrong-ID case (``make bench-id-case``); the engine's
       synthesized netlist equals release 2.0's byte for byte (runs/026)
   * - R16
     - The bench instantiated ``demotion_engine #(...) dut``. With ``demotion_engine_16`` as the top, the sign-off's bench check
       finds no ``dut`` of the top and the gate-level runs can't build on a flat netlist that has no ``demotion_engine``; with the
       engine as the top and the bank count overridden, the parameter check fails (runs/012).
     - high
     - The bench takes the engine's module name and bank count from defines and overrides no parameter. The derivative's design
       description names ``demotion_engine_16`` and 16 banks.
     - The derivative's sign-off bench, gate-level, coverage and mutant checks on ``demotion_engine_16``: all pass in the
       release run (runs/028), mutants 26 of 30 with the tests of runs/026
   * - R17
     - The engine's ``[[rebuilt]]`` pattern ``handoff/demotion_engine_*.lib`` also matches the derivative's
       ``demotion_engine_16_*.lib``, so release 2.0's check counts 6 committed files against 3 built and fails.
     - medium
     - The derivative's hand-off views stand in ``handoff/demotion_engine_16/``, and the engine's configuration names its own
       three corner files.
     - Both configurations' ``rebuilt`` checks in the release run (runs/028)
   * - R18
     - The locked die-area window (32,800 to 36,200 um2) admits 58.8% to 64.9% starting utilization at the expected 7,400 um2
       of cells, where the engine's die is fixed to about 1 um2, so the exact outline stood nowhere.
     - low
     - The derivative's first synthesis is recorded and its exact die width and height stand as goals in its sign-off
       configuration and in its floorplan script, with the arithmetic in the specification.
     - runs/025: 51,584 cells and 7,286.8 um2 at the first synthesis, die 202.230 x 168.750 um; the goals in
       ``signoff/demotion_engine_16.toml``

Release 3.0
-----------

The plan for the 1.25 GHz grade of ``demotion_engine`` (800 ps in release 2.0's outline, pins and macro placement) was
reviewed the same way, given the requirements, the plan, the draft limits and the built project. Its findings are numbered
R19 to R22 within this review. The plan was changed as the fix column says. The bench is opened for R19 in the base of
release 3.0 and then held fixed while the RTL and layout change.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 25 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R19
     - The bench assumed 893 ps. ``release_meets_grant`` set ``apb_clk`` 446 ps after a core edge and released frames at
       ``2 x order + 34 + i - 2`` cycles after it, where 34 stood for the time in ns that the sweep command takes to cross. At
       800 ps the sweep starts about 4 cycles later, all four releases come before their grants, and the run fails on
       release 2.0's RTL. The bench's own runs also fixed 893 ps for both blocks. A bench held fixed takes no new test for a
       mutant that the changed RTL lets survive, and the derivative passed at exactly 26 of 30.
     - high
     - Offsets that assumed a period are taken from the period or from an event that the bench observes, and the bench's
       own runs take each block's period from its design description. Each timed test prints the step at which it reaches
       its case. The survivors that a test can reach get tests before the bench is held fixed.
     - runs/029: the 12 runs at 893 and 800 ps at both bank counts with the steps of the timed tests, ``make bench-faults``
       at both periods, and the sign-off's mutant counts of both blocks
   * - R20
     - The derivative's constraints sourced the engine's, which set the core period. Moving the engine to 800 ps would move
       the derivative to 800 ps in synthesis, repair, sign-off and its timing views without any flag, since a locked period is
       a maximum, and its +29.0 ps would fall to about -64 ps.
     - medium
     - Each block sets its core period in its own file (``constraints/demotion_engine_period.sdc`` and
       ``constraints/demotion_engine_16_period.sdc``) and sources the shared mode constraints. The floorplan check fails when
       a block's constraint period differs from its design description.
     - runs/030: the check on both blocks and its bad case (design description at 800 ps), both blocks rebuilt byte for
       byte; runs/032: both blocks' sign-off at 893 ps with their records
   * - R21
     - The plan scaled the access lanes to 65% of 800 ps, 520 ps. The request pipeline decodes the address in the same cycle,
       and its 580 ps does not shrink with the engine's clock, so 580 + 253 + 27 = 860 ps against 800 and the top misses by
       60 ps where the block's sign-off cannot see it.
     - medium
     - The access lanes' budget is the larger of 580 ps and 65% of the period, 580.45 ps at 893 ps and 580 ps at 800 ps
       (193 ps inside the block after the uncertainty).
     - runs/031: the trial's north input and output paths against 580 ps; runs/037: release 3.0's sign-off timing in
       ``func`` at 800 ps with the lanes at 580 ps
   * - R22
     - The copy rate in time rises by 11.6% only while read data returns within 40 cycles, which is 32.0 ns at 1.25 GHz
       against 35.7 ns at 1.12 GHz. A DDR5 controller that returns in 33 to 35 ns gives no gain.
     - low
     - The specification and integration notes state the latency condition in ns for each grade and claim the faster rate
       only under it.
     - The specification (section Copy, dirty lines and the commit fence) and the integration notes (section Measured
       rates) of release 3.0

The changes by class that the trial called for (runs/031) were reviewed the same way before they were made, working concrete
cases through each change in ordinary operation, at limits and mode changes, and against the budgets. Its findings are R23 to
R27.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 25 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R23
     - A registered slot initialization request opens a hole in the order delay. With a start at t the slot enters its
       wait at t+1, reads a timer not yet loaded and a tracker not yet busy, enters its main pass at t+2 and sends its
       first read near t+5 instead of t+33 (N = 32). A write notified at t-1 can then reach the DDR5 controller after the
       read, no dirty bit is set and the commit loses the write. A second start at t+1 would also find the tracker busy.
     - high
     - The slot's wait, its timer load and the tracker's busy follow the one request register, which also blocks a start
       in the next cycle. The first read still comes N + 2 cycles after the start.
     - The locked bench's order-delay runs on the changed RTL; the copy control's assertion that a slot's first read comes
       at least the order delay after its frame enters the compare, which fails on the bench fault ``wait_skips_request``
       at both periods (runs/033)
   * - R24
     - A lane capture register outside the ingress's busy lets the fence's drain end while it holds a beat. The fence
       rises at E+1 while the lane still accepts a write to the frame, the drain ends at E+3, the commit finds the summary
       clean, and the frame is parked and remapped while the line's set lands at E+5.
     - high
     - The capture register's valid counts in the ingress's busy, and the specification's drain covers the new stage.
     - The locked bench's fence runs on the changed RTL; the ingress's assertion that the drain never ends while a lane
       stage holds a beat, which fails on the bench fault ``capture_busy_dropped`` at both periods. No bench check
       catches that fault without the assertion (runs/033).
   * - R25
     - A 5 ps hold margin at global route equals the +5 ps goal. Release 2.0's worst hold moved from +9.9 ps at global route
       to +8.4 ps at sign-off, so endpoints repaired to exactly +5 ps would land under the goal, and a later fix costs two
       SS picoseconds for each FF picosecond.
     - medium
     - The margin at global route stays at 10 ps until the drift per class from global route to sign-off is measured. The
       routing stage repairs hold again on the routed database wherever an endpoint stays under +5 ps.
     - The drift table by class in runs/037; sign-off's hold at every corner
   * - R26
     - The hold-cell bar of 1,800 was not covered: release 2.0 kept 47% of its global-route hold cells, and the trial's
       3,970 to 4,330 would keep about 1,900 to 2,050.
     - medium
     - The tap and repair combination is chosen with its hold cells after the recovery stage counted against the bar,
       measured before it is adopted.
     - Hold cells after the recovery stage for each combination run (runs/035, runs/036); the hold table of the analysis
       at release (runs/037)
   * - R27
     - Quadrant trunks do not earn the gain credited to them. Port paths earn no reconvergence credit, and the copy units
       and the scheduler, hands and queues sit across the midlines, so their paths would still share only the root while
       the taps add about 15 ps of insertion.
     - low
     - Trunks are defined by the floorplan's unit groups, no trunk gain is counted on port paths, and the register tree's
       insertion is measured and cut as a lever of its own.
     - Insertion at SS and FF and slack by class for each clock change (runs/034). The tree builder refused trees on group
       trunks, so no trunk was built and none is counted; the insertion was cut by the tree's skew bound instead.

With the bench of the base of release 3.0, on the base's RTL, the sign-off's mutants gave 29 of 30 and 19 of 20 for the
engine and 27 of 30 and 19 of 20 for the derivative (runs/029). On the RTL of release 3.0 they give 29 of 30 and 19 of 20 for
the engine and 27 of 30, 18 of 20 for the derivative (runs/037). The bench is held fixed, so a survivor gets no new test. These
remain open:

* The derivative's control mutant that holds the copy control's abort finish on for one frame slot survives.
  ``commit_behind_aborts`` reaches the case only in the highest slot, because a frame in a lower slot waits for the commit
  unit for two to four cycles, and a write must land in that window.
* Two checks rest on timing that the interface description leaves free. ``dest_push_pop`` takes the destination pop to
  follow the last write response by a fixed number of cycles, which is how it now catches the mutant that moves the end of
  the fence's drain. ``take_bit_pairs`` took each pop to free its queue entry before the hand's next request. The RTL of
  release 3.0 keeps both, since the bench is held fixed. Under the word-based take rule that followed, ``take_bit_pairs``
  expects both victims of each pair taken, which no longer depends on the pops' timing (runs/039).
* The derivative's new control survivor holds slot 7's initialization request match at 0 in the logic of its
  ``slot_init``; no run of the derivative's bench catches it, and the cause was not looked into.
* The engine's new control survivor inverts lane 1's skid entry write condition in the logic of the entry's write flag, and
  no bench run catches it. By reasoning, the flag is read only for a beat that waits in one of lane 1's skid entries.
* Only the ingress's assertion catches a lane capture register left out of the drain (R24); no bench check fails on that
  fault. The R23 assertion replaced the copy control's check that the slot timer reads 0 at a main-pass load, which is one
  cycle stricter on a slot's first burst.
* The engine misses its setup and hold goals on the access lanes by 0.8 and 3.0 ps (runs/037), where the lanes' window,
  not a cone in the RTL, binds. A fourth attempt (runs/038) met both at sign-off's slack check with the valid pins captured
  plainly, SLVT lane paths and a lane hold margin of 6 ps, but the tree built on its netlist left 2,019 hold cells against
  R26's bar of 1,800, and it is not adopted.
