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
as written, in sign-off's bench check. The response register is clock-gated
and loads from the data register, which changes on the same edge. The netlist
that Yosys writes clocks it from the ICG cell's output, and the zero-delay
simulation of that netlist samples the new word. Removing the gate on the data
register in a scratch copy did not change the failure, so the race is at the
response register or later. The cause is not settled, and the mutants check
stands open for both levels with this reason.
