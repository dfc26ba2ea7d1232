carnarvon-signoff-1 and -2: the top's first whole sign-off runs
==============================================================

``signoff run signoff/carnarvon.toml -j 10 --record`` (signoff 1.6d) on carnarvon-route-4:
the top routed to the router's first pass, with fill, extraction and GDS, against the
routed lane's views and GDS (lane-route-5, whose own whole run is SIGNOFF PASS on the same
GDS).

carnarvon-signoff-1 (stopped)
-----------------------------

The first run read the final database as first written. After 29 minutes it had shown
``structure`` failing on six nets with two drivers (``scan_out[16]`` to ``[21]``) and on two
constant outputs (``phy_ca_cke``, ``phy_ca_odt``), ``crossings`` finding a path from
``u_ring_param_crossing.ring_status[9]`` (ck_ring) into ``ring_params[133]`` (ck_core),
and ``equiv`` finding 30 of 15,052 registers whose next state differed from the
synthesized netlist, ``ring_params[133]`` among them. The six nets and the crossing come
from one naming fault of the netlist (carnarvon-route-4, Net names); the 30 registers
passed once it was mended, in the second run. CKE and ODT are constant by the interface
(Interface, DRAM commands) and are now listed under ``[[allow]]`` with that reason. The run
was stopped, the final stage run again, and the whole run started afresh.

carnarvon-signoff-2 (whole run, configuration and flow of commit 0e9ff04)
-------------------------------------------------------------------------

1 h 30 min on ten cores, beside the project's own checks and, in its last 40 minutes,
a continuous-integration run. Verdict: **SIGNOFF FAIL** carnarvon, 22 checks passed; failed:
ir, slack, clocks, electrical; open (on signoff/pending when the run started): routing,
drc, lvs; not applicable: frozen, antenna, rebuilt, faults, record. The rows for ir, slack,
clocks and electrical were written into signoff/pending while the run went on, from the
first run's and this run's own early results; the command reads the list when it starts,
so it calls them failed, not open. No check failed that is not on the list now.

Passed: lock, size, placement, design, structure, equiv, grid, crossings, bench,
coverage (lines 99.8%, branches 99.3%), parasitics, corners, power, macros, gatesim,
exceptions, constrained, sdc, rtl, mutants (86.7% of all, 85.0% of control), levels
(the lane's PASS on the same GDS), goals.

Misses, with their counts:

- ``routing`` (open): the router's checker, run afresh, finds 18,051 markers (the flow's
  count after the first pass was 29,929, rechecks among them): end-of-line keep-out 9,436
  (7,371 on M2), short 3,559 (1,707 on M2, 976 on M4), metal spacing 2,255 (1,072 on M3),
  end of line 1,599, cut spacing table 1,103 (559 on V3, 451 on V4), cut short 72, corner
  spacing 27. Its trace finds 2,840 shorts.
- ``drc`` (open): the kit's deck on 244 of the die's 1,219 windows of 10 um finds 1,563
  markers in rules that stock blocks keep: M4 may not bend 494, M4 vertical spacing 392,
  M4 horizontal spacing 294, V4 spacing 187, M5 vertical spacing 58, M6 may not bend 38,
  V5 spacing 38, V6 spacing 16, M6 horizontal spacing 14, V3 corner spacing 12, M5 may not
  bend 6, M3 corner spacing 5, M6 vertical spacing 4, V3 spacing 3, M2 corner spacing 2.
  They lie over the logic; the busiest 10 um squares hold 68 (near 270, 200 um) and 58
  (near 340, 100 um). 138,324 more markers lie in 21 rules that stock blocks break too,
  which the command does not judge.
- ``lvs`` (open): 1,158 shorts between nets, VDD to VSS among them.
- ``electrical`` (failed): slew over 0.32 ns at 169 pins at SS (90 at TT, 92 at FF),
  worst 2.555 ns at ``_90672_/A1`` on the ``scan_mode`` net. The flow's SDC holds scan_mode
  by case analysis, so repair never buffered it; in flat timing the same net reaches the
  first gate on each lane's scan_mode input (``u_laneN/_17259_``) with 1.4 to 3.2 ns of
  slew. ``scan_in[17]`` meets logic with no buffer.
- ``slack`` (failed): setup -17.2 ps at SS (``scan_in[10]`` to ``u_lane5/scan_in[0]``, one
  endpoint) and output setup -17.6 ps (``u_lane6/scan_out[1]`` to ``scan_out[13]``, one
  endpoint); hold -16.3 ps at SS on 63 endpoints, -15.6 ps at TT on 163, -19.2 ps at FF on
  584 (TNS -3.43 ns), all from ``u_ring_param_crossing.ring_params`` into
  ``u_sched.refresh.params_active``. Setup at TT +110.4 ps, at FF +183.0 ps; shift setup
  +507.6 ps at SS. Global route had read +0.025 ps of setup and +0.004 ps of hold.
- ``clocks`` (failed): the 36 ck_core port registers spread 93.6 ps at SS against 62.5
  (10 over; 72.6 ps at TT); clock slew up to 322.5 ps at TT against 60, on 88 of 15,052
  register clock pins, worst ``u_ring_param_crossing.status_held[44]``. Over the top's own
  registers: 226.1 ps of skew, mean arrival 563.4 ps at SS.
- ``ir`` (failed): 3.54% on VDD (24.8 mV) and 3.63% on VSS (25.4 mV) against 2%, at the
  tag macro ``u_cache.tags.bank[0].way_macro[1]`` near (246.6, 145.4) um, fed over the 32
  M9 pin shapes of each net, at 154.4 mW (141.3 mW of it counted in the macros, the lanes
  among them at their own run's 2.6 mW each). With the lane's own 0.22%, the drop in all
  is about 3.9% against 3%.

Figures (written to ``runs/signoff.csv`` by ``--record``): 57,595 synthesized cells,
72,351 placed cells at the top (147,253 over both levels), cell area 11,532 um2,
utilization 55.3%, 797,434 um of signal wire and 872,302 vias, 66,075 timed endpoints,
26 exceptions.

The project's own checks on carnarvon-route-4
---------------------------------------------

- ``make scan-shift``: every chain shifts its length, 22 chains and 59,632 flops at the
  top (with the lanes' stitched netlist), SCAN PASS.
- ``make fourstate``: pass.
- ``make slvt-report``: 8.5% of the top's 72,351 cells, 9.8% of the lane's 14,093.
- ``make clock-report``: ck_core from its port to every register of both levels, 52,782
  sinks: 743.7 ps of insertion and 243.8 ps of skew at SS (latest
  ``u_sched.read_stage.head_line[13]``, earliest ``u_lane_bus.error_count[58]``), 477.8 ps
  and 178.0 ps at FF, against 600 ps and 100 ps. Inside each lane ck_core spans 203 ps and
  25 ps from the lane's trunk buffer. rck passes: 193.7 ps and 19.9 ps at SS.
- ``make gray-report``: 20 buses; the lanes' pass (162.4 ps of delay and 68.3 ps of skew
  at SS, as on lane-route-3); ``u_link_response.read_pointer_sync`` has 166.4 ps of skew at
  SS against 150 ps (delay 233.9 ps), 99.4 ps at FF. The other link pointers stay under
  25 ps.
- ``make flat-timing`` (both netlists, each lane's SPEF by instance): func SS setup
  -65.0 ps (TNS -69.2 ps, ``scan_in[10]`` into u_lane5's first scan flop), hold -16.3 ps
  (TNS -365.5 ps); func FF setup +144.9 ps, hold -30.8 ps (TNS -4,024.7 ps, worst
  ``scan_in[18]`` into ``u_cache.data.write_data[0]``, then ``ring_params`` into
  ``u_sched.refresh``); shift SS setup +741.3 ps, hold +6.3 ps (pass); shift FF hold
  -18.1 ps (TNS -578.0 ps). A first flat run without the lanes' own rck and ck_core
  exceptions read -331.2 ps of hold at SS on the lanes' Gray pointers into their
  synchronizers, which the lane's constraints do not check for hold; the flat sessions now
  take those exceptions (``scripts/timing_load.tcl``).

Excerpt of the run's output (check lines and verdict, each cut at 150 characters):

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 69 s
    PASS  placement    4 of 4 items passed, 128 s
    PASS  design       14 of 14 items passed, 136 s
    PASS  structure    7 of 7 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 217 s
    PASS  grid         7 of 7 items passed, 233 s
    PASS  crossings    9 of 9 items passed, 242 s
    PASS  bench        22 of 22 items passed, 947 s
    PASS  coverage     3 of 3 items passed, 1168 s
    PASS  parasitics   3 of 3 items passed, 1229 s
    FAIL  electrical   6 of 13 items passed, 1229 s
    FAIL  slack        34 of 42 items passed, 1235 s
    PASS  corners      11 of 11 items passed, 1235 s
    OPEN  lvs          6 of 7 items passed, 1331 s
    PASS  power        13 of 13 items passed, 1726 s
    PASS  macros       15 of 15 items passed, 1890 s
    FAIL  ir           0 of 2 items passed, 2578 s
    PASS  gatesim      18 of 18 items passed, 2593 s
    PASS  exceptions   3 of 3 items passed, 2607 s
    PASS  constrained  19 of 19 items passed, 2609 s
    FAIL  clocks       18 of 22 items passed, 2609 s
    PASS  sdc          32 of 32 items passed, 2613 s
    PASS  rtl          6 of 6 items passed, 4029 s
    OPEN  routing      4 of 39 items passed, 4185 s
    PASS  mutants      2 of 2 items passed, 4928 s
    OPEN  drc          3 of 18 items passed, 5362 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL carnarvon (not signed off): 22 passed; failed: ir, slack, clocks, electrical; open: routing, drc, lvs; not applicable: frozen, antenna, r
