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

![The rebuilt top routed to the eighth pass of its detailed route, before its ECO (carnarvon-eco-1's finishing stage): lanes along the south edge, data and tag macros above them, signal wires up to M7](doc/images/carnarvon_routed.png)

## Status

Release 1.0 is commit 57b4e67 (runs/release-1.0.rst). The top level is not
signed off in it. `make signoff` ran from the kept build with the lane on its
ECO stage and the top on its routed stage before its ECO, since the top's ECO
stage does not complete. The lane is SIGNOFF PASS (27 passed, setup +337.9 ps
at SS, hold +5.6 ps at FF). The top's first whole sign-off run since its
rebuild reads SIGNOFF OPEN, with 23 checks passed and 6 open. Its misses are
8 router-check violations (2 shorts on M2), which leave 1 drc marker and the
same 2 shorts in lvs, hold at -17.2 ps at FF on 168 endpoints, 70 pins over
the slew limit at SS, and 58 register clock pins over the clock slew limit at
TT (149.4 ps against 60). The ECO stage that repairs them repairs the timing,
but its route stops on pins that the router gives no access point in a
routing window, and otherwise stalls at 689 violations (carnarvon-eco-1). A
route started again on that database stops at once too. Every open item is
in `signoff/pending` with its figure and cause. The RTL is frozen at commit
4573f3f, with outlines of 55.08 by 90.72 um (lane) and 520.02 by 225.18 um
(top).

| target | limit | measured | run (commit) |
|---|---|---|---|
| fill rate, row-hit prefetch stream | at most 2.0 core cycles per line | 2.000 | `make sim`, `test=workload` (a2407da) |
| cache hit, request register to response register | at most 7 core cycles | not met: 38 cycles from the request register's first load at L = 28, worst of 131 hits sent 0 to 130 cycles behind 16-line prefetches of missing lines (36 of them over 7). A hit waits at the register for up to L + 3 cycles while fills take its data cycles, so the bound is L + 10. Every hit takes exactly 7 from admission | `make hit-latency`, rtl-mends-1 (ae0f46d) |
| lane data, deskew output to cache write | at most 5 cycles, the same on every lane | all eight lanes written into the data macros in one cycle at RD + 2 + L + 2 for L = 25, 28 and 32 (416 fills each), random rck phases, arrivals spread 5.17 to 5.91 cycles over six core cycles, 3 seeds by 3 latencies; a copy with one lane a cycle late fails | `make align`, align-1 (a5c776f) |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed (7 not applicable), on the ECO stage's database | release-1.0 (57b4e67); lane-eco-1 (facfab6, build of 1a16e23) |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN on the routed stage before the ECO: 23 passed, open routing, drc, lvs, slack, clocks, electrical (5 not applicable) | release-1.0 (57b4e67) |
| top detailed routing | clean | sign-off's router check: 8 violations (2 shorts on M2, 3 end-of-line keep-outs, 2 metal spacings to VSS, 1 V4 cut spacing), no open; drc 1 marker (V4 spacing); lvs the same 2 shorts. The route: 10 violations after its eighth pass; the ECO's route, with 401 cells added: 565 and 689 violations in its last two tries | release-1.0 (57b4e67); carnarvon-route-5 (338f034); carnarvon-eco-1 |
| routed slack, lane, extracted | not negative | setup +337.9 ps at SS, hold +5.6 ps at FF | lane-eco-1 |
| routed slack, top, extracted | not negative | before the ECO: setup +48.7 ps at SS, hold -17.2 ps at FF (168 endpoints), -3.2 ps at TT (7), -0.4 ps at SS (1) | release-1.0 (57b4e67) |
| ck_core insertion and skew, both levels | 600 ps, 100 ps | routed top before its ECO, extracted: 505.3 ps and 151.7 ps at SS (115.1 ps at FF), both ends of the skew in the top's own logic; old tree 743.7 ps and 243.8 ps | `make clock-report TIMING_STAGE=final` on carnarvon-eco-1's finishing stage (7d998c8); carnarvon-route-4 |
| ck_core port registers | within 62.5 ps of their mean | 49.0 ps at SS, 37.3 ps at TT, 30.7 ps at FF, routed, before the ECO | release-1.0 (57b4e67) |
| clock slew at register pins | at most 60 ps at TT | 149.4 ps on 58 of 15,052 pins, on leaves whose sinks lie on both sides of a data macro (the worst detours about 100 um round it on M3) | release-1.0 (57b4e67); carnarvon-eco-1 (cause) |
| rck insertion and skew | 350 ps, 80 ps | 193.3 ps and 19.3 ps at SS in every lane of the routed top | `make clock-report TIMING_STAGE=final` (7d998c8) |
| Gray-bus skew and delay | 150 ps, 1.0 ns a bit | all 20 buses pass on the routed top before its ECO: largest skew 64.4 ps (a lane's elastic-buffer write pointer, SS), the link response's read pointer 6.4 ps, largest bit delay 158.4 ps ([doc/gray_report.rst](doc/gray_report.rst)) | `make gray-report TIMING_STAGE=final` on carnarvon-eco-1's finishing stage (7d998c8) |
| static IR drop | 1% lane, 2% top, 3% in all | lane 0.22%; top 1.10% VDD, 1.16% VSS on the routed top (about 1.4% in all) | release-1.0 (57b4e67) |
| SLVT share | at most 28% of cells | lane 9.8%, top 9.2% (6,137 of 66,706 cells, routed before its ECO) | `make slvt-report TIMING_STAGE=final` (3644daf) |
| lane cells, top's own cells | about 20,000 (ceiling 40,000); about 19,000 (bar 57,000) | 11,730; 57,619 synthesized | lane-route-3; carnarvon-place-7 |
| write-buffer depth | 32 to 52, nearest 20,000 cells a lane | 52 | lane-synth-sweep |
| utilization, channels | lane 58%; channels at most 12 um | lane 58.0% at the floorplan; 8 um channels, 12 um gap | lane-place-3; floorplan scripts |
| mutants, all modules / control logic | 26 of 30 / 14 of 20 | top 26 / 17, lane 27 / 20 | release-1.0 (57b4e67) |
| coverage, lines and branches | 90% | top 99.8% / 99.3%, lane 99.0% / 98.2% | release-1.0 (57b4e67) |

Closed: the specification and its reviews, the protocol models, the reference
model, the RTL, the testbench and its checks (hit latency, alignment grid,
four-state simulation, mutants, coverage), constraints for both modes, both
floorplans and grids, scan at both levels, the lane to GDS and SIGNOFF PASS,
the ECO stage, the hand-off views and readback, and release 1.0 (the
lane signed off, the top open).

Open, with their figures in `signoff/pending` and their runs in runs/:

- The top: its ECO stage's route, which stops on pins that the router gives
  no access point in a routing window and otherwise stalls at 565 and 689
  violations (carnarvon-eco-1); with it the top's 8 routing violations (2
  shorts), its drc marker and lvs shorts, hold, slew and the whole sign-off.
  The clock slew of leaves grouped across a data macro, and the ck_core skew
  over both levels (151.7 ps at SS), need a change at the tree stage and a
  new route of the top. The hand-off of a signed-off top.
- Release 1.0 signs off the lane only. `make signoff` from an empty build is
  measured to the top's global route only (2 h 14 min, carnarvon-rebuild-10).
  It goes on from a kept build without redoing a stage whose inputs are
  unchanged.
- Weaknesses:
  - `make model` runs both protocol models below their own sizes
    ([doc/plan.rst](doc/plan.rst), Protocol models).
  - The bench's nine runs take about the 40 s that the bench check advises.
  - CI runs longer than the 20 minutes it aims at: 35 min on commit facfab6
    unloaded, 24.8 min on commit 57b4e67 beside the release run's sign-off
    at the lowest priority (11 of 11 checks passed). The lane's flow and the
    early checks run in series (492 s for the lane's flow in that run).
  - The lane's timing views are written from its database ahead of the ECO,
    which differs from it by one scan-enable buffer.
  - The core reset fans out from one retimed flop (synthesis merges the
    per-unit copies). The top's own logic is just over the 57,000-cell bar
    before buffers and ties are taken out ([runs/carnarvon-size.rst](runs/carnarvon-size.rst)).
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
