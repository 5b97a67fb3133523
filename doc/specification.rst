Demotion engine specification
=============================

The demotion engine tracks how recently each 64 KiB frame of one DDR5 channel's fast tier was used, finds cold frames, copies
them to the slow tier and tells the address-translation block to remap them. The controller has four engines, one per channel,
and each tracks 8 GiB. The engine is one flat block, ``demotion_engine``, in ASAP7 at 1.25 GHz (800 ps) from release 3.0, and at 1.12 GHz (893 ps)
in release 2.0, which stays buildable from its own commit. It holds 41 SRAM macros and about 80,000 cells. What is seen at its ports and registers is given in the interface description (the page Demotion engine
interface); this page gives the structure, the pipeline, the floorplan, the clocking and the budgets behind it.

Function
--------

Two lanes of notifications arrive from the CXL.mem request pipeline, one per access, each with a frame, a line and a write flag.
Every accepted notification sets its frame's referenced bit. Four clock hands sweep the frame state concurrently. A sweep clears
the referenced bit of a frame that has it, and otherwise ages the frame. A frame whose age reaches the programmed threshold is a
victim. The copy pipeline reads a victim's 1,024 lines from the fast tier, stages them, and writes them to a destination frame in
the slow tier. Lines written during the copy are copied again. When a pass ends with no line dirty, the engine fences the lanes,
checks once more, parks the frame and sends the remap commit.

Frame state
~~~~~~~~~~~

Each frame has 4 bits: a referenced bit and a 3-bit age. A 64-bit bank word holds 16 frames. With ``NUM_BANKS`` banks (a power of
two, 32 by default, 16 accepted) the frame number splits into the slot ``frame[3:0]``, the bank ``frame[4 +: log2(NUM_BANKS)]`` and
the word (the next 8 bits). The bank is taken from low bits so that a hot region spreads over every bank.

.. list-table::
   :header-rows: 1

   * - ref, age
     - meaning
   * - 0, 0 to 7
     - tracked; the age counts sweeps without an access
   * - 1, 0
     - accessed since the last sweep
   * - 1, 6
     - taken: queued as a victim or held by a frame slot; sets and sweeps leave it alone
   * - 1, 7
     - parked: demoted; never aged or selected again until its next access

The taken state exists so that a frame under copy cannot be un-parked by a set, aged and selected again (design review R1).
A set of a taken frame is not needed, because the dirty-line tracker covers writes to it. The operations and their outcomes are
tabled in the interface description, section Frame states. After each core reset an initialization pass writes every frame as
parked in 256 cycles, with all banks in parallel. The engine keeps no record of which frames it demoted before the reset, and a
demoted frame that came back tracked would be copied again from its stale fast-tier contents. A parked frame becomes tracked at
its next access, or by a track walk, in which software names the frames that hold live pages. The walk takes set lane 1, one frame
a cycle.

Bank count
~~~~~~~~~~

``NUM_BANKS`` sets how many frames the engine tracks and how long a full sweep takes. At 16 banks each hand owns 4 banks, so
each bank sees a hand every 8 cycles. The copy pipeline does not change with the bank count, so neither the copy rate nor the
hand round trip does. The testbench holds ``SWEEP_CYCLES`` to the full sweep plus 16 cycles for the pipeline at either size.
Both sizes synthesize, with the counts below from the run record Sixteen banks.

.. list-table::
   :header-rows: 1

   * - ``NUM_BANKS``
     - tracked frames
     - full sweep
     - ``SWEEP_CYCLES``
     - state SRAMs
     - synthesis
   * - 32
     - 131,072 (8 GiB)
     - 4,096 cycles
     - at most 4,112
     - 32
     - 78,081 cells, 15,203 registers, 34,367 um2
   * - 16
     - 65,536 (4 GiB)
     - 2,048 cycles
     - at most 2,064
     - 16
     - 59,232 cells, 12,357 registers, 20,987 um2

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - access ingress
     - Two lanes, each a capture register at the pins and a two-entry skid buffer behind it, with registered ready. A shared
       16-entry recent-frame filter removes repeated frames from the set path only, and a park removes its frame's entry.
       Write notifications go on to the dirty-line tracker. The commit unit's park and release marks take set lane 0, and
       the track walk takes set lane 1.
   * - bank scheduler
     - At the centre. Each cycle it grants the four hand requests and the two set-lane requests to banks, one request a bank,
       except that requests to one word merge. A two-cycle scoreboard per bank keeps reads off the write slots. Each hand
       announces its bank two cycles ahead, and no set is granted that would take a hand's slot, so hands never slip (R9).
   * - state bank (32)
     - One single-port 256x64 SRAM and its read-merge-write unit, placed beside the macro's pins.
   * - sweep hand (4)
     - Hand h owns the banks whose top two bank bits equal h and walks them bank-interleaved, one word every 2 cycles, so each
       bank sees a hand every 16 cycles.
   * - victim queue (4)
     - The flags of 17 words a hand, in a head register and 16 entries. A take reserves one word from its request until its
       flags arrive, when the word enters the queue or, with no victim, is dropped. A request carries the take bit when the
       words held and reserved leave one free, so no taken frame can be lost (R2).
   * - copy control
     - 8 frame slots (fast frame, slow frame, counters, passes, state). Takes victims round-robin and destination frames from a
       16-entry FIFO that software fills.
   * - read engine
     - 16-line read bursts. A read address issues only when a 16-line staging segment is free, so ``rd_rready`` never drops.
       The segment is allocated when the address is offered. After an error response of a slot, a failed flag drops that
       slot's bursts that are not yet offered.
   * - staging buffer
     - Eight 64x64 two-port macros side by side: 64 lines of 512 bits in four segments.
   * - write engine
     - 16-line write bursts streamed from staging as lines land. Counts write responses per slot.
   * - dirty-line tracker
     - One 128x64 two-port macro with write mask. Word ``{slot, line[9:6]}``, bit ``line[5:0]``. Its single write port takes one
       word a cycle, shared round-robin between each lane's pending set, the re-copy clears and slot initialization (R3).
       Writes to one word merge, with the set winning. A 16-bit summary a slot in flip-flops says which words are non-zero.
   * - commit unit
     - Takes finished slots one at a time, in turn from the slot after the one taken last, each when it is idle. Fences the
       lanes, lets the ingress drain, checks the summary again, parks the frame through set lane 0 and sends the remap commit.
   * - registers
     - APB4 completer on ``apb_clk`` with the register-domain registers. Every access to a core register crosses to the core
       domain by a four-phase request and acknowledge, and its read data comes back as a snapshot taken with the acknowledge.
       The configuration registers therefore sit in the core domain, reset with it, and always read back what the core uses.
       The core side also runs the track walk.

Access lanes and the filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's frame, line and write flag are captured on every clock edge in a register whose input is the port through its
buffer alone, with no enable or mux in front, because the lanes leave only 193 ps inside the block. A valid bit beside it
records whether the captured beat was a transfer. In the next cycle the beat is written into the skid-buffer entry under the
write pointer. The head of the lane is its oldest entry, or the capture register while the entries are empty, so a
notification reaches the filter and the set and note queues in the cycle after its transfer. A beat that leaves from the
capture register is written into an entry all the same, and both pointers step past it, so the entries' enables depend on
the capture register's valid bit alone.

Ready counts the beats held in the capture register and the entries together, and it is 0 in the cycle after that count
reaches two. The capture register is overwritten on every edge, so both beats can end up in the entries, which is why the lane
has three registers for two beats.

A hand's grant in cycle g clears the filter entries of its word, and a park clears its frame's entry, so that lookups from
g+1 on miss them. The match against the granted words and the parked frame is made in cycle g, for every entry and for each
lane's incoming frame, and registered. The entries that an insert chose at g are registered as well, because that choice comes
late in the cycle. At g+1 an entry inserted at g takes the match of its incoming frame and every other entry its own, so a
frame inserted at g is cleared like the others and a frame inserted at g+1 stays. A lookup at g+1 thus sees exactly the
entries that the clear leaves, and no compare with a granted word lies on the lookup's path.

Bank pipeline
-------------

The round trip is counted from the cycle in which a hand's request register is valid to the cycle in which its response register
holds the victim flags. Every bank has the same depth, so the farthest bank sets the figure.

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - work
   * - t
     - centre
     - scheduler grants; request registered per bank
   * - t+1
     - centre to bank
     - request crosses to the bank's input register
   * - t+2
     - bank
     - SRAM read (address, chip enable)
   * - t+3
     - bank
     - read data lands about 240 ps in; forward, merge, threshold compare; write data and 16 victim flags registered
   * - t+4
     - bank to centre
     - SRAM write; flags cross back
   * - t+5
     - centre
     - the hand's response register holds the flags

The baseline is 5 cycles against the 6 allowed, which leaves one spare stage for the longest wire. A grant at cycle g uses the
SRAM port at g+2 and g+4, so a bank takes two updates in four cycles. A request to the same word granted one cycle after another
reads the old word, so the merge stage forwards the older write data when the registered addresses match. The address compare
is done a cycle early so that the merge stage holds only the forwarding mux, the reference and age update and the threshold
compare.

A take's reservation ends on the edge on which its flags reach the victim queue at t+5, which is also the edge that enters its
word, so the words held and reserved together do not change there. A hand samples the take condition one cycle before each of
its requests, at t+1, t+3 and t+5 around this reply, so at most three of its taken requests are in flight at a sample. A 6-cycle
round trip changes no take bit, since its flags still reach the queue before the next sample at t+7. The victims are counted
into a register one cycle after the flags arrive, for ``VICTIM_COUNT``.

Copy, dirty lines and the commit fence
--------------------------------------

A write notification and the write itself reach the DDR5 controller at different times. The integration notes therefore state a
bound, the order delay N: the most cycles from a notification's acceptance to its write reaching the DDR5 controller's ordering
point. N is the register ``ORDER_DELAY`` (default 32). The request pipeline performs a fast-tier access only after its
notification is accepted (R5).

A frame slot's bitmap is cleared by 16 masked writes, and its frame enters the lanes' compare, at least N cycles before its first
read address. Each lane compares a write notification's frame with the 8 slots and sets the line's bit. A pass ends when the slot
has no read address, read beat, write beat or write response outstanding (R4). The copy control then scans the slot's non-zero
words, clears the bits that it read in one masked write (a set in the same cycle wins), and issues those lines' re-copy reads no
earlier than N cycles after that clear. It repeats for at most ``MAX_PASSES`` re-copy passes. Past that the frame is aborted.
When a pass ends with the bitmap empty, the commit unit drops ready on both lanes, lets the ingress drain, checks the summary
again, parks the frame and sends the remap commit. Ready returns two cycles after the ``remap_ready`` handshake.

The fence and ready are both registers, so a lane can still accept a notification in the first cycle of the fence, and that
beat is in its capture register in the second. The ingress counts as busy while a capture register, a skid-buffer entry, a
note queue or a set queue holds a notification, or while either ready is 1, and the drain ends at the first cycle of the fence
in which it is not busy. A beat accepted as the fence rises therefore holds the drain until its set and its bitmap write have
left the ingress. If the capture register were left out, the drain could end while the beat is still in it, the check would
find the summary clean, and the frame would be parked and remapped before the line's set lands. An assertion in the ingress
checks that the drain never ends while a capture register or an entry holds a beat.

A slot starts in the cycle t in which copying is enabled, a slot is free, a victim is queued, the destination FIFO is not empty
and the tracker is idle. The victim and the destination frame are popped at t, and the frame enters the compare at t+1. The
copy control registers the slot initialization request, so the tracker takes its first initialization word and the slot
loads its order delay timer at t+1, and the tracker's busy flag rises at t+2. The slot leaves its wait only when the request
register, the busy flag and the timer all allow it, and the request register also holds off a second start at t+1. The timer
starts a cycle after the frame entered the compare, so it is loaded with N-1 (0 for N = 0). It runs out at t+1+N, and the
first burst request is loaded at t+2+N at the earliest, N+1 cycles after the frame entered the compare. A wait that ignored
the request register would read a timer not yet loaded (0 from its last use) and a tracker not yet busy at t+1, and the first
read would go out about N cycles early. A write notified just before the frame entered the compare sets no dirty bit, and it
could then reach the DDR5 controller after its line was read, so the commit would lose it. N is the value of ``ORDER_DELAY``
at t+1, which a write taken on the edge that ends cycle t already sets. An assertion in the copy control checks each slot's
first read against a count loaded with the timer's own value at t+1.

The copy control picks the head word's next re-copy burst (its group, first line and last line) one cycle before the burst
request is loaded, and the request registers load that registered pick, with the length taken from its first and last line. A
load clears the burst's group, and the request register then stays valid for at least one cycle, in which the pick is taken
again from the cleared word, so a stale pick is never loaded. The pick counts the word's order delay as run out when the timer
reads 1, because the head word's timer is never reloaded and reads 0 by the cycle of the load. A slot that fails in between gets
no burst, since its failed flag is read in the cycle of the load.

An AXI error response aborts the frame the same way, once its outstanding beats and responses have returned. The read engine keeps
a failed flag per slot, which stops the frame's read addresses. A read beat that is not OKAY sets it on the clock edge that takes
the beat. A write response that is not OKAY sets it one edge after the response, from the registered response, because the
response arrives at the east end and the flag sits at the west end. From the next edge on, a burst of that slot that waits for its
read address is dropped. It gets no staging segment, no write address and no write beat, and the copy control no longer counts it
as outstanding. So for an error transferred in cycle t, a new read address of the frame can still be offered in cycle t+1 after a
read error, or in cycle t+1 or t+2 after a write error, and never later. The flag is a register so that no path runs from
``rd_rresp`` to ``rd_arvalid`` within one cycle. A read address that is already valid stays valid until it is accepted, as AXI4
requires, and its burst is read and written like any other, with the data that arrives.

The staging buffer sustains one line per cycle each way while read data arrives within 40 cycles of the address and the write
port does not stall. That is 32.0 ns at 1.25 GHz and 35.7 ns at 1.12 GHz, so the faster grade copies faster in time only with a
DDR5 controller that returns read data within 32.0 ns. One that takes 33 to 35 ns gives the same rate as the 1.12 GHz grade: four 16-line segments cover 64 lines, and a segment is busy for about 50 cycles from its read address to
its last write beat.

Where the engine sends (read and write addresses, write data, remap commit), the incoming ready drives the hold enable of the
output registers directly, so a beat can go every cycle (R8). That path has 893 - 400 - 27 = 466 ps after the port budget and
the setup uncertainty on the AXI ports, and 893 - 360 - 27 = 506 ps on the remap port, enough for a buffer tree to 513 enables.
On the read address port the same ready also allocates the staging segment.
On the access lanes the engine receives, so ready comes from a register, the payload goes straight into the capture register,
and the skid buffer behind it takes the beat in flight.
The 65% budget leaves 893 - 580 - 27 = 286 ps inside the block on either side.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - wrapper
     - size (um)
     - area (um2)
     - use
   * - ``fakeram_256x64``
     - 32
     - ``state_sram``
     - 16.72 x 42.0
     - 22,472
     - frame state, one per bank
   * - ``fakeregfile_64x64``
     - 8
     - ``staging_sram``
     - 8.36 x 28.0
     - 1,873
     - staging lines, 64 bits each
   * - ``fakeregfile_128x64``
     - 1
     - ``dirty_sram``
     - 8.36 x 33.6
     - 281
     - dirty-line bitmaps

The macros take 24,625 um2. The project's behavioural models have the LEF's pin names and return X on a read of the word being
written in the same cycle. The design never relies on that read. The macros have one timing view each, so every figure that
rests on their timing or power is an estimate.

Each SRAM clock pin has a clock gate of its own inside the macro's wrapper, enabled by that pin's access enable: the chip
enable of a bank, and the write and read enables of a staging or dirty macro. The macros' views charge 1.345 pJ for every clock
edge whatever the chip enable, which is 3.0 mW a pin at 1.12 GHz, so an ungated pin draws that power in every idle cycle. The
gate (``sram_clock_gate``, an ``ICGx8DC`` cell) is sized for the pin's 25 fF, since a one-finger gate takes 144 ps into it at
the slow corner. A gated macro keeps its read data, and the read-merge-write unit, the staging reader and the dirty tracker use
read data only in the cycle after a read. The chip and write enables stay on the macro's pins as before.

The staging buffer computes its read condition once, as three terms (a segment allocated and not yet read, its next line
landed, and a free line register). Each staging macro has two copies of the last gate, which ANDs the terms. One drives only
the macro's read gate and the other only its ``ren_in`` pin, so neither enable passes a buffer tree, and the pin's 5 fF stays
off the gate's enable, which must meet the gate's setup ahead of its early clock. Synthesis would merge the 16 equal gates, so
each copy's net is marked ``dont_touch`` and the three terms are kept, which ends each copy at the last gate.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - registers
   * - ``clk``
     - 800 ps (``demotion_engine``), 893 ps (``demotion_engine_16`` and release 2.0)
     - everything but the APB completer and the register-domain registers
   * - ``apb_clk``
     - 10 ns, asynchronous to ``clk``
     - the APB completer, ``ID``, ``SCRATCH``, ``APB_STATUS``, the irq register and its synchronizer

Clock gates (ICG cells behind the ``clock_gate`` wrapper, test enable on ``scan_en``) turn off each bank's read-merge-write unit,
each hand, and the copy datapath when idle. Every SRAM clock pin has a gate of its own behind the ``sram_clock_gate`` wrapper,
open in the cycles that access the pin (see Memories). In scan shift every gate is open on ``scan_en``. Every flip-flop has a synchronous reset or none, because no ASAP7 scan flip-flop has
an asynchronous one. Each reset is synchronized by two flip-flops in its own domain.

Only three signals cross between the clocks, each through a two-stage synchronizer: the register domain's request, the core
domain's acknowledge, and the core domain's reset state. The address, write data and strobes are held stable in the register
domain from the request until the acknowledge, and the read data and error are held stable in the core domain from the
acknowledge until the request falls. The interrupt level is synchronized into the register domain and registered there.

A reset of one domain alone leaves the other running. The minimum lengths in the interface description follow from the crossing.
A core reset must last long enough for the register domain to see it, so that an access waiting for the core ends with an error
and does not wait for an acknowledge that the reset has cleared: 32 cycles of ``clk`` are 25.6 ns at 800 ps (28.6 ns at
893 ps), more than two ``apb_clk`` periods, against the two periods and a setup time that the two-stage synchronizer needs. A register reset must reach both stages
of its own synchronizer and clear the request register: 4 ``apb_clk`` cycles. After a core reset the core side waits to see the
request low before it takes a new one, and after a register reset the register side waits for the acknowledge to fall, so
neither side acts on a half-finished handshake. ``rst_n`` also resets the engine's side of the access, AXI and remap interfaces,
and the connected blocks must reset their side with it (R6).

Full scan uses 16 chains, 15 on ``clk`` and one on ``apb_clk``, none ending on a synchronizer's first stage. They are stitched by
location after a first global placement, and stitched again once the clock tree is built, in the order of the tree's leaves, so
that neighbours on a chain share a leaf and need no hold delay. The 15 core chains differ in length by one flop at most. Scan ports
stand in the RTL, with ``scan_out`` at 0 until the chains are stitched.

Floorplan
---------

The outline is a rectangle at 1.2:1, wider east to west, sized for a starting utilization of 62% over the cell area of the first
synthesis and the macro area. The 32 banks ring the centre: 12 along the north edge, 12 along the south edge, and 4 on each of the
west and east edges, in two pairs above and below a copy corridor at mid-height. A bank row of 12 needs 12 x 16.72 + 6 x 10 =
261 um, because the banks stand in pairs whose pin edges face a shared 10 um channel that holds both read-merge-write units.
Where the first synthesis gives a narrower core, one pair from each of the north and south rows moves inside the ring beside the
corridor, which also shortens its wires. Banks stand in R0 and MY only (a ``fakeram_256x64`` has its pins on the left edge, so the
left macro of a pair is MY). Taps in the channel rows are placed by script.

The scheduler, hands and victim queues sit at the centre, the ingress just inside the north row, and the registers and the commit
unit just inside the south row. The corridor carries the 512-bit copy path: the read engine at the west end, the eight staging
macros and the dirty tracker at the middle, the write engine at the east end. Signals cross the bank rows on M5 to M7 above the
macros, which block M1 to M4 only.

.. list-table:: Pin edges
   :header-rows: 1

   * - edge
     - ports
   * - north
     - ``acc0_*``, ``acc1_*``
   * - west
     - ``rd_*``
   * - east
     - ``wr_*``
   * - south
     - ``remap_*``, ``apb_p*``, ``irq``, clocks, resets, scan

Signals use M1 to M7. M8 and M9 carry the power mesh, fed from the controller's bumps on M9. The banks draw 160 of roughly 220 mW
(5 mW a bank and 3 mW a two-port macro, estimates from the abstract models), so the mesh is densest over the ring. The static
drop must stay within 3% on each rail. The clock enters at the south edge and runs as a trunk to the centre, then to the ring;
SRAM clock pins hang on the register tree through their clock gates. The tree is built with a skew bound of 40 ps, since a
bound of 25 ps or less makes the tree builder delay every leaf to the depth of the gated branches, and that took two more
levels and about 60 ps more insertion at SS. Each SRAM gate stands beside its macro's clock pin and is driven by a BUFx6f
branch of its own, repeated every 70 um. Each gate tries every tap from the top of the tree down to the net that drives its
nearest leaf: the top is the trunk net from the pin's buffer to the root where the tree has such a stage, as in release 3.0's
layout, and otherwise a BUFx24 beside the root on the root's input. Its branch is placed again at each try, and the gate
keeps the lowest tap that clocks the macro 50 to 80 ps ahead of the mean of the registers that drive its inputs (early
arrivals at the fast corner), or the tap nearest that window. That meets most of the 50 ps of hold that the macros' inputs
need without delay cells, and their read paths gain the same time. The gate's enable must meet the gate's setup at the gate's
own clock pin, which is earlier than the macro's by the gate's delay. The access lanes' capture registers and the AXI output
registers are moved to leaves within 15 um that arrive nearer the tree's mean at both corners, because the port budgets count
from the register nearest that mean. The capture registers are placed within about 20 um of their pins and the AXI output
registers within 20 um of their edge, with BUFx6f port buffers on the AXI outputs.

Setup is repaired on global-route parasitics on the cells of failing paths only, with the hold checks set aside for the
repair, which would otherwise take back its whole try for the hold cells that its sizing needs. Hold is then repaired there
with the kit's hold delay cells (HB1xp67 to HB4xp67) and a 10 ps margin, the +5 ps goal and 5 ps for the drift to sign-off.
After detailed routing, hold is repaired again on extracted wires while an endpoint stays under +5 ps, an endpoint still under
10 ps whose setup has 30 ps to give gets a buffer ahead of its pin, and each access-lane capture endpoint that misses +13 ps of
setup or +8 ps of hold has the threshold of one cell at a time stepped on the path of its worse side. The lanes aim 3 ps above
the setup and hold goals because their budgets count from the register nearest the tree's mean arrival, which each later
extraction picks again, and a new pick moved every lane input by up to 2 ps. A lane input's setup and
hold slack add up to a window of 12 to 24 ps at 800 ps, which hold cells can only move between the two, at two slow-corner
picoseconds for each fast-corner one. A recovery stage then works on the extracted wires. It swaps to RVT the LVT cells whose
every pin has more setup slack than 100 ps x period / 893 ps (90 ps at 800 ps), outside the clock network and the spare cells,
and takes back those on any path left with under 20 ps of setup at the slow corner or 9 ps of hold at either corner. It then
takes out, in routed batches, each hold cell whose delay every path through it can spare at both corners with 9 ps in hand,
the +5 ps goal and 4 ps for sign-off's own extraction, which read hold up to 3.3 ps below this stage on the copy path's
register-to-register paths. A batch that
moves an endpoint below its limit is tried again without the cells that feed it, or halved where none does, and the cells of
a part under 32 stay while the next batch goes on without them.
Nets are held to 95% of the slew limit. Tied pins of
one cell or macro share one tie cell, placed beside them. The Vt rule bounds SLVT cells to 28% of the cells; LVT and RVT are
free, and the hand-off abstract is written with each RVT cell as its LVT twin, since the top's router reads no implant layer.

Spare cells
~~~~~~~~~~~

A released block takes metal-only fixes, so the layout carries 686 spare cells in 49 clusters of 14. The place stage lays a grid
of 12 by 5 windows over the core and puts one cluster in each window that has free rows, as near its centre as the rows allow.
The window rows fall on the south bank row, the lower side columns, the corridor, the upper side columns and the north bank row.
A window over a channel therefore finds the channel's rows nearest its centre, and each of the 16 bank channels and both staging
channels holds a cluster. Every free row lies within 37 um of a cluster's centre, counted along x and y, and half of the row
area within 15 um.

.. list-table:: Cells of a cluster
   :header-rows: 1

   * - cell
     - in a cluster
     - inputs tied high
     - inputs tied low
   * - ``INVx1``, ``INVx4``, ``BUFx2``, ``BUFx4``
     - one each
     - 
     - ``A``
   * - ``NAND2x1``
     - 1
     - ``A``, ``B``
     - 
   * - ``NOR2x1``
     - 1
     - 
     - ``A``, ``B``
   * - ``AOI21x1``
     - 1
     - ``A1``, ``A2``
     - ``B``
   * - ``OAI21x1``
     - 1
     - ``B``
     - ``A1``, ``A2``
   * - ``AO32x1``
     - 1
     - ``A1``, ``A2``, ``A3``
     - ``B1``, ``B2``
   * - ``XOR2x2``
     - 1
     - 
     - ``A``, ``B``
   * - ``SDFHx1``
     - 2
     - 
     - ``D``
   * - ``TIEHIx1``, ``TIELOx1``
     - one each
     - 
     - 

The kinds are common ones of the netlist (``AO32x1`` is its most used gate after ``INVx1``), with the inverter and the buffer in
two drive strengths each. Each gate's inputs are tied so that the gate passes its first input, inverted or not, once you
reconnect that pin alone. A cluster ties its inputs to its own ``TIEHIx1`` and ``TIELOx1``, on the nets ``spare_N_high`` and
``spare_N_low``. Its cells are named ``spare_N_CELL``, such as ``spare_12_NAND2x1``, and the second flop ends in ``_2``. The
ties and gates are dont_touch, so that repair neither sizes, copies nor removes them.

The flops tie only ``D`` low. They are not dont_touch, because the tree builder must connect their clocks. The two of the
cluster next to the register block hang on the ``apb_clk`` tree, and all others on the ``clk`` tree. They take ``scan_en`` and
sit on the scan chains. When you use one in a fix, you rewire only its ``D`` and ``QN``, and it is already clocked and tested by
the shift. A flop with a tied clock would be an unclocked register, which the sign-off's check ``constrained`` rejects. Repair
sizes the spare flops like any other scan flop.

.. list-table:: Spare cells by region
   :header-rows: 1

   * - region
     - clusters
     - of them in channels
     - cells
   * - south bank row and the gap above it
     - 11
     - 5
     - 154
   * - lower side columns
     - 9
     - 3
     - 126
   * - corridor
     - 12
     - 2
     - 168
   * - upper side columns and the gap above them
     - 10
     - 3
     - 140
   * - north bank row
     - 7
     - 5
     - 98
   * - all
     - 49
     - 18
     - 686

``make check-spares`` checks that every cluster in the routed layout is whole, that each gate and tie keeps its cell, that
each input is on its own cluster's ties, and that the flops are on a clock, the scan enable and a chain.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change gives new logic to spare cells and leaves the base layers of a released layout as they are. You write the
change as a change file, and the change stage ``flow/eco_metal.tcl`` applies it to the routed database of that layout. The change
file names every existing signal that the new logic reads or drives, checks the cell that drives it, and builds the logic gate by
gate on the free spare of each kind nearest the cells it joins. It joins the old logic by rewiring one input pin of each existing
cell that must change. The stage then routes the touched nets again and keeps every other wire. It fails unless every cell that it
started with, fill and taps included, keeps its master, place and orientation, and it writes the spares used with their clusters
and distances. The new logic must follow the changed RTL bit for bit, with its registers on spare flops of the right clock tree. A
used flop stays on its scan chain, and every chain keeps its length. The unused spares stay tied.

Release 1.1 is the one metal stepping so far (runs/017 and runs/018). It put the destination low-water interrupt and the first
metal stepping of ``ID`` (interface description, section Stepping) on the layout of release 1.0 with 50 spare cells from 11
clusters of the south half, near the register block and the FIFO. They were 11 ``AO32x1``, 9 ``NOR2x1``, 7 ``SDFHx1``,
6 ``OAI21x1``, 6 ``INVx1``, 5 ``NAND2x1``, 4 ``XOR2x2`` and 2 ``AOI21x1``. The seven flops, all on the ``clk`` tree, held
``DEST_LOW``, bit 4 of ``IRQ_STATUS`` and ``IRQ_ENABLE``, and the flag of a pop without a push. Each spare lay at most 62 um
(36 um on average, along x and y) from the cells it joined, and the other 636 spares stayed tied. Its change file and its patch
to the RTL and testbench of release 1.0 are kept in the release's commit 1be9783, not in the current sources. The RTL holds the
low-water logic itself, and base layers built from it carry that logic in ordinary cells.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - input and output delay (func)
     - inside the block
   * - access lanes
     - north
     - 580 ps (the larger of 580 ps and 65% of the period, 580.45 ps at 893 ps)
     - 193 ps after 27 ps uncertainty (286 ps at 893 ps)
   * - fast-tier read
     - west
     - 400 ps
     - 373 ps (466 ps at 893 ps)
   * - slow-tier write
     - east
     - 400 ps
     - 373 ps (466 ps at 893 ps)
   * - remap commit
     - south
     - 360 ps
     - 413 ps (506 ps at 893 ps)
   * - APB and irq
     - south
     - 4.5 ns on ``apb_clk``
     - 5.47 ns
   * - scan ports
     - south
     - 45% of the period in both modes
     - 
   * - every port, shift mode
     - 
     - 4.5 ns in and out
     - 

Setup uncertainty is 27 ps and hold uncertainty 8 ps, with 5% on-chip variation on cells and nets, early and late. Timing is
closed at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner as well for hold.

Each block sets its core period once, in its own period file under ``constraints/``, and its functional and shift constraints
both read it (the shift mode bounds the crossings by it). The value must equal the core clock's period in the block's design
description, and the floorplan check fails when it does not, so that a period moved for one block never moves the other. The
access lanes do not scale below 580 ps, because the request pipeline decodes the address in the same cycle and that time does
not shrink with the engine's clock. At 800 ps they keep 193 ps inside the block.

Power and area targets of release 2.0
-------------------------------------

Release 2.0 is a base-layer stepping of release 1.1's function in the same outline, pins and macro placement. Its targets
stand beside the locked limits, none of which moves. Power is taken at the sign-off's corner (TT) with the activity of the
workload's gate-level run.

.. list-table::
   :header-rows: 1

   * - figure
     - base of release 2.0
     - release 2.0
   * - power (``power_mw``)
     - 368.8 mW
     - at most 256.0 mW, the lower of 300 mW and the base less 90% of the SRAM clock-pin power that the base's measured
       enable duties free (122.5 mW), less 2.5 mW
   * - standard-cell power
     - 25.74 mW
     - at most 23.2 mW
   * - cell area (``cell_area_um2``), gates counted
     - 12,383 um2
     - at most 12,100 um2
   * - hold cells
     - 4,289
     - at most 1,800
   * - setup slack at SS
     - +24.7 ps
     - at least +10 ps
   * - hold slack at every corner
     - +11.5 ps
     - at least +5 ps

The sign-off configuration holds the figures that the sign-off command measures. The project's targets check holds standard-cell
power and the hold cells, from the power and hold tables of ``make analysis``. Power figures rest on the macros' abstract power
model and are estimates.

The 1.25 GHz grade
------------------

Release 3.0 runs ``demotion_engine`` at 800 ps in release 2.0's outline, pins, macro placement, power grid and abstract, with
``ID`` 0x44450003. Its port budgets stay in ns where the neighbour's time does not shrink with the engine's clock: the access
lanes keep 580 ps outside the block (193 ps inside), the AXI ports 400 ps (373 ps inside) and the remap port 360 ps (413 ps
inside). The cycle targets are those of release 2.0. The copy rate in time rises with the clock only while the DDR5 controller
returns read data within 40 cycles, 32.0 ns at 1.25 GHz (section Copy, dirty lines and the commit fence). Release 4.0 keeps the grade and the
outline, pins, macro placement and power grid on its fourth base layers (``ID`` 0x44450004), with the victim queue and re-copy
engine that this specification describes. Release 5.0 keeps them again on its fifth base layers (``ID`` 0x44450005), with the
commit unit's turn order that this specification describes.

The grade keeps release 2.0's power and area targets. The figures are those of release 3.0's sign-off (runs/037), at SS for
setup and at every corner for hold.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 at 893 ps
     - target at 800 ps
     - release 3.0 at 800 ps
   * - setup slack at SS
     - +27.1 ps
     - at least +10 ps
     - +9.2 ps, on an access-lane input
   * - hold slack at every corner
     - +8.4 ps
     - at least +5 ps
     - +2.0 ps at FF, on an access-lane input
   * - power (``power_mw``)
     - 235.6 mW
     - at most 256 mW
     - 241.0 mW
   * - standard-cell power
     - 14.9 mW
     - at most 23.2 mW
     - 17.0 mW
   * - hold cells
     - 1,432
     - at most 1,800
     - 1,623
   * - cell area (``cell_area_um2``)
     - 11,597 um2
     - at most 12,100 um2
     - 11,636 um2
   * - SLVT share of cells
     - 1.9%
     - at most 28%
     - 3.3%
   * - port-register skew, clock slew
     - 18.9 ps, 35.0 ps
     - at most 30 ps, 60 ps
     - 23.2 ps, 36.3 ps
   * - static IR drop, worse rail
     - 1.66%
     - at most 3%
     - 2.12%

The register tree's mean insertion at SS is 295 ps, against about 340 ps with release 2.0's tree at 800 ps. An access-lane
input's setup and hold slack add up to 12 to 24 ps at 800 ps, since the lanes keep their 580 ps outside the block, the clock's
5% derates apply to the whole insertion on a port path and the minimum input delay is 0 ps; +10 ps of setup with +5 ps of hold
need 15 ps, and the sign-off's worst setup and hold both lie on lane inputs. Power figures rest on the macros' abstract power
model and are estimates.

The 16-bank derivative
----------------------

A controller whose channels carry 4 GiB of fast tier places ``demotion_engine_16``, a hard block of its own built from the same
RTL beside ``demotion_engine``. Its top module has the engine's ports and holds one engine, ``u_engine``, at ``NUM_BANKS`` 16 and
``ID`` 0x44451004 (0x44451003 at release 4.0, 0x44451002 at release 3.0, 0x44451001 at release 2.1), so that software tells the two blocks apart by ``ID`` alone. It tracks frames 0 to 65,535 and sweeps them in
2,048 word-cycles. It keeps release 2.0's SRAM clock gates, register clock gates, hold repair at global route and recovery stage,
and has its own outline, floorplan, sign-off configuration and hand-off views. Build it with ``DESIGN=demotion_engine_16``.

.. list-table::
   :header-rows: 1

   * - item
     - ``demotion_engine``
     - ``demotion_engine_16``
   * - banks, tracked frames
     - 32, 131,072
     - 16, 65,536
   * - ``ID``
     - 0x44450005 (0x44450004 at release 4.0, 0x44450003 at release 3.0, 0x44450002 at release 2.0)
     - 0x44451004 (0x44451003 at release 4.0, 0x44451002 at release 3.0, 0x44451001 at release 2.1)
   * - macros
     - 41, 24,625 um2
     - 25, 13,389.4 um2
   * - first synthesis
     - 9,552.6 um2 of cells
     - 51,584 cells, 7,286.8 um2 of cells
   * - die
     - 259.362 x 216.540 um
     - 202.230 x 168.750 um
   * - layout threads
     - 8
     - 4

Outline
~~~~~~~

The outline follows the engine's rule: 62% starting utilization over the first synthesis and the macros, a core 1.2 times as
wide as it is tall on the site and row grid, and a margin of 1.08 um. The core takes (7,286.8 + 13,389.4) / 0.62 = 33,348.7 um2,
so it is sqrt(33,348.7 x 1.2) = 200.046 um wide, 200.070 um on the 0.054 um sites, and sqrt(33,348.7 / 1.2) = 166.705 um tall,
166.590 um on the 0.27 um rows. The die is 202.230 x 168.750 um, 34,126.3 um2 at an aspect of 1.198.

Floorplan
~~~~~~~~~

The 16 banks stand in two rows of four pairs, banks 0 to 7 along the north edge from west to east and banks 8 to 15 along the
south edge from east to west, so that each hand's four banks lie together. A pair is 43.578 um wide, so a row is 174.3 um. The
band between the rows, 82.6 um tall, holds the copy corridor at mid-height with the read engine at the west end, the staging
block and the dirty tracker in the middle and the write engine at the east end. The scheduler, hands and victim queues sit at
the centre, the ingress under the north row, and the registers and the commit unit over the south row. The staging block is one
row of four pairs along the corridor with the dirty-line macro at its east end, facing east. Two rows of two pairs, as in the
engine, gave 3% more copy-path wire and twice the global-route overflow at placement.

The pins keep the engine's edges. The fast-tier read pins lie on the west edge and the slow-tier write pins on the east edge,
both within the band between the bank rows (y from 44.1 to 124.7 um). The access lanes lie on the north edge, and the rest on
the south edge, with ``clk`` within 2 um of the middle. Every bank lies closer to the centre than the engine's
corner banks, and the bank pipeline keeps its depth, so the round trip stays 5 cycles.

The clock enters at the south edge and trunks to the centre, as in the engine. The SRAM gates hang on the register tree through
BUFx6f branches, repeated every 70 um. Each gate tries every tap from the root's net down to the net that drives its nearest
leaf, with its branch and repeaters placed again at each try, and keeps the lowest tap that clocks the macro 50 to 80 ps ahead
of its input registers, or the tap nearest that window. A BUFx4 branch, as in release 2.0's engine, costs about 0.40 ps a
micron against the tree's 0.29, and from a corner far from the root it could not lead the registers. The derivative keeps a
skew bound of 20 ps and taps from the tree's own root. The spare cells keep the engine's clusters on a grid of 9 by 5 windows in place of 12 by 5,
scaled to the derivative's cell count, which gives 39 clusters and 546 cells where the engine has 49 and 686. The mesh keeps the engine's pitch on M8 and M9, and the fixed macro power is 16 x 5 + 9 x 3 =
107 mW.

Targets
~~~~~~~

The locked limits of the derivative hold the clocks, modes, port budgets, IR drop, layers, the round trip (6 cycles), the full
sweep (2,064 cycles), the copy rate (950 lines per 1,000 cycles), and the die area (34,125.8 to 34,126.9 um2, the outline of its
first synthesis) and aspect (1.19 to 1.21). Its sign-off configuration and the project's targets check hold the rest:

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - setup slack at SS
     - at least +10 ps
   * - hold slack at every corner
     - at least +5 ps
   * - power (``power_mw``), sign-off corner and workload
     - at most 160 mW (about 107 mW of fixed macro power, 29 mW on the gated SRAM clock pins, 3 mW of macro leakage and 12 mW of
       standard cells)
   * - cell area (``cell_area_um2``)
     - at most 9,500 um2
   * - die width and height
     - 202.230 x 168.750 um
   * - port-register skew, clock slew, SLVT share
     - at most 30 ps, 60 ps and 28%

Rules from the protocol models
------------------------------

Writing the two protocol models (the page Protocol models) required the following rules. The RTL follows each of them, and
each has a counterexample that shows what breaks without it.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - rule
     - counterexample without it
   * - A lane's bitmap set waits in a pending register and the lane holds its ready low while it waits. A set is never dropped.
     - ``cex_dirty_set_dropped``
   * - Slot initialization and re-copy clears take their words in order. A set merges with a clear only when both name the
       word being written in that cycle, and the set wins.
     - ``cex_recopy_clear_race``
   * - No initialization write wipes a set of the new frame. The model lets the frame enter the compare only after the last
       initialization write. The RTL lets it enter when initialization starts, and writes a set to a word that initialization
       has not yet cleared as that word's clear with the set bit in it, which is equally safe.
     - ``cex_init_clear_wipes_set``
   * - The first read address issues at least N cycles after the frame enters the compare.
     - ``cex_first_read_early``
   * - A re-copy read issues only after the clear of its word has been written, and at least N cycles after that write.
     - ``cex_recopy_read_early``
   * - A pass ends only with nothing outstanding. After an error response no new read issues, and the slot is released only
       when every beat and response has returned. The RTL marks the slot failed on the edge that takes a read error beat, or
       one edge after a write error response, and from the next edge on no new read address of the frame is offered. One that
       is valid by then stays valid until accepted, as AXI4 requires, and is waited for like any other.
     - ``cex_commit_before_write_response``, ``cex_abort_before_responses``
   * - Inside the fence, the bitmap is checked only after both lanes' pending bitmap sets have been written.
     - ``cex_fence_skips_pending_set``
   * - The park mark issues only after every state set accepted before the fence has been granted to its bank on both set
       lanes. Because a bank applies updates in grant order, an earlier set then lands before the park.
     - ``cex_park_overtaken_by_set``
   * - When the check inside the fence finds a dirty line, the fence drops and another re-copy pass runs, counted against
       ``MAX_PASSES``. Holding the fence instead deadlocks.
     - ``cex_fence_holds_on_dirty``
   * - The park mark enters set lane 0 before the remap commit goes out. The remap does not wait for the park to land.
     - (order of the model)
   * - No bank gets a grant two cycles after another grant, so a read never meets a write on the single port. Forwarding comes
       from the write-back register alone, because only grants one cycle apart need it.
     - ``cex_scoreboard_port_collision``, ``cex_forward_lost_set``, ``cex_forward_lost_sweep``, ``cex_forward_lost_take``,
       ``cex_forward_lost_park``
   * - A hand's announcement reaches the scheduler two cycles ahead, and no set is granted into the announced slot.
     - ``cex_hand_slip``
   * - Set lanes that aim at different words of one bank are served round-robin.
     - ``cex_set_lane_starved``
   * - Two lane requests to one frame merge only when they are the same operation. A park or release and a set of one frame
       get separate grants.
     - (structure of the model)
   * - For a set and a sweep of one frame in one grant, the victim flag is computed after the set, so no victim is flagged.
     - ``cex_set_sweep_victim``
   * - A taken frame is left alone by sets and sweeps (R1).
     - ``cex_set_unparks_taken_frame``

The models are small: the copy model holds one frame, one slot, two lines, N = 3 and one re-copy pass, and the bank model holds
one word of two frames with a hand every 4 cycles or more. Two copies in flight at once, slot round-robin, and R2, R6, R7 and R8
are left to the testbench.
