carnarvon-place: the top placed with the lane's views
=====================================================

The top was placed with the eight lanes as hardened blocks, from LEF and
Liberty views written from the lane's placed database (one session for each
corner), and the 16 SRAM macros placed by script.

carnarvon-place-1 reached +21.7 ps after repair, and its report showed three
faults.

- The single retimed core reset flop fed the synchronous reset of every ck_core
  register and took four buffer levels (about 450 ps), so the worst path ran
  from ``core_reset.retime2`` to ``u_sched.queue.flag_precharge[11]``, arriving
  at 1,150 ps of 1,172.
- Synthesis had merged the lane bus's eight per-lane output registers into one
  flop, so ``core_wr_slot`` reached lane 0 from 295 um away.
- scan_en was unbuffered with 14,778 sinks.

The synthesis script now keeps the per-lane registers apart, and the flow
buffers scan_en. carnarvon-place-2 then reached +228.2 ps, with a global-route
overflow of 8,173, all of it in the 1 um strip under the lanes, where the PHY
port buffers had no room. carnarvon-place-3 raised the lanes by 16 rows
(4.32 um) and had no overflow, with +170.0 ps.

.. list-table::
   :header-rows: 1

   * - run
     - global placement WNS
     - after repair WNS
     - hold
     - overflow
   * - carnarvon-place-1
     - +19.4
     - +21.7
     - +0.1
     - 8,173
   * - carnarvon-place-2
     - +226.3
     - +228.2
     - +0.5
     - 8,173
   * - carnarvon-place-3
     - +163.7
     - +170.0
     - +0.5
     - 0

The worst paths of carnarvon-place-3 are ``u_cache.slots.arrival_pointer`` to
``u_cache.data.address`` (16 levels, +170 ps) and ``u_cache.fill_free`` to
``u_sched.encoder.rd_issue_way`` (+189 ps).

A check of the placed database written later found 10,202 supply pins of
placement and repair buffers on no supply net in carnarvon-place-3, and 1,170
in lane-place-2, since the flow connected supplies only at the floorplan. The
placement hooks now run global_connect. carnarvon-place-3 was run on RTL that
was being reduced in size at the time, so its figures are superseded by the
run on the committed RTL.

carnarvon-place-4 ran on commit 847da9a, with the top reduced in size and the
placement hooks connecting supplies, and the lane of lane-place-3. Global
placement ended at +165.7 ps and timing repair at +175.3 ps of setup slack,
with +0.6 ps of hold at the fast corner. The report stage on the placed
database, with its own parasitics, gave +168.3 ps of setup slack, +0.1 ps of
hold, 57,500 cells (8.5% SLVT, 346 clock gates) and no global-route overflow
(10.1% of the routing resources used). Synthesis gave 56,672 cells, 52,534
without buffers and ties, and 14,937 flops. No supply pin of the placed
database is left on no supply net.
