carnarvon-eco-1: the top's route finished by the ECO stage
==========================================================

The top's detailed route (carnarvon-route-5) had stopped in its ninth pass with 10
violations. Its database after the eighth pass (``droute_passes/drt_iter7.odb``) was taken
as the route stage's result as it stood (``ROUTE_FROM_PASS=1 make carnarvon-final``, commit
bbfb3a6; every earlier stage's inputs unchanged and kept), and the ECO stage was left to
repair the violations with the timing. The finishing stage ran on it in about 15 minutes.

The router keeps the marker list of the last pass that wrote one (pass 5, 11 markers, one
more than the 10 left after pass 7, of the same kinds on the same layers) in the database.
The ECO stage (``flow/common/eco.tcl``) now reads it: the nets that the markers name are
routed again, the nets with wires on M1 to M3 within 0.1 um of a marker too, and a database
that still holds markers is never kept as it is.

Before the repair, on the extracted parasitics of the routed top: setup +48.74 ps, hold
-17.23 ps, 70 pins over the slew limit. ``repair_design`` put 41 buffers on 49 nets and
resized 2 cells; hold repair (2 ps margin) brought 405 endpoints to a worst of +2.0 ps:
401 cells added and 2 resized or moved in all. Each try below repeated this repair exactly
(the same counts), on 14 threads.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - try
     - nets routed again
     - route
   * - 1
     - 2,896 (803 on changed pins, 10 at markers)
     - attempt 1 stopped at 60% of its first pass with DRT-1231 on the SE pin of
       ``u_cache.misses.fields[14].txn_field[2]``; attempt 2, with that net's wires
       destroyed too, ended its first pass with 15,767 violations (25 min 28 s) and its
       second with 6,062 (24 min 22 s), and stopped in its third with DRT-1231 on the SE pin
       of ``u_ring.update_params[78]``. Each attempt starts the route again. The try was
       stopped at the start of its third attempt.
   * - 2
     - 3,667 (1,190 more on cells abutting a changed cell)
     - attempt 1 stopped on the same pin at the same point as try 1; stopped at 40% of
       attempt 2's first pass
   * - 3
     - 3,897 (334 more for pin touches, below; 1,128 on abutting cells)
     - attempt 1 passed the first stop, ended its first pass with 15,642 violations
       (27 min 42 s) and its second with 1,126 (26 min 18 s; try 1: 6,062), and stopped at
       the start of its third with DRT-1231 on the D pin of
       ``u_link_request.storage[6].word[55]``; attempt 2 (that net's wires destroyed too)
       ran to the router's end: 16,207, 1,679, 1,116, 592 and 565 violations after its
       first five passes, then 565 after each of the other 60 passes, each of which took
       under a second. The stage stopped with "detailed route left 565 violations" (1 h 59
       min from the start of the route), and wrote no database

The router picks the access points of a row of abutting cells together, so the second try
routed again every net on a cell in such a row with a changed cell. That did not touch the
stop. Both named pins are scan enables of SDFH flops, whose pin joins its two ends on M2
inside the cell. In the routed database, each net's old wire met the pin's M2 at the far end,
about 1 um from the pin's access point (``u_cache.misses.fields[14].txn_field[2]``: access
point at x = 266.337 um, the wire's M2 from 267.309 um on; ``u_ring.update_params[78]``:
access point at 145.773 um, the wire at 144.771 to 144.801 um). The router stops where a
routing window holds such an end and none of the pin's access points. The third try, with
``ECO_PIN_RULES=1`` on the top's ECO, routes again every net whose wire meets a pin's own M2
more than 0.5 um from all of its access points: 334 nets on the top, both named nets among
them.

The third stop is on another SDFH pin with its own M2, but of another kind: the old wire of
``u_link_request.storage[6].word[55]``'s D pin ends on M2 at (172.737, 215.577) um, which is
the pin's access point as the routed database stores it, and no edge of the detailed
router's 3.042 um grid lies near it. Neither a distance rule (the net is found only when
every touch away from the stored access point counts: 7,836 nets on the top, against 1,293
at 0.1 um and 339 at 0.5 um) nor a rule on the grid's edges finds it. Not checked: whether
the ECO session's own pin access gives this instance other access points than the route's
session did, which the next try can write out after pin access and compare with the stored
ones before routing.

The 565 left (``eco_route_drc.rpt``, kept beside the build): 249 rechecks, 112
end-of-line keep-outs, 98 metal spacings, 50 shorts, 39 cut spacings and 17 end-of-line
spacings, on M2 to M5 and V3 to V5. 309 of them involve one of the 334 nets that the pin-touch
rule routed again, mostly scan-enable buffer nets; 120 a supply net (VSS in 101); 67 a clock
net, 20 of them ``clknet_0_u_cache.misses.fields[5].gate.gated_clock_clone111`` and 10 its
neighbour ``..._clone127``, one of the 10 that the route had left. They lie over the cache's
centre and east, around (240, 200), (280, 140) and (280, 100) um. The passes after the fifth
did no work, so the router did not treat these as windows to repair. Rerouting the
scan-enable nets in one piece therefore costs more than it saves: the next try should route
again only the nets that the stops name, before the route (they repeat exactly at a fixed
thread count), and find why the last passes leave the markers alone.

For the next try the pin-touch rule is gone from the script. The three nets that the stops
named are given to the top's ECO instead (``ECO_ROUTE_NETS``, seen to stop the stage when it
names no net of the database), and the rule on abutting cells stays. That fourth try
(commit 939e39f) rerouted 3,670 nets. Its attempt 1 ended its first two passes with 11,475
and 689 violations (26 min 56 s and 24 min 24 s), and stopped in its third on DRT-1231 at a
fourth pin, the SE pin of ``u_cache.misses.fields[24].txn_field[6]`` (net11087). Attempt 2
ran to the router's end with 12,178, 1,386, 930, 699 and 689 violations after its first five
passes, then 689 after each of the other 60 passes. The stage stopped with "detailed route
left 689 violations" and kept that database beside its results (``6_1_eco_unclean.odb``):
318 rechecks, 160 end-of-line keep-outs, 90 metal spacings, 55 shorts, 44 cut spacings and
22 end-of-line spacings. So without the pin-touch rule the route stalls as well, at about the
same count, and its last passes do no work either: the stall is not caused by the
scan-enable nets alone. It has not yet been explained.

The stage now writes the database of a route that ends with violations beside the results
(``6_1_eco_unclean.odb``), never as its own result, so that such a route can be read.

Run times: the repair before the route takes about 18 minutes, pin access 4 to 5 minutes,
and each of the router's first two passes 25 to 28 minutes on 14 threads, at up to 31.8 GB.
Each stop costs the passes before it, since an attempt starts the route again.

Diagnosis of the stops and the stall
------------------------------------

The following was read and run on the fourth try's database (``6_1_eco_unclean.odb``) and
on the routed top before the ECO (``final.odb``), on commit f646cfb's build.

**Rechecks.** The router's connectivity check removes redundant pieces of wire (loops and
dangling ends) after each pass and marks each removed piece with a "Recheck" marker, so that
the next pass checks that window again. They are no rule of the kit. The fourth try's own
pass count after its second pass was 371 rule violations ("Completing 100% with 371
violations"); the 318 rechecks made up the rest of the 689, 259 of them on scan-enable nets.
The 371: 260 on plain signal nets, 46 on scan-enable nets (buffer nets of about 50 SDFHx1 SE
pins each, such as net10945 and net10936), 36 against a supply net and 29 on clock nets.
From the sixth pass on, no routing window was worked on (each pass under a second), so
neither the rechecks nor the rule violations were looked at again.

**A route started again on the stalled database stops at once.** ``detailed_route`` was run
in a fresh session on ``6_1_eco_unclean.odb``, every net already routed, with the kept
clock nets' rule taken off as the stage does:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - settings
     - result
   * - as the stage (14 threads)
     - DRT-1231 on the SE pin of ``u_cache.misses.fields[14].txn_field[2]`` (the first try's
       stop) after 11 min 34 s of the first pass, although the ECO had routed its net
       (net11084) afresh
   * - ``-min_access_points 2`` (9 threads)
     - DRT-1231 on ``_91225_/Y`` and on the QN pin of ``u_sched.queue.entry[12].row[5]``
       within 2 min 29 s: new access points leave the kept wires' ends off them
   * - ``-no_pin_access``, the access points stored in the database (9 threads)
     - DRT-1231 on the first try's pin again, after 15 min 16 s

So the stop belongs to the pin and to a net that holds a wire when the route starts (the
router leaves such nets alone in its first three passes), whichever wire that is and
whether or not pin access is run again. A second route on the stalled database is not a way
round it.

**Window edges.** In the ECO's session the router's gcells are 570 dbu (0.57 um) and the
first three passes work in windows of 7 gcells, shifted by 0, -2 and -5 gcells. At each of
the four stops an edge of the pass's windows crosses the pin and leaves a sliver of it, 4 to
32 nm wide, on the side without the pin's one access point: the first try's pin at
x = 267.330 um in pass 0 (access point 266.337 um, pin to 267.362 um), the second's at 144.780
um in pass 2, the third's at 172.710 um in pass 2 and the fourth's at 236.550 um in pass 2,
which are the passes in which they stopped. The SE pin of SDFHx1 is 1.04 um long (two M1 ends
joined on M2) with a single access point at one end. But the same geometry is common: on the
routed top before the ECO, 55,073 pins of 28,238 nets are crossed so
(``scripts/window_pins.tcl``), 14,631 of them with a sliver of 32 nm or less, and 17,454 nets
have wire on the sliver's side within the pin's box (``scripts/window_pins_wire.tcl``). The
geometry is necessary for the stops but does not single them out, so no rule that routes
again fewer nets than a whole route was found.

**Cause of the clock slew misses.** The worst register clock pin,
``u_link_response.storage[2].word[71]`` (149.4 ps at TT), hangs on a leaf of a cloned link
FIFO entry clock whose registers lie on both sides of the data macro
``u_cache.data.way_macro[1].half_macro[1]`` (x 330.5 to 347.2 um, y 108.5 to 192.5 um). Its
wire runs from x = 326 um north on M3 to y = 197.8 um, round the macro's north end and south
again on M3 at x = 352 um, about 100 um of M3 for sinks 26 um apart (``6_final.def``). A
session of sta at TT on the top's netlist and SPEF (not kept in the repository) finds 69
register clock pins over 60 ps, against sign-off's 58, on 18 leaves: 8 clones of link
response FIFO entry clocks, 6 of the scheduler's write-table entry clocks, 2 ck_emu nets and
2 leaves of register taps, with 1 to 10 pins over on each. Only the worst leaf was read wire
by wire. Its cause is at the tree stage: the leaf's sinks are grouped across a macro.

**Where this leaves the ECO.** Its route on the top is blocked by the router's stops on pins
of nets that keep their wires, and by the stall of its late passes, neither of which an
attempt here could remove. What has not been tried: routing the ECO's database from the
global route's guides with every signal wire destroyed, which is a whole detailed route of
the top (carnarvon-route-5 took eight passes and about 3.7 hours to 10 violations), started at
the beginning of a session with nothing beside it.
