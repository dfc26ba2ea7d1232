carnarvon-clock-leaf-trial: leaf clock buffers moved to their sinks, on a copy of the ECO stage
================================================================================================

A trial, not a stage of the flow: ``scripts/clock_leaf_trial.tcl`` (its header gives the
command) on a copy of the ECO stage of carnarvon-eco-4, in a results folder of its own, on 12
threads, from 09:09 UTC. Nothing in the build or the hand-off takes its database.

Cause. A probe in OpenSTA at TT with sign-off's extraction, on carnarvon-eco-3's stage,
counted 70 register clock pins over 60 ps, fed by 13 leaf drivers. Twelve of them stood 10 to
64 um from the centre of their sinks, most of them heaped near the clock gate of their
branch (``clkbuf_2_3_0_u_sched.write_table.slot_entry[27].entry_clock`` at (336.1, 106.7) um
against its sinks' centre at (302.5, 118.4) um); one, ``clkbuf_leaf_24_ck_ring_regs``, stands
at its sinks' centre and drives 15 of them, and was left out.

Change. The twelve buffers were moved to their sinks' centre and legalized with every other
cell locked (each ended within 7.3 um of its target), and the wires of their 23 nets
destroyed and routed again, in one session. The detailed route went 771, 85, 58 and 0
violations in four passes (47 min 47 s, peak 30.8 GB).

Result. ``signoff run signoff/carnarvon.toml --only clocks -j 4 -D stage=clocktrial --out
build/signoff/s16-clocktrial`` (sign-off 1.6d), with the trial's database copied to
``build/flow/carnarvon/clocktrial.odb`` and the ECO stage's GDS linked beside it (the clocks
check does not read the GDS), both removed afterwards: clock slew 61.88 ps at TT on 3 of
15,052 register clock pins, worst ``ring_reset.stage1`` (on carnarvon-eco-4's stage 111.7 ps
on 59). The tree, and every port-register item at every corner, pass (20 of 22 items). The
trial's effect on slack, on the flat clock report and on the other checks was not judged.
