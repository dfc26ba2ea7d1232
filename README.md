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

![The top level after placement (carnarvon-place-6): lanes along the south edge, data macros above them, tag macros in the centre](doc/images/carnarvon_placed.png)

## Status

The RTL, the testbench, the protocol models, the constraints, scan insertion and
the flow to GDS are in place at full size. The lane has been routed to GDS a
second time, with its register names kept through synthesis, and its whole
sign-off run now fails only on open items: three hold paths of a few ps and
its two unbuffered scan outputs. The top has been placed again against the new
lane and has a clock tree whose units are placed in time; its global routing
was running at this commit, so it has no GDS or whole sign-off run yet.
Nothing is signed off. Figures below come from the runs named in
[runs/index.rst](runs/index.rst) and the commits given there.

The RTL is frozen at commit 4573f3f, with the outlines of the lane at 55.08 by
90.72 um and of the top at 520.02 by 225.18 um. Later changes are to the
testbench, the flow and the documents.

| target | limit | measured | run |
|---|---|---|---|
| fill rate, row-hit prefetch stream | at most 2.0 core cycles per line | 2.000 | bench `test=workload` (commit a2407da) |
| cache hit, request register to response register | at most 7 cycles | 7, admission to the last word into the response crossing | the cache's own unit bench during development (not in the repository), 963 of 963 hits |
| lane data, deskew output to cache write | at most 5 cycles, same on every lane | 3, all eight lanes in one cycle | `make align`, 3 seeds, 544 fills each |
| routed setup slack, lane, SS, extracted | not negative | +337.8 ps (func) | lane-route-2, sign-off |
| routed hold slack, lane, FF, extracted | not negative | -3.1 ps on 3 scan links | lane-route-2, sign-off |
| lane sign-off, whole run | SIGNOFF PASS | FAIL on its stale rtl and record rows; with the rows removed, rtl and record pass and slack and electrical stay open (a run of those four checks); 23 others pass | lane-route-2 |
| placed setup slack, top, SS (ideal clocks) | WNS no worse than -62 ps | +40.4 ps, TNS 0, hold +0.2 ps at FF | carnarvon-place-6 |
| top setup slack after its clock tree, SS (placement parasitics) | not negative | -97.3 ps, TNS -146.3 ps, at lane scan outputs, after 5,774 hold buffers | carnarvon-cts-3 |
| lane cells | about 20,000 (ceiling 40,000) | 11,730 in sign-off's count of the netlist; 5,604 registers | lane-route-2 |
| top's own cells | about 19,000 (sign-off bar 57,000) | 57,619 synthesized | carnarvon-place-6 |
| write-buffer depth | 32 to 52, nearest 20,000 cells a lane | 52 | lane-synth-sweep |
| lane utilization | 58% | 58.0% at the floorplan; 63.6% routed | lane-place-3, lane-route-2 |
| SLVT share | at most 28% of cells | lane 10.0% routed, top 10.0% placed | lane-route-2 (`make slvt-report`), carnarvon-place-5 |
| top channels | at most 12 um | 8 um between lanes, 12 um at the gap and the macro channels | floorplan scripts |
| ck_core insertion and skew | 600 ps, 100 ps | inside the lane 224.7 ps and 25.5 ps at SS (extracted); over both levels 523.3 to 624.0 ps at SS after the top's tree, placement parasitics, lanes counted by their mean latency | lane-route-2, carnarvon-cts-3 |
| rck insertion and skew | 350 ps, 80 ps | 191.9 ps and 19.6 ps at SS, 106.8 and 6.7 ps at FF, from the lane pin, extracted | lane-route-2 (`make clock-report TIMING_TOP=lane`) |
| Gray-bus skew and delay | 150 ps, 1.0 ns per bit | in the lane (same in all eight): skew 80.6 ps, delay 174.5 ps at SS, extracted; the link crossings not yet | lane-route-2 (`make gray-report TIMING_TOP=lane`) |
| static IR drop | 1% lane, 2% top, 3% in all | lane 0.22% (sign-off, 2.60 mW workload); top not routed | lane-route-2 |
| mutants, all modules / control logic | 26 of 30 / 14 of 20 | top 26 / 17, lane 27 / 20 | sign-off mutants, CI run on commit c8266c9 |
| coverage, lines and branches | 90% | top 99.8% / 99.3%, lane 99.0% / 98.2% | sign-off coverage, CI run on commit c8266c9 |

Closed: the specification and review table, the protocol models (with the C3
queue and its fault), the reference model, the RTL of every unit, the
testbench with its nine runs and the alignment run, the four-state simulation
(`make fourstate`), the mutants at both levels, coverage, constraints for both
modes, floorplans and power grids, scan chains stitched by location and
reordered by clock leaf at both levels (the lane's shift through every chain
in CI, the top's on trial databases), placement of both levels, the lane's
clock tree, routing, GDS and views, and RTL freeze.

Open:

- The top is not routed: global routing of carnarvon-cts-3 was running at this
  commit, its repair starting from 2,430 hold endpoints (the worst a scan link
  at -154 ps, far more than the tree stage's estimate showed) and 110 ps of
  setup at `scan_out[15]`. The same link keeps 15 ps of hold on placement
  parasitics. Global routing had put most of the clock wire on M2 to M4 (on
  the previous tree, 5,200 of 33,700 um of ck_core guides lay on M5 and above)
  while the tree was built for M5, so the top's clock nets are now held to M5
  to M7 in global routing; that setting has not run yet. So the top has no GDS,
  extraction or whole sign-off run, and flat timing, the clock and Gray-bus
  reports across the hierarchy and the top's scan shift on its final netlist
  have not run (signoff/pending).
- After the top's tree its sinks span 523.3 to 624.0 ps at SS from placement
  parasitics: 100.7 ps of skew against 100, and 24 ps over the 600 ps
  insertion limit. The registers' own tree reaches 622 ps before any unit is
  placed in time, so the latency has to come down in the tree builder's
  balancing of gated against ungated branches ([runs/carnarvon-cts-3.rst](runs/carnarvon-cts-3.rst)).
- The top's worst setup paths after its tree, up to 97.3 ps short, end at the
  west-edge scan outputs of the lanes' rck chains, which leave the lanes'
  unbuffered `scan_out[1]` pins and cross the die.
- The ECO stage (`make lane-eco`) stops in detailed routing with DRT-1231 on
  the lane, on a pin away from its new cells, so the lane's two scan outputs
  stay unbuffered (sign-off electrical) and three scan links miss hold by up to
  3.1 ps at FF ([runs/lane-route-2.rst](runs/lane-route-2.rst)). The views,
  hand-off and sign-off read the finishing stage's database meanwhile.
- Detailed routing of the lane takes about 100 minutes on eight threads from
  over 6,000 violations in its first pass; its placement density is uneven
  (a nearly empty strip on the west side).
- The bench's runs take 36 to 45 s together, around the 40 s the bench check
  advises, depending on the machine's load.
- The pipeline model's default size took 342 s under heavy machine load, over
  `make model`'s 300 s limit; the same states took 285 s before the C3 queue.
- The bench case for C3 passes on the RTL before the fix too; only the model's
  fault 7 shows that fault.
- The core reset still fans out from one retimed flop (synthesis merges the
  per-unit copies).
- The lane is 11,700 cells against its 20,000 estimate at the largest accepted
  write-buffer depth, and the top's own logic is three times its 19,000
  estimate, just over the 57,000 sign-off bar before buffers and ties are taken
  out ([runs/carnarvon-size.rst](runs/carnarvon-size.rst)).
- Mutants that the bench cannot reach: the lane's rck reset synchronizer
  stages and the elastic buffer's drain term (not visible at the ports), and
  four of the top's.

## Using the repository

Tools the project needs, installed on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`),
OpenROAD and OpenSTA (`sta`), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and rumur (Debian package).

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run` calls it) |
| `make sim` | the nine bench runs on the RTL |
| `make align` | the lane alignment run with random rck phases |
| `make model` | the two Murphi protocol models and their fault variants (about 15 minutes) |
| `make lane-place`, `make carnarvon-place` | synthesis, floorplan and placement of each level |
| `make lane-final`, `make carnarvon-final` | each level through its clock tree, routing and GDS |
| `make lane-eco`, `make carnarvon-eco` | the ECO stage on the routed database (port buffers, hold repair against the extracted parasitics); set aside, see Open |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and both modes' SDC of both levels in build/handoff |
| `make signoff` | every level from the committed files to GDS, then the sign-off command and the project's own checks |
| `make scan-shift`, `make fourstate` | the scan shift simulation of every chain, and the four-state simulation of the top |
| `make flat-timing`, `make clock-report`, `make gray-report`, `make slvt-report` | flat timing across the hierarchy, clock insertion and skew, the Gray-bus report and the SLVT share |
| `make check-floorplan` | the placed databases against the floorplan and scan targets |
| `make early` | sign-off's early checks on the placed lane and the top's netlist |

Builds go to `build/`, which is never committed. The flow reruns a stage only
when the content of its inputs changes.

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
| doc/ | specification, interface, integration notes and review table |
| runs/ | the table of runs and their records |
