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

![The top level after placement (carnarvon-place-7): lanes along the south edge, data macros above them, tag macros in the centre](doc/images/carnarvon_placed.png)

## Status

The RTL, the testbench, the protocol models, the constraints, scan insertion and
the flow to GDS are in place at full size. The lane is signed off: routed to
GDS a third time (lane-route-3), rebuilt with the same database, netlist and
views (lane-route-4), and rebuilt again from the committed files on a new
machine (lane-route-5), each time ending in SIGNOFF PASS with the same
figures. The top is not signed off. It now reaches GDS (carnarvon-route-4,
commit 0e9ff04), with its detailed route stopped after the router's first
pass on purpose, and has had a whole sign-off run (carnarvon-signoff-2): SIGNOFF
FAIL, 22 checks passed, and the misses listed in signoff/pending with their
figures. The detailed route is the largest open item: the first pass takes
68 to 74 minutes on 14 threads and leaves 29,929 violations (18,051 in
sign-off's own router check), and the router needs about 0.9 hours of CPU time
per thousand cells in all, some 64 hours for the top
([runs/lane-route-trials.rst](runs/lane-route-trials.rst)); after the lane's
second pass, 61% of its violations lie over the kit's scan flops, whose pins
lie on M2. The routed top also misses, on extracted parasitics, hold by up to
19.2 ps, the ck_core insertion and skew limits over both levels (743.7 ps and
243.8 ps at SS), the clock slew limit on 88 register clock pins, the top's
static drop (3.6% against 2%), and the slew limit on the unbuffered scan_mode
net. Figures below come from the runs named in
[runs/index.rst](runs/index.rst) and the commits given there.

![The top after its first-pass detailed route (carnarvon-route-4): lanes along the south edge, data and tag macros above them, signal wires up to M7](doc/images/carnarvon_routed.png)

The RTL is frozen at commit 4573f3f, with the outlines of the lane at 55.08 by
90.72 um and of the top at 520.02 by 225.18 um. Later changes are to the
testbench, the flow and the documents.

| target | limit | measured | run |
|---|---|---|---|
| fill rate, row-hit prefetch stream | at most 2.0 core cycles per line | 2.000 | bench `test=workload` (commit a2407da) |
| cache hit, request register to response register | at most 7 cycles | 7, admission to the last word into the response crossing | the cache's own unit bench during development (not in the repository), 963 of 963 hits |
| lane data, deskew output to cache write | at most 5 cycles, same on every lane | 3, all eight lanes in one cycle | `make align`, 3 seeds, 544 fills each |
| routed setup slack, lane, SS, extracted | not negative | +337.5 ps (func), +718.7 ps (shift) | lane-route-3, sign-off |
| routed hold slack, lane, FF, extracted | not negative | +4.5 ps | lane-route-3, sign-off |
| lane sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS lane: 27 passed (7 not applicable), on the signoff configuration of commit 919d4f3; again on each rebuilt lane, same figures | lane-route-3; lane-route-4 (commit 4ec5adc); lane-route-5 (commit 90399be) |
| top sign-off, whole run | SIGNOFF PASS | SIGNOFF FAIL carnarvon: 22 passed; failed ir, slack, clocks, electrical; open routing, drc, lvs (all now in signoff/pending) | carnarvon-signoff-2 (commit 0e9ff04) |
| placed setup slack, top, SS (ideal clocks) | WNS no worse than -62 ps | +41.9 ps, TNS 0, hold +0.3 ps at FF | carnarvon-place-7 |
| top setup slack after its clock tree, SS (placement parasitics) | not negative | -100.9 ps, TNS -220.8 ps, at lane scan outputs, after 6,581 hold buffers; hold -7.7 ps | carnarvon-cts-4 |
| top after global routing, repaired (global-route parasitics) | not negative | setup -110.2 ps, hold -121.7 ps (TNS -948.6 ps) at FF, from clock nets detoured around the scheduler | carnarvon-grt-1 (on carnarvon-cts-3) |
| top after global routing, repaired (global-route parasitics) | not negative | setup -14.3 ps; hold -45.3 ps (TNS -1,071.5 ps) at FF, at the lanes' core inputs | carnarvon-grt-2 (on carnarvon-cts-4) |
| top setup slack after its clock tree, binary lane trunk, SS (placement parasitics) | not negative | -100.9 ps, TNS -234.7 ps, after 6,840 hold buffers; hold -7.7 ps; lanes' pins 361.3 to 363.2 ps | carnarvon-cts-5 (commit 6be479d) |
| top after global routing, binary lane trunk (trial branch, one thread) | not negative | setup +1.1 ps, hold -1.7 ps (TNS -4.4 ps) at FF, read again after repair; lanes' pins within 391.5 to 399.1 ps at SS | carnarvon-trunk-trial |
| top after global routing, binary lane trunk (global-route parasitics) | not negative | setup +0.025 ps, hold +0.004 ps at FF after 1,870 hold buffers (repair log); overflow 0 | carnarvon-grt-3 (commit 6be479d) |
| top detailed routing | clean, within a session | stopped after 2 h 34 min; 29,863 violations after the first pass (108 min, eight threads) | carnarvon-route-2 |
| top detailed routing, 14 threads | clean, within a session | first pass 74 min, 29,929 violations, database kept; stopped in the second pass by the end of the session | carnarvon-route-3 (commit 7122671) |
| top detailed routing, capped at the first pass | clean | 29,929 violations after the first pass (68 min, 14 threads); sign-off's own router check 18,051 markers, its trace 2,840 shorts; drc 1,563 markers on a fifth of the die; lvs 1,158 shorts | carnarvon-route-4, carnarvon-signoff-2 (commit 0e9ff04) |
| routed slack, top, extracted (sign-off) | not negative | setup -17.2 ps at SS (one endpoint, scan_in[10] to a lane scan input), output setup -17.6 ps; hold -19.2 ps at FF on 584 endpoints (TNS -3.43 ns), ring parameters into the refresh unit | carnarvon-signoff-2 |
| flat timing over both levels, extracted | not negative | func SS setup -65.0 ps, hold -16.3 ps; func FF hold -30.8 ps; shift FF hold -18.1 ps; shift SS passes | carnarvon-route-4 (`make flat-timing`) |
| lane cells | about 20,000 (ceiling 40,000) | 11,730 in sign-off's count of the netlist; 5,604 registers | lane-route-3 |
| top's own cells | about 19,000 (sign-off bar 57,000) | 57,619 synthesized | carnarvon-place-7 |
| write-buffer depth | 32 to 52, nearest 20,000 cells a lane | 52 | lane-synth-sweep |
| lane utilization | 58% | 58.0% at the floorplan; 64.0% routed | lane-place-3, lane-route-3 |
| SLVT share | at most 28% of cells | lane 9.8% routed, top 8.5% routed | lane-route-3, carnarvon-route-4 (`make slvt-report`) |
| top channels | at most 12 um | 8 um between lanes, 12 um at the gap and the macro channels | floorplan scripts |
| ck_core insertion and skew | 600 ps, 100 ps | over both levels, extracted, 52,782 sinks: 743.7 ps and 243.8 ps at SS, 477.8 ps and 178.0 ps at FF; inside the lane 203 ps and 25 ps from its trunk buffer | carnarvon-route-4 (`make clock-report`) |
| rck insertion and skew | 350 ps, 80 ps | 192.0 ps and 19.9 ps at SS, 107.3 and 7.3 ps at FF, from the lane pin, extracted | lane-route-3 (`make clock-report TIMING_TOP=lane`) |
| Gray-bus skew and delay | 150 ps, 1.0 ns per bit | 20 buses, extracted: the lanes' skew 68.3 ps and delay 162.4 ps at SS; the link response's read pointer 166.4 ps of skew at SS (miss), 99.4 ps at FF; the other link pointers under 25 ps | carnarvon-route-4 (`make gray-report`) |
| static IR drop | 1% lane, 2% top, 3% in all | lane 0.21% (sign-off, 2.60 mW workload), 0.22% on the rebuilt lane; top 3.54% on VDD and 3.63% on VSS at 154.4 mW, at a tag macro; about 3.9% in all | lane-route-3, lane-route-5, carnarvon-signoff-2 |
| mutants, all modules / control logic | 26 of 30 / 14 of 20 | top 26 / 17 (86.7% / 85.0%), lane 27 / 20 | sign-off mutants, CI run on commit 50e70d0; top again in carnarvon-signoff-2 |
| coverage, lines and branches | 90% | top 99.8% / 99.3%, lane 99.0% / 98.2% | sign-off coverage, CI run on commit 50e70d0; top again in carnarvon-signoff-2 |

Closed: the specification and review table, the protocol models (with the C3
queue and its fault), the reference model, the RTL of every unit, the
testbench with its nine runs and the alignment run, the four-state simulation
(`make fourstate`), the mutants at both levels, coverage, constraints for both
modes, floorplans and power grids, scan chains stitched by location and
reordered by clock leaf at both levels, with a buffer at each scan output (every
chain shifts its length on both levels' final netlists: the lane's in CI and on
lane-route-3, the top's 22 chains on carnarvon-route-4), placement of both
levels, the lane's clock tree, routing, GDS, views and whole sign-off run
(SIGNOFF PASS on lane-route-3), the top's first pass to GDS and its first whole
sign-off run (carnarvon-route-4, carnarvon-signoff-2, with every miss in
signoff/pending), the project's own checks run on both routed levels, and RTL
freeze.

Open (each with its figure in signoff/pending):

- The top's detailed route stops after the router's first pass
  (`scripts/flow_stage.sh` sets `DETAILED_ROUTE_END_ITERATION=0`), because each
  pass of the top takes over an hour on 14 threads. That pass leaves 29,929
  violations, mostly end-of-line keep-outs and rechecks on M2
  ([runs/carnarvon-route-4.rst](runs/carnarvon-route-4.rst)); sign-off finds
  18,051 router markers and 2,840 shorts, 1,563 drc markers on a fifth of the
  die and 1,158 shorts in lvs, VDD to VSS among them
  ([runs/carnarvon-signoff-2.rst](runs/carnarvon-signoff-2.rst)). At the lane's
  rate of router CPU time per cell the whole route needs about 64 hours of CPU
  time. Going on from a kept pass does not save it: the router treats loaded
  wires as initial routing and runs its first three iterations without rip-up
  before it repairs. Earlier routes: the first stopped at the SRAMs' pins, 12 nm
  off the M4 tracks ([runs/carnarvon-route-1.rst](runs/carnarvon-route-1.rst));
  carnarvon-route-2 and -3 were stopped in their second pass
  ([runs/carnarvon-route-2.rst](runs/carnarvon-route-2.rst),
  [runs/carnarvon-route-3.rst](runs/carnarvon-route-3.rst)).
- Timing of the routed top on extracted parasitics: hold misses by up to
  19.2 ps at FF on 584 endpoints, from the ring parameters into the refresh
  unit; two scan port paths miss setup by 17 ps. Flat timing over both levels
  reads -65.0 ps of setup at SS on a scan input into a lane, and -30.8 ps of
  hold at FF.
- ck_core over both levels: 743.7 ps of insertion and 243.8 ps of skew at SS
  from the extracted top (the tree after placement had read 527.0 to 674.2 ps),
  against 600 ps and 100 ps. The registers' own tree reaches 657 ps before any
  unit is placed in time, so the latency has to come down in the tree itself
  ([runs/carnarvon-cts-4.rst](runs/carnarvon-cts-4.rst)). Sign-off's clocks
  check also misses the port registers' spread (93.6 ps against 62.5) and the
  clock slew limit on 88 register clock pins (322.5 ps at TT against 60).
- The scan_mode net is not buffered: the flow's SDC holds scan_mode by case
  analysis, so repair leaves it, and its slew reaches 2.6 ns at SS
  (electrical). `scan_in[17]` has no port buffer.
- The top's static drop is 3.54% on VDD and 3.63% on VSS at a tag macro,
  against 2% (about 3.9% in all against 3%).
- The link response's read pointer has 166.4 ps of bit-to-bit skew at SS
  against 150 ps.
- The scan-port buffering (`flow/common/scan_port_buffer.tcl`) leaves the
  chain's last flop on a net that keeps the port's name, which the netlist
  then joins to the port; the top's final stage renames such nets
  (`flow/carnarvon/final_names.tcl`), and the script itself is to be mended at
  the levels' next rebuild ([runs/carnarvon-route-4.rst](runs/carnarvon-route-4.rst)).
- The top's hand-off views (`make handoff`: GDS, LEF, Liberty at three
  corners, netlist, SPEF and both modes' SDC) were first written on
  carnarvon-route-4, each corner's Liberty in a session of its own; no check
  reads them yet.
- The top's global routes: carnarvon-grt-1 detoured clock nets around the
  scheduler's write table and repaired to -121.7 ps of hold
  ([runs/carnarvon-grt-1.rst](runs/carnarvon-grt-1.rst)); carnarvon-grt-2, at a
  placement density of 0.50, to -45.3 ps at the lanes' core inputs
  ([runs/carnarvon-grt-2.rst](runs/carnarvon-grt-2.rst)), from the old lane
  trunk, which put the lanes' pins 397 to 585 ps after the port. With the
  binary trunk, carnarvon-grt-3 repaired to +0.025 ps of setup and +0.004 ps
  of hold on global-route parasitics
  ([runs/carnarvon-grt-3.rst](runs/carnarvon-grt-3.rst)); extracted after the
  first-pass route, hold misses by up to 19.2 ps (carnarvon-signoff-2). The clock nets are still
  detoured, by a ratio of 2.2 of guides to bounding boxes (carnarvon-trunk-trial).
- The top's worst setup paths after its tree, up to 100.9 ps short, ended at the
  west-edge scan outputs of the lanes' rck chains, which cross the die from
  the lanes' `scan_out[1]` pins; extracted after the route, the worst are two
  scan port paths 17.2 and 17.6 ps short (carnarvon-signoff-2).
- The ECO stage (`make lane-eco`, `make carnarvon-eco`) stops in detailed
  routing with DRT-1231 on a pin away from its new cells
  ([runs/lane-route-2.rst](runs/lane-route-2.rst)). The lane no longer needs
  it (lane-route-3); the views, hand-off and sign-off read the finishing
  stage's database.
- Detailed routing of the lane takes over two hours from about 6,000
  violations in its first pass (131 minutes on six threads for lane-route-3,
  142 for lane-route-4, 146 for lane-route-5). Less of M2 and M3 for global
  routes, a site of padding beside each scan flop, and a lower placement
  density each left as many violations after the first pass (5,897, 6,249 and
  6,660 against 5,989) at no less CPU time; whether they shorten the later
  passes was not measured ([runs/lane-route-trials.rst](runs/lane-route-trials.rst)).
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
| `ROUTE_END_ITERATION=N make carnarvon-route` | the top's detailed route to the router's pass N (default 0, the first pass only) |
| `ROUTE_RESUME=1 scripts/flow_stage.sh carnarvon route` | the top's detailed route, going on from the last pass that an interrupted run wrote (the router then spends three passes without rip-up before it repairs) |
| `scripts/drc_where.py` | where the router's violations lie, by cell family and local density (an analysis aid for the records, with `scripts/dump_insts.tcl`) |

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
