carnarvon-signoff-4: sign-off of the top at the mended RTL, and the project's own checks
=========================================================================================

Two whole sign-off runs of the top were made with ``--record``, both with ``-D stage``
naming the database, on the build of carnarvon-route-6 (commits b444f68 to 32c269f; the
flow's inputs the same): one on the routed stage before the ECO (``final``, 16:53 to about
18:50 UTC, ``-j 8``) and one on the ECO stage (``eco``, from 18:20, ``-j 6``,
``--out build/signoff/carnarvon-eco``). The two overlapped, and a continuous-integration
run at the lowest priority shared the machine from 19:10. ``runs/signoff.csv`` holds the
figures of the ECO stage's run. The lane was not signed off again: its build is unchanged since
lane-signoff-2.

Routed stage before the ECO
---------------------------

SIGNOFF FAIL, 22 passed; failed: electrical; open: routing, drc, lvs, slack, clocks,
exceptions. Electrical failed only because every item passed under its pending row
("nothing fails under the pending row carnarvon:electrical: remove the row"); the row was
removed (32c269f). The slew repairs with a margin of 20% (b090f55) cleared the 70 slew
misses of release 1.0.

- slack: setup passes; hold -15.6 ps at FF on 142 of 32,477 endpoints in func (139 in
  shift), -3.8 ps at TT on 6, worst ``scan_in[15]`` to ``u_lane7/scan_in[1]``.
- clocks: 20 of 22 items; clock slew 111.43 ps at TT on 60 of 15,052 register clock pins,
  worst ``u_sched.write_table.slot_entry[27].entry_line[0]``. ck_core insertion, skew and
  the port registers (41.4 ps against 62.5) pass.
- routing: 14 violations, all within about 1 um of (299, 207) um: 2 shorts (M2, M3) of
  ``clknet_0_u_cache.misses.fields[12].gate.gated_clock_clone82`` to ``net11180`` and of
  ``clknet_0_u_cache.misses.fields[11].gate.gated_clock_clone83`` to ``net8116``; 6
  end-of-line keep-outs and 2 end-of-line spacings on M3 and M4; 3 metal spacings and a V3
  cut spacing, among those clock nets, ``_27503_`` and ``_34458_``, and ``_07924_`` and
  VDD. No open.
- drc: 6 markers in the same spot: M4.S.1 and M4.S.2 twice each, V3.S.2 twice.
- lvs: the 2 shorts; no open.
- exceptions: 6 of 32 exceptions match no path, the lanes' crossing exceptions, as in the
  early run of the same day (sign-off 1.6d), so the ``tool:`` rows stand.
- passed among others: equiv, gatesim, power (153.6 mW, 141.0 of it the macros' figure),
  IR drop (1.16% at worst), mutants (26 of 30, 16 of 20 in control logic), coverage (99.8%
  lines, 99.3% branches), electrical items, corners, parasitics.

ECO stage (metal-free hold ECO)
-------------------------------

The ECO stage changed only cell masters (418 swaps), so its metal is that of the routed
stage. The run ended at about 20:45 UTC (8,705 s): SIGNOFF FAIL, 22 passed; failed:
electrical; open: routing (the same 14 violations), drc (the same 6 markers), lvs (the same
2 shorts), slack, clocks (the same clock slew) and exceptions. Electrical failed on the
pending row that the run had read at its start; ``signoff run --only electrical -D
stage=eco`` after the row's removal passed, 13 of 13 items. ``runs/signoff.csv`` holds
this run's figures. Its own figures:

- slack: setup passes at every corner (+73.3 ps at SS); hold passes at SS and TT and
  misses at FF on 8 of 32,477 endpoints in func and 8 of 32,330 in shift, worst
  -12.861 ps at ``u_lane4/scan_in[1]`` from ``scan_in[9]``, by 78.6 ps in all.
- equiv passed with the swapped cells.

The project's checks on the ECO stage
-------------------------------------

``make flat-timing``, ``make clock-report``, ``make gray-report`` and ``make slvt-report``
at their defaults (``TIMING_STAGE=eco``):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - result
   * - flat timing
     - setup passes everywhere (func SS +73.3 ps, func FF +414.3, shift SS +768.8, shift FF
       +875.4). Hold: func SS +9.7 ps, shift SS +16.5 ps; func FF -3.5 ps (TNS -24.5 ps;
       11 paths in the report, the worst ``u_lane4/u_deskew.core_rd_data[23]`` into
       ``u_lane_bus.return_stage[4].word[23]``), shift FF -2.1 ps (``u_lane_bus.core_cfg_wr_dbi[3]``
       into a lane's write encoder). Each lane's rck exceptions bound real paths in each
       mode: 41 endpoints from rck k to ck_core and 7 from ck_core to rck k (func).
   * - clock report
     - ck_core over both levels, 52,790 sinks: 483.6 ps insertion and 116.8 ps skew at SS
       (MISS against 100; latest ``u_sched.write_table.slot_entry[27].entry_line[0]``,
       earliest ``u_cache.data.way_macro[0].half_macro[0]``), 320.9 ps and 88.7 ps at FF;
       rck 191.2 ps and 17.3 ps at SS in every lane.
   * - Gray report
     - 20 buses, 0 misses at both corners; largest skew 53.3 ps and largest bit delay
       150.5 ps, both ``u_lane7/u_elastic.write_gray_crossing`` at SS.
   * - SLVT share
     - lane 1,007 of 14,142 cells (7.1%), top 5,540 of 66,920 (8.3%); limit 28%.

``make handoff`` wrote both levels' hand-off with the top's views from the ECO stage;
``make handoff-check-lane`` passed; the top's hand-off check was not run. Not run here: ``make signoff``'s scan-shift, check-floorplan and pin-access steps on
this build (CI runs the lane's scan shift and floorplan checks), and the lane's sign-off.
