carnarvon-signoff-3: the rebuilt top's routed database, before its ECO
=====================================================================

``signoff run signoff/carnarvon.toml -j 4 -D stage=final --only placement,macros,grid,
routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,
exceptions,goals`` (signoff 1.6d, configuration of commit bbfb3a6) on the finishing stage's
database of carnarvon-eco-1: the rebuilt top's route taken after its eighth pass with 10
violations (carnarvon-route-5), with fill, extraction and GDS. The function, logic, deck and
project checks were left out, so the run is no sign-off (its verdict reads SIGNOFF FAIL for
the two items below). It ran for 1 h 30 min at low priority beside the top's ECO stage,
whose route took 14 threads and up to 31 GB.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - check
     - result
     - figures
   * - placement, grid, macros, parasitics, corners, sdc, constrained, exceptions
     - pass
     - taps within 12.42 um of every cell (30 allowed); utilisation 55.0%
   * - power
     - pass
     - 132.8 mW on the workload at TT (macros 120.5 mW, clock 6.84 mW)
   * - ir
     - pass
     - VDD 1.10% (7.67 mV, at tag macro ``u_cache.tags.bank[1].way_macro[2]``), VSS 1.16%
       (8.12 mV), against 2%. The row for the old grid's drop (3.54% and 3.63%) was still on
       the pending list, so the command failed the item that says to remove it.
   * - slack
     - open
     - setup +48.7 ps at SS (func), +153.7 ps output setup; hold -17.2 ps at FF on 168 of
       32,531 endpoints (TNS -569 ps; worst ``u_cache.data.write_data[61]`` into a data
       macro's ``wd_in[61]``), -3.2 ps at TT (7), -0.4 ps at SS (1); shift the same for hold
   * - clocks
     - open
     - ck_core port registers within 49.0 ps of their mean at SS (62.5 allowed; 0 of 36
       over), ck_emu 39.2 ps, ck_ring 32.1 ps; clock slew 149.4 ps at TT on 58 of 15,052
       register clock pins against 60, worst ``u_link_response.storage[2].word[71]``, a leaf
       of 13 sinks across 36 um, driven by a BUFx12f, of a gated clock's cloned branch
       (``..._entry_clock_clone92``) that carries no non-default rule
   * - electrical
     - open
     - slew over 0.32 ns at 70 pins at SS (worst 0.402 ns, ``_64084_/C``), 1 at TT; no
       capacitance miss; every port buffered
   * - routing
     - open
     - no open; 2 shorts on M2 (``_27110_``/``_27111_``, ``_34231_``/``_34878_``), the
       route's own; the design-rule item stopped when the machine ran out of memory
       (exit -9, the two runs beside each other)
   * - goals
     - error
     - the bench's fill figure is measured only by the bench check, which the run left out

The ECO stage is written to repair the hold, slew and routing misses (carnarvon-eco-1:
setup +48.74 ps, hold -17.23 ps and 70 slew pins before it). The clock slew is the tree's,
which the ECO does not touch.
