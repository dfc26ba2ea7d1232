carnarvon-route-6: the top's detailed route at the mended RTL, its finishing and ECO stages
==========================================================================================

``make carnarvon-route`` at commit 6a506a1 from the global-route database of
carnarvon-rebuild-11 (every earlier stage's inputs unchanged and kept), with no cap on the
router's passes, on 14 threads, started at 10:28 UTC. A continuous-integration run at the
lowest priority shared the machine from the second pass on. The router writes the database
after each pass (``droute_passes/drt_iterN.odb``). The working session ended in the sixth
pass, which stopped the run.

Pin access took about 4 min (632 unique instances).

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 18 30

   * - iteration
     - violations
     - wall time
     - peak memory
     - largest kinds (layer)
   * - 0
     - 28,115
     - 58 min
     - 29.8 GB
     - end-of-line keep-out 6,765 (M2), recheck 4,751 (M2) and 2,986 (M3), short 1,692
       (M2), metal spacing 1,446 (M3)
   * - 1
     - 3,885
     - 1 h 15 min
     - 32.1 GB
     - end-of-line keep-out 1,104 (M2), metal spacing 555 (M3), recheck 387 (M2), end
       of line 220 (M2), short 132 (M2)
   * - 2
     - 3,000
     - 48 min
     - 32.1 GB (run's peak)
     - end-of-line keep-out 771 (M2), metal spacing 389 (M3), recheck 293 (M2),
       end-of-line keep-out 172 (M4), end of line 142 (M2)
   * - 3
     - 145
     - 30 min
     -
     - end-of-line keep-out 39 (M2), metal spacing 34 (M3), end-of-line keep-out 10 (M3)
   * - 4
     - 29
     - 19 min
     -
     - metal spacing 11 (M3), 3 (M2), 2 (M4), 2 (M6); end-of-line keep-out 3 (M3), 3 (M4);
       short 1 (M2), 1 (M3); end of line 1 (M3), 1 (M4); cut spacing 1 (V3)
   * - 5
     - (stopped)
     -
     -
     - 20 violations at 60% of the pass

Wire length after the fourth pass: 744,662 um. The uncapped route of release 1.0
(carnarvon-route-5) stood at 28,924, 4,355, 3,113, 286 and 77 after the same passes.

Finishing and ECO
-----------------

The next working session took the fourth pass's database as the route as it stood
(``ROUTE_FROM_PASS=1 make carnarvon-eco``, commit 357e2dd, on 14 threads). The pass's
database holds no marker list of its violations, so the ECO stage had no routing marker to
route again (``0 routing violations in the router's list``); its detailed route checks the
whole block.

The finishing stage took 15 minutes (fill, the final report without timing, GDS merge).
The ECO stage read the finished database at all three corners:

::

   [INFO FLW-0963] before: setup 73.29 ps, hold -15.58 ps, margins 0 and 2 ps, 0 pins over the slew limit, 0 over the capacitance limit
   [INFO RSZ-0046] Found 468 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 413 hold buffers.
   [INFO FLW-0959] 1294 nets on 653 cells abutting a changed cell routed again
   [INFO FLW-0962] 413 cells added, 0 resized or moved
   [INFO FLW-0961] 3319 nets routed again, 824 of them on changed pins

The worst hold endpoint before the repair was ``u_lane7/scan_in[1]``.

The ECO's route (14 threads) stopped 10 minutes into its first pass on DRT-1231 at
``u_link_response.storage[6].word[251]/D``; the stage destroyed that net's wire
(``rsp_data[251]``) and routed again. The second attempt ran to the router's end:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - pass
     - violations
     - wall time
   * - 0
     - 10,886
     - 21 min
   * - 1
     - 4,214
     - 20 min
   * - 2
     - 4,011
     - 3 min 51 s
   * - 3
     - 3,834
     - 1 min 38 s
   * - 4
     - 3,829
     - 5 s
   * - 5 to 64
     - 3,829
     - under 1 s each

The stage stopped with "detailed route left 3829 violations" (kept as
``6_1_eco_unclean.odb``): shorts 661 on M2, 644 on M3, 388 on M4; end-of-line keep-outs
849 on M2, 288 on M3, 261 on M4; metal spacings 156 on M3 and 104 on M2; the rest
end-of-line and cut spacings. They are spread over the cache and scheduler (x 50 to 480 um),
192 of them against VDD or VSS. Every net has its global-route guides in the database
(68,446 nets with guides, 40 without), so missing guides are not the cause. As in
carnarvon-eco-1, the passes from the fifth on did no work: the router's windows with
violations were skipped. In the router's public source (a recent version, not checked
against the one installed), passes 0 to 2, 17 and 25 rip up every net in a window, and
after the first pass a window that holds none of the router's markers is skipped; why the
windows here hold none has not been found. This is the third ECO route on the top that stalls, so the top's ECO no longer
routes.

Metal-free hold ECO
-------------------

The top's ECO stage now swaps cells on paths under the hold margin to a slower flavour of
the same cell (SLVT to LVT, LVT to RVT; ``flow/common/eco_swap.tcl``), which keeps every
wire. A swap is kept only if its endpoint's hold slack rises and setup, slew and
capacitance stay within their limits. ``make carnarvon-eco`` (commit b444f68's script, 14
threads) on the finished database, with slow and fast corners loaded:

::

   [INFO FLW-0970] swap ECO before: setup 73.29 ps, hold -15.58 ps, margins 0 and 2 ps, 0 pins over the slew limit, 0 over the capacitance limit
   [INFO FLW-0971] round 1: 468 endpoints under the hold margin
   [INFO FLW-0971] round 2: 25 endpoints under the hold margin
   [INFO FLW-0971] round 3: 23 endpoints under the hold margin
   [INFO FLW-0972] round 1: 416 swaps kept
   [INFO FLW-0972] round 2: 2 swaps kept
   [INFO FLW-0972] round 3: 0 swaps kept
   [INFO FLW-0973] swap ECO after: 418 cells swapped (418 tries, 0 undone), setup 73.29 ps, hold -12.86 ps, 23 endpoints under the hold margin, 0 pins over the slew limit, 0 over the capacitance limit

The swap took about 15 minutes, the final report and GDS about 20. A trial of the same
script beforehand gave the same 418 swaps. A first form of the script that found
instances by name missed every register (names with escaped brackets), and swapped only
170 buffers; that was mended before the stage ran.

The 23 endpoints left are input-port paths, from a scan or data input through its port
buffer and hold buffers, all already RVT, into a lane or a register (the worst
``scan_in[15]`` to ``u_lane7/scan_in[1]``, -12.9 ps at FF on this session's estimate).
They need a buffer, and so a route.
