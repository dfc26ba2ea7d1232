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

![The top of the mended RTL at its global route, placement density: lanes along the south edge, data and tag macros above them, link crossings in the north (carnarvon-rebuild-11)](doc/images/carnarvon_tree.png)

![The top of release 1.0 routed to the eighth pass of its detailed route, before its ECO, RTL before the mends (carnarvon-eco-1's finishing stage)](doc/images/carnarvon_routed.png)

## Status

The RTL was mended at commit ae0f46d: the lane's write CRC follows the x8 mapping of
JESD79-4, its drop window after a core reset covers the first 15 cycles at every rck phase,
its arrival measurement ends on a late word, the start-up wait counts from
`phy_init_done`, and a write-back batch sends 16 writes. Each mend has a test that fails
on the RTL before it (rtl-mends-1). The top's SDC bound both directions of every lane's
crossings in both modes (e890138).

The layout is being built again from this RTL. The lane is SIGNOFF PASS on its ECO stage
(lane-signoff-2, 27 passed, setup +266.1 ps, hold +5.8 ps). The top is built through its
tree stage, with leaves split by macro side (6a506a1), and its global route, with no
overflow (carnarvon-rebuild-11); its detailed route was running when these figures were
taken. With no routed top, its sign-off, flat timing and clock reports of this RTL are
open. The top's figures below that name release 1.0 are of
the RTL before the mends (commit 57b4e67, runs/release-1.0.rst), where the top was SIGNOFF
OPEN with 23 checks passed. The hit latency from the request register's first load misses
its limit (38 cycles at L = 28) and is listed. Every open item is in `signoff/pending` with
its figure and cause. Outlines are 55.08 by 90.72 um (lane) and 520.02 by 225.18 um (top).

| target | limit | measured | run (commit) |
|---|---|---|---|
| fill rate, row-hit prefetch stream | at most 2.0 core cycles per line | 2.000 | `make sim`, `test=workload`, rtl-mends-1 (ae0f46d) |
| cache hit, request register to response register | at most 7 core cycles | not met: 38 cycles from the request register's first load at L = 28, worst of 131 hits sent 0 to 130 cycles behind 16-line prefetches of missing lines (36 of them over 7). A hit waits at the register for up to L + 3 cycles while fills take its data cycles, so the bound is L + 10. Every hit takes exactly 7 from admission | `make hit-latency`, rtl-mends-1 (ae0f46d) |
| lane data, deskew output to cache write | at most 5 cycles, the same on every lane | RTL before the mends: all eight lanes written into the data macros in one cycle at RD + 2 + L + 2 for L = 25, 28 and 32 (416 fills each), random rck phases, arrivals spread 5.17 to 5.91 cycles over six core cycles, 3 seeds by 3 latencies; a copy with one lane a cycle late fails. Not yet run on the mended RTL | `make align`, align-1 (a5c776f) |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed (7 not applicable), on the ECO stage's database, mended RTL | lane-signoff-2 (a479987) |
| top sign-off | SIGNOFF PASS | not run on the mended RTL (no routed top). Release 1.0, RTL before the mends: SIGNOFF OPEN on the routed stage before the ECO, 23 passed, open routing, drc, lvs, slack, clocks, electrical | release-1.0 (57b4e67) |
| top detailed routing | clean | sign-off's router check: 8 violations (2 shorts on M2, 3 end-of-line keep-outs, 2 metal spacings to VSS, 1 V4 cut spacing), no open; drc 1 marker (V4 spacing); lvs the same 2 shorts. The route: 10 violations after its eighth pass; the ECO's route, with 401 cells added: 565 and 689 violations in its last two tries | release-1.0 (57b4e67); carnarvon-route-5 (338f034); carnarvon-eco-1 |
| routed slack, lane, extracted | not negative | setup +266.1 ps at SS, hold +5.8 ps at FF | lane-signoff-2 (a479987) |
| routed slack, top, extracted | not negative | before the ECO: setup +48.7 ps at SS, hold -17.2 ps at FF (168 endpoints), -3.2 ps at TT (7), -0.4 ps at SS (1) | release-1.0 (57b4e67) |
| ck_core insertion and skew, both levels | 600 ps, 100 ps | routed top before its ECO, extracted: 505.3 ps and 151.7 ps at SS (115.1 ps at FF), both ends of the skew in the top's own logic; old tree 743.7 ps and 243.8 ps | `make clock-report TIMING_STAGE=final` on carnarvon-eco-1's finishing stage (7d998c8); carnarvon-route-4 |
| ck_core port registers | within 62.5 ps of their mean | 49.0 ps at SS, 37.3 ps at TT, 30.7 ps at FF, routed, before the ECO | release-1.0 (57b4e67) |
| clock slew at register pins | at most 60 ps at TT | 149.4 ps on 58 of 15,052 pins, on leaves whose sinks lie on both sides of a data macro (the worst detours about 100 um round it on M3) | release-1.0 (57b4e67); carnarvon-eco-1 (cause) |
| rck insertion and skew | 350 ps, 80 ps | 193.3 ps and 19.3 ps at SS in every lane of the routed top | `make clock-report TIMING_STAGE=final` (7d998c8) |
| Gray-bus skew and delay | 150 ps, 1.0 ns a bit | all 20 buses pass on the routed top before its ECO: largest skew 64.4 ps (a lane's elastic-buffer write pointer, SS), the link response's read pointer 6.4 ps, largest bit delay 158.4 ps ([doc/gray_report.rst](doc/gray_report.rst)) | `make gray-report TIMING_STAGE=final` on carnarvon-eco-1's finishing stage (7d998c8) |
| static IR drop | 1% lane, 2% top, 3% in all | lane 0.22%; top 1.10% VDD, 1.16% VSS on the routed top (about 1.4% in all) | release-1.0 (57b4e67) |
| SLVT share | at most 28% of cells | lane 9.8%, top 9.2% (6,137 of 66,706 cells, routed before its ECO) | `make slvt-report TIMING_STAGE=final` (3644daf) |
| lane cells, top's own cells | about 20,000 (ceiling 40,000); about 19,000 (bar 57,000) | 12,507; 57,388 synthesized | lane-signoff-2; carnarvon-rebuild-11 (ae0f46d) |
| write-buffer depth | 32 to 52, nearest 20,000 cells a lane | 52 | lane-synth-sweep |
| utilization, channels | lane 58%; channels at most 12 um | lane 58.0% at the floorplan; 8 um channels, 12 um gap | lane-place-3; floorplan scripts |
| mutants, all modules / control logic | 26 of 30 / 14 of 20 | lane 27 / 20 on the mended RTL; top 26 / 17 on the RTL before the mends, and passing in CI on the mended RTL | lane-signoff-2; release-1.0 (57b4e67); CI |
| coverage, lines and branches | 90% | lane 99.1% / 98.2% on the mended RTL; top 99.8% / 99.3% on the RTL before the mends, and passing in CI on the mended RTL | lane-signoff-2; release-1.0 (57b4e67); CI |

Closed: the specification and its reviews, the protocol models, the reference
model, the RTL with its five mends, the testbench, the lane bench and their checks
(alignment grid, four-state simulation, mutants, coverage), constraints for both
modes, both floorplans and grids, scan at both levels, the lane to GDS and SIGNOFF
PASS at the mended RTL, the ECO stage, and release 1.0 (the lane signed off, the top
open, at the RTL before the mends).

Open, with their figures in `signoff/pending` and their runs in runs/:

- The top at the mended RTL: global route, detailed route (about six hours on 14
  threads in carnarvon-route-5), finishing and ECO stages, then the whole sign-off,
  flat timing, clock and Gray reports and the hand-off of both levels. The tree now
  splits leaves by macro side and balances the SRAMs apart from register leaves; its
  effect on clock slew and skew is measured only on placement parasitics so far.
  The ECO stage can route every net again from the guides (`ECO_FULL_ROUTE=1`),
  which the stops of carnarvon-eco-1 call for; that has not been run.
- The top's lane crossing exceptions: sign-off sees no path through them at the top,
  where the lanes are timing views, a `tool:` row. `make flat-timing` stands in and
  checks that each bounds real paths; it has not yet run on this RTL.
- The hit latency from the request register's first load: 38 cycles at L = 28
  against 7 (`make hit-latency`, which fails, and is kept out of CI for its seven
  minutes of build).
- Scripts of the layout of release 1.0 that the new layout does not use stay in the
  tree and run at commit 69d121c: `scripts/window_pins.tcl` and
  `scripts/window_pins_wire.tcl` (the routing-window probes of carnarvon-eco-1), and
  the top's ECO with the nets that its route stopped on
  (`ECO_ROUTE_NETS="net11084 net11012 net12700"`, now taken from the environment).
- Weaknesses:
  - `make model` runs both protocol models below their own sizes
    ([doc/plan.rst](doc/plan.rst), Protocol models).
  - The bench's ten runs take about 90 s, over the 40 s that the bench check advises.
  - CI runs longer than the 20 minutes it aims at: 29 min on commit a479987 beside
    the top's tree stage and global route, at the lowest priority (12 of 12 passed).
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
| `make lane-eco`, `make carnarvon-eco` | the ECO stage on each routed level: slew, capacitance, setup and hold repaired on the extracted parasitics, the changed nets routed again; sign-off and the hand-off read its database |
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
