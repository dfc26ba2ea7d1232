carnarvon-cts-3: clock units placed in time
===========================================

The tree of carnarvon-cts-2 left ck_core spread over 251 to 678 ps at SS. A
trace of its sinks from placement parasitics showed where the spread came from:

- the ungated registers sat at the end of a chain of eight delay buffers that
  the tree builder had put in to balance them against the clock gates' tree,
  and their leaves reached 650 to 680 ps;
- the SRAMs, hung on the nearest register leaf, loaded that leaf with up to
  170 um of wire and came 0 to 140 ps after the registers' median;
- the lanes' registers, behind the BUFx16f trunk and their own 211 ps tree,
  came about 100 ps before it.

The tree builder cannot be told to balance against a latency given from
outside, so the top's post-tree hook (``flow/carnarvon/cts_post.tcl``) now
places clock units in time after the tree is built. A unit is a clock gate, an
ungated leaf buffer, an SRAM's own clock buffer or the lane trunk, and its
sinks are the registers (or SRAM pins, or lane pins plus 211 ps) below it.
Each SRAM first gets a BUFx8 beside its pin, fed from the ungated net whose
arrival lies 100 ps ahead of the registers' median. Then, over four passes,
every unit whose sinks begin before a 90 ps window ending at the 99.5th
percentile gets BUFx4f delay buffers ahead of it (about 19 ps each, measured),
as far as its own latest sink allows. A unit that ends after the window loses
delay buffers, or moves to an earlier ungated net nearby.

Two earlier forms failed, on the same placement and a database saved before
the hook: moving units to earlier or later nets (one pass moved 273 of 396
units and widened the spread, because each move loaded a net that fed other
units), and delaying toward a target below the 99th percentile with a guessed
18 ps a buffer (1,936 buffers; BUFx2 of the RVT flavour takes 34 to 38 ps here).

Run on the committed flow
-------------------------

The top was placed again against the views of the placed lane of lane-route-2
(carnarvon-place-6: 57,619 synthesized cells, +40.4 ps of setup at SS with
ideal clocks, +0.2 ps of hold at FF). Its tree, at SS with placement
parasitics, the lanes counted with their own 211 ps:

::

   [INFO FLW-0935] ck_core registers: 13022, arrival 493.2 to 622.3 ps, median 569.0 ps
   [INFO FLW-0937] ck_core before the units are placed in time: 13046 sinks, 438.7 ps to 623.0 ps, 1% at 503.4, 99% at 612.7
   [INFO FLW-0936] pass 1: window 524.8 to 614.8 ps; 459 buffers ahead of 188 units, 0 taken out, 0 units moved earlier
   [INFO FLW-0937] ck_core after pass 1: 13046 sinks, 523.3 ps to 677.2 ps, 1% at 560.2, 99% at 657.1
   [INFO FLW-0936] pass 2: window 524.8 to 614.8 ps; 0 buffers ahead of 0 units, 38 taken out, 0 units moved earlier
   [INFO FLW-0937] ck_core after pass 2: 13046 sinks, 523.3 ps to 624.0 ps, 1% at 560.2, 99% at 617.5

.. list-table::
   :header-rows: 1

   * - figure
     - carnarvon-cts-2
     - carnarvon-cts-3
   * - ck_core sinks at SS, earliest to latest
     - 251 to 678 ps
     - 523.3 to 624.0 ps
   * - SRAM clock pins
     - 518 to 678 ps
     - 577.5 to 619.8 ps
   * - lane pins (registers about 211 ps later)
     - about 235 ps
     - 312.3 to 324.1 ps
   * - hold buffers in the tree stage's repair
     - 7,713
     - 5,774
   * - setup after the repair, worst, total
     - -180.8 ps, -692 ps
     - -97.3 ps, -146.3 ps

The spread of 100.7 ps stands at the skew target, and the latest sink at
624 ps stands 24 ps over the 600 ps insertion limit; both figures come from
placement parasitics before legalization and routing, and the lanes' part
rests on their mean latency rather than on flat timing. The worst setup
endpoint is now ``scan_out[15]``: lane 7's rck chain leaves its lane's
``scan_out[1]`` pin, which no buffer drives since the lane's ECO stage was
set aside, and crosses the die to the west edge. None of these figures is
from extracted parasitics.
