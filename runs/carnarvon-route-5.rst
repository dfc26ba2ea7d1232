carnarvon-route-5: the top's whole detailed route on the rebuilt design
=======================================================================

``make carnarvon-route`` at commit 338f034 from the kept global-route database of
carnarvon-rebuild-10 (commit 1a16e23; every earlier stage's inputs unchanged and kept),
with no cap on the router's passes, on 14 threads, started at the beginning of a working
session with nothing else of the flow beside it. A continuous-integration run at the lowest
priority (its processes marked first for the out-of-memory killer) shared the machine for
the second pass's last hour and the third pass's first 13 minutes. The router writes the database after each pass
(``droute_passes/drt_iterN.odb``).

Pin access took 3 min 49 s (654 unique instance patterns).

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 18 30

   * - iteration
     - violations
     - wall time
     - peak memory
     - largest kinds (layer)
   * - 0
     - 28,924
     - 1 h 23 min
     - 29.4 GB
     - end-of-line keep-out 7,107 (M2), recheck 4,953 (M2) and 2,937 (M3), short 1,793
       (M2), metal spacing 1,620 (M3)
   * - 1
     - 4,355
     - 1 h 54 min
     - 32.0 GB
     - end-of-line keep-out 1,095 (M2), metal spacing 636 (M3), recheck 398 (M2), end
       of line 227 (M2), short 181 (M2)
   * - 2
     - 3,113
     - 1 h 17 min
     - 32.0 GB (run's peak)
     - end-of-line keep-out 813 (M2), metal spacing 415 (M3), recheck 291 (M2),
       end-of-line keep-out 231 (M4), end of line 159 (M2)
   * - 3
     - 286
     - 47 min
     - 32.0 GB (run's peak)
     - metal spacing 46 (M3), end-of-line keep-out 33 (M2), recheck 26 (M2) and 25 (M3),
       short 19 (M3)
   * - 4
     - 77
     - 35 min
     -
     - metal spacing 16 (M3), recheck 8 (M2), short 6 (M2), end-of-line keep-out 6 (M3)
   * - 5
     - 11
     - 15 min
     -
     -
   * - 6
     - 10
     - 18 min
     -
     -
   * - 7
     - 10
     - 11 min
     -
     - end-of-line keep-out 3 (M2), short 2 (M2), metal spacing 2 (M3), 1 (M4) and 1
       (M5), cut spacing 1 (V4)

The first pass repeats carnarvon-rebuild-10's count exactly (28,924), as the router does
at a fixed thread count; it took the same time as there, where a sign-off run and a
continuous-integration run had shared the machine, so the pass is bound by its own work,
not by the load beside it. The second pass left 0.151 of the first's count (the trial on
the earlier build: 0.147). It took 1 h 54 min against the first's 1 h 23 min; it was 40%
done at 43 min, before the continuous-integration run began, against 17 min in the first
pass, so most of the difference is the pass's own work.

The fourth pass, the first that rips up only where violations lie and weighs them more,
left 0.092 of the third's count. The later passes use few threads (the fifth: 1 h 04 min of
processor time in 35 min), since only a few windows still hold violations. Iterations 6 and 7 (the
seventh and eighth passes) left the count at 10, and the router began its ninth pass (iteration 8,
'stubborn tiles') at 02:02 UTC, 6 h 47 min after the start. The end of the working session
stopped the run there. The database after each pass is kept beside the build
(``droute_passes/drt_iter0.odb`` to ``drt_iter7.odb``), and the last one holds the 10
violations. The route has not reached zero, so neither the final stage nor the ECO stage ran
on it, and drc, lvs and every figure of the routed top stay unmeasured.
