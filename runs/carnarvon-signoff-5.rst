carnarvon-signoff-5: sign-off checks of the top's routed ECO stage, each in a run of its own
===========================================================================================

``signoff run signoff/carnarvon.toml --only CHECK -j 4 -D stage=eco --out
build/signoff/s15-CHECK`` for routing, lvs and slack, side by side, on the ECO stage of
carnarvon-eco-3 (sign-off 1.6d, commit d0aa327's files, the pending rows of that commit),
started at 04:16 UTC. The whole sign-off (about two and a half hours) was not run on this
stage; every other check is not run.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - check
     - wall time
     - result
   * - routing
     - 1,409 s
     - every item passes: 0 violations, 0 shorts, 0 of 68,096 signal nets open, no net
       outside the die or above M7; the check fails only on its pending row
       (carnarvon:routing), which nothing fails under any more, and the row is removed
   * - lvs
     - 615 s
     - every item passes: 0 shorts, 0 of 68,098 nets open, GDS and database agree, every
       port labelled; fails only on its pending row (carnarvon:lvs), which is removed
   * - slack
     - 672 s
     - open, 40 of 42 items: setup +73.3 ps at SS (func), every setup, recovery and output
       item passes; hold +9.7 ps at SS and +6.1 ps at TT; hold at FF misses on 3 of 32,477
       endpoints in func and 3 of 32,330 in shift, worst -1.2 ps at u_lane7/scan_in[1]
       from the port scan_in[15], then scan_in[11] (-0.5 ps) and scan_in[9] (-0.4 ps),
       2.0 ps in all (carnarvon-signoff-4: -12.9 ps on 8 endpoints)

The drc check (about 2.4 hours in a whole run) and the rest are left for the next whole
run of this stage.
