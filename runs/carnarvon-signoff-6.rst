carnarvon-signoff-6: the whole sign-off of the top's ECO stage of carnarvon-eco-4
==================================================================================

``signoff run signoff/carnarvon.toml -j 8 --record -D stage=eco`` (sign-off 1.6d, commit
ebf45b5, whose pending rows no longer hold drc and slack), started at 07:48 UTC on the ECO
stage of carnarvon-eco-4. Beside it, one after another: ``make lane-views
carnarvon-views``, ``signoff run signoff/lane.toml -j 4 --record -D stage=eco``, and the
project's own checks of ``make signoff`` (scan-shift, fourstate, flat-timing, clock-report,
gray-report, slvt-report, check-floorplan, pin-access, handoff-check). ``make signoff``
runs the two sign-offs one after the other; here they ran side by side, which the levels
item shows below.

Top, SIGNOFF FAIL, 26 passed, in 77 minutes:

- routing, lvs, drc, slack, electrical, parasitics, corners, equiv, rtl, mutants, gatesim,
  bench, coverage, power, ir, grid, macros, crossings, structure, design, placement, size,
  sdc, constrained, goals and lock pass. drc passes with no marker (carnarvon-signoff-4
  had 6 in the route spot that the ECO routed again).
- slack passes every one of its 42 items: setup +73.3 ps at SS (func), hold +0.9 ps at FF
  (``scan_in[5]`` into ``u_lane2/scan_in[1]``), +6.1 ps at TT and +9.7 ps at SS. The
  three lane scan inputs that carnarvon-signoff-5 read at -1.2 to -0.4 ps pass.
- clocks, open on its pending row: clock slew 111.7 ps at TT against 60 on 59 of 15,052
  register clock pins, worst ``u_sched.write_table.slot_entry[27].entry_line[0]``.
- exceptions, open on its ``tool:`` row, tried again with sign-off 1.6d: the same 6 of 32
  exceptions, which bound crossings inside the lanes, match no path at this level.
- levels fails: "lane: no run of its own has judged this GDS". The lane's ECO stage was
  written again at 06:14 UTC (its GDS with it), and the lane's own run judged it only from
  07:52 to 08:36, after this run had begun. ``signoff run signoff/carnarvon.toml --only
  levels -j 2 -D stage=eco --out build/signoff/s16-levels``, at 09:06 UTC after the lane's
  run, passes levels (1 of 1).

Figures written to ``runs/signoff.csv``: setup_slack_ns 0.073278, hold_slack_ns 0.000865,
cell_area_um2 11133.1, power_mw 133.126, wire_length_um 744,699.

Lane, SIGNOFF PASS, 27 passed (7 not applicable), on the lane's ECO stage written again.

Own checks:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - check
     - result
   * - scan-shift
     - SCAN PASS, 22 chains, 59,640 flops
   * - fourstate
     - passes
   * - flat-timing
     - misses: setup passes in both modes at both corners; hold at SS +9.7 ps (func) and
       +18.9 ps (shift); at FF -3.1 ps in both modes on 2 endpoints (TNS -3.8 ps), both
       from ``u_lane_bus.core_cfg_wr_dbi[3]`` into lane 3's
       ``u_write_buffer.u_encode.encoded_half[33]`` and ``[12]``, top to lane. On
       carnarvon-eco-3's stage these read +1.6 ps and over +2 ps, and the misses there
       (lane 4's read data at the top, -3.3 ps; the register behind ``emu_rsp_ready``,
       -2.1 ps) pass here. Each lane's rck exceptions bound real paths in each mode
       (41 endpoints from rck k to ck_core and 7 back in func, 5 back in shift).
   * - clock-report
     - misses at SS: ck_core over both levels 483.9 ps of insertion and 117.0 ps of skew
       against 600 and 100; at FF 321.0 and 88.8 ps; rck in every lane 191.2 ps and
       17.3 ps at SS
   * - gray-report
     - passes: 20 of 20 buses at both corners, largest skew 53.3 ps, largest bit delay
       150.5 ps
   * - slvt-report
     - passes: lane 7.1%, top 8.3% (5,540 of 66,958 cells)
   * - check-floorplan, pin-access
     - pass
   * - handoff-check
     - passes: the hand-off in build/handoff, written again from this ECO stage by the
       target, reads back the top's slack in each mode and corner with no change from
       sign-off's (setup +73.3 ps at slow, hold +0.9 ps at fast), and its netlist, LEF
       and Liberty agree on 967 ports
