carnarvon-rebuild-11: both levels from an empty build at the mended RTL, to the top's global route
==================================================================================================

The build folder was empty at the start of the working session. Both levels were built
again from the committed files with the mended RTL (commit ae0f46d), the top with a slew
margin of 20% in every repair (b090f55). The lane went on to its sign-off
(lane-signoff-2).

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - stage
     - wall time
     - note
   * - lane synthesis to placed views
     - about 20 min
     - run twice, the first time with a drain of 24 cycles in the elastic buffer
   * - top synthesis, floorplan, placement
     - about 56 min
     - beside the lane's tree, route and finishing stages; 57,388 cells synthesized
   * - lane route, finishing, views, ECO
     - about 75 min
     - the ECO found nothing to repair
   * - top tree (the tree of release 1.0)
     - about 10 min
     - 2,993 hold buffers, hold -1.6 ps on placement parasitics
   * - top global route, hold margin 20 ps
     - stopped after 55 min
     - see below
   * - top tree (leaves split by macro side, 6a506a1)
     - about 10 min
     - 2,876 hold buffers, hold -0.9 ps
   * - top global route, no hold margin
     - 25 min
     - 0 overflow, 302 slew buffers, 374 hold buffers

Placement ended with setup +141.3 ps and 427 hold buffers (release 1.0's placement:
+164.1 ps and 333).

Global routing with a hold margin of 20 ps
------------------------------------------

The repair after global routing was given a hold margin of 20 ps, against the 17.2 ps by
which release 1.0's routed top had missed hold at FF. About 13,700 endpoints then lay
under the margin, most of them scan links between gated leaves. The repair inserted 2,440
buffers in 55 minutes while its worst endpoint stayed at -29.2 ps against the margin::

   1910 |       0 |    2440 |            0 |    +0.3% | -29.239 | -77.447 | u_link_response.storage[0].word[200]$_DFF_P_/SI

On placement parasitics that endpoint held +4.0 ps at FF: a scan link from QN straight to
SI between two cloned gates' leaves, whose capture clock comes 56 ps after the launch
clock. The run was stopped. The margin was taken out again, so the routed top's hold
misses go to the ECO stage's repair, as in release 1.0.

Tree
----

Tree-stage trials on this placement (ck_core over the top's registers and SRAMs, placement
parasitics, SS):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - tree of release 1.0
     - leaves split, SRAM rule
   * - leaves across a macro
     - 79 of 1,724
     - 2
   * - ck_core spread
     - 350.1 to 518.8 ps (168.6)
     - 422.5 to 509.8 ps (87.3)
   * - clock slew at TT, worst and pins over 60 ps
     - 72.8 ps, 23
     - 72.8 ps, 22

The four earliest registers of the old tree shared a leaf net with six SRAM clock buffers,
which the unit passes never balance, 77 ps ahead of the rest. The split leaves show their
benefit only once routed, since the placement estimate draws wires straight across the
macros. The pins still over 60 ps on the estimate (a ring status clock, a ck_ring leaf, a
ck_emu leaf, a write-table slot) are over because the tree builder sizes leaves to the
Liberty limit, not to 60 ps; that is not mended.

Detailed route
--------------

``make carnarvon-route`` started at 10:28 UTC on 14 threads from this global route. The
placement density at the global route is pictured in ``doc/images/carnarvon_tree.png``.

Not run: clock slew and skew on global-route or extracted parasitics, the top's finishing
and ECO stages, and its sign-off.
