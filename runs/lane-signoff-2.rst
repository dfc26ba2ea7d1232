lane-signoff-2: the mended lane from an empty build to SIGNOFF PASS
===================================================================

The build folder was empty at the start of the working session. The lane was built again
from the committed files with the mended RTL of commit ae0f46d (``make lane-views-placed``,
then ``make -j2 carnarvon-place lane-views lane-eco``, the lane beside the top's synthesis
and placement) and signed off on its ECO stage with
``signoff run signoff/lane.toml -j 8 --record -D stage=eco --out build/signoff/lane``.

The ECO stage found nothing to repair and kept the routed database::

   [INFO FLW-0963] before: setup 265.25 ps, hold 5.80 ps, margins 0 and 2 ps, 0 pins over the slew limit, 0 over the capacitance limit
   [INFO FLW-0964] no endpoint under its margin and no pin over a limit, database kept

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (RTL 4573f3f)
     - this run (RTL ae0f46d)
   * - verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 27 passed
   * - synthesized cells
     - 12,463
     - 12,507
   * - setup slack at SS (recovery of the rck reset)
     - +337.9 ps
     - +266.1 ps
   * - hold slack at FF
     - +5.6 ps
     - +5.8 ps
   * - clock slew at TT
     -
     - 21.6 ps
   * - IR drop VDD, VSS
     - 0.22%
     - 0.22%, 0.32%
   * - power
     - 2.60 mW
     - 2.56 mW
   * - mutants, all and control
     - 27 / 20
     - 27 of 30 / 20 of 20
   * - line and branch coverage
     - 99.0% / 98.2%
     - 99.1% / 98.2%

The worst setup path is now the recovery check of the core reset into the rck reset
synchronizer (``core_rst_n`` to ``u_rck_reset.stage1``), 266.1 ps. The sign-off run took
about 30 minutes on eight threads, beside trial runs of the top's tree stage. ``runs/signoff.csv`` holds the
lane's figures of this run.
