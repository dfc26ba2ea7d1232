carnarvon-size: the top's own cell count
========================================

The first synthesis of the top, with the lanes as black boxes, gave 76,654
cells at 05:02, against the plan's estimate of 19,000 and the sign-off ceiling
of 1.5 times the locked 38,000 (57,000 cells without buffers and ties). The
review's finding R11 had expected 20 to 35% over the estimate. A hierarchical
synthesis showed where the cells were.

.. list-table::
   :header-rows: 1

   * - module
     - cells, first count
   * - cache_misses
     - 20,008
   * - sched_write_table
     - 12,398
   * - link_response
     - 7,144
   * - sched_queue
     - 6,149
   * - sched_bank
     - 5,056
   * - cache (own)
     - 5,024

The storage flop counts match the plan (15,000 flops), so the excess was in
the read multiplexers and per-entry logic. The read ports of the miss table,
the link FIFOs, the replacement bits and the write table were rebuilt as
one-hot AND-OR selects, the miss table's state was cut to three bits, the
scheduler's per-entry bank lookups became one-hot with one shared precharge
compare, and wide storage that was held by enable multiplexers is now
clock-gated (346 clock gates in all). Every top bench log and the scheduler
bench output were identical before and after, cycle for cycle.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - without buffers and ties
     - flops
   * - before
     - 67,778
     - 62,390
     - 15,089
   * - carnarvon-area
     - 56,721
     - 52,587
     - 15,040

The top now passes the size bar but is 2.8 times the plan's estimate. The miss
table's five read ports and the write table's line read and compare are the
rest of the excess, and neither shrinks further without a change of the
architecture.
