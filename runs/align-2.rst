align-2: lane alignment grid and four-state simulation on the mended RTL
========================================================================

``make align`` and ``make fourstate`` were run side by side at commit 357e2dd, whose RTL
is that of the mends (ae0f46d), beside the top's finishing stage. Verilator built the
alignment bench in about 8 minutes on two threads; each of the nine runs took 9 to 19 s.
Icarus built and ran the four-state simulation in about 10 minutes. Both passed.

The grid is that of align-1 (three seeds, each with its own rck phases and PHY delays,
at the trained latency L = 25 and at 28 and 32). Each seed drew the same phases and
delays as in align-1, and every figure came out the same as there:

.. list-table::
   :header-rows: 1
   :widths: 8 8 10 18 26 12

   * - seed
     - L
     - fills
     - arrival spread
     - core cycles after ``core_rd_issue``
     - verdict
   * - 1
     - 25, 28, 32
     - 416 each
     - 5.91 cycles
     - 11 to 16 (6)
     - pass
   * - 2
     - 25, 28, 32
     - 416 each
     - 5.17 cycles
     - 11 to 16 (6)
     - pass
   * - 3
     - 25, 28, 32
     - 416 each
     - 5.33 cycles
     - 11 to 16 (6)
     - pass

In every run all eight lanes were written into the data macros in one cycle, at
RD + 2 + L + 2. The lines of seed 1 at L = 25::

   align: 416 fills, all eight lanes written in one cycle at RD + 2 + L + 2, L = 25
   align: 832 return words with all lanes valid, rck phases 257 572 556 955 261 199 123 681 ps,
   align: lane delays 3 5 3 3 5 1 4 0 cycles
   align: arrivals by lane 14.71 16.96 14.94 14.26 16.71 12.66 15.60 11.04 cycles after core_rd_issue, 417 reads
   align: arrival spread 5.91 cycles, over core cycles 11 to 16 after core_rd_issue (6 cycles)

The four-state simulation (the top in Icarus, which starts every register unknown; it
fails on a control output that is unknown after the first reset has acted; three core
resets, after an ACT, a REF and a WR)::

   core reset after ACT at 6026.250 ns with 6 requests outstanding
   core reset after REF at 13521.250 ns with 12 requests outstanding
   core reset after WR at 19473.750 ns with 13 requests outstanding
   checked: 20308 core cycles, 6344 ck_emu cycles, 1266 ck_ring cycles
   checked: commands ACT 44 RD 44 WR 1 PREA 6 REF 38, 29 responses
   fourstate pass

The faulty copy of align-1 (one lane a cycle late) was not run again on this RTL. The rck
edges carry no insertion delay or skew from the layout.
