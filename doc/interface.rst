Interface specification
=======================

Carnarvon-DSA is seen from outside through its top level, ``carnarvon``. It has a
DFI-style PHY interface at a 1:2 ratio on the south edge, the emulator request and
response links on the north edge, and the register ring, the resets and the scan
ports on the west edge. The byte lane, ``lane``, is hardened once and placed eight
times, and its own ports are specified here as well, because the lane is verified
and signed off as a level of its own.

Every bit field is numbered from 0 at the least significant bit. A cycle named
without a clock is a ck_core cycle. A transfer on a valid/ready link takes place at
a rising edge of the link's clock at which valid and ready are both 1. The sender
holds valid and the data stable until the transfer, and ready can change at any
time.

Top-level ports
---------------

Buses that serve all lanes carry lane k in slice k. For example, lane k reads
``phy_rd_data[32k+31:32k]`` and drives ``phy_wr_en[2k+1:2k]``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 12 14 42

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ck_core
     - in
     - 1
     -
     - south, gap between lanes 3 and 4
     - core clock, 800 MHz, from the PHY PLL
   * - rck0 to rck7
     - in
     - 1 each
     -
     - south, under lane k
     - divided read strobe of lane k, 800 MHz, phase unknown
   * - ck_emu
     - in
     - 1
     -
     - north
     - emulator link clock, 250 MHz
   * - ck_ring
     - in
     - 1
     -
     - west
     - register ring clock, 50 MHz
   * - phy_rd_data
     - in
     - 256
     - rck k
     - south, under lane k
     - read data, four beats of eight bits per lane and rck cycle
   * - phy_rd_dbi_n
     - in
     - 32
     - rck k
     - south, under lane k
     - read DBI_n, one bit per beat
   * - phy_rd_valid
     - in
     - 8
     - rck k
     - south, under lane k
     - the lane's four beats are valid
   * - phy_wr_data
     - out
     - 256
     - ck_core
     - south, under lane k
     - write data, four beats per lane and cycle
   * - phy_wr_dbi_n
     - out
     - 32
     - ck_core
     - south, under lane k
     - write DBI_n, one bit per beat
   * - phy_wr_en
     - out
     - 16
     - ck_core
     - south, under lane k
     - write enable of DFI phase 0 (bit 2k) and phase 1 (bit 2k+1)
   * - phy_ca_act_n
     - out
     - 1
     - ck_core
     - south, gap
     - ACT_n of DFI phase 0
   * - phy_ca_cs_n
     - out
     - 1
     - ck_core
     - south, gap
     - CS_n of DFI phase 0
   * - phy_ca_addr
     - out
     - 17
     - ck_core
     - south, gap
     - A16 to A0 of DFI phase 0
   * - phy_ca_bg
     - out
     - 2
     - ck_core
     - south, gap
     - bank group
   * - phy_ca_ba
     - out
     - 2
     - ck_core
     - south, gap
     - bank
   * - phy_ca_cke
     - out
     - 1
     - ck_core
     - south, gap
     - CKE, 1 in every cycle, in reset too
   * - phy_ca_odt
     - out
     - 1
     - ck_core
     - south, gap
     - ODT, see `DRAM commands`_
   * - phy_init_done
     - in
     - 1
     - ck_core
     - south, gap
     - the PHY has initialized the DIMM and finished its training
   * - emu_req_valid
     - in
     - 1
     - ck_emu
     - north
     - request beat valid
   * - emu_req_ready
     - out
     - 1
     - ck_emu
     - north
     - request beat accepted
   * - emu_req_data
     - in
     - 128
     - ck_emu
     - north
     - request beat
   * - emu_req_last
     - in
     - 1
     - ck_emu
     - north
     - last beat of a request
   * - emu_rsp_valid
     - out
     - 1
     - ck_emu
     - north
     - response beat valid
   * - emu_rsp_ready
     - in
     - 1
     - ck_emu
     - north
     - response beat accepted
   * - emu_rsp_data
     - out
     - 128
     - ck_emu
     - north
     - response beat
   * - emu_rsp_last
     - out
     - 1
     - ck_emu
     - north
     - last beat of a response
   * - ring_din
     - in
     - 8
     - ck_ring
     - west
     - byte shifted into ring register 0
   * - ring_dout
     - out
     - 8
     - ck_ring
     - west
     - ring register 41
   * - ring_shift
     - in
     - 1
     - ck_ring
     - west
     - shift the ring by one byte
   * - ring_capture
     - in
     - 1
     - ck_ring
     - west
     - load the ring from the update and status registers
   * - ring_update
     - in
     - 1
     - ck_ring
     - west
     - copy ring bytes 0 to 23 to the update registers and send them to the core
   * - rst_core_n
     - in
     - 1
     - asynchronous
     - west
     - reset of ck_core and of every rck domain, active low
   * - rst_emu_n
     - in
     - 1
     - asynchronous
     - west
     - reset of ck_emu, active low
   * - rst_ring_n
     - in
     - 1
     - asynchronous
     - west
     - reset of ck_ring, active low
   * - scan_mode
     - in
     - 1
     - static
     - west
     - test mode, holds every reset released and every macro disabled
   * - scan_en
     - in
     - 1
     - static in a pattern
     - west
     - shift enable of every chain and test enable of every clock gate
   * - scan_in
     - in
     - 22
     - each chain's clock
     - west
     - chain inputs, see `Scan`_
   * - scan_out
     - out
     - 22
     - each chain's clock
     - west
     - chain outputs

Lane ports
----------

The PHY ports are on the lane's south edge and the core ports on its north edge.
``core_rst_n`` is the top's synchronized core reset and is a synchronous input of
the lane. The lane's outputs show their idle values within three cycles after
``core_rst_n`` is sampled low, ``phy_wr_en`` from the next cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - port
     - dir
     - width
     - clock
     - function
   * - rck
     - in
     - 1
     -
     - divided read strobe
   * - phy_rd_data
     - in
     - 32
     - rck
     - read beats 0 to 3, beat b in bits 8b+7 to 8b
   * - phy_rd_dbi_n
     - in
     - 4
     - rck
     - DBI_n of beat b in bit b
   * - phy_rd_valid
     - in
     - 1
     - rck
     - all four beats are valid
   * - phy_wr_data
     - out
     - 32
     - ck_core
     - write beats 0 to 3, beat b in bits 8b+7 to 8b
   * - phy_wr_dbi_n
     - out
     - 4
     - ck_core
     - DBI_n of beat b in bit b
   * - phy_wr_en
     - out
     - 2
     - ck_core
     - bit 0 enables beats 0 and 1 (phase 0), bit 1 beats 2 and 3 (phase 1)
   * - ck_core
     - in
     - 1
     -
     - core clock
   * - core_rst_n
     - in
     - 1
     - ck_core
     - reset of the lane, both domains
   * - core_rd_issue
     - in
     - 1
     - ck_core
     - a read burst was sent to the DIMM
   * - core_rd_flush
     - in
     - 1
     - ck_core
     - empty the read path after a read error
   * - core_rd_data
     - out
     - 32
     - ck_core
     - aligned read word, beat b in bits 8b+7 to 8b
   * - core_rd_valid
     - out
     - 1
     - ck_core
     - core_rd_data holds a word of an expected read
   * - core_rd_error
     - out
     - 1
     - ck_core
     - the deskew FIFO was empty when the read delay slot fired
   * - core_wb_load
     - in
     - 1
     - ck_core
     - load one word into the write buffer
   * - core_wb_slot
     - in
     - 6
     - ck_core
     - write-buffer slot of the load
   * - core_wb_word
     - in
     - 1
     - ck_core
     - word 0 (beats 0 to 3) or word 1 (beats 4 to 7) of the burst
   * - core_wb_data
     - in
     - 32
     - ck_core
     - word to load, beat b in bits 8b+7 to 8b
   * - core_wr_issue
     - in
     - 1
     - ck_core
     - a write burst was sent to the DIMM
   * - core_wr_slot
     - in
     - 6
     - ck_core
     - write-buffer slot of that burst
   * - core_cfg_rd_latency
     - in
     - 6
     - ck_core
     - read latency L, 2 to 47 (0 and 1 act as 2, 48 to 63 as 47)
   * - core_cfg_wr_latency
     - in
     - 5
     - ck_core
     - write latency W, 3 to 31 (0 to 2 act as 3)
   * - core_cfg_rd_dbi
     - in
     - 1
     - ck_core
     - read DBI decode on
   * - core_cfg_wr_dbi
     - in
     - 1
     - ck_core
     - write DBI encode on
   * - core_cfg_wr_crc
     - in
     - 1
     - ck_core
     - write CRC on
   * - core_train_arrival
     - out
     - 6
     - ck_core
     - last measured arrival time A of a read
   * - scan_mode, scan_en
     - in
     - 1 each
     - static
     - as at the top
   * - scan_in, scan_out
     - in, out
     - 2 each
     - chain 0 ck_core, chain 1 rck
     - scan chains

The configuration inputs change only while the lane is idle, with no read or write
in flight, both delay slots empty and no loaded write-buffer slot waiting.

Lane timing contract
--------------------

Read path
~~~~~~~~~

An rck cycle with ``phy_rd_valid`` high carries one 32-bit word. A burst of eight
beats is two consecutive valid rck cycles, word 0 and then word 1. The lane captures
the word on rck, passes it through the 16-entry elastic buffer into ck_core, decodes
DBI when ``core_cfg_rd_dbi`` is 1 (each byte whose DBI_n bit is 0 is inverted), and
writes it into the 8-entry deskew FIFO.

When ``core_rd_issue`` is high in cycle c, word 0 of that read is on
``core_rd_data`` with ``core_rd_valid`` high in cycle c+L, and word 1 in cycle
c+L+1, where L is ``core_cfg_rd_latency``. The outputs come straight from flops.
Reads can be presented in consecutive pairs of cycles, and a lane then returns one
word in every cycle.

The arrival time A of a lane is the number of cycles from the cycle c in which
``core_rd_issue`` is high to the cycle c+A in which word 0 of that read leaves the
elastic buffer. It is measured on each read presented while no other read waits on
the lane, and ``core_train_arrival`` holds the last measurement (63 if the
count saturates). The word can be popped from the deskew FIFO two cycles later, in
cycle c+A+2, and is popped one cycle before it appears on ``core_rd_data``, so a
read is served correctly when L >= A + 3.

The deskew FIFO takes words from the elastic buffer only while it has room, and the
elastic buffer holds the rest, so a lane stores up to 24 words between arrival and
pop. The elastic buffer stops popping while seven words are committed to the deskew
FIFO. A stream of reads, one word per cycle, is served correctly when
A + 3 <= L <= A + 14 on every lane. Outside these bounds the read data and
``core_rd_error`` are not specified, and no other port transfer is affected.

If the deskew FIFO is empty when the read delay slot fires for word 0, word 1 or
both, ``core_rd_error`` is high and ``core_rd_valid`` low in the cycle of each
missing word. A read presented in cycle c waits from cycle c+1 to cycle c+L-1, in
which the delay slot fires for its word 0. A word that leaves the elastic buffer while
a read waits is kept, in cycle c+L-1 too, and any other word is dropped.

``core_rd_flush`` high for one cycle empties the deskew FIFO and moves the elastic
buffer's read pointer to the synchronized write pointer. A flush cancels every read
still waiting and word 1 of a read whose word 0 fired in the cycle before, and their
slots then raise neither ``core_rd_valid`` nor ``core_rd_error``. A read can be
presented in the cycle after the flush. The flush may be given only while the
elastic buffer holds at most one word, since the read pointer's Gray code would
otherwise change in several bits at once. The top flushes only after waiting out
the longest latency and the lane spread, when this holds.

Write path
~~~~~~~~~~

The write buffer has one slot per write-back in flight, 52 at the chosen depth
(parameter ``WRITE_DEPTH``). Each slot holds a burst of 64 data bits and its 8 DBI_n
bits. ``core_wb_load`` in cycle c writes ``core_wb_data`` into word ``core_wb_word``
of slot ``core_wb_slot``, and DBI is encoded as the slot is loaded. With
``core_cfg_wr_dbi`` set, a beat with more than four zero bits is inverted and sent
with DBI_n 0. With write DBI off, DBI_n is 1 on every beat. The CRC is computed from
the write-port registers as the burst leaves.

When ``core_wr_issue`` is high in cycle c with slot s, the lane drives the burst
from cycle c+W, where W is ``core_cfg_wr_latency``.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - cycle
     - phy_wr_en
     - beats 0 and 1 (phase 0)
     - beats 2 and 3 (phase 1)
   * - c+W
     - 11
     - burst beats 0 and 1
     - burst beats 2 and 3
   * - c+W+1
     - 11
     - burst beats 4 and 5
     - burst beats 6 and 7
   * - c+W+2, CRC on
     - 01
     - CRC-8, then 8'hFF, both with DBI_n 1
     - 8'hFF twice, with DBI_n 1

While the lane sends nothing, ``phy_wr_en`` is 00, the data are 0 and every DBI_n bit
is 1. In the CRC cycle, beats 9 to 11 are 8'hFF and every DBI_n bit is 1. The rules
that the top keeps, and that a lane bench must keep, are:

- a slot is presented with ``core_wr_issue`` at least 4 cycles after its last load
- two ``core_wr_issue`` pulses are at least 2 cycles apart, and 3 with CRC on
- a slot is loaded again no earlier than cycle c+W+3 of its last write

The CRC follows the write CRC data bit mapping for x8 devices of the JEDEC standard
"DDR4 SDRAM" (JESD79-4). It is the CRC-8 with polynomial x^8 + x^2 + x + 1 and
initial value 0 over 72 bits D[71:0], where D[8j+b] is DQ j (bit j of the beat) in
beat b and D[64+b] is DBI_n of beat b. Data and DBI_n bits are taken as driven, after
DBI inversion, and the DBI_n bits count as 1 with write DBI off. Fed serially into an
8-bit register, D[71] goes first and D[0] last. Each step takes the feedback as
register bit 7 exclusive-or the input bit, shifts the register left by one, and
inverts bits 2, 1 and 0 when the feedback is 1. Bit i of the result is driven on DQ
bit i of beat 8.

DRAM commands
-------------

The top sends at most one command per cycle, always in DFI phase 0. The PHY turns
DFI phase 1 into a deselect. The encoding follows the command truth table of "Design
of DDR3 protocol parsing logic based on FPGA" (section 2.2, Table 1), with the DDR4
ACT_n pin added and RAS_n, CAS_n and WE_n carried on A16, A15 and A14.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 14 60

   * - command
     - cs_n
     - act_n
     - A16 A15 A14
     - other fields
   * - DES
     - 1
     - 1
     - held
     - every other field holds its last value
   * - ACT
     - 0
     - 0
     - row
     - A16 to A0 row, bg and ba of the bank
   * - RD
     - 0
     - 1
     - 1 0 1
     - A9 to A0 column (A2 to A0 are 0), A10 0, A12 1, A11 and A13 0
   * - WR
     - 0
     - 1
     - 1 0 0
     - as RD
   * - PRE
     - 0
     - 1
     - 0 1 0
     - A10 0, bg and ba of the bank
   * - PREA
     - 0
     - 1
     - 0 1 0
     - A10 1
   * - REF
     - 0
     - 1
     - 0 0 1
     -
   * - MRS
     - 0
     - 1
     - 0 0 0
     - A13 to A0, bg and ba from the ring's mrs registers

``phy_ca_odt`` is 0 in every cycle, and the DIMM terminates with the RTT_PARK and
RTT_WR values of its mode registers. ``phy_ca_cke`` is 1 in every cycle, and
``phy_ca_cs_n`` is 1 in ``scan_mode``. No other command exists, and a command with
cs_n 0, act_n 1 and A16 to A14 at 1 1 1 (NOP) is never sent. PRE is sent only to an
open bank, and PREA may find any bank closed.

Address map
~~~~~~~~~~~

A line address A has 28 bits, and the byte address is A times 64.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - field
     - line address bits
     - note
   * - bank group
     - 1 to 0
     - consecutive lines rotate through the groups
   * - column 9 to 3
     - 8 to 2
     - column 2 to 0 is 0
   * - bank
     - 10 to 9
     -
   * - row
     - 27 to 11
     - 17 bits
   * - cache set
     - 6 to 0
     - 128 sets
   * - cache tag
     - 27 to 7
     - 21 bits

Timing rules
~~~~~~~~~~~~

Every DRAM timing the scheduler keeps is a ring register, counted in core cycles
(two DRAM clocks) and listed in `Register ring`_. Every timing value is at least 1.
Besides those, tCCD_S is fixed at 2 cycles and the burst length at 8 (10 with write
CRC). The data of a WR sent in cycle t ends at the DIMM in cycle t + W + 6, or
t + W + 7 with write CRC on, which is CWL + 2 cycles after the WR at the assumed
PHY. An RD to the same bank group follows after at least t_wtr_l more cycles,
an RD to another group after t_wtr_s, and a PRE of the bank after t_wr. Two column
commands of the same kind are never sent in consecutive cycles.

A refresh falls due every t_refi cycles, counted from the end of the start-up
sequence. A new t_refi applies to the interval already running. The scheduler
refreshes when it owes a REF and no row hit is queued, and postpones the REF
otherwise. Once it owes eight it refreshes after at most one more command from the
queue, and after an MRS that already waits for the drained point. A refresh closes
every bank with PREA, waits t_rp, and sends every REF owed, t_rfc apart.

The scheduler never owes more than nine REF, and every refresh ends, when t_refi is
greater than t_rfc and at least half the longest time from owing eight to the next
REF. That time is at most L + 2D + 2 t_rp + t_mod + 17 cycles, where
D = max(t_ras, t_rtp, W + 7 + t_wr) is the longest that one command holds back a
PREA; with the reset values that bound is 441. Requests are served when, besides,
t_refi >= max(t_ras, 4) + max(t_rp, 2) + t_rfc + 4. A refresh can start in the cycle
in which the idle scheduler sends an ACT, since the hold reaches the queue a cycle
late; its PREA then comes max(t_ras, 4) + 1 cycles after that ACT, or after a second
ACT two cycles later, and it ends max(t_rp, 2) + t_rfc after the PREA. Below the
bound every such refresh can end with the next REF owed before the opened row counts
as a row hit, so each ACT is closed by a refresh before its RD goes out. With the
reset values the least t_refi is therefore 481.

An MRS is sent only with every bank closed, and the scheduler sends PREA first when
a bank is open. The DBI and CRC flags of the ring must agree with the DIMM's mode
registers (read and write DBI in MR5, write CRC in MR2). A flag is therefore changed
in the same update as the MRS that changes its mode register, and both take effect
at the same drained point.

After a core reset the core invalidates all 64 rows of every tag macro. The
scheduler starts every bank timer at its maximum and waits t_rfc plus 64 cycles,
counted from ``phy_init_done``. It then sends PREA, waits t_rp, and sends nine REF,
t_rfc apart, because the refresh debt at the reset is unknown. This is the start-up
sequence, and it ends t_rfc after the ninth REF. ``phy_init_done`` must stay 1 until
the next core reset.

Read errors
~~~~~~~~~~~

When a lane raises ``core_rd_error``, no RD appears on ``phy_ca_*`` from the fourth
cycle after the error until at least 64 cycles after the last error. It then pulses
``core_rd_flush`` to every lane and resumes. Every fill that completes in
that time completes with error and is not installed. The ring counts the error for
the lane, and sets the lane's error flag.

DIMM and PHY assumptions
------------------------

The design and its testbench assume the following DIMM and PHY. Read and write
latencies must be programmed to match a different DIMM or PHY.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - assumption
   * - DIMM
     - 16 GB, single rank, x8 devices, 4 bank groups of 4 banks, 17 row bits,
       DDR4-3200
   * - CAS latency (CL)
     - the value of ring register cas_latency_cycles
   * - CAS write latency (CWL)
     - 8 cycles
   * - command path to the lanes
     - ``core_rd_issue`` and ``core_wr_issue`` reach every lane pin 2 cycles after
       the command is on ``phy_ca_*``
   * - PHY read delay
     - for lane k, both words of every RD leave the PHY on rck k, in order, from
       2 + d_k cycles after the DIMM drives the data, CL after the RD
   * - lane spread
     - d_k is between 0 and 6 cycles (6 excluded), with an independent and
       random rck phase on every lane
   * - PHY write delay
     - the PHY delays ``phy_wr_*`` by 2 cycles to the DIMM, so W = CWL - 4 = 4
   * - read latency
     - L is set by training to the largest arrival A over all lanes plus 4, one
       cycle more than the least that works. This meets the bounds of the lane
       timing contract on every lane, because the spread of A is at most 7
       cycles, the lane spread and one cycle of synchronizer uncertainty

Emulator link
-------------

Requests
~~~~~~~~

A request begins with a header beat. A read and a prefetch are the header alone,
with ``emu_req_last`` 1. A write is the header, with ``emu_req_last`` 0, followed
by four data beats, the fourth with ``emu_req_last`` 1.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - 1 to 0
     - opcode
     - 0 read, 1 write, 2 prefetch, 3 reserved
   * - 15 to 8
     - transaction number
     - returned in the response
   * - 19 to 16
     - prefetch count
     - number of lines minus one, so a prefetch covers lines A to A+count,
       ignored in a read or a write
   * - 59 to 32
     - line address A
     -
   * - others
     -
     - ignored

Data beat i (0 to 3) holds line bytes 16i to 16i+15, with byte n of the beat in bits
8n+7 to 8n. A prefetch past line 2^28 - 1 wraps to line 0. The transaction number
is not checked. The emulator may reuse a number once the response to it has
arrived, or after a link reset.

Responses
~~~~~~~~~

A response begins with a header beat. A read response is the header and four data
beats in the request's format, with ``emu_rsp_last`` on the fourth. A write or
prefetch response and every error response is the header alone.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - 1 to 0
     - opcode
     - opcode of the request
   * - 15 to 8
     - transaction number
     - transaction number of the request
   * - 16
     - error
     - the request was not executed or its fill failed
   * - 59 to 32
     - line address
     - line address of the request
   * - others
     -
     - 0

The beats of one response leave in order and are never interleaved with another
response's beats, but ``emu_rsp_valid`` can fall between them.

A write is acknowledged once its data is in the cache. A prefetch is acknowledged
once each of its lines has been installed or was found present, and its response
has error 1 if the fill of any of its lines failed. A read whose own fill fails is
answered with an error header. A request that waits behind a failed fill of its
line is not answered with an error. It replays and fetches the line again.

Errors
~~~~~~

Opcode 3, and a request whose ``emu_req_last`` is on the wrong beat (a read or
prefetch header with last 0, or a write with last before its fourth data beat), is a
framing error. The block discards beats up to and including the next beat with
``emu_req_last`` 1, answers with an error response and executes nothing. The error
response carries the opcode, transaction number and line address of the first
discarded beat, and it can pass or follow any other response. For a write, the first
discarded beat is its header.

Order
~~~~~

Requests to one line take effect, and are answered, in the order in which their
headers were accepted. Responses to different lines leave in any order. A prefetch
acknowledge can pass or follow any other response. The data that a read returns is
the data of the last write to its line accepted before it, or the DIMM's contents if
there was none since the last core reset.

Requests that meet
------------------

Several requests can need one line, set, bank, slot or macro at the same time. The
table gives the outcome in each case. Where it says that the order is free, any
order is correct and the testbench must accept each.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two requests to one line
     - They take effect and are answered in arrival order. A later read returns the
       data of an earlier write. A later write does not change the data that an
       earlier read returns.
   * - a request to a line whose fill is pending
     - It waits behind the fill and replays after it. Several waiting requests
       replay in arrival order. The replay is a hit unless the line was evicted
       in between, in which case the line is fetched again.
   * - a write to a line whose fill is pending, or to a set whose four ways all
       await fills or whose misses wait for a way
     - It waits and keeps the line register of the request input. Later reads and
       prefetches are admitted as usual, but a later write waits at the head of the
       request link, with everything behind it, until the waiting write has
       replayed. Fills and replays go on.
   * - a prefetch of a line that an earlier write or read is allocating
     - The prefetch looks up only after the earlier request's tag write, finds the
       line present or pending and fetches nothing.
   * - a request to a line that was just chosen as a victim
     - The victim's tag is replaced by the new line's in the allocating request's
       tag-write cycle. A read of a dirty victim waits until its write-back has
       been sent, then fetches it again. A write to the victim misses and
       allocates another way.
   * - a write to a line whose write-back is still pending
     - It misses, because the line's tag was replaced when the write-back was
       created, and it allocates without a fetch. If the new dirty copy is evicted
       in turn, the line's two write-backs are sent in age order, and the DIMM ends
       with the later data.
   * - two requests to different lines of one set
     - The later one looks up only after the earlier one's tag write and sees
       the earlier allocation. A way awaiting a fill is never chosen as a victim.
       The choice among the other ways and the order of the answers are free.
   * - a fifth miss to a set whose four ways all await fills
     - It waits in the miss table and allocates when a way is released, once that
       way's fill is done. Misses that wait for a way of one set allocate in the
       order in which they began to wait, and a later miss to that set
       waits behind them even if a way is open. A waiting miss thus allocates
       after at most one release in its set for each miss waiting ahead of it.
   * - a lookup and a tag write on one tag macro (same set parity)
     - The tag write keeps its cycle, and the later request is held at admission
       until its lookup comes after the tag write.
   * - a fill's writes and a hit's reads on one data macro
     - The fill's cycles are booked when its RD is sent and are never moved. The
       hit waits at admission until its two cycles are free in every way. The
       scheduler holds back RDs whose fills would take the next free pair while a
       read or write waits. An RD picked in the cycle in which the request reaches
       the request register is still sent, so the wait is at most L + 3 cycles.
   * - a dirty victim's read-out and the fill of its way
     - A read or write miss reads its dirty victim in its own data cycles. A
       prefetch's dirty victim is read out in the next free pair of cycles of its
       way, and the prefetch's RD is not sent before that read.
   * - an RD and a write-back of one line
     - The RD enters the command queue only after the write-back has been sent to
       the DIMM, and the DIMM returns the written-back data.
   * - commands to different lines of one bank
     - Column commands to an open row go first, oldest first. The order among
       different lines is free. A command never passes an older command to the
       same line.
   * - one write-buffer slot
     - A slot belongs to one write-back from its allocation until its burst has
       left the lanes. Loads and the burst never overlap.
   * - the response FIFO, the miss table, the write buffer and the command queue
     - Space is reserved at admission, and no request is dropped or stalls in the
       pipeline after it has been admitted. A full resource holds admission.
   * - a refresh against queued row hits
     - The REF is postponed while row hits are queued, until eight are owed, and
       then sent as given under `Timing rules`_.
   * - a ring update against traffic
     - New latencies, DBI and CRC settings and an MRS take effect only at the
       drained point described under `Register ring`_. Admission stops while the
       update waits, reads already queued and a forced write drain go on, and
       traffic proceeds once the update has been applied.

Register ring
-------------

The ring is a chain of 42 byte registers clocked by ck_ring. The three control
inputs act at a rising edge of ck_ring as follows.

``ring_shift``
   Every register takes the byte of the register below it, register 0 takes
   ``ring_din``, and the old register 41 leaves. ``ring_dout`` is register 41
   itself. Before the first shift it shows register 41, and after shift n it shows
   the old register 41 - n.

``ring_capture``
   Registers 0 to 23 are loaded from the update registers as they stand before the
   edge, and registers 24 to 41 from the status registers. A capture overrides a
   shift in the same cycle.

``ring_update``
   Registers 0 to 23, as they stand before the edge, are copied into the update
   registers, which are then sent to the core. An update can coincide with a shift
   or a capture.

To write the ring, the byte for register 41 is shifted in first and the byte for
register 0 last. In a daisy chain, ``ring_dout`` of one channel feeds ``ring_din``
of the next, and each channel adds 42 bytes to the chain.

An update is sent to the core by a request and acknowledge handshake. The values
stay stable while the request is open, and the core has taken them 8 ck_ring cycles
after ``ring_update``. An update made while an earlier one is still open is sent
after it, with the values of the latest update. The update is applied in three phases. First, admission
stops, no write-buffer slot may be reserved, and the write buffer drains whatever its
watermark. Second, once no slot is reserved, allocated or loaded, the scheduler
holds every command until none is in flight and every delay slot is empty. Third,
it takes the new values, with the read latency clamped to 2 to 47 and the write
latency to 3 to 31. An MRS is sent then, after PREA, if mrs_request is 1, and the
next command follows t_mod later.

The status registers are refreshed from the core continuously, by a handshake of
their own. A capture made 16 ck_ring cycles after an event in the core shows it.
They are read only, and bytes shifted into them are lost at the next capture.

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 62

   * - byte
     - name
     - reset
     - meaning
   * - 0
     - t_rcd
     - 11
     - ACT to RD or WR, one bank
   * - 1
     - t_rp
     - 11
     - PRE to ACT, one bank
   * - 2
     - t_ras
     - 26
     - ACT to PRE, one bank
   * - 3
     - t_rrd_s
     - 2
     - ACT to ACT, different bank groups
   * - 4
     - t_rrd_l
     - 4
     - ACT to ACT, one bank group
   * - 5
     - t_faw
     - 17
     - window that holds at most four ACT
   * - 6
     - t_ccd_l
     - 4
     - column command to column command, one bank group
   * - 7
     - t_wtr_s
     - 2
     - end of write data to RD, different bank groups
   * - 8
     - t_wtr_l
     - 6
     - end of write data to RD, one bank group
   * - 9
     - t_rtp
     - 6
     - RD to PRE, one bank
   * - 10
     - t_wr
     - 12
     - end of write data to PRE, one bank
   * - 11
     - t_rd_to_wr
     - 6
     - RD to WR, any bank
   * - 12, 13
     - t_rfc
     - 440
     - REF to any command, 16 bits, low byte first (bytes 184 and 1)
   * - 14, 15
     - t_refi
     - 6240
     - refresh interval, 16 bits, low byte first (bytes 96 and 24)
   * - 16
     - t_mod
     - 12
     - MRS to any command
   * - 17
     - cas_latency_cycles
     - 11
     - CL of the DIMM in core cycles, for information only
   * - 18
     - rd_latency
     - 28
     - read latency L in bits 5 to 0
   * - 19
     - wr_latency
     - 4
     - write latency W in bits 4 to 0
   * - 20
     - flags
     - 0
     - bit 0 read DBI, bit 1 write DBI, bit 2 write CRC, bit 3 mrs_request
   * - 21 to 23
     - mrs
     - 0
     - 24 bits, low byte first, with the address in bits 16 to 0 (A16 to A14
       are sent as 000), the bank in bits 18 to 17 and the bank group in bits 20
       to 19
   * - 24 to 31
     - train_arrival
     - 0
     - arrival time A of lane 0 to 7 in bits 5 to 0
   * - 32 to 39
     - error_count
     - 0
     - cycles in which lane 0 to 7 raised ``core_rd_error``, one per missing
       word, saturating at 255
   * - 40
     - error_flags
     - 0
     - bit k is set when lane k has raised a read error since the last core reset
   * - 41
     - status
     - 0
     - bit 0 start-up sequence done, bit 1 recovering from a read error, bit 2 no
       RD or WR in flight and every delay slot empty, at any time

The reset column gives the value after a ring reset. Bits that no field uses
(byte 18 bits 7 and 6, byte 19 bits 7 to 5, byte 20 bits 7 to 4 and byte 23 bits 7
to 5) are dropped by an update and read back as 0. The core's own copy of bytes 0
to 23 takes the reset values at a core reset, and an update still open at a core
reset is taken again after it. Its counters and flags (bytes 24 to 41)
are cleared by a core reset and reach the ring with the next status refresh.

Resets
------

Each of the three reset inputs is asserted asynchronously and released through a
synchronizer in its own clock domain. No port accepts a transfer while the logic
behind it is in reset, and no output shows a command or a valid beat then. In
``scan_mode`` every reset is held released.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - what it clears
     - what is seen at the ports
   * - rst_core_n
     - Both link FIFOs on both sides, every outstanding request, the miss table,
       the command queue, the write buffers, every lane's read path on ck_core and
       on rck, and the parameters in use, which return to the reset column of the
       ring table. The cache loses its contents, and every write not yet written
       to the DIMM is lost.
     - The emulator link closes as described below. Requests already accepted
       are never answered. Commands launched at the first three rising edges of
       ck_core after ``rst_core_n`` falls are complete and legal. From the fourth,
       ``phy_ca_cs_n``, ``phy_ca_act_n`` and ``phy_ca_cke`` are 1, and
       ``phy_wr_en``, ``phy_ca_odt``, ``phy_ca_addr``, ``phy_ca_bg`` and
       ``phy_ca_ba`` are 0, and no partial command appears. After release the
       core runs the start-up sequence of `Timing rules`_, and only then admits
       requests. The request link accepts beats again once both sides of the
       link are released, and they wait there.
   * - rst_emu_n
     - Both link FIFOs on both sides. Every request already in the core is marked
       stale.
     - The emulator link closes as described below. A request whose beats were
       not all taken by the core is lost. Stale requests complete their cache and
       DRAM work, but their responses are dropped. The DIMM traffic goes on.
   * - rst_ring_n
     - The ring registers and the update registers, which return to the reset
       column of the ring table.
     - ``ring_dout`` shows 0, and the status registers read 0 until their first
       refresh. The parameters in use do not change. An update that is open at the
       reset either completes with the values sent or is lost, never taken in
       part, and no update starts by itself. ``ring_shift``, ``ring_capture``
       and ``ring_update`` are ignored at the first 4 rising edges of ck_ring
       after ``rst_ring_n`` rises.
   * - rck domains
     - A lane's rck logic is reset by the core reset through its own synchronizer.
     - Words that arrive on ``phy_rd_*`` while a lane's rck side is in reset,
       and in the first 15 cycles after its core reset ends, are dropped. Words
       that arrive from the 18th cycle on are handled as in normal operation.

A beat can still be transferred on the link at the first three rising edges of
ck_emu after ``rst_core_n`` or ``rst_emu_n`` falls, and it is lost with the FIFO.
From the fourth edge, ``emu_req_ready`` and ``emu_rsp_valid`` are 0. They rise only
after both ``rst_core_n`` and ``rst_emu_n`` have been released and each side has
seen the other's release, within 20 ck_emu cycles of the later release. The emulator
then drops the request it is sending, whose beats are lost, and starts again with a
header once the link reopens.

A write that was accepted but not acknowledged before a reset may or may not have
taken effect, and a read of its line afterwards returns either value. A line whose
WR was sent and whose burst had not ended on the pins when ``rst_core_n`` was
asserted has undefined contents in the DIMM.

Scan
----

``scan_in`` and ``scan_out`` bits 2k and 2k+1 are chains 0 (ck_core) and 1 (rck)
of lane k. Bits 16 to 19 are the top's ck_core chains, bit 20 its ck_emu chain and
bit 21 its ck_ring chain. Every chain stays in one clock domain. The scan flop has
only an inverted output, and a chain can invert its data between ``scan_in`` and
``scan_out``. In ``scan_mode`` the macro chip enables are held off, and shifting
writes nothing into the macros. Outside ``scan_mode``, ``scan_out`` carries no
defined value and ``scan_en`` must be 0.
