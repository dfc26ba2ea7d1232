rtl-mends-1: five RTL mends and their tests, and the hit latency from the first load
====================================================================================

Five defects were found at the ports of the design of release 1.0 (RTL at 4573f3f). Each
was mended at its cause in commit ae0f46d, with a test that fails on the RTL of commit
69d121c and passes on the mended RTL. The benches ran at zero delay in Verilator 5.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - unit
     - cause
     - mend
   * - ``lane_write_crc``
     - message bits in the specification's order (beat 0 bits 0 to 7 first), not the
       x8 write CRC mapping of JESD79-4
     - D[8j+b] is DQ j of beat b, D[64+b] is DBI_n of beat b, D[71] first
   * - ``lane_elastic_buffer``
     - the drain after a core reset lasted 8 cycles, while the rck side leaves reset
       about four cycles later and a word takes about five more to reach the
       synchronized write pointer
     - 21 cycles, which pass over every word of the first 16 cycles
   * - ``lane_arrival_counter``
     - a measurement ended only on a word that a read still waited for
     - it ends on the next word that leaves the elastic buffer
   * - ``sched_refresh``
     - the start-up wait counted down from the reset release
     - it counts only once ``phy_init_done`` is seen
   * - ``sched_write_table``
     - the batch marks used free slots, which rise only once a burst has left the
       lanes, well after its WR
     - the marks count write-backs not yet moved to the command queue

Lane bench
----------

``make lane-sim``: three tests at nine rck phases (1, 3, 98, 102, 312, 625, 938, 1,247 and
1,249 ps after the ck_core edge).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - test
     - RTL of 69d121c
     - mended RTL
   * - write_crc
     - 9 of 9 fail: beat 8 of the burst 12 34 56 78 9A BC DE F0 is 9C, not E1, and
       106 to 108 of 108 random CRC beats are wrong
     - 9 pass, 0 of 108 wrong
   * - reset_drop
     - 9 of 9 fail: for k = 3 to 15 the read issued in the first cycle after the reset
       returns the words of the read before it
     - 9 pass for k = -1 to 15
   * - arrival
     - 9 of 9 fail: 13 after the late read, then 43, 51 or 63
     - 9 pass: 13, 20, 13 at gaps of 10, 18 and 30 cycles

With the drain of 21 cycles, a read issued in the first cycle after the reset gets its own
words when they arrive 17 or more cycles after it, and an error below that, at each phase
tried. A drain of 20 cycles kept the second word of a burst that arrived 16 cycles after the
reset, and 24 cycles served the first read only from 20 cycles on.

Top bench
---------

``make sim``, ten runs. On the RTL of 69d121c every run fails, since the DIMM model now
rejects a command earlier than t_rfc + 64 cycles after ``phy_init_done`` (the first PREA
came 478 cycles after it in the usual runs and 6 cycles after it in ``core_reset``, which
raises ``phy_init_done`` 2,660 cycles after the reset release). ``random`` with seed 2 also
fails the write CRC (for example lane 0 at cycle 8,991: E6 sent, 9B expected), and
``write_batch`` sends 36 WR in its first batch against 16. On the mended RTL all ten runs
pass in 89.0 s of simulation; the first PREA comes 510 cycles after ``phy_init_done``.

Hit latency from the first load
-------------------------------

``make hit-latency`` replays ``tests/cases/hit_latency/hits_behind_prefetch_fills.txt`` at a
read latency of 28: sixteen cached lines, then 131 steps, each a 16-line prefetch of missing
lines and a read of a cached line sent 0 to 130 cycles later.

::

   hits measured 132, 131 behind a prefetch, 36 of them over 7 cycles from first load
   worst hit latency from first load 38 cycles (spacing 12, 13 ck_emu cycles)
   worst hit latency from admission 7 cycles
   worst from first load 38 is over the limit of 7
   HIT LATENCY FAIL

The worst hit waited 31 cycles, L + 3, at the request register. The hold that keeps RDs
from taking a waiting hit's data cycles reaches the scheduler through the registered
``fill_free``, so an RD picked in the hit's first cycle at C0 is still sent and its fill
takes the next free pair. The specifications gave the wait as one read latency; they now
give L + 3, and the check fails when a hit takes more than 7 + L + 3 cycles as well as on
the limit of 7. The check was seen to fail on a limit that is not a number and on a missing
case file. It is not part of continuous integration, since its bench takes about seven
minutes to build.

Not run: the mended RTL has not yet been through the sign-off bench, coverage or mutants,
or any layout; the alignment run and ``make fourstate`` were not run on it.
