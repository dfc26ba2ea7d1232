Runs
====

Each row is one run of the flow or of the sign-off command. Timing is at the slow
corner (SS, 0.63 V, 100 C) for setup and at the fast corner (FF) for hold, with
ideal clocks before the clock tree, 5% OCV and 40 ps / 10 ps uncertainty, from
placement parasitics up to the clock tree and from extracted parasitics (sign-off)
after routing. Slack figures are in ps. Overflow is the global router's total
overflow, where the run reached global routing or reported it. DRC is the
detailed router's count. The cell area is the placed standard-cell area without
fill. A record follows for each run that decided something.

``signoff.csv`` holds the main figures of each level's last recorded whole
sign-off run, which the record check compares with later runs. It is written
by ``signoff run signoff/NAME.toml --record`` and committed as written.

.. list-table::
   :header-rows: 1
   :widths: 14 9 13 9 8 8 9 8 12 30

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area
     - record
   * - lane-synth-sweep
     - lane
     - synthesis
     -
     -
     -
     -
     -
     -
     - ``lane-synth-sweep.rst``
   * - lane-place-1
     - lane
     - placement
     - +494.5
     - 0
     - 0.0
     - 0
     -
     - 2,809 um2
     - ``lane-place.rst``
   * - lane-place-2
     - lane
     - placement
     - +477.4
     - 0
     - +0.6
     - 0
     -
     - 2,781 um2
     - ``lane-place.rst``
   * - carnarvon-synth-1
     - carnarvon
     - synthesis
     -
     -
     -
     -
     -
     -
     - ``carnarvon-size.rst``
   * - carnarvon-place-1
     - carnarvon
     - placement
     - +21.7
     - 0
     - +0.1
     - 8,173
     -
     -
     - ``carnarvon-place-1.rst``
   * - carnarvon-place-2
     - carnarvon
     - placement
     - +228.2
     - 0
     - +0.5
     - 8,173
     -
     -
     - ``carnarvon-place-1.rst``
   * - carnarvon-place-3
     - carnarvon
     - placement
     - +170.0
     - 0
     - +0.5
     - 0
     -
     - 10,103 um2
     - ``carnarvon-place-1.rst``
   * - lane-place-3
     - lane
     - placement
     - +477.4
     - 0
     - +0.6
     - 0
     -
     - 2,781 um2
     - ``lane-place.rst``
   * - carnarvon-place-4
     - carnarvon
     - placement
     - +168.3
     - 0
     - +0.1
     - 0
     -
     - 9,849 um2
     - ``carnarvon-place-1.rst``
   * - lane-route-1
     - lane
     - GDS, sign-off
     - +349.4
     - 0
     - -3.5
     - 0
     - 0
     - 3,122 um2 with taps
     - ``lane-route-1.rst`` (commit 78af1d7)
   * - carnarvon-place-5
     - carnarvon
     - placement
     - +48.0
     - 0
     - +0.1
     - 0
     -
     - 9,968 um2
     - ``carnarvon-cts-1.rst`` (commit 1c02ec0 RTL)
   * - carnarvon-cts-1
     - carnarvon
     - clock tree (trial)
     -
     -
     - -804
     -
     -
     -
     - ``carnarvon-cts-1.rst``
   * - carnarvon-cts-2
     - carnarvon
     - clock tree
     - -180.8
     - -692
     - -0.3
     -
     -
     -
     - ``carnarvon-cts-1.rst`` (commit 0b632a2)
   * - carnarvon-area
     - carnarvon
     - synthesis
     -
     -
     -
     -
     -
     -
     - ``carnarvon-size.rst``
   * - mutants-1
     - carnarvon
     - sign-off mutants
     -
     -
     -
     -
     -
     -
     - ``mutants-1.rst``
   * - mutants-2
     - both
     - sign-off mutants
     -
     -
     -
     -
     -
     -
     - ``mutants-2.rst``
   * - fault-wr-issue-reset
     - carnarvon
     - bench, one fault
     -
     -
     -
     -
     -
     -
     - ``fault-wr-issue-reset.rst`` (commit 76d1e00)
   * - lane-route-2
     - lane
     - GDS, sign-off
     - +337.8
     - 0
     - -3.1
     - 0
     - 0
     - 3,051 um2 with taps
     - ``lane-route-2.rst`` (commit c8266c9)
   * - carnarvon-place-6
     - carnarvon
     - placement
     - +40.4
     - 0
     - +0.2
     -
     -
     -
     - ``carnarvon-cts-3.rst`` (commit c8266c9)
   * - carnarvon-cts-3
     - carnarvon
     - clock tree
     - -97.3
     - -146.3
     - -1.9
     -
     -
     -
     - ``carnarvon-cts-3.rst`` (commit c8266c9)
   * - carnarvon-grt-1
     - carnarvon
     - global route, repaired
     - -110.2
     - -144.3
     - -121.7
     - 0
     -
     -
     - ``carnarvon-grt-1.rst`` (commit 31bc433)
   * - carnarvon-route-1
     - carnarvon
     - detailed route, stopped
     -
     -
     -
     -
     -
     -
     - ``carnarvon-route-1.rst`` (commit 31bc433)
   * - carnarvon-place-7
     - carnarvon
     - placement
     - +41.9
     - 0
     - +0.3
     -
     -
     -
     - ``carnarvon-place-7.rst`` (commit 33b7e01)
   * - lane-route-3
     - lane
     - GDS, sign-off
     - +337.5
     - 0
     - +4.5
     - 0
     - 0
     - 3,068 um2 with taps
     - ``lane-route-3.rst`` (commit 33b7e01)
   * - carnarvon-cts-4
     - carnarvon
     - clock tree
     - -100.9
     - -220.8
     - -7.7
     -
     -
     -
     - ``carnarvon-cts-4.rst`` (commit ff0fc79)
   * - carnarvon-grt-2
     - carnarvon
     - global route, repaired
     - -14.3
     - -28.2
     - -45.3
     - 0
     -
     -
     - ``carnarvon-grt-2.rst`` (commit ff0fc79)
   * - lane-route-4
     - lane
     - GDS, sign-off (rebuilt)
     - +337.5
     - 0
     - +4.5
     - 0
     - 0
     - 3,068 um2 with taps
     - ``lane-route-4.rst`` (commit 4ec5adc)
   * - carnarvon-route-2
     - carnarvon
     - detailed route, stopped
     -
     -
     -
     - 0
     - 29,863 after pass 0
     -
     - ``carnarvon-route-2.rst`` (commit 4ec5adc)
   * - carnarvon-trunk-trial
     - carnarvon
     - global route, repaired (trial)
     - +1.1
     - 0
     - -1.7
     - 0
     -
     -
     - ``carnarvon-trunk-trial.rst`` (branch of commit 4ec5adc)
   * - lane-route-trials
     - lane
     - detailed route, first passes (trials)
     -
     -
     -
     - 0
     - 5,897 after pass 0 (adj)
     -
     - ``lane-route-trials.rst`` (branches of commit 4ec5adc)
   * - lane-route-5
     - lane
     - GDS, sign-off (rebuilt on a new machine)
     - +337.5
     - 0
     - +4.5
     - 0
     - 0
     - 3,068 um2 with taps
     - ``lane-route-5.rst`` (commit 90399be)
   * - lane-route-trials (pad, dens)
     - lane
     - detailed route, first pass (trials)
     -
     -
     -
     - 0
     - 6,249 (pad), 6,660 (dens) after pass 0
     -
     - ``lane-route-trials.rst`` (branches of commits beed5c7 and 90399be)
   * - carnarvon-place-8
     - carnarvon
     - placement (rebuilt on a new machine)
     - +41.9
     - 0
     - +0.3
     -
     -
     -
     - ``carnarvon-cts-5.rst`` (commit 90399be)
   * - carnarvon-cts-5
     - carnarvon
     - clock tree
     - -100.9
     - -234.7
     - -7.7
     -
     -
     -
     - ``carnarvon-cts-5.rst`` (commit 6be479d)
   * - carnarvon-grt-3
     - carnarvon
     - global route, repaired
     - +0.025
     - 0
     - +0.004
     - 0
     -
     -
     - ``carnarvon-grt-3.rst`` (commit 6be479d)
   * - carnarvon-route-3
     - carnarvon
     - detailed route, first pass (stopped at the end of the session)
     -
     -
     -
     - 0
     - 29,929 after pass 0
     -
     - ``carnarvon-route-3.rst`` (commit 7122671)
   * - carnarvon-route-4
     - carnarvon
     - detailed route capped at pass 0, fill, extraction, GDS
     -
     -
     -
     - 0
     - 29,929 after pass 0
     -
     - ``carnarvon-route-4.rst`` (commit 0e9ff04)
   * - carnarvon-signoff-1
     - carnarvon
     - whole sign-off run, stopped (netlist naming fault)
     -
     -
     -
     -
     -
     -
     - ``carnarvon-signoff-2.rst``
   * - carnarvon-signoff-2
     - carnarvon
     - whole sign-off run: SIGNOFF FAIL (22 passed; ir, slack, clocks, electrical failed; routing, drc, lvs open)
     - -17.6
     - -34.8
     - -19.2
     -
     - 18,051 (sign-off's router check)
     - 11,532 um2
     - ``carnarvon-signoff-2.rst`` (commit 0e9ff04)
   * - carnarvon-clock-trial
     - carnarvon
     - clock tree, repaired (trial on carnarvon-place-8)
     - -101.1
     - -212.4
     - -1.9
     -
     -
     -
     - ``carnarvon-clock-trial.rst`` (commit 395c281)
   * - carnarvon-route-trial
     - carnarvon
     - detailed route, uncapped (trial from carnarvon-grt-3), stopped in the third pass
     -
     -
     -
     -
     - 4,398 after the second pass
     -
     - ``carnarvon-route-trial.rst`` (commit 0e9ff04)
   * - carnarvon-rebuild-9
     - carnarvon
     - global route (tree and global route on the routed lane's views)
     - +164.1 (placement)
     -
     - -1.0 (tree stage)
     - 0
     -
     - 62,210 um2 (placement)
     - ``carnarvon-rebuild-9.rst`` (commit 473b21c)
   * - align-1
     - carnarvon
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - ``align-1.rst`` (commit a5c776f)
   * - lane-route-6
     - lane
     - GDS, sign-off (rebuilt from an empty build, route on 14 threads)
     - +340.4
     - 0
     - +5.5
     - 0
     - 0
     - 3,068 um2 with taps
     - ``lane-route-6.rst`` (commit 1a16e23)
   * - lane-eco-1
     - lane
     - ECO stage on lane-route-6's database: one slew buffer at the default margins, routed clean; whole sign-off SIGNOFF PASS (also kept, and 49 hold buffers at a 10 ps margin)
     - +337.9
     - 0
     - +5.6
     -
     - 0
     - 3,068.4 um2 (sign-off)
     - ``lane-eco-1.rst`` (script of commit facfab6)
   * - carnarvon-rebuild-10
     - carnarvon
     - detailed route, first pass (from an empty build; second pass stopped at 40%)
     - +164.1 (placement)
     -
     - -1.0 (tree stage)
     - 0
     - 28,924 after the first pass
     - 62,210 um2 (placement)
     - ``carnarvon-rebuild-10.rst`` (commit 1a16e23)
   * - carnarvon-route-5
     - carnarvon
     - detailed route from carnarvon-rebuild-10's global route, uncapped; stopped in its ninth pass by the end of the session
     -
     -
     -
     - 0
     - 10 after the eighth pass
     -
     - ``carnarvon-route-5.rst`` (commit 338f034)
   * - carnarvon-eco-1
     - carnarvon
     - route taken from carnarvon-route-5's eighth pass, finishing stage, ECO stage (four tries; the third's and fourth's routes ended with 565 and 689 violations)
     - +48.7 (before the ECO)
     - 0
     - -17.2 (before the ECO)
     -
     - 10 taken; 565 and 689 after the ECO's routes
     -
     - ``carnarvon-eco-1.rst`` (commit bbfb3a6; the third try with the script committed beside the record)
   * - carnarvon-signoff-3
     - carnarvon
     - sign-off checks of layout and timing on the finishing stage of carnarvon-eco-1 (no sign-off: function, logic and decks left out); ir passes, slack, clocks, electrical, routing open
     - +48.7
     - 0
     - -17.2
     -
     - 2 shorts (sign-off's router check)
     - 11,146 um2
     - ``carnarvon-signoff-3.rst`` (commit bbfb3a6)
   * - release-1.0 (lane)
     - lane
     - sign-off of the ECO stage by ``make signoff``: SIGNOFF PASS, 27 passed
     - +337.9
     - 0
     - +5.6
     -
     - 0
     - 3,068 um2
     - ``release-1.0.rst`` (commit 57b4e67)
   * - release-1.0 (top)
     - carnarvon
     - whole sign-off of the routed stage before the ECO by ``make signoff``: SIGNOFF OPEN, 23 passed; routing, drc, lvs, slack, clocks, electrical open
     - +48.7
     - 0
     - -17.2
     -
     - 8 (sign-off's router check, 2 shorts)
     - 11,146 um2
     - ``release-1.0.rst`` (commit 57b4e67)
   * - rtl-mends-1
     - both
     - RTL benches: five mends, lane bench, hit latency from the first load
     -
     -
     -
     -
     -
     -
     - ``rtl-mends-1.rst`` (commit ae0f46d)
   * - lane-signoff-2
     - lane
     - from an empty build at the mended RTL to sign-off of the ECO stage: SIGNOFF PASS, 27 passed
     - +266.1
     - 0
     - +5.8
     -
     - 0
     - 3,067 um2
     - ``lane-signoff-2.rst`` (commit 3a4af9d)
   * - carnarvon-rebuild-11
     - both
     - empty build at the mended RTL to the top's global route; route started
     - +141.3 (placement)
     - 0
     - -0.9 (tree)
     - 0
     -
     -
     - ``carnarvon-rebuild-11.rst`` (commit 6a506a1)
   * - align-2
     - carnarvon
     - RTL simulation (mended RTL): alignment grid 9 of 9, four-state simulation passed
     -
     -
     -
     -
     -
     -
     - ``align-2.rst`` (commit 357e2dd)
   * - carnarvon-route-6
     - carnarvon
     - detailed route to its fourth pass, taken as it stood; finishing; ECO route stalled (3,829); metal-free hold ECO (418 swaps)
     - +73.3
     - 0
     - -12.9 (ECO, own estimate)
     -
     - 29 (fourth pass)
     - 11,130 um2
     - ``carnarvon-route-6.rst`` (commit b444f68)
   * - carnarvon-signoff-4
     - carnarvon
     - sign-off of the routed and ECO stages, not signed off (ECO stage: open routing, drc, lvs, slack, clocks, exceptions); flat timing, clock, Gray and SLVT reports
     - +73.3
     - 0
     - -12.9
     -
     - 14 (sign-off)
     - 11,130 um2
     - ``carnarvon-signoff-4.rst`` (commit 32c269f)
   * - carnarvon-eco-2
     - carnarvon
     - ECO kind ``both``: 418 swaps, 23 hold buffers and the route spot's 7 nets, 159 nets routed again; route stalled at 143 from its fourth pass
     - +73.3
     - 0
     - -12.9 (before the buffers, own estimate)
     -
     - 143 (ECO route)
     -
     - ``carnarvon-eco-2.rst`` (commit bb34854)
   * - carnarvon-eco-3
     - carnarvon
     - ECO kind ``both``: 418 swaps, 23 hold buffers, 160 nets routed again; route clean after four passes of its first round
     - +73.3
     - 0
     - +2.0 (own estimate)
     -
     - 0
     -
     - ``carnarvon-eco-3.rst`` (commit d0aa327)
   * - carnarvon-signoff-5
     - carnarvon
     - sign-off's routing, lvs and slack checks, each alone, on carnarvon-eco-3's ECO stage: routing and lvs clean, hold -1.2 ps at FF on 3 endpoints
     - +73.3
     - 0
     - -1.2
     -
     - 0 (sign-off)
     -
     - ``carnarvon-signoff-5.rst``
   * - carnarvon-eco-4
     - carnarvon
     - ECO kind ``both``: 418 swaps, 23 hold buffers, 15 buffers ahead of named hold endpoints, 247 nets routed again; route clean after four passes of its first round
     - +73.3
     - 0
     - +2.0 (own estimate)
     -
     - 0
     -
     - ``carnarvon-eco-4.rst`` (commit 33439ab)
   * - carnarvon-signoff-6
     - carnarvon
     - whole sign-off of carnarvon-eco-4's ECO stage: SIGNOFF FAIL, 26 passed (drc, lvs, routing, slack among them), clocks and exceptions open, levels failed for a lane run beside it (passes alone after it); lane SIGNOFF PASS; flat hold -3.1 ps at FF
     - +73.3
     - 0
     - +0.9
     -
     - 0 (sign-off)
     - 11,133 um2
     - ``carnarvon-signoff-6.rst`` (commit ebf45b5)
   * - carnarvon-clock-leaf-trial
     - carnarvon
     - trial on a copy of carnarvon-eco-4's stage: 12 leaf clock buffers moved to their sinks' centre, 23 nets routed again clean; sign-off's clocks check alone: slew 61.88 ps on 3 pins (111.7 ps on 59 before)
     -
     -
     -
     -
     - 0
     -
     - ``carnarvon-clock-leaf-trial.rst``
