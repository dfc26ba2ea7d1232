mutants-1: the bench on the RTL as Yosys reads it
=================================================

``signoff run signoff/carnarvon.toml --only mutants`` stopped before drawing any
mutant.

::

   ERROR mutants      0 of 1 items passed, 168 s
     error run: with no mutant on, run test=workload of carnarvon_tb does not pass
     on the RTL as Yosys reads it: BENCH FAIL, after: BENCH ERROR at 10866000 ns:
     transaction 90: read of line 0001bf8 returned ...

Every run but the two reset runs failed the same way: each read response
carried word 1 of the line twice. The same bench passes every run on the RTL
as written, in sign-off's bench check.

In the netlist that Yosys writes for the run, the response register and the
response FIFO's entries are each clocked by their own ICG cell on ck_core, and
an entry loads from the response register::

   always @(posedge _16097_)
     _10383_ <= _09553_;                            // response register
   always @(posedge _17327_)
     _12336_ <= { _10384_, _10385_, _10383_ };      // FIFO entry 0

An entry that takes word 0 in the cycle in which the response register moves
on to word 1 ends up with word 1, which is what a gated clock evaluated after
the other gate's update would give. Three scratch runs, each with one change,
failed in the same way: the data register ungated, the macro models kept as
written (``[[mutants.keep]]``), and the clock-gate wrapper kept as written. The
cause is not settled. The mutants check stands open for both levels, and the
same effect is expected to stop gate-level simulation until it is found.
