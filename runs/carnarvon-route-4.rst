carnarvon-route-4: the top's first pass to GDS, its route capped at the router's first pass
==========================================================================================

The top from carnarvon-grt-3 (its stored database, hashes unchanged) through detailed
routing, fill and the final report to GDS, with ``make carnarvon-final`` at commit fca62e4
and the changes of the commit that records this run (the lane's GDS in the merge, the
nets' names). The detailed route stops after the router's first pass
(``DETAILED_ROUTE_END_ITERATION=0``, set by ``scripts/flow_stage.sh`` for the top's route
stage), so that the top reaches GDS and a whole sign-off run within a working session; its
violations are left for closure.

Why the cap, and not a resume
-----------------------------

carnarvon-route-3 kept the database after its first pass. Going on from it was not
tried on the top, because the router's source (``FlexDR::main``) treats wires loaded with
the design as initial routing and turns the rip-up of iterations 0 to 2 into incremental
mode, which routes only unrouted nets. On the platform's small example, a resume ran those
three iterations at half a pass's time each with no change (49 violations before and after),
and repair began at iteration 3. On the top that would cost about as much as the two passes
it skips, without their full rip-up.

Detailed route
--------------

- Pin access 4 min 26 s, then the first pass in 1 h 08 min 19 s on 14 threads (12 h 54 min
  of CPU time, peak memory 27.9 GB); carnarvon-route-3's same pass took 1 h 13 min 48 s
  with other runs beside it. The stage took 1 h 15 min.
- 29,929 violations, the same count and the same kinds as carnarvon-route-3's first pass
  (the router repeats exactly at a fixed thread count): end-of-line keep-out 9,594,
  recheck 9,606, metal spacing 4,075, short 3,758, cut short 161, cut spacing table
  1,111, end of line 1,623, corner spacing 1.
- No antenna violation (the kit has no antenna rules), no unrouted net.
- The flow's own picture of the routed top
  (``final_routing.webp.png`` among the flow's reports, not committed) shows the
  violation markers over the logic between the macros and along the band above the
  lanes, where the cells are densest, and none over the lanes or the macros.

Fill, final report, GDS
-----------------------

- Fill cells 29 s, density fill 33 s, final report 14 min (extraction of 73,558 nets,
  write of the database, netlist, SPEF and DEF), merge 32 s.
- The first merge stopped: ``LEF Cell 'lane' has no matching GDS/OAS cell``. The top's
  final stage now gives the merge the routed lane's GDS (``ADDITIONAL_GDS``), which is
  among the stage's inputs by content.
- Cells in the final report: 24 macros (the 16 SRAMs and the eight lanes), 15,052
  registers, 32,563 other logic cells, 14,380 timing-repair buffers, 2,497 clock buffers
  and 982 clock inverters, 347 clock gates, 16,014 taps and 217,545 fill cells.
- The flow's own drop analysis (at the slow corner, with the flow's default activity and
  84.6 mW) read 2.72% on VDD and 2.79% on VSS. This is not sign-off's figure, which uses
  the workload at the typical corner; see carnarvon-signoff-2.

Net names
---------

The first sign-off run on this database (carnarvon-signoff-1) failed ``structure`` on six
nets with two drivers, ``scan_out[16]`` to ``scan_out[21]``, found a crossing from
``u_ring_param_crossing.ring_status[9]`` (ck_ring) into ``ring_params[133]`` (ck_core), and
the project's clock report stopped on 12 nets whose parasitics were only partly annotated.
All three come from one cause. ``flow/common/scan_port_buffer.tcl`` moves each scan_out
port that a flop drives onto a new net, behind a buffer, and leaves the flop on the port's
old net, which keeps the name ``scan_out[N]``. Where the chain's last flop also has
functional loads (here ``u_ring_param_crossing.held[133]``, whose net feeds
``ring_params[133]``), repair buffers stay on that net. In the database the two nets are
distinct; ``write_verilog`` writes the old one's name as the port's bit, which joins them.

The top's final stage now runs ``flow/carnarvon/final_names.tcl`` ahead of the final
report (through ``flow/carnarvon/final_pre.tcl``), which gives each net that bears a
port's name without carrying that port a name of its own: six nets,
``scan_out_internal_16`` to ``_21``. No connection changes. The fault sits in the
scan-port script, which runs in both levels' clock-tree stage; it is mended there at the
next rebuild of the levels, since changing it now would rebuild both from their trees on.
The lane has no such net (its sign-off passes ``structure``).

The final stage was run again with the hook (15 min); the route was kept.
