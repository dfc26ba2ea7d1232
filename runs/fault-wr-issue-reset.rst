fault-wr-issue-reset: the lane bus's write issue register without its reset
===========================================================================

The fault: in ``rtl/top/lane_bus.sv``, line 69, ``wr_issue_q <= 1'b0;`` is replaced by
``;``, so that the first stage of the write issue keeps its value through a core reset.
With the bench of commit a8f76ed every test of continuous integration passed with it.

Why no run saw it
-----------------

The core reset reaches the lane bus through the reset synchronizer's two retiming
flops, two core edges after ``rst_core_n`` falls. The register holds a WR's issue
only in the cycle after the WR is on the pins. The core reset run asserted its resets
in the cycle of an ACT and one cycle after a REF or a WR, so by the time the reset
reached the lane bus the register held 0 in every case, and from power-up Verilator
starts it at 0. The issue is lost only when ``rst_core_n`` falls in the cycle before
the WR.

The test
--------

``test=core_reset`` gains a last section (``reset_before_write`` in the bench). A
dirty line is evicted and waits below the write-back batch mark; another row of its
bank is opened; the line is read back, which makes its write-back urgent, so that
PRE, ACT and WR are the only commands on the pins. A pass from a fresh core reset
with no reset in the window measures the cycles from the ACT to the WR (11). A
second pass from a fresh core reset asserts ``rst_core_n`` that many cycles less
one after the ACT and checks that the WR is on the pins in the next cycle. The run
fails unless one of three tries hits. After the release the restart runs thousands
of cycles, and the DIMM model fails any ``phy_wr_en`` that no WR expects.

Runs
----

Verilator builds of the RTL and the sign-off bench, as sign-off makes them (no
probes), commit 76d1e00:

- RTL as committed, seeds 1 to 7: BENCH PASS; the reset hits on the first try
  ("core reset in the cycle before the WR").
- The fault, seeds 1 to 7: BENCH FAIL, ``DIMM: phy_wr_en ffff at cycle 32064,
  expected 0000`` and the same at cycle 32065, after the release.
- RTL as committed, with a copy of the bench that waits one cycle longer before the
  reset:
  BENCH FAIL, ``no try put the core reset in the cycle before a WR``.

The fault was made on a copy of the RTL with
``sed -i '69s/wr_issue_q <= 1.b0;/;/' rtl/top/lane_bus.sv``; the late copy of the
bench passed ``gap + 1`` for ``gap`` in the second pass. Neither copy is committed.

``signoff run signoff/carnarvon.toml --only lock,design,bench`` on commit 76d1e00:
3 passed, bench 23 of 23 items. The core reset run takes 3.3 s (2.3 s before), and
``make sim``'s ten runs 26.8 s together on an otherwise idle machine.

Not run for this change: gate-level simulation (it needs the routed netlist, which the
next whole sign-off rebuilds) and the four-state simulation, whose bench is separate
and unchanged.
