carnarvon-eco-2: the top's ECO with swaps, a few hold buffers and the route spot's nets
======================================================================================

The routed top of carnarvon-route-6 leaves two items that need a route: 14 violations in
one spot of about 1 by 1 um at (299, 207) um, and hold at FF on 8 paths from input ports
whose cells have no slower flavour. This run tried the ECO kind ``both``
(``scripts/flow_stage.sh``): the metal-free swaps first, then ``flow/common/eco.tcl`` with
hold buffers for what the swaps left and the route spot's seven nets named in
``flow/carnarvon/eco_route_nets``, routed again. Every earlier stage's inputs were
unchanged and kept.

``make carnarvon-eco`` with ``ECO_KIND=both`` as the top's default, on 14 threads, started
at 23:45 UTC. (A first start at 23:19 stopped in ``eco.tcl`` on the first named net: the
database keeps brackets in net names escaped. The script now tries the escaped name too.)

Swaps, as in carnarvon-route-6:

::

   [INFO FLW-0970] swap ECO before: setup 73.29 ps, hold -15.58 ps, margins 0 and 2 ps, 0 pins over the slew limit, 0 over the capacitance limit
   [INFO FLW-0973] swap ECO after: 418 cells swapped (418 tries, 0 undone), setup 73.29 ps, hold -12.86 ps, 23 endpoints under the hold margin, 0 pins over the slew limit, 0 over the capacitance limit

Repair and route on the swapped database, with the finishing stage's extraction (the swaps
keep every wire):

::

   [INFO RSZ-0046] Found 23 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 23 hold buffers.
   [INFO FLW-0958] 7 nets named by ECO_ROUTE_NETS routed again
   [INFO FLW-0959] 55 nets on 27 cells abutting a changed cell routed again
   [INFO FLW-0962] 23 cells added, 0 resized or moved
   [INFO FLW-0961] 159 nets routed again, 46 of them on changed pins

As in carnarvon-route-6, the route stopped 15 minutes into its first pass on DRT-1231 at
``u_link_response.storage[6].word[251]/D``; the stage destroyed the wire of
``rsp_data[251]`` and routed again. The second attempt, capped at ten passes:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - pass
     - violations
     - wall time
   * - 0
     - 390
     - 15 min 31 s
   * - 1
     - 172
     - 14 min 19 s
   * - 2
     - 163
     - 53 s
   * - 3
     - 143
     - 33 s
   * - 4 to 10
     - 143
     - 0 s each

Peak memory 32.0 GB. The stage stopped with "detailed route left 143 violations" (kept as
``6_1_eco_unclean.odb``, with the router's report ``eco_route_drc.rpt``): shorts 29 on M2,
22 on M3, 10 on M4, 3 on V2; end-of-line keep-outs 21 on M2, 9 on M4, 8 on M3, 6 on M5;
metal spacings 23; cut spacings 5; end of line 4. Nearly all are between a net routed
again and a net that kept its wire; the nets with most are the two long nets of the spot,
``net8116`` (25) and ``net11180`` (19), and the spot's two clock nets (13 and 12). They
lie in about 20 areas of 10 um along those nets' paths (x 80 to 340 um), most near
(290 to 340, 200 to 220) um. From the fourth pass on the router did no work at all, as in
carnarvon-eco-1 and carnarvon-route-6, with 159 nets routed again where those runs had
3,319.

The top's ECO therefore stays ``swap`` by default; ``ECO_KIND=both`` gives this run's
stage, and ``ECO_ROUTE_END_ITERATION`` caps the route's passes (ten for the top).

Second round, by hand
---------------------

The stalled database (``6_1_eco_unclean.odb``, which holds the router's 143 markers) was
taken as the finished database of a separate work folder, with the finishing stage's SDC and
SPEF, and ``flow/common/eco.tcl`` of commit bb34854 ran on it through the flow's make on 14
threads, with ``ECO_HOLD_MARGIN=-1000`` (no repair) and ``ECO_ROUTE_END_ITERATION=8``,
started at 01:23 UTC:

::

   [INFO FLW-0969] 143 routing violations in the router's list for pass end
   [INFO FLW-0960] 94 nets routed again for 143 routing violations
   [INFO FLW-0961] 296 nets routed again, 0 of them on changed pins

The 296 are the 94 nets that the markers name and the nets with a wire on M1 to M3 or a V1
or V2 via within 0.1 um of a marker. The route went 1,999, 109, 62 and 0 violations after
passes 0 to 3, in 45 minutes. Right after the route's count was printed the session stopped
on ``invalid command name "iif"``, reported at line 426 of the script, which in that
version lies between the check of the router's count and the check that every net is routed,
before it wrote the database, so the clean route was lost. No command of the script or of the
flow's scripts is named so, and ``design_is_routed`` and ``check_antennas`` run without it
on the finished database in a session of their own; the source is not found.

A route that stalls can thus be taken on by a route of the nets at its markers and near
them. ``flow/common/eco.tcl`` now does so in the same session, up to ``ECO_ROUTE_ROUNDS``
routes in all (three for the top's routing kinds), and writes a clean route
(``6_1_eco_routed.odb``) before its checks, which print their Tcl trace if they fail.
