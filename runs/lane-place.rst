lane-place: the lane placed at 800 MHz
======================================

The lane was placed in its 55.08 by 90.72 um outline at 58.0% utilization
after synthesis, with every functional flop swapped to SDFHx1 and the clock
gates in, timed at the slow corner with 5% OCV and 40 ps of setup
uncertainty.

The first placement had +494.5 ps of setup slack after timing repair. A later
run timed scan_en at 800 MHz in the flow's constraints and lost all but 46 ps
to the 14,778-sink enable net. Sign-off holds scan_en by case analysis in the
func mode and times it at 100 MHz in shift, so the flow's constraints now leave
the enable free and buffered, without a setup check at 800 MHz.

.. list-table::
   :header-rows: 1

   * - run
     - global placement WNS
     - after repair WNS
     - hold
     - cells
     - SLVT
   * - lane-place-1
     - +496.7
     - +494.5
     - 0.0
     - 12,217
     - 8.4%
   * - lane-place-2
     - +482.0
     - +477.4
     - +0.6
     - 12,303
     - 13.2%

lane-place-3 reran the placement on commit 847da9a with the placement hooks
connecting the supplies of new buffers, with the same figures as lane-place-2.

Every register path of the lane has more than 470 ps of slack, so no RTL change
was needed there. Global routing reported no overflow. Not run: clock tree,
routing, scan stitching.
