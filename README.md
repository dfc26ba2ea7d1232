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

![The top level after placement (carnarvon-place-4): lanes along the south edge, data macros above them, tag macros in the centre](doc/images/carnarvon_placed.png)

## Status

The RTL, the testbench, the protocol models, the constraints and the flow
through placement are in place at full size. Nothing is routed yet and nothing
is signed off. Figures below come from the runs named (runs/index.rst). The
placements lane-place-3 and carnarvon-place-4 ran on commit 847da9a; commit
bdd9189 later changed two small pieces of the top's RTL (the latency clamp and
the line register at a link reset), which are not in those placed netlists.
The bench figures are from commit 206c484.

| target | limit | measured | run |
|---|---|---|---|
| fill rate, row-hit prefetch stream | at most 2.0 core cycles per line | 2.000 | bench `test=workload` |
| cache hit, request register to response register | at most 7 cycles | 7, admission to the last word into the response crossing | the cache's own unit bench during development (not in the repository), 963 of 963 hits |
| lane data, deskew output to cache write | at most 5 cycles, same on every lane | 3, all eight lanes in one cycle | `make align`, 3 seeds, 544 fills each |
| placed setup slack, lane, SS (ideal clocks) | WNS no worse than -62 ps | +477.4 ps, TNS 0, hold +0.6 ps at FF | lane-place-3 |
| placed setup slack, top, SS (ideal clocks) | WNS no worse than -62 ps | +168.3 ps, TNS 0, hold +0.1 ps at FF, no global-route overflow | carnarvon-place-4 |
| lane cells | about 20,000 (ceiling 40,000) | 12,303 placed, 5,580 scan flops, 130 clock gates | lane-place-3 |
| top's own cells | about 19,000 (sign-off bar 57,000 without buffers and ties) | 56,672 synthesized, 52,534 without buffers and ties; 57,500 placed | carnarvon-place-4 |
| write-buffer depth | 32 to 52, nearest 20,000 cells a lane | 52 | lane-synth-sweep |
| lane utilization | 58% | 58.0% at the floorplan, 57.9% placed | lane-place-3 |
| SLVT share | at most 28% of cells | lane 13.2%, top 8.5%, placed | lane-place-3, carnarvon-place-4 |
| top channels | at most 12 um | 8 um between lanes, 12 um at the gap and the macro channels | floorplan scripts |
| ck_core insertion and skew | 600 ps, 100 ps | not measured (no clock tree) | |
| rck insertion and skew | 350 ps, 80 ps | not measured (no clock tree) | |
| Gray-bus skew and delay | 150 ps, 1.0 ns per bit | not measured (no extraction) | |
| static IR drop | 1% lane, 2% top | not measured | |

Closed: the specification and review table, the protocol models, the reference
model, the RTL of every unit at full size, the testbench with its nine runs and
the alignment run, constraints for both modes, floorplans and power grids of
both levels, placement of both levels at 800 MHz with scan flops, clock gates
and OCV.

Open:

- The mutants check fails before drawing a mutant: with no mutant on, the bench
  fails on the RTL as Yosys reads it (every read returns word 1 twice, at a
  clock-gated register), while it passes on the RTL as written. It stands in
  signoff/pending; see [runs/mutants-1.rst](runs/mutants-1.rst).
- The lane is 12,300 cells against its 20,000 estimate at the largest accepted
  write-buffer depth, and the top's own logic is 2.8 times its 19,000 estimate
  though under the sign-off bar; see [runs/carnarvon-size.rst](runs/carnarvon-size.rst).
- Scan chains are not stitched, and there is no clock tree, routing, GDS,
  extraction or full sign-off run at either level. Clock, Gray-bus and IR-drop
  figures are therefore not measured.
- The core reset leaves one retimed flop driving every ck_core register's
  synchronous reset; synthesis merges per-unit copies, so a reset tree must
  be kept apart before the clock tree is built.
- From the review of the changes to the plan (doc/design_review.rst): requests
  waiting for a way of a fully pinned set are served by miss-table index, not
  age, so one can wait without bound under a same-set prefetch stream (C3).
- Not run yet: gate-level simulation (R5 on the netlist), the four-state
  simulation at the top (R7), coverage, the scan shift simulation.

## Using the repository

Tools the project needs, installed on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and rumur.

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run` calls it) |
| `make sim` | the nine bench runs on the RTL |
| `make align` | the lane alignment run with random rck phases |
| `make model` | the two Murphi protocol models and their fault variants (about 15 minutes) |
| `make lane-place`, `make carnarvon-place` | synthesis, floorplan and placement of each level |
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
