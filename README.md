# Carnarvon-DSA

Carnarvon-DSA is one channel of a DDR4-3200 speed adapter in ASAP7 at an 800 MHz
core clock. It links a hardware emulator, over 128-bit request and response links
at 250 MHz, to one 16 GB single-rank x8 DIMM behind a DFI-style PHY at a 1:2
ratio. A 32 KB four-way write-back cache in 16 SRAM macros answers the emulator,
and a scheduler keeps the DIMM at full rate and real timing. Eight hardened byte
lanes (level `lane`) capture read data on their own strobe clocks, align it to one
programmed latency and stream write data with DBI and write CRC. The top level
(`carnarvon`) holds the cache, the scheduler, the link crossings and the register
ring. The specification is in [doc/](doc/index.rst).

![The top at its global route, placement density: lanes along the south edge, data and tag macros above them, link crossings in the north (carnarvon-rebuild-11)](doc/images/carnarvon_tree.png)

![The top's ECO stage: routed, with 418 cells swapped, 23 hold buffers, 15 buffers ahead of named hold endpoints and a clean route (carnarvon-eco-4)](doc/images/carnarvon_routed.png)

## Status

The figures below come from carnarvon-eco-4 (commit 33439ab) and its sign-off,
carnarvon-signoff-6 (commit ebf45b5, the same flow files), unless a row names another run. The lane is SIGNOFF PASS on its ECO
stage (27 passed, setup +266.1 ps, hold +5.8 ps). The top is routed to the fourth pass of
its detailed route and taken as it stood; its ECO stage swaps 418 cells on hold paths to a
slower flavour of the same footprint, adds 23 hold buffers and 15 buffers ahead of named
hold endpoints (flow/carnarvon/eco_hold_pins), routes 247 nets again and ends with a clean
route (carnarvon-eco-4). The whole sign-off of that stage passes 26 checks, drc, routing,
lvs and slack among them (setup +73.3 ps, hold +0.9 ps at FF), and leaves open clock slew
on 59 register pins (worst 111.7 ps against 60) and the lane crossing exceptions that
sign-off cannot see through the lanes' views (a `tool:` row). Its levels check failed
because the lane's run, started beside it, had not yet judged the lane's GDS; a run of
levels alone after it passes. Flat timing across both levels reads hold at FF -3.1 ps on
2 top-to-lane paths, and ck_core's skew over both levels is 117.0 ps at SS against 100.
The hit latency from the request register's first load misses its limit (38 cycles at
L = 28). Every open item is in `signoff/pending` with its figure and cause. Outlines are
55.08 by 90.72 um (lane) and 520.02 by 225.18 um (top).

| target | limit | measured | run (commit) |
|---|---|---|---|
| fill rate, row-hit prefetch stream | at most 2.0 core cycles per line | 2.000 | `make sim`, `test=workload`, rtl-mends-1 (ae0f46d) |
| cache hit, request register to response register | at most 7 core cycles | not met: 38 cycles from the request register's first load at L = 28, worst of 131 hits sent 0 to 130 cycles behind 16-line prefetches of missing lines (36 of them over 7). A hit waits at the register for up to L + 3 cycles while fills take its data cycles, so the bound is L + 10. Every hit takes exactly 7 from admission | `make hit-latency`, rtl-mends-1 (ae0f46d) |
| lane data, deskew output to cache write | at most 5 cycles, the same on every lane | all eight lanes written into the data macros in one cycle at RD + 2 + L + 2 for L = 25, 28 and 32 (416 fills each), random rck phases, arrivals spread 5.17 to 5.91 cycles over six core cycles, 3 seeds by 3 latencies; a copy with one lane a cycle late fails | `make align`, align-2 (357e2dd) |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed (7 not applicable), on the ECO stage's database | carnarvon-signoff-6 (ebf45b5) |
| top sign-off | SIGNOFF PASS | not signed off: SIGNOFF FAIL with 26 checks passed, clocks (slew) and exceptions (a `tool:` row) open, levels failed for a lane run that ended after the top's began (passes alone after it) | carnarvon-signoff-6 (ebf45b5) |
| top detailed routing | clean | clean: sign-off's routing, drc and lvs checks pass on the ECO stage; the router's own count 0 after four passes. The ECO routed 247 nets again round its 38 new cells and the 14 violations that the main route, taken after its fourth pass, had left in one spot | carnarvon-signoff-6; carnarvon-eco-4 |
| routed slack, lane, extracted | not negative | setup +266.1 ps at SS, hold +5.8 ps at FF | carnarvon-signoff-6 (ebf45b5) |
| routed slack, top, extracted | not negative | ECO stage: setup +73.3 ps at SS; hold +0.9 ps at FF (`scan_in[5]` into lane 2), +6.1 ps at TT, +9.7 ps at SS. Flat over both levels: hold -3.1 ps at FF on 2 top-to-lane paths | carnarvon-signoff-6 |
| ck_core insertion and skew, both levels | 600 ps, 100 ps | ECO stage, extracted, flat over both levels: 483.9 ps and 117.0 ps at SS (latest on the leaf with the worst clock slew, earliest a data macro), 321.0 ps and 88.8 ps at FF | `make clock-report`, carnarvon-signoff-6 |
| ck_core port registers | within 62.5 ps of their mean | 41.4 ps on the ECO stage (sign-off's worst corner) | carnarvon-signoff-6 |
| clock slew at register pins | at most 60 ps at TT | ECO stage: 111.7 ps on 59 of 15,052 pins (worst u_sched.write_table.slot_entry[27].entry_line[0]) | carnarvon-signoff-6 |
| rck insertion and skew | 350 ps, 80 ps | 191.2 ps and 17.3 ps at SS in every lane of the routed top | `make clock-report`, carnarvon-signoff-6 |
| Gray-bus skew and delay | 150 ps, 1.0 ns a bit | all 20 buses pass on the top's ECO stage: largest skew 53.3 ps and largest bit delay 150.5 ps (a lane's elastic-buffer write pointer, SS) ([doc/gray_report.rst](doc/gray_report.rst)) | `make gray-report`, carnarvon-signoff-6 |
| static IR drop | 1% lane, 2% top, 3% in all | lane 0.32% at worst (VSS); top 1.16% at worst (VSS; about 1.5% in all) | carnarvon-signoff-6 |
| SLVT share | at most 28% of cells | lane 7.1% (1,007 of 14,142 cells), top 8.3% (5,540 of 66,958 cells), ECO stages | `make slvt-report`, carnarvon-signoff-6 |
| lane cells, top's own cells | about 20,000 (ceiling 40,000); about 19,000 (bar 57,000) | 12,507; 57,364 synthesized, 66,958 at the ECO stage | carnarvon-signoff-6 |
| write-buffer depth | 32 to 52, nearest 20,000 cells a lane | 52 | lane-synth-sweep |
| utilization, channels | lane 58%; channels at most 12 um | lane 58.0% at the floorplan; 8 um channels, 12 um gap | lane-place-3; floorplan scripts |
| mutants, all modules / control logic | 26 of 30 / 14 of 20 | lane 27 / 20, top 26 / 16 | carnarvon-signoff-6 |
| coverage, lines and branches | 90% | lane 99.1% / 98.2%, top 99.8% / 99.3% | carnarvon-signoff-6 |

Closed: the specification and its reviews, the protocol models, the reference
model, the RTL, the testbench, the lane bench and their checks (alignment grid,
four-state simulation, mutants, coverage), constraints for both modes, both
floorplans and grids, scan at both levels, the lane to GDS and SIGNOFF PASS, the top
to GDS with its ECO stage routed clean, its drc, lvs, routing and slack at sign-off,
the Gray report and the hand-off with its readback (carnarvon-signoff-6), and
release 1.0.

Open, with their figures in `signoff/pending` and their runs in runs/:

- Clock slew on 59 register pins (worst 111.7 ps at TT against 60) and ck_core skew over
  both levels of 117.0 ps at SS against 100. The worst leaves are driven from 10 to 64 um
  away, so their wire sets the slew. A trial that moved twelve of them to their sinks'
  centre on a copy of the ECO stage and routed their nets again left 3 pins over, at
  61.88 ps (carnarvon-clock-leaf-trial, sign-off's clocks check alone); the flow's ECO
  does not move them yet, and the move's effect on slack is not judged.
- Hold at FF in flat timing over both levels: -3.1 ps on 2 top-to-lane paths from
  `u_lane_bus.core_cfg_wr_dbi[3]` into lane 3. Sign-off, which times the lanes by their
  views, passes hold (+0.9 ps at FF); the lane's own hold reads a few ps worse flat.
- The top's lane crossing exceptions: sign-off sees no path through them at the top,
  where the lanes are timing views, a `tool:` row, tried again with sign-off 1.6d
  (carnarvon-signoff-6). `make flat-timing` stands in and shows that each lane's
  exceptions bound real paths in both modes (41 endpoints from rck k to ck_core, 7 the
  other way in func).
- The whole sign-off of carnarvon-signoff-6 failed levels because the lane's run ran
  beside it instead of before it (`make signoff` runs them in turn); levels passes in a
  run of its own after the lane's.
- The hit latency from the request register's first load: 38 cycles at L = 28
  against 7 (`make hit-latency`, which fails, and is kept out of CI for its seven
  minutes of build).
- Scripts of the layout of release 1.0 that the new layout does not use stay in the
  tree and run at commit 69d121c: `scripts/window_pins.tcl` and
  `scripts/window_pins_wire.tcl` (the routing-window probes of carnarvon-eco-1), and
  the top's ECO with the nets that its route stopped on
  (`ECO_ROUTE_NETS="net11084 net11012 net12700"`, which overrides
  flow/carnarvon/eco_route_nets).
- Weaknesses:
  - `make model` runs both protocol models below their own sizes
    ([doc/plan.rst](doc/plan.rst), Protocol models).
  - The bench's ten runs take 26.8 s together in `make sim` on an otherwise idle
    machine (commit 76d1e00), under the 40 s that the bench check advises; beside other
    jobs, as in CI, they take longer, and that was not measured.
  - CI aims at 20 minutes and takes longer beside other jobs: 32 min on commit 3aeb757
    beside a trial route of the top, 18.6 min (1,115 s) on commit 76d1e00 on an otherwise
    idle machine, both at the lowest priority with 12 of 12 passed.
  - The least t_refi at which requests are served (Interface specification, Timing
    rules) was checked with a copy of the bench that is not committed, at the reset
    values and two other sets; no committed test covers it.
  - The ECO judges hold with slow and fast corners loaded in one session, not at TT,
    and its slack differs from sign-off's: it read the three lane scan inputs that
    sign-off had read at -1.2 to -0.4 ps at FF at +5.7 to +7.5 ps (carnarvon-eco-4),
    whose cause is not found. Endpoints where the two differ are named in
    flow/carnarvon/eco_hold_pins and held to 10 ps by the ECO's estimate.
  - The ECO's named hold endpoints were chosen from the sign-off and flat timing of the
    stage before (carnarvon-eco-3); a new miss, such as the flat timing's top-to-lane
    paths of carnarvon-signoff-6, needs another ECO run.
  - A read issued after a read whose words came late, before those words leave the
    elastic buffer, takes them as its own and is not timed by the arrival
    measurement. The lane cannot tell the reads apart; the lane timing contract
    leaves such arrivals unspecified.
  - The lane's drop window after a core reset was found by zero-delay simulation at
    nine rck phases; a synchronizer that samples late is covered by one cycle of
    margin, not by simulation.
  - The start-up check of the DIMM model bounds only the first command after
    `phy_init_done`, and only the core reset run raises it late.
  - The core reset fans out from one retimed flop (synthesis merges the
    per-unit copies).
  - Mutants that the bench cannot reach: the lane's rck reset synchronizer
    stages and the elastic buffer's drain term, and four of the top's.

The runs and their records are in [runs/index.rst](runs/index.rst).

## Using the repository

Tools the project needs, installed on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`),
OpenROAD and OpenSTA (`sta`), Yosys with read_slang, Verilator 5, Icarus Verilog,
KLayout and rumur (Debian package).

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run` calls it) |
| `make sim` | the ten bench runs on the RTL, with the hit latency from admission |
| `make lane-sim` | the lane bench: write CRC, the drop window after a core reset and the arrival time, at nine rck phases |
| `make hit-latency` | read hits behind prefetch fills, counted from the request register's first load (fails today, a listed miss) |
| `make align` | the lane alignment grid: random rck phases, three seeds by three latencies |
| `make model` | the two Murphi protocol models and their fault variants (about 10 minutes) |
| `make lane-final`, `make carnarvon-final` | each level from synthesis through its clock tree, routing and GDS |
| `make lane-eco`, `make carnarvon-eco` | the ECO stage on each routed level, on the extracted parasitics. The lane's repairs slew, capacitance, setup and hold and routes the changed nets again; the top's swaps cells on hold paths to a slower flavour of the same footprint, then repairs what is left, puts buffers ahead of the hold endpoints that flow/carnarvon/eco_hold_pins names until they read 10 ps, and routes the changed nets and those of flow/carnarvon/eco_route_nets again, in up to three rounds (`ECO_KIND=swap` gives the swaps alone, `ECO_KIND=buffers` the lane's kind). Sign-off and the hand-off read its database |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and both modes' SDC of both levels in build/handoff |
| `make -j2 signoff` | every level from the committed files to GDS, then the sign-off command and the project's own checks |
| `make signoff HANDOFF_STAGE=final HANDOFF_LANE_STAGE=eco SIGNOFF_FLAGS=--record` | the release run: the top signed off and handed off from its routed stage, the lane from its ECO stage, figures written to runs/signoff.csv |
| `make scan-shift`, `make fourstate` | the scan shift simulation of every chain, and the four-state simulation of the top |
| `make flat-timing`, `make clock-report`, `make gray-report`, `make slvt-report` | flat timing across the hierarchy, clock insertion and skew, the Gray-bus page and the SLVT share |
| `make check-floorplan`, `make pin-access` | the placed databases against the floorplan and scan targets; access points of every scan flop and clock gate pin in both row orientations |
| `make early` | sign-off's early checks on the placed lane and the top's netlist |
| `ROUTE_RESUME=1 scripts/flow_stage.sh carnarvon route` | the top's detailed route, going on from the last pass that an interrupted run wrote (the router then spends three passes without rip-up before it repairs) |
| `ROUTE_FROM_PASS=1 make carnarvon-final` | takes that last pass's database as the route as it stands; the ECO stage then routes again the nets at its violations |

Builds go to `build/`, which is never committed. A stage reruns only when the
content of its inputs changes, so `make -j2 signoff` goes on from a kept build
without redoing finished stages; with `-j2` the lane's later stages run beside
the top's synthesis and placement. An interrupted detailed route starts again
from its global route.

## Layout

| path | contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers, the lane, the top |
| tb/, model/ | the testbench, the reference model and the SRAM models |
| formal/ | Murphi models of the cache's messages and pipeline |
| tests/cases/ | directed request sequences from the protocol models |
| constraints/ | SDC for each level and mode |
| flow/, scripts/, mk/ | the flow library, its stages and the project's own checks |
| signoff/ | sign-off configurations, locked limits and open items |
| doc/ | specification, interface, integration notes, review tables and the Gray report |
| runs/ | the table of runs and their records |
