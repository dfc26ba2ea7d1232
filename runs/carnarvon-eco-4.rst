carnarvon-eco-4: the top's ECO with buffers ahead of named hold endpoints
==========================================================================

``make carnarvon-eco`` at commit 33439ab, on 14 threads, started at 06:31 UTC from the
finishing stage of carnarvon-route-6. The ECO script's change (endpoints named in
``flow/carnarvon/eco_hold_pins``) changed the lane's ECO stage inputs as well, so ``make
lane-eco`` ran first (its database kept, no endpoint under its margin) and the top's
finishing stage was written again from the same route for the lane's new GDS (06:14 to
06:30 UTC). A continuous-integration run at the lowest priority shared the machine during
the swaps and the first pass of the route.

Named endpoints: the three lane scan inputs that carnarvon-signoff-5 read at -1.2, -0.5 and
-0.4 ps at FF; the register behind ``emu_rsp_ready`` (+0.9 ps at FF in sign-off, -2.1 ps in
the flat timing of shift mode); and lane 4's eleven read-data registers at the top that the
flat timing of func mode read at -3.3 to +0.1 ps at FF (sign-off, through the lane's timing
view, +3.4 to +6.9 ps). The flat timing of carnarvon-eco-3's stage was run at FF in both
modes for this (``make flat-timing-func-fast flat-timing-shift-fast`` with the logs and
reports in a folder of their own). The top holds named endpoints to 10 ps by the ECO's
estimate, since the flat timing reads lane 4's read data about 6.7 ps worse than the view.

Swaps, as in carnarvon-eco-3: 418 cells, hold -15.58 to -12.86 ps with slow and fast corners
loaded, 23 endpoints left under the 2 ps margin.

Repair and route:

::

   [INFO FLW-0963] before: setup 73.29 ps, hold -12.86 ps, margins 0 and 2 ps, 0 pins over the slew limit, 0 over the capacitance limit
   [INFO RSZ-0032] Inserted 23 hold buffers.
   [INFO FLW-0954] u_lane7/scan_in[1]: buffer 1, hold slack 7.13 to 21.53 ps
   [INFO FLW-0954] u_lane5/scan_in[1]: buffer 1, hold slack 7.50 to 20.63 ps
   [INFO FLW-0954] u_lane4/scan_in[1]: buffer 1, hold slack 5.74 to 22.27 ps
   [INFO FLW-0954] u_link_response.valid_q?_SDFF_PN0_/D: buffer 1, hold slack 6.57 to 18.91 ps
   [INFO FLW-0954] u_lane_bus.return_stage[4].word[23]?_DFF_P_/D: buffer 1, hold slack 3.41 to 15.80 ps
   ... (eleven lines of lane 4's read data, 3.41 to 6.95 ps before, 14.12 to 18.02 ps after)
   [INFO FLW-0953] 15 buffers ahead of 15 endpoints named by ECO_HOLD_PINS
   [INFO FLW-0958] 8 nets named by ECO_ROUTE_NETS routed again
   [INFO FLW-0959] 77 nets on 35 cells abutting a changed cell routed again
   [INFO FLW-0962] 38 cells added, 0 resized or moved
   [INFO FLW-0961] 247 nets routed again, 76 of them on changed pins

The ECO read the three lane scan inputs at +5.7 to +7.5 ps after its own hold repair, where
sign-off had read -1.2 to -0.4 ps on carnarvon-eco-3's stage; the cause of that gap of about
8 ps is not found.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - pass
     - violations
     - wall time
   * - 0
     - 577
     - 15 min 50 s
   * - 1
     - 58
     - 13 min 43 s
   * - 2
     - 24
     - 53 s
   * - 3
     - 0
     - 15 s

Peak memory 32.4 GB, 30 min 43 s for the route; one round. The script's own estimate after
the route read setup +73.29 ps and hold +2.00 ps.
The checks after the route passed (every net routed, no antenna violation), fill was placed,
and the final report and the GDS merge followed; the stage ended at 07:44 UTC. The stage
built here has the inputs of the committed default, so ``make`` keeps it.

Sign-off of this stage is in carnarvon-signoff-6.
