lane-route-2: the lane again, with its register names kept
============================================================

The first whole sign-off run of the lane (lane-route-1) failed its rtl check on
242 of 5,463 registers. Two things in synthesis caused it:

- ``u_write_delay.slot_number`` was an unpacked array of 28 six-bit words.
  Yosys read it as a memory, merged its 28 fixed-address write ports and
  widened it to two rows of 96 bits, so the flops took row names
  (``slot_number[1][0]`` held stage 16). The check pairs registers by name,
  so stage 1 was compared with stage 16 and stages 2 to 16 stayed unpaired,
  with everything that reads them.
- The elastic buffer's Gray registers held the pointer's top bit a second
  time, and synthesis merged the two flops into ``read_gray[4]`` and
  ``write_gray[4]``, which the check does not accept.

The slot numbers are now a packed array, and each Gray register keeps four
bits beside the pointer's top bit (commit 4573f3f). The synchronizers still
take five bits, so the crossings and the bench are unchanged; the Gray report
now also finds a synchronizer fed by a concatenation.

The lane then ran from synthesis to GDS with two more changes: its scan chains
are reordered by clock leaf after the tree, as the top's are, and the repair
after global routing keeps a hold margin of 3 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-route-1
     - lane-route-2
   * - scan links between clock leaves (ck_core chain)
     - 4,335
     - 505
   * - hold buffers at the tree, at global routing
     - 826, 217
     - 166, 206
   * - detailed routing violations, iteration 0; time on 8 threads
     - 6,132; 6,117 s
     - 6,229; 6,223 s
   * - hold at FF after extraction (sign-off)
     - -3.5 ps, 161 endpoints
     - -3.1 ps, 3 endpoints

The ECO stage then failed twice. On lane-route-1 it read the extracted
parasitics for one corner only, so hold repair saw 1,439 misses where sign-off
saw 161, and its detailed route stopped with DRT-1231 on a flop's SE pin next
to a new buffer. It now reads the parasitics at every corner and routes the
nets of every cell that abuts a new one again. On lane-route-2 it placed 12
hold buffers and two port buffers and rerouted 182 nets, but detailed routing
ran 57 minutes and stopped with DRT-1231 on another flop's SI pin, away from
the new cells:

::

   [ERROR DRT-1231] Pin u_write_buffer.entry\[35\].half\[0\].bits\[31\]$_DFF_P_/SI does not have access point

The views, the hand-off and sign-off now read the finishing stage's database.

Sign-off
--------

``signoff run signoff/lane.toml -j 4 --record`` on the finishing stage's
database (commit c8266c9), 3,339 s beside other runs:

::

   FAIL  rtl          5 of 6 items passed, 281 s
         fail pending/*: nothing fails under the pending row lane:rtl: remove the row
   OPEN  electrical   12 of 13 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
   OPEN  slack        31 of 33 items passed
         fail hold/func/FF: -0.003069 ns (at least 0), u_write_buffer.group_half[218]$_DFF_P_/QN
              to u_write_buffer.entry[6].half[0].bits[13]$_DFF_P_/SI; 3 of 11303 endpoints miss
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row lane:record: remove the row
   SIGNOFF FAIL lane (not signed off): 23 passed; failed: rtl, record; open: slack, electrical

The rtl check and the record failed only on their pending rows, which are
removed. A run of the four checks that had failed or stayed open
(``--only rtl,record,slack,electrical``) then gave rtl and record passing and
slack and electrical open, so on this database every miss of the lane stands
in signoff/pending. The crossings check passes as well.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / shift SS
     - +337.8 ps / +720.1 ps
   * - hold slack, FF / TT / SS
     - -3.1 ps / +3.1 ps / +7.7 ps
   * - clock latency (mean, ck_core SS), skew, clock slew at TT
     - 196.4 ps, 21.0 ps, 23.6 ps
   * - power on the workload, of which clock
     - 2.60 mW, 1.28 mW
   * - static IR drop
     - 0.22% (1.5 mV), limit 1%
   * - cells in the netlist, placed cells, utilisation
     - 11,730, 13,854, 63.6%
   * - wire length (M2 to M6)
     - 92,801 um
   * - mutants, all / control
     - 27 of 30 / 20 of 20
   * - lines, branches
     - 99.0%, 98.2%

The project's own scripts on the routed lane with its SPEF, timed alone
(``make clock-report gray-report slvt-report TIMING_TOP=lane``):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - ck_core insertion, skew (4,968 sinks)
     - 224.7 ps, 25.5 ps
     - 132.9 ps, 17.7 ps
     - 600 ps through the hierarchy, 100 ps
   * - rck insertion, skew from the lane pin (636 sinks)
     - 191.9 ps, 19.6 ps
     - 106.8 ps, 6.7 ps
     - 350 ps, 80 ps
   * - elastic write pointer, 5 bits: delay, skew
     - 174.5 ps, 80.6 ps
     - 79.3 ps, 30.5 ps
     - 1.0 ns, 150 ps
   * - elastic read pointer, 5 bits: delay, skew
     - 129.7 ps, 48.3 ps
     - 67.3 ps, 25.8 ps
     - 1.0 ns, 150 ps
   * - SLVT share
     - 1,379 of 13,854 cells, 10.0%
     -
     - 28%

The write pointer's skew rose from 32.0 to 80.6 ps at SS. Its slow bit is
``write_gray[3]`` (174.5 ps against 95.6 to 111.8 ps for the others): the rck
chain now ends on that flop, which also drives the unbuffered ``scan_out[1]``
port and its load. It stays within the 150 ps limit, and a port buffer would
take the load off it.
