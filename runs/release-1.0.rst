release-1.0: ``make signoff`` on the kept build, the top from its routed stage
==============================================================================

Commit 57b4e67. The run started at 16:48 UTC with the work tree that was committed as
57b4e67 a minute later (its changes: the per-level stage settings below); no file that the
run read changed while it ran.

Command, resumed from the kept build (``build/`` kept from the earlier sessions)::

    make signoff HANDOFF_STAGE=final HANDOFF_LANE_STAGE=eco SIGNOFF_FLAGS=--record

The lane is handed off and signed off from its ECO stage and the top from its routed stage
before its ECO (carnarvon-eco-1's finishing stage), because the top's ECO stage does not
complete: its route stops on pins without an access point in a routing window, or stalls
(carnarvon-eco-1). Just before the run, ``make lane-eco`` built the lane's ECO stage again
(its script had changed; the netlist came out identical to lane-eco-1's) and ``make
carnarvon-final`` built the top's finishing stage again, whose GDS holds the lane's. The run
itself built only the top's timing views again and kept every other stage. It was not
started from a fresh clone with an empty build folder: a build from the committed files takes
longer than a session (carnarvon-rebuild-10 measured 2 h 14 min to the top's global route
alone, and the top's route took about 3.7 hours more).

Wall time: 16:48 to 19:52 UTC, 11,013 s (the top's views about 5 minutes, the lane's
sign-off about 26 minutes, the top's sign-off about 1 h 41 min, the project's checks 53
minutes). The
sign-off runs took ``-j 8``; beside them only a CI precheck of 57b4e67 ran, at the lowest
priority, for its first 25 minutes. ``--release`` (sign-off's release bars) was not applied.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - level
     - verdict
     - figures
   * - lane (eco)
     - SIGNOFF PASS
     - 27 passed, 7 not applicable. Setup +337.9 ps at SS, hold +5.6 ps at FF, IR drop
       0.22%, power 2.60 mW; figures written to ``runs/signoff.csv``, the same as lane-eco-1's
   * - carnarvon (final)
     - SIGNOFF OPEN
     - 23 passed, open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen,
       antenna, rebuilt, faults, record. Figures written to ``runs/signoff.csv``

The top's misses:

- routing: 8 violations in sign-off's router check, no open: 2 shorts on M2 (``_27110_`` to
  ``_27111_`` at (288.108, 203.391) um, ``_34231_`` to ``_34878_`` at (252.356, 201.807)
  um), 3 end-of-line keep-outs on M2 at the first short, 2 metal spacings on M3 to VSS and 1
  V4 cut spacing on ``clknet_0_u_cache.misses.fields[1].gate.gated_clock_clone127``.
- drc: 1 marker of a rule that stock blocks keep, V4.S.1-2-3 at (249.59, 204.49) um, the same
  place as the cut spacing above. The deck ran 258 rules on the whole top.
- lvs: the same 2 shorts; no open among 67,948 nets; every other lvs item passes.
- slack: setup +48.7 ps at SS; hold -17.2 ps at FF (168 of 32,531 endpoints, TNS -569 ps,
  ``u_cache.data.write_data[61]`` into a data macro's ``wd_in[61]``), -3.2 ps at TT (7),
  -0.4 ps at SS (1, ``scan_in[19]``).
- clocks: clock slew 149.4 ps at TT on 58 of 15,052 register clock pins (limit 60); the port
  registers pass at every corner (ck_core 49.0, 37.3 and 30.7 ps at SS, TT and FF, against
  62.5).
- electrical: 70 pins over the 0.32 ns slew limit at SS (worst ``_64084_/C``, 0.402 ns), 1 at
  TT; no capacitance miss.

Passed among others: ir (VDD 1.10%, VSS 1.16% against 2%, at the tag macros), power (153.6
mW at TT on the workload), placement, macros, grid, crossings, equiv, structure, mutants,
coverage, gatesim, corners, parasitics, sdc, constrained, exceptions, levels and goals.

The project's checks
--------------------

Run by the same target on the same stages (the top's routed stage, the lane's ECO stage):

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - check
     - result
     - figures
   * - ``make scan-shift``
     - pass
     - every chain at both levels; the top: 22 chains, 59,632 flops
   * - ``make fourstate``
     - pass
     - 20,276 core cycles checked
   * - ``make flat-timing``
     - fails
     - 179,482 cells; setup passes everywhere (func SS +48.7 ps); hold misses: func SS -0.1 ps
       (TNS -0.1), func FF -17.2 ps (TNS -553.4), shift SS -6.0 ps, shift FF -10.7 ps (TNS
       -85.6)
   * - ``make clock-report``
     - fails
     - ck_core over both levels 505.3 ps insertion (limit 600) and 151.7 ps skew (limit 100)
       at SS, 339.6 ps and 115.1 ps at FF; rck 193.3 ps and 19.4 ps at SS, pass
   * - ``make gray-report``
     - pass
     - all 20 buses at both corners, largest skew 64.4 ps; ``doc/gray_report.rst`` written
       by this run
   * - ``make slvt-report``
     - pass
     - lane 9.8%, top 9.2%
   * - ``make check-floorplan``
     - pass
     - 0 misses
   * - ``make pin-access``
     - pass
     - every signal pin of the 8 scan flop and clock gate masters has an access point in R0
       and MX, at even and odd sites
   * - ``make handoff-check``
     - pass
     - both levels read back from the hand-off (the step passed; its printed end shows the
       top's table): every worst slack of the top within 3.3 ps of sign-off's (limit 25 ps), its
       netlist, LEF and Liberty agreeing on 967 ports at each corner. The top's views are those
       of its routed stage before the ECO, which sign-off does not pass

The target ended with "2 steps failed" (flat timing and the clock report) and exit status 2,
after 11,013 s (3 h 4 min).

Compared with the README
------------------------

The README's figures were compared with this run's and brought to it: the lane's IR drop
reads 0.22% here (0.21% in lane-route-3), and the func SS hold of the flat timing reads
-0.1 ps with the lane's ECO netlist where it read +2.8 ps with the lane's routed netlist. The
rows of the target table that this run measures now cite it.

Not checked in this run: the top's ECO stage (not complete), the hand-off of a signed-off
top, and a build from an empty build folder.
