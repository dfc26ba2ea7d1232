Carnarvon-DSA channel specification
===================================

Carnarvon-DSA is one channel of a DDR4-3200 speed adapter in ASAP7. A hardware
emulator sends whole-line requests over a 128-bit link at 250 MHz. A 32 KB
write-back cache answers them, and a scheduler keeps one 16 GB single-rank x8 DIMM
busy at full rate through a DFI-style PHY at a 1:2 ratio. The core clock is 800 MHz,
a quarter of the data rate. Each byte lane therefore moves four beats (32 data bits
and 4 DBI bits) per core cycle, and a 64-byte line takes two core cycles. The chip
holds four such channels, one per DIMM.

The ports, the link and ring formats, the DRAM command encoding and the outcome of
every collision are given in the interface specification.

Levels, clocks and modes
------------------------

The design has two levels. The lane (module and level ``lane``) is hardened once and
placed eight times along the south edge. The top (module and level ``carnarvon``)
holds the cache, the scheduler, the link crossings and the register ring, and is the
level handed to chip integration.

.. list-table::
   :header-rows: 1
   :widths: 18 14 34 34

   * - level
     - instances
     - cells (estimate)
     - clocks
   * - lane
     - 8 at the top
     - 20,000 each (12,456 at the first synthesis)
     - ck_core, rck
   * - carnarvon
     - 1
     - 19,000 of its own (56,721 after the size reduction), and 16 SRAM macros
     - ck_core, rck0 to rck7, ck_emu, ck_ring

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - clock
     - period
     - source and relation
   * - ck_core
     - 1.25 ns
     - PHY PLL, the DDR4-3200 data rate divided by four, entering at the south
       edge centre
   * - rck0 to rck7
     - 1.25 ns
     - divided read strobe of lane k, with unknown phase, asynchronous to every
       other clock
   * - ck_emu
     - 4.0 ns
     - emulator link, north edge, asynchronous
   * - ck_ring
     - 20.0 ns
     - register ring, west edge, asynchronous

There are two modes. In ``func`` every clock runs at the period above. In ``shift``
every clock runs at 10 ns, ``scan_mode`` and ``scan_en`` are 1, and only the scan
chains are timed. The clock uncertainty is 40 ps for setup and 10 ps for hold in
both modes. Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at
FF. The SRAM views are typical only. Their instances carry a 10% derate, and any
figure that rests on them is an estimate.

Data flow
---------

Every request carries an 8-bit transaction number, which its response returns,
because responses leave in any order except that requests to one line complete in
arrival order. A read request crosses from ck_emu into ck_core through an
asynchronous FIFO and enters the request register. On a hit the line is read from
the data macros and written to the response FIFO, which crosses back to ck_emu. On a
miss a victim way is chosen and the new line's tag is written over the victim's at
once, a dirty victim is read out to the lanes' write buffers, and the scheduler
sends ACT and RD as needed. The DIMM returns the line in two core
cycles, one 32-bit word per lane and cycle, which each lane captures on its own rck.
The lanes align their words to one programmed read latency and present them on the
return bus in the same cycle, and the top writes them into the victim way. A read
then replays through the request register as a hit, while a prefetch line needs no
replay.

A write request carries a whole line, and a write miss allocates without a fetch. A
dirty victim goes to the write buffers, and the scheduler later sends WR. Each lane
streams its eight bytes of the line with DBI and write CRC at the programmed write
latency.

A prefetch names up to 16 consecutive lines, fills them into the cache and returns
one acknowledge without data. It is the way the emulator warms the cache, and the
workload that shows the fill rate, since the response link carries 4 GB/s against
the DIMM's 25.6 GB/s.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 16 44 20

   * - unit
     - level, clock
     - function
     - main state
   * - read capture
     - lane, rck
     - registers ``phy_rd_*`` on rck
     - 37 flops
   * - elastic buffer
     - lane, rck to ck_core
     - 16 entries of 36 bits, with 5-bit Gray pointers in each direction
     - 576 flops
   * - DBI decode
     - lane, ck_core
     - inverts each beat whose DBI_n is low, when read DBI is on
     - 33 flops
   * - deskew FIFO
     - lane, ck_core
     - 8 entries of 32 bits, popped when the read delay slot fires
     - 256 flops
   * - read delay slot
     - lane, ck_core
     - token shift register loaded by ``core_rd_issue``, for read latencies of 2
       to 47
     - 46 stages
   * - arrival counter
     - lane, ck_core
     - cycles from ``core_rd_issue`` to the first word of a read
     - 6 bits
   * - write buffer
     - lane, ck_core
     - 52 slots of 64 data bits and 8 DBI bits, DBI encoded as each slot is
       loaded
     - 3,744 flops
   * - write delay slot
     - lane, ck_core
     - shift register of slot numbers loaded by ``core_wr_issue``, for write
       latencies of 3 to 31
     - 28 stages
   * - write serializer
     - lane, ck_core
     - drives eight data beats and, with CRC on, the CRC-8 computed from its own
       output registers and two CRC beats
     - 80 flops
   * - request crossing
     - top, ck_emu to ck_core
     - 8 entries of 129 bits, Gray pointers
     - 1,032 flops
   * - response crossing
     - top, ck_core to ck_emu
     - 8 entries of 258 bits, Gray pointers, read out 128 bits per ck_emu cycle
     - 2,064 flops
   * - request pipeline
     - top, ck_core
     - request register, line register, tag lookup, hit and replay control
     - 512-bit line register
   * - miss table
     - top, ck_core
     - 32 outstanding fills with line address, set and way, searched on every
       lookup
     - 32 entries
   * - tag store
     - top
     - 4 ways, each in two 64x28 macros banked by set parity
     - 8 macros
   * - data store
     - top
     - 4 ways, each in two 256x128 macros
     - 8 macros
   * - replacement
     - top, ck_core
     - pseudo-LRU, 3 bits for each of 128 sets
     - 384 flops
   * - slot table
     - top, ck_core
     - future cycles of each way's data and tag macros booked by fills,
       victims, hits and writes
     - 64 cycles by 4 ways
   * - return pipeline
     - top, ck_core
     - return bus from the lanes to the data macros
     - 2 stages of 256 bits
   * - write-back pipeline
     - top, ck_core
     - victim data from the data macros to the lanes, and the DRAM address of
       each write-buffer slot
     - 52 addresses
   * - scheduler
     - top, ck_core
     - 16-entry command queue, state of 16 banks in 4 groups, refresh, one
       command per cycle
     - 16 entries, 16 banks
   * - lane bus
     - top, ck_core
     - drives commands, write-back data and configuration to every lane through
       the same registers
     - 2 stages
   * - register ring
     - top, ck_ring
     - chain of 42 byte registers with shift, capture and update
     - 42 bytes
   * - parameter crossing
     - top, ck_ring to ck_core
     - request and acknowledge handshake for parameters, and a second one for
       status
     - parameter copy

Every SRAM, clock gate and synchronizer is instantiated through a wrapper
(``sram_256x128``, ``sram_64x28``, ``clock_gate``, ``sync_cell``, ``reset_sync``). A
macro's read data is used only in the cycle after its read and is registered there.
The kit's 256x128 model ORs each write into the old word, and the 64x28 macro has no
model. Both wrappers are therefore simulated with the project's behavioural models,
which have ordinary write behaviour and are named as the macros' models for
sign-off. The macro chip enables are held off in ``scan_mode`` to keep shifting from
writing into the macros.

The write-buffer depth is the sizing parameter (``WRITE_DEPTH``). It is planned at
48 and accepted from 32 to 52, and it is set after the first synthesis to bring the
lane nearest 20,000 cells. The first synthesis gave about 146 cells per slot and
12,456 cells at a depth of 52. The lane is well under its estimate at every accepted
depth, and the depth is therefore 52, the top of the range.

Cache organisation
------------------

The cache has 128 sets of four ways, indexed by line address bits 6 to 0, with the
tag in bits 27 to 7 (21 bits). A tag entry holds the tag in bits 20 to 0, dirty in
bit 21 and valid in bit 22, and bits 27 to 23 are written as zero. The two tag
macros of a way hold the even and the odd sets, with set s at row s/2. A sequential
stream alternates the two, and the lookup of one line runs beside the tag write of
the line before it.

A data word is 256 bits in lane order, lane k in bits 32k+31 to 32k. The two data
macros of a way hold lanes 0 to 3 (half 0) and lanes 4 to 7 (half 1). A line is two
words at macro rows 2s and 2s+1. Within word c, byte j of lane k is line byte
8(4c+j)+k, which is beat 4c+j of the burst on lane k. The permutation to the link's
byte order is wiring in the request and response datapaths, and every other core
datapath keeps lane order.

The DIMM address map in the interface specification puts the bank group in the two
lowest line address bits. Consecutive lines rotate through the four groups, and a
sequential stream reads at tCCD_S, one line every two cycles, from four open rows.

Pipelines and latency budgets
-----------------------------

Hit pipeline
~~~~~~~~~~~~

A read hit is admitted to the core-side request register in C0, and the response
register holds its read header in C5, word 0 in C6 and its last word in C7. Nothing
after C0 can stall, and the response register's loads are booked at admission, so
every read hit takes exactly 7 cycles from its admission. That meets the limit of 7
with no margin only for a hit admitted in its first cycle at C0. A hit that waits at C0
for its data cycles (see Admission) takes up to L + 3 cycles more, so the limit is
missed. A read miss is answered by its replay, which passes C0
again and hits the filled line with the same timing. In the table a macro reads or writes at the end of
the cycle from its pin registers, which were loaded in the cycle before, and a
register that is loaded or registered takes its new value at the end of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - cycle
     - action
     - response register holds
   * - C0
     - request register, resources reserved, tag macro pins of the set's parity
       loaded
     -
   * - C1
     - tag macros of the set's parity read
     -
   * - C2
     - tags and miss table compared, way chosen, unneeded reservations released,
       data macro pins loaded with word 0's row
     -
   * - C3
     - data macros read, word 0, and the request's tag write if it has one (a
       miss installs the new line's tag, a write sets dirty)
     -
   * - C4
     - data macros read, word 1, word 0 registered, and the read header loaded
       into the response register
     -
   * - C5
     - word 1 registered, and word 0 loaded into the response register
     - read header
   * - C6
     - word 1 loaded into the response register
     - word 0
   * - C7
     -
     - word 1

A write reads a dirty victim at C3 and C4, writes its words 0 and 1 at C5 and C6,
hit or miss, and is acknowledged once its second word is written.

Command and return paths
~~~~~~~~~~~~~~~~~~~~~~~~

A command is on ``phy_ca_*`` in cycle t, and the lane bus presents the matching
``core_rd_issue`` or ``core_wr_issue`` to every lane pin in cycle t+2 through two
registers, the second placed beside each lane. All eight read delay slots therefore
fire in the same cycle.

The read path from the deskew output to the cache write takes three cycles against
the limit of 5, the same on every lane. The lane's output register is stage 0, a
return register in the band above the lanes is stage 1, a register in front of each
macro group is stage 2, and the macro captures the word at stage 3. The two spare
stages are kept for wire pipelining if placement needs them. An RD in cycle t with
read latency L therefore writes word 0 into the data macros in cycle t+L+4 and word
1 in cycle t+L+5. A fill writes no tag, because its tag was installed when the miss
was allocated.

Slot table
~~~~~~~~~~

The data and tag macros are single-ported, and each access to them is booked in the
slot table. It books, cycle by cycle, the two data macros of each way, the register
in front of the macro groups, which carries one data write per cycle for all ways,
and the load cycles of the response register. Claims made in one cycle are taken in
a fixed order, with the admission at C0 first, then the RD being sent, which sees
the cycles that admission has just booked, and then the read-out of a dirty victim.

A fill books its two data writes when its RD is sent. The later of them is 2 + L + 3
cycles ahead, which is 52 cycles at the longest read latency of 47. The table looks
64 cycles ahead, the next power of two, and so keeps 11 cycles of margin. Hits and
writes book at most 6 cycles ahead. A fill takes the common write register in two
consecutive cycles, and the scheduler therefore sends at most one RD every two
cycles, which is the rate of a row-hit stream. The cache tells the scheduler, from a
register, whether an RD picked in the next cycle would find its two fill cycles free
in its way and in the write register. At a read latency of 2 a fill's first word
would meet a write's second word in the write register, and a write is therefore not
admitted in a cycle in which an RD is on the command pins. At longer latencies no
admission reaches the fill cycles of an RD sent in the same cycle.

Admission
~~~~~~~~~

A request enters the request register only when each resource it could need is
free and reserved for it, because nothing after C0 can stall. The resources are:

- its data cycles in every way, C3 and C4 for a read and C3 to C6 for a write, since
  a write miss with a dirty victim reads the victim before writing
- its tag write cycle
- a response FIFO entry
- a miss-table entry
- a write-buffer slot

What turns out not to be needed is released at C2, and the miss-table writes and
frees decided at C2 are made at C3. A request that is not yet admitted waits in
front of C0, at the head of the request link or in its miss-table entry. C0 holds one
candidate. Replays and retries of miss-table entries displace a link request that is
not admitted, because a link request that needs a miss-table entry would otherwise
block the replays that free one, and C0 stays empty for one cycle after a link
request is admitted. A prefetch passes C0 one line at a time under the same rule,
but books no data cycles, since it returns no data.

A read or write miss reads its dirty victim in its own C3 and C4. Only a prefetch's
dirty victim is read out separately, in the next free pair of its way at least seven
cycles ahead, one victim at a time, and the prefetch's RD is not sent before that
read. While a read or a write waits at C0 for its data
cycles, the scheduler sends no RD whose fill would take the next free pair. The
hold reaches the scheduler a cycle late, so an RD picked in the request's first cycle
at C0 is still sent, and a waiting request is admitted within L + 3 cycles.

Tag order and pinning
~~~~~~~~~~~~~~~~~~~~~

A lookup reads the tag macros of its set's parity in C1, and every tag write is made
in the C3 of the request that owns it, since fills write no tags. Two holds at C0
follow. A request is not admitted while the request in C2 has the same set parity,
whose tag write would otherwise meet the lookup (R3). A request is not admitted
while a request to the same set is in C1 or C2, so that its lookup sees that
request's tag write and its miss-table write or free (S3). Without the second hold a
new request can link behind a miss-table entry that has just been freed and wait for
ever. The holds apply to prefetches too. Consecutive prefetch lines use different
sets, and the holds cost the fill stream nothing.

When a miss allocates a way, the request's own tag write in C3 writes the new
line's tag over the victim's, valid, and dirty for a write. This removes the victim
and installs the new line in one tag-macro operation, which keeps a prefetch line to
two operations on its parity (the lookup and the tag write) and the fill stream at
one line every two cycles. With a separate tag write for each fill the stream
measured 2.12 to 2.15 cycles per line. A dirty victim enters the write-buffer
address table in the same cycle. A later read of the victim waits for its
write-back, and a later write to it misses.

Every lookup also searches the miss table, and a match there wins over a tag hit. A
request whose line has an entry waits behind the newest entry of that line. The
entries of one line thus form a chain in arrival order, and each replays once the entry
ahead of it is released. No request therefore completes on a line before its fill.
Without the rule, a request that hits a freshly filled line is answered before the
miss that fetched it, which the message model showed. A failed fill is invalidated
by its owner's replay, in that replay's C3 tag write.

A way is pinned from its allocation until its fill is done, and it is never chosen
as a victim twice. A read's fill is done when the read has replayed. A prefetch
line whose fill completes without error needs no replay, and its way is released at
the fill's second write. A miss whose set has every way pinned
waits in the miss table for a way.

The waiters of one set form a queue in arrival order. Each entry records the waiter
ahead of it, and the youngest waiter of the set is marked as the end of the queue.
Only the oldest waiter of a set is retried, whenever any way is released. Every
other miss to the set joins the end of the queue, even if a way is open, because it
would otherwise take the way that was released for the oldest waiter. When the
oldest waiter allocates or completes, the next waiter becomes the oldest one cycle
later and is retried at once, since a way may still be open. A waiter therefore
allocates after at most one release in its set for each waiter that was ahead of it,
and a release costs at most one retry per set that has waiters (C3). The same-set
hold at C0 keeps every change to a set's queue visible to the next lookup in that set.

The line register belongs to one write from its acceptance until the write has
stored its second word in C6, including any time it waits in the miss table and its
replay. A write at the head of the link is admitted only when the line register is
free. At most one
write is thus in flight, one every seven cycles, which is well above the link's rate
of one write per five ck_emu cycles. Fills and replays pass a write blocked at the
link's head, since they do not need the line register.

Miss table
~~~~~~~~~~

The number of fills in flight follows from Little's law. At the default read latency
of 28 an RD writes its second word 33 cycles after it is sent. With a few cycles
from allocation through the command queue to the RD, and the replay after the fill,
a fill holds its entry for about 40 cycles. A stream needs one fill every two
cycles, which takes at least 20 fills outstanding. The miss table has 32 entries,
which hold a full stream for up to 64 cycles per fill, and so also at the longest
read latency. The command queue holds only commands not yet sent, and RDs already
sent are tracked in order, because the DIMM returns them in order.

Link FIFOs
~~~~~~~~~~

The response link moves one 128-bit beat per ck_emu cycle, and a read response of a
header and four beats takes 20 ns. A read response fills three 256-bit entries of
the response FIFO, one for the header and two for the data. An entry is reserved at
C0, written from the response register in C5 to C7, seen on the ck_emu side after the pointer synchronizer
(up to 3 ck_emu cycles), read out in 2 ck_emu cycles, and freed after the read
pointer's synchronizer (up to 3 core cycles), about 31 ns in all. At the link rate
of one entry per 8 ns about four entries are in this loop, and with a whole response
being written the FIFO needs seven. It has eight.

The request FIFO holds 8 beats. The emulator writes one beat per 4 ns, or one per
3.2 core cycles, and the core side takes one every two cycles at most, since it
presents each beat from a register that reloads only when empty. The pointer loop
through both synchronizers takes about 16 ns, or four beats. The FIFO therefore
never holds back the link while the core admits.

Read alignment
~~~~~~~~~~~~~~

The lanes' words of one read arrive up to six cycles apart, with up to one cycle
more from the synchronizers. Each lane holds its words until its read delay slot
fires, L cycles after the read reached the lane, and L is trained to the latest
lane's arrival plus four, one cycle more than the least that works. The deskew
FIFO's eight entries cover the seven cycles of spread at one word per cycle, and the
elastic buffer behind it gives the range beyond that.

The deskew FIFO takes words from the elastic buffer only while it has room, and the
elastic buffer's 16 entries hold the rest, 24 words in all. The elastic buffer stops
popping while seven words are committed to the deskew FIFO, and its write side
counts a word as stored until the read pointer has come back through its
synchronizer. With both limits, a stream is served with L up to 14 cycles after the
lane's arrival. The elastic buffer is otherwise read as soon as the synchronized
write pointer shows a word. The rule and the training are given in the interface
specification.

Write buffer
~~~~~~~~~~~~

A dirty victim takes one write-buffer slot in every lane, reserved at C0. The slot
stays taken until the burst has left the lane, three cycles after the write latency.
Writes drain in batches, and the batch marks count only the write-backs not yet
moved towards the DIMM, from the allocation of their slot until their WR is chosen
for the command queue. A slot stays taken long after its WR, and counting every
taken slot would keep a batch going on writes already sent. A batch starts when
these write-backs reach the depth less 16 and stops at the depth less 32, after 16
writes. It then spends 32 cycles on data against about 22 on the read-to-write and
write-to-read turnarounds. At the depth of 52 the marks are 36 and 20. A write-back
that an RD of its line waits for is sent whatever the marks.

Scheduler
---------

The scheduler sends at most one command per cycle and closes its pick and the
bank-state update in that cycle. Each queue entry keeps registered ready flags for
its next command, computed from the bank timers one cycle ahead, and the pick is an
age-ordered select among 16 flags.

The rules, in order of priority, are:

1. a refresh, when REFs are owed and no row hit is queued, or when eight are owed,
   which holds the queue, closes every bank with PREA and sends REF until none is
   owed
2. a column command (RD or WR) to an open row whose timers allow it, oldest first,
   where an RD also needs its fill cycles free and no read-error recovery running
3. ACT for the oldest entry whose bank is closed
4. PRE for the oldest entry whose bank is open to a row that no queued entry wants

Two column commands of the same kind are never sent in consecutive cycles. One entry
enters the queue per cycle, the oldest waiting read first, unless writes are
draining, a write-back is urgent or no read is waiting. Write-backs move from the
write-buffer address table into the queue only while writes drain or when urgent,
urgent ones first and then by slot number.

A command never passes an older command to the same line. A miss waits in the miss
table until a queue entry is free, and its RD enters the queue only after any
write-back of the same line, queued or still in the write-buffer address table, has
been sent. That write-back is then urgent. Write-backs of one line are sent in the
order they were allocated. Lines are compared on their low 16 bits only, which saves
comparators in the 52-entry table. A write-back of another line can then hold a read
and is made urgent, which costs time but never order. Since no queued command waits
for a command outside the queue, the queue cannot deadlock. An RD for way w is sent
only when the slot table reports its fill cycles free, and those cycles are booked
in the same cycle.

The commands are ACT, RD, WR, PRE, PREA, REF and MRS, sent in DFI phase 0 only, and
encoded as in the command truth table of "Design of DDR3 protocol parsing logic
based on FPGA" (section 2.2, Table 1), with the DDR4 ACT_n pin. The read and write
delay slots in the lanes follow section 3.3 of the same paper. The write delay slot
carries the write-buffer slot number beside each token, as the paper carries the
address. The split into one data channel per byte lane behind a DFI interface, each
with its own FIFO into the controller clock, follows "Design and implementation of
DDR3 SDRAM controller based on FPGA" (section 3.2).

New read and write latencies, DBI and CRC settings and an MRS from the ring are
applied only when the scheduler is drained, with no command in flight, every delay
slot empty and every loaded write-buffer slot sent. A slot is encoded for DBI when
it is loaded, and a slot loaded before a change of the write DBI setting would
otherwise leave with the old encoding.

Resets and errors
-----------------

Each clock domain has its own reset, asserted asynchronously and released through
``reset_sync`` in that domain. The synchronizer's output is retimed by two more
flops without asynchronous reset, and only that copy is used, as a synchronous
reset, so that assertion reaches every flop on the same edge and both edges are
timed paths. Without the retiming, a reset arriving just before an edge could reach
the ACT_n flop but not the CS_n flop, and the DIMM would see an MRS. Each lane
releases its rck logic from the core reset through a synchronizer of its own, and
the rck domains thus reset with ck_core. Reset and crossing synchronizers are not
scan flops, and ``scan_mode`` holds every reset released.

Each link FIFO resets as one unit. Either reset input, synchronized into each side,
resets both sides, and neither side reports itself released until it has seen the
other's release. Without this a one-sided reset moves one Gray pointer by several
bits at once, and the other side reads stale beats. Every request in the core
carries a stale flag. All flags are set while the core side sees a link reset, only
newly accepted requests start with the flag clear, and a response whose flag is set
is dropped while its DRAM work completes. A single epoch bit would not do, because
two resets in a row restore it.

A core reset restarts the bank timers, loses the refresh debt and leaves the tag
macros with stale contents. The core therefore runs the start-up sequence of the
interface specification, which invalidates every tag row and waits out the longest
DRAM timings before the first command, and only then admits requests. Lanes drop
words that arrive when no read expects them, which covers bursts still in flight.

A lane whose deskew FIFO is empty when its delay slot fires raises
``core_rd_error``. The late words would otherwise stay in the FIFO and shift every
later read on that lane by one. The scheduler then sends no further RD, waits the
longest read latency and the lane spread, completes the fills in flight with an
error status and without installing them, and pulses ``core_rd_flush`` to every lane
before it resumes. The ring records errors by lane, with a count.

The ring's held parameter copy has no reset and changes only while no transfer is
open. A ring reset during a transfer cannot change the values the core takes.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 34 10 40 16

   * - crossing
     - level
     - scheme
     - count
   * - elastic buffer pointers
     - lane
     - Gray code into a two-flop synchronizer
     - 2 buses per lane, 16 in all
   * - elastic buffer words
     - lane
     - held in the buffer, read after the pointer is synchronized
     - 8
   * - link FIFO pointers
     - top
     - Gray code into a two-flop synchronizer
     - 4 buses
   * - link FIFO words
     - top
     - held, as above
     - 2
   * - link reset releases
     - top
     - level into a two-flop synchronizer
     - 2
   * - parameter and status transfers
     - top
     - held values, qualified by a synchronized request and acknowledge
     - 2
   * - core reset into rck
     - lane
     - reset synchronizer
     - 8

Every crossing has ``set_max_delay`` of 1.0 ns with ``-ignore_clock_latency`` and a
false path for hold. Each Gray bus's launch and capture flops are placed together,
so that the skew between its bits stays under 150 ps although the ck_core tree
arrives through the hierarchy. The per-instance report of Gray-bus skew and delay is
read from flat timing with extracted parasitics.

Floorplan
---------

The die is a wide rectangle of 520 by 225 um. The eight lanes line the south edge
from west to east in byte order, with 8 um channels between them and a 12 um gap
between lanes 3 and 4, which holds the PHY command ports and the ck_core port. The
lane's width is set so that the eight lanes with their channels span the die, less
a margin of about 10 um at each end for the top's routing around the row. Its height
is set so that its cells fill 58% of its rows. The first estimate of 50 by 105 um
assumed 20,000 cells, and the outline below follows the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - quantity
     - value
   * - row of lanes and channels
     - 500.6 um of the 520 um die width
   * - lane width
     - (500.6 - 6 x 8 - 12) / 8 = 55.08 um, of which 54.0 um are rows
   * - lane cells at a write-buffer depth of 52
     - 2,809 um2 after scan insertion, taps included
   * - lane rows at 58% utilization
     - 2,809 / 0.58 / 54.0 = 89.7 um, rounded to 332 rows (89.64 um)
   * - lane outline
     - 55.08 by 90.72 um
   * - die height
     - 225 um, for the lanes (90.7 um), the return band, the data macro rows
       (84 um) and the link crossings in the north

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - region
     - place
   * - lanes 0 to 7
     - south edge, west to east in byte order, all in orientation R0, the row
       centred on the die
   * - PHY command ports and ck_core port
     - south edge, in the gap between lanes 3 and 4
   * - return and write-back registers, lane bus
     - band of 12.4 um above the lanes
   * - data macros, half 0 (ways 0 to 3)
     - row above lanes 0 to 3, ways 0 and 1 facing each other across a 12 um
       channel centred over the channel between lanes 0 and 1, ways 2 and 3 over
       the channel between lanes 2 and 3, the western macro of each pair mirrored
   * - data macros, half 1 (ways 0 to 3)
     - row above lanes 4 to 7, as above
   * - tag macros
     - die centre at the height of the data macros, even sets west (mirrored) and
       odd sets east of a 12 um channel, ways stacked from the bottom
   * - request pipeline, miss table, scheduler
     - centre, around the tag macros
   * - link crossings
     - north edge centre, the request link west of the response link
   * - register ring, reset synchronizers, scan ports
     - west edge

Each lane's 32-bit return word goes only to the four macros of its half, and no
return wire crosses the die centre. The hit path joins the two halves at the
response crossing in the north. Lanes are placed in one orientation and share one
timing view. A 256x128 macro is 16.7 by 84 um with its pins on one long edge. Each
half's four macros and two channels take about 91 um of the 244 um above its lanes.
No top channel is wider than 12 um. Outlines are fixed at RTL freeze.

A lane's PHY pins are on its south edge, read bits in the west half, rck in the
middle and write bits in the east half, and its core pins are on its north edge,
read return in the west half, ck_core in the middle and write-back in the east half.
Pins on these edges use M5. Lanes and macros are placed on a grid of 0.432 um, a
common multiple of the 0.054 um site and the 0.048 um M5 pitch, so that every lane
pin sits on a top track. The top's PHY port for a lane pin lies on the die edge
right under it, and the two meet by a straight M5 stub. The SRAMs' pins are M4
squares inside the macro's M4 obstruction, reached only along an M4 track, so
each SRAM's height is chosen to put its pins' centres on the M4 tracks (the
data macros at 108.528 um).

The lane's core-side ports each meet one register of the top in the band above the
lanes, at most about 46 um away. That costs about 70 ps of buffered wire at SS, and
with 55 ps clock to output, 25 ps setup, 100 ps of ck_core skew and 50 ps margin,
the top keeps 300 ps of each cycle on these ports, which is the lane's input and
output budget there.

Clock trees
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - tree
     - limit
     - budget
   * - ck_core insertion, port to any register
     - 600 ps
     - 560 ps at SS on extracted parasitics, segments below
   * - ck_core skew, all registers of both levels
     - 100 ps
     - 70 ps window at placement, 25 ps inside a lane
   * - rck insertion, lane pin to any register
     - 350 ps
     - the PHY's read-gate training range
   * - rck skew
     - 80 ps
     - inside the lane
   * - PHY port registers of each clock
     - within 60 ps of its mean arrival
     - at SS and FF, inside the sign-off window of 5% of the period (62.5 ps)

The ck_core root is the south-edge port in the command gap. A buffer beside the
port drives two trunks up the gap, one for the lanes and one for the top's
registers. The tree builder grows only the local trees below the top's taps and
below its clock gates, and ck_emu and ck_ring are built by it whole.

The top's ck_core registers, gated or not, are divided by location into 16
groups, from a grid of eight columns and two rows at the quantiles of their
positions refined by k-means, and a tap buffer stands at each group's centre. A
spine buffer at the taps' mean height feeds the taps through a tree that halves
the set of taps across its longer side at each level, with a buffer at each
half's mean, so that every tap is six buffers from the port. A clock gate whose
registers lie in several groups is cloned, with its enable and test enable, for
each group that holds at least eight of them, and each gate is placed at the
centre of its own registers. The line, beat and response registers span up to
390 um, and a single gate could not stand beside them.

The lane trunk is a buffer at the top of the gap, one at each half's centre and
one between each pair of lanes, which feeds the pair's ck_core pins on their
north edges. Every lane pin is four buffers from the port, and the lanes'
registers lie 198 to 223 ps behind the pin.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - segment of ck_core, SS
     - budget
     - placement estimate
   * - port to tap output
     - 260 to 300 ps
     - 272 to 284 ps
   * - tap output to an ungated register
     - 60 to 130 ps
     - 67 to 125 ps
   * - tap output to a gated register, clock gate included
     - 120 to 220 ps
     - 120 to 220 ps
   * - delay placed ahead of early units
     - 0 to 100 ps
     - up to 4 buffers of about 19 ps
   * - port to a lane's ck_core pin
     - 230 to 330 ps
     - 246 to 247 ps
   * - lane pin to a lane register
     - 198 to 230 ps
     - 198 to 223 ps (the lane's own tree)
   * - any register of both levels
     - at most 560 ps, in a 70 ps window at placement and within 100 ps
       extracted
     - 415 to 500 ps after placement in time

A clock gate's share of fewer than eight registers in a group joins the gate's
nearest larger share. The top's ck_core port registers (the command registers
and the ends of the top's ck_core scan chains) are trimmed to within 25 ps of
their median after placement in time, with a buffer of their own ahead of an
early register or a move to an earlier net nearby for a late one.

The SRAM clock pins are hung on the local trees once they are built, each
through a buffer of its own. The top's clock units (clock gates, ungated leaf
buffers, SRAM buffers and the lane trunk) are then placed in time against the
registers, with delay buffers ahead of the early ones, the lanes counted with
their own mean insertion. The distribution's nets take the tree builder's
non-default rule of double spacing, and every clock net of the top is routed
on M4 to M7, whose resistance is at most M5's, for which the tree is built.
Each rck enters its lane on the south edge.

The PHY port registers are the lanes' capture registers on rck, the lanes'
write-port registers on ck_core and the top's command registers on ck_core. In
func mode the first and last flops of the top's ck_core scan chains count among
the top's port registers.

Clock gates (ICGx1) are used for the write-buffer slots, the elastic-buffer and
deskew entries, the link FIFO entries and the wide pipeline registers (line,
return and response registers), with their test enable on ``scan_en``. The top
also gates storage that would otherwise need an enable multiplexer on every flop:
each miss-table entry, the pseudo-LRU bits of each set, the fill-order and
write-table release FIFOs, the prefetch groups, the parameters in use and the
ring's status copy. The top has 346 clock gates and each lane 130, so the tree
must balance many gated branches.

Power grid
----------

Lanes route signals on M2 to M6. They have followpin rails on M1 and M2 and straps
on M5 and M6 at a 5.4 um pitch, and the M6 straps are the lane's supply pins. The
top routes signals up to M7, and M8 and M9 carry its power. The top has the same
rails and M5 and M6 straps as the lane over its own cells, M7 straps at a 10.8 um
pitch that cross the lanes' M6 supply pins, M8 straps 1.6 um wide at a 5.4 um pitch,
and M9 straps of the same width at a 16.2 um pitch, whose M9 straps are the top's
supply pins. The data SRAMs' M4 rails join the M5 straps across them.

Sign-off adds the macro estimates below to each macro's Liberty power, so a tag SRAM
draws about 3.8 mW on 88 um2, and four of them are stacked in each column. Fed from
the 5.4 um straps alone, they saw a drop of 3.5%. Each tag SRAM therefore has
its own mesh, with M5 straps at a 2.16 um pitch, M6 at 2.4 um and M7 at 5.4 um, which
lands on the M8 straps. The M8 pitch keeps at least one M8 pair across every 6 um
tall tag SRAM, so none of these meshes is left floating.

Static IR drop is at most 3% per rail. The drop inside a lane adds to the top's drop
at the lane's pins, and the limit is divided between the levels, 1% in the lane and
2% at the top. The lane's straps carry only its own current across at most 91 um,
while the top carries every lane's and every macro's current from the die edge. The
macros are taken at 9 mW for each 256x128 and 1.5 mW for each 64x28, 84 mW in all,
concentrated in the two data-macro rows.

Scan and test
-------------

Every functional flop is a scan flop except the synchronizers. Chains never cross a
clock domain, and each level has at least one chain per clock it owns. The lanes'
chains are brought to top ports. Each lane's four chain ports are placed on the south
edge in the channel east of that lane (lane 3's in the east half of the 12 um gap, clear
of ck_core, and lane 7's in the east margin), while the top's own chain ports, scan_en
and scan_mode stay on the west edge. ASAP7's scan flop has only an inverted output and
no reset. Chains can therefore invert, and all reset logic is synchronous. The
chains are stitched by location by the project's own script after global
placement, and reordered once the clock tree is built so that the flops of each
clock leaf follow each other, the leaf nearest the scan output closing the
chain. A scan link between two leaves is a hold path that misses by the skew
between them, so the reorder keeps such links few.

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 40

   * - scan_in bit
     - level
     - clock
     - length (estimate before synthesis)
   * - 2k
     - lane k
     - ck_core
     - about 4,500 flops
   * - 2k+1
     - lane k
     - rck
     - about 630 flops
   * - 16 to 19
     - top
     - ck_core
     - about 1,900 flops each
   * - 20
     - top
     - ck_emu
     - about 1,200 flops
   * - 21
     - top
     - ck_ring
     - about 750 flops

The lane's ck_core chain is the longest, 45 us per load at 100 MHz.

Protocol models
---------------

The cache's ordering and replay rules are checked by two Murphi models, which
``make model`` runs outside CI with Rumur, each run within five minutes. The models
follow the design as built, with the new tag installed at allocation and fills that
write data only. They check ownership (one way per line, one owner per line and per
way, an owner's way holds its line), data (a clean line equals the DIMM, a read
returns the last value written before it, and the DIMM and the cache hold the last
value once drained), order (requests to one line complete in arrival order,
prefetches excepted), that no request other than the owner's replay completes on a
line whose fill is open, that no RD passes a write-back of its line, that no message
arrives that a state does not expect, and deadlock. The pipeline model also checks
every macro in every cycle, for two accesses to one tag or data macro and two writes
through the common write register, that no entry waits behind an entry that has
already left, and that no miss allocates a way while an older miss waits for a way of
its set.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - model
     - what it covers
     - what it leaves out
   * - message model
     - the messages between the emulator, the cache, the scheduler and the DIMM,
       each step atomic, with every line in one set of two ways, two outstanding
       requests, two miss entries, one queue entry and two write slots
     - cycle timing and the slot table, the link crossings, DRAM timing, refresh,
       watermarks, resets and stale flags, and prefetches of more than one line
   * - pipeline model
     - the request pipeline one cycle per rule, with the slot table (10 cycles),
       the miss table, the tags and the write slots, at a read latency of 2, in
       four runs of different sizes (below)
     - each way's pair of data macros as one macro, the command queue (a waiting
       RD is picked at once, without bank timing, refresh or recovery), DRAM
       timing, the response FIFO reservation and response timing, resets and
       stale flags, framing errors, prefetches of more than one line, and the
       read-out engine's three search cycles

The model files are written for three lines, and the pipeline model for two sets of
one tag-macro parity with two of the lines in set 0. At that size the pipeline model
explored 2,755,171 states in 251 s at a load average of 10 to 25, and an earlier run
under heavier load took 342 s, over the limit. ``mk/model.mk`` therefore sets
smaller sizes for every run, and each run also checks that a drained state can
always be reached. The figures below are the longer of two runs, each with one
thread while place-and-route runs kept the load average of the 15-core machine
between 12 and 23. Compilation of the generated verifier adds up to 26 s to each run
and is not part of its time limit.

.. list-table::
   :header-rows: 1
   :widths: 16 52 16 16

   * - run
     - size
     - states
     - time (s)
   * - ``messages``
     - two lines, two ways, two outstanding requests, two miss entries, two
       write slots, one queue entry
     - 289,964
     - 13
   * - ``pipeline``
     - one set of two ways, two lines, two outstanding requests, two miss
       entries, two write slots
     - 239,225
     - 36
   * - ``pipeline_drain``
     - two sets of one parity, two ways, three lines (two in set 0), two
       outstanding requests, two miss entries, one write slot
     - 588,234
     - 78
   * - ``pipeline_three``
     - two sets of one parity with one line each, two ways, three outstanding
       requests, three miss entries, two write slots
     - 712,171
     - 137
   * - ``pipeline_pin``
     - one set of one way, two lines, two outstanding requests, two miss
       entries, two write slots, failing fills
     - 193,360
     - 23

The message model took 188 s at three lines (3,208,369 states, load average 6 to
10). At two lines both lines fit in the cache, so a miss never finds both ways
valid. A miss may still take a way that holds the other, dirty line, which is the
case in which an RD must wait for a write-back of its line.

The main pipeline run has a single set. Its requests meet on the tag macros only
within that set, where the same-set hold (S3) stops them before the parity hold (R3)
is needed, and no access of another set meets a fill or a victim read-out on the
same data macro. The three-request run checks two sets of one parity, but with one
line in each set, so without dirty victims. The drain run checks two sets with dirty
victims, but with one write slot, so that no request is admitted while a write-back
is held. No run therefore checks a request of one set in the pipeline while a dirty
victim of the other set is read out or its write-back is held, nor, at two write
slots, a miss to a set whose two ways both hold valid lines.

The pin run took 173 s at two sets and three lines (1,373,410 states, load average
22 to 28). At one set it leaves out the other set's requests passing while set 0 is
pinned, and the retry of set 0's waiters when an owner of the other set leaves,
after which they wait again.

A livelock that needs one of the sizes left out would not be found. The fill rate
(R2) is a throughput property and is not checked.

Seven variants of the pipeline model each put back one fault and must end with a
counterexample, each at the size of a clean run. The slot-table and parity faults
(R1, R3) need a second set, so they run at the size of ``pipeline_three``, as does
the line-register fault (S2). The C3 fault is found only with failing fills and runs
at the size of ``pipeline_pin``, and the others at the size of ``pipeline``. The
design as built gives no counterexample in any of the clean runs. Each
counterexample has a directed case in the testbench, run by ``test=cases`` and, for
C3, by ``test=hazards``.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - rule taken out
     - counterexample
     - case
   * - RD waits for a write-back of its line (message model)
     - V is written and evicted by a read of A, and a read of V sends its RD before
       V's WR, which returns stale data
     - ``rd_waits_for_write_back``
   * - miss-table match ahead of a tag hit (message model)
     - a second read of A hits the filled line and is answered before the first
       read's replay
     - ``order_requests_behind_fill``
   * - slot table as deep as the fill distance (R1)
     - a fill's second word lies beyond the table, and a later admission reads
       that way in the same cycle
     - ``r1_fill_behind_table``
   * - parity hold (R3)
     - two requests to two sets of one parity, admitted two cycles apart, and the
       second's lookup meets the first's tag write
     - ``r3_lookup_meets_tag_write``
   * - tag installed at allocation (S1)
     - a read's fill writes a way whose tag still names the victim, and a later
       read of the victim hits it and returns the wrong data
     - ``s1_write_to_victim_during_fill``
   * - line register kept by a waiting write (S2)
     - a second write's data is stored by the first write's replay
     - ``s2_waiting_write_keeps_line_register``, ``s2_prefetch_then_writes``
   * - same-set hold (S3)
     - a prefetch admitted one cycle after a replay of its line links behind the
       replaying entry after that entry has left, and waits for ever
     - ``s3_prefetch_behind_replay``, ``s3_prefetch_behind_write``
   * - no write beside an RD at read latency 2
     - a write's second word and a fill's first word meet in the write register
     - ``write_beside_rd_at_latency_2``
   * - waiters of a set served in arrival order (C3)
     - a read of A takes the set's only way and a read of B waits for it, A's fill
       fails, and a new read of A takes the way that the failed fill's replay has
       freed, ahead of B
     - ``pinned_set_entry_order``

The first versions of the models checked the plan's earlier scheme, in which a miss
invalidated the victim's tag and the fill wrote the new tag. Their message model
showed the two rules that still stand, that an RD must not pass a write-back of its
line and that a request waits behind its line's open entry even when the tag is
valid. In the scheme as built that second rule is the whole of the protection, since
a line's tag is valid from its allocation.

Verification
------------

The self-checking top-level testbench is written from this specification and the
interface specification by an engineer other than the RTL's authors. It drives the
emulator link and the ring, models the DIMM and the PHY as the interface
specification assumes them, checks every DRAM timing rule, and compares every
response against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - run
     - content
   * - ``test=workload``
     - sustained prefetch of row-hit lines, which prints ``FIGURE
       fill_cycles_per_line`` (core cycles per line over 1,024 consecutive fills)
       and gives the activity for power
   * - ``test=random``
     - random traffic from two seeds, one of them with DBI and CRC changed by ring
       updates and MRS
   * - ``test=resets``
     - each reset alone in mid-traffic, and an access in the first cycle after it
   * - ``test=core_reset``
     - core resets right after REF, ACT and WR with reads outstanding, a core reset
       in the cycle before a WR, whose issue must not reach the lanes after the
       release, and a first ``phy_init_done`` 2,660 cycles after the core reset is
       released
   * - ``test=latency``
     - training, a read latency one cycle short and then correct, fills under hits
       at the shortest and the longest latency, and malformed requests
   * - ``test=hazards``
     - directed cases of the design review on one line, one set and one macro
   * - ``test=storm``
     - one-set storm, full write buffer and refresh under full load
   * - ``test=cases``
     - the directed cases of the test inputs, most of them counterexamples of the
       protocol models
   * - ``test=write_batch``
     - dirty victims added one at a time until write-back batches start, each of
       which must send 16 WR and leave 20 waiting, then the drain of a ring update

The DIMM model checks the write CRC with its own CRC function, which it checks
against the standard's CRC[0] equation at start, and it checks that no command
comes earlier than t_rfc plus 64 cycles after ``phy_init_done``.

A lane bench (``make lane-sim``) drives one lane alone at nine rck phases, among
them phases within 3 ps of a ck_core edge. It checks the write CRC of directed and
random bursts against the standard's mapping, with write DBI off and on, the drop
of words that arrive up to 15 cycles after a core reset while a read issued in the
first cycle gets its own words, and the arrival time after a read whose words come
after both its delay slots have fired. Every run also checks ordinary reads and
writes against the lane timing contract.

A separate alignment run, outside the sign-off bench, gives every lane a free random
rck phase and an arrival spread over six cycles, and checks at the data macros' pins
that every lane's word of every fill is written in the same cycle at the programmed
latency. The design review table names the runs that cover each finding.

With the DIMM and PHY that the interface specification assumes, the smallest working
read latency is about 25. The directed cases written for a read latency of 2 are
therefore replayed at the trained latency, and the write beside an RD, a hazard
only at that latency, is covered by the pipeline model alone.

Targets that the project measures itself
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 28 26

   * - target
     - limit
     - result
   * - fill rate, ``fill_cycles_per_line``
     - at most 2.0
     - open
   * - SLVT cells
     - at most 28% of cells
     - open
   * - lane utilization
     - 58%
     - open
   * - top channels
     - at most 12 um wide
     - open
   * - ck_core insertion and skew, flat
     - 600 ps and 100 ps
     - open
   * - rck insertion and skew, each lane
     - 350 ps and 80 ps
     - open
   * - Gray bus skew and delay, every instance, extracted
     - 150 ps between bits, 1.0 ns per bit
     - open
   * - PHY port registers, each clock
     - within 60 ps of the mean
     - open
   * - flat timing across the hierarchy
     - no violation
     - open
   * - static IR drop
     - 1% in the lane, 2% at the top
     - open
   * - scan shift simulation
     - every chain
     - open
   * - four-state simulation after reset
     - no control output unknown
     - open
   * - all lanes written in the same cycle at random phases and a six-cycle spread
     - every read
     - open

References
----------

- "Design of DDR3 protocol parsing logic based on FPGA", section 2.2, Table 1 (command
  truth table), and section 3.3 (delay slots).
- "Design and implementation of DDR3 SDRAM controller based on FPGA", section 3.2
  (physical layer with one data channel and clock-domain FIFO per byte lane).
