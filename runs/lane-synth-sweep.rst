lane-synth-sweep: the write-buffer depth
========================================

The first synthesis of the lane was run at every accepted write-buffer depth
with the flow's settings (corner WC, LVT, RVT and SLVT cells, no adder map,
``-noabc``), on the lane RTL before its first commit. The count is that of
``1_2_yosys.v``, with buffers and ties and without them.

.. list-table::
   :header-rows: 1

   * - WRITE_DEPTH
     - cells
     - without buffers and ties
   * - 32
     - 9,581
     - 9,021
   * - 40
     - 10,737
     - 10,116
   * - 48
     - 11,859
     - 11,166
   * - 52
     - 12,456
     - 11,736

A write-buffer entry costs about 146 cells, so the planned 20,000 cells would
need about 130 entries. Every accepted depth is far under the estimate, and 52,
the top of the accepted range, comes nearest. WRITE_DEPTH is now 52 in the
package, and the lane outline is sized for it. The lane's own estimate of
20,000 cells was not met, and nothing was added to reach it.
