carnarvon-eco-3: the top's ECO routed clean, with swaps and 23 hold buffers
===========================================================================

``ECO_KIND=both make carnarvon-eco`` at commit d0aa327 (the ECO route in rounds, the route
spot's nets and ``rsp_data[251]`` in ``flow/carnarvon/eco_route_nets``), on 14 threads,
started at 02:48 UTC from the finishing stage of carnarvon-route-6; every earlier stage's
inputs were unchanged and kept. A continuous-integration run at the lowest priority shared
the machine during the swaps and the first two passes.

Swaps, as in carnarvon-route-6 and carnarvon-eco-2: 418 cells, hold -15.58 to -12.86 ps
with slow and fast corners loaded, 23 endpoints left under the 2 ps margin.

Repair and route:

::

   [INFO FLW-0963] before: setup 73.29 ps, hold -12.86 ps, margins 0 and 2 ps, 0 pins over the slew limit, 0 over the capacitance limit
   [INFO FLW-0958] 8 nets named by ECO_ROUTE_NETS routed again
   [INFO FLW-0959] 55 nets on 27 cells abutting a changed cell routed again
   [INFO FLW-0962] 23 cells added, 0 resized or moved
   [INFO FLW-0961] 160 nets routed again, 46 of them on changed pins

With ``rsp_data[251]`` routed again from the start, the route did not stop on DRT-1231, and
its first round ended clean:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - pass
     - violations
     - wall time
   * - 0
     - 247
     - 15 min 16 s
   * - 1
     - 29
     - 13 min 58 s
   * - 2
     - 20
     - 52 s
   * - 3
     - 0
     - 17 s

Peak memory 32.0 GB, 30 min 26 s for the route. No second round was needed. The checks after
the route passed (every net routed; antennas: 0 net and 0 pin violations), fill placed
217,019 cells, and the script's own estimate read setup +73.29 ps and hold +2.00 ps. The
final report and the GDS merge followed; the stage ended at 04:15 UTC. carnarvon-eco-2's
route, with the same cells and seven of these eight nets, went 390, 172, 163 and 143 and
stalled; which of the two differences (``rsp_data[251]`` routed again before the route
instead of after a stop, or the attempt's restart) decides it is not known.

The top's ECO kind is now ``both`` by default; the stage built here has the inputs of that
default, so ``make`` keeps it.

Sign-off of this stage is in carnarvon-signoff-5.
