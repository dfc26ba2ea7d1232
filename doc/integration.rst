Integration notes
=================

Carnarvon-DSA is delivered as one hardened channel, ``carnarvon``, which contains
eight instances of the hardened byte lane, ``lane``. The chip places four channels,
one for each DIMM, each beside its own PHY. The ports and their behaviour are given
in the interface specification, and the design behind them in the channel
specification.

Hand-off views
--------------

``make signoff`` builds both levels from a clean checkout, signs them off and checks
the hand-off. ``make handoff`` copies the views of both levels into
``build/handoff/carnarvon`` and ``build/handoff/lane`` from the stage that sign-off
judges, the ECO stage unless ``HANDOFF_STAGE`` names another, and fails on any view
that the flow has not written. Figures that rest on the SRAM models are estimates,
because the macros have typical views only.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - view
     - carnarvon
     - lane
   * - database
     - ``carnarvon.odb``
     - ``lane.odb``
   * - layout
     - ``carnarvon.gds``, lanes merged
     - ``lane.gds``
   * - abstract
     - ``carnarvon.lef``, with pins and supply straps
     - ``lane.lef``, used by the top
   * - timing
     - ``carnarvon_slow.lib``, ``carnarvon_typical.lib`` and ``carnarvon_fast.lib``
     - ``lane_slow.lib``, ``lane_typical.lib`` and ``lane_fast.lib``, used by the top
   * - netlist
     - ``carnarvon.v``, scan stitched, lanes as instances
     - ``lane.v``, scan stitched
   * - parasitics
     - ``carnarvon.spef``, for every corner, since the kit has one extraction corner
     - ``lane.spef``, for every corner
   * - constraints
     - ``carnarvon_func.sdc`` and ``carnarvon_shift.sdc``
     - ``lane_func.sdc`` and ``lane_shift.sdc``

Each Liberty view is written in a session that holds one corner, from an SDC that
sets no driving cell on the clock ports. With several corners loaded, every view
would get the slow clock-to-output delay, and a driving cell on a clock port would
be counted into every arc.

The constraints are the project's SDC of each mode, read on the handed-off netlist and
parasitics with all three corners loaded and written out by ``write_sdc``, so they
source no file and hold no variable. Each port delay refers to the register nearest the
mean clock arrival at all three corners together. Sign-off takes the register nearest
the mean at each corner alone, so a port path can differ from it by a few picoseconds.

``make handoff-check`` reads each level back in openroad from its netlist, SPEF and SDC,
one corner in each session, and the top with the lane's LEF and Liberty from the
hand-off. Every worst setup and hold slack must lie within 2% of sign-off's figure in
``build/signoff/NAME/report.json``, or within 25 ps (2% of the 1.25 ns period) where
that is larger. With all three corners in one session, the handed-off SDC must give
exactly the worst slacks of the project's SDC. The check also fails on a net with a load
and no parasitics, on a port that the netlist, LEF and Liberty do not agree on, on a
Liberty view away from its corner's nominal voltage and temperature, and on a database
or lane view other than those that sign-off judged. The kit's register libraries are
read with the condition removed from the clock gate's falling arc, which with
``scan_en`` held at 1 in shift would stop every rising clock edge at the gate.
``make handoff-check-bad`` shows the check failing on damaged copies of the lane's
hand-off.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 12 20 50

   * - port
     - period
     - side
     - what the chip provides
   * - ck_core
     - 1.25 ns
     - south, command gap
     - the PHY PLL output at a quarter of the data rate, the clock of the PHY's DFI
       command and write data
   * - rck0 to rck7
     - 1.25 ns
     - south, under lane k
     - lane k's read strobe divided by two in the PHY, with the read data it
       launched, at any phase
   * - ck_emu
     - 4.0 ns
     - north
     - the emulator link clock
   * - ck_ring
     - 20.0 ns
     - west
     - the register ring clock, common to the four channels

ck_core, ck_emu and ck_ring are asynchronous to one another, and every rck is
asynchronous to ck_core and to every other rck. No clock is generated inside the
block. Every clock must run while its reset is asserted and released, because each
reset is applied on clock edges.

The ck_core insertion counts from the ck_core port, and each rck insertion from the
lane's rck pin, which is what the PHY's read-gate training range must cover. The
limits are those of the channel specification. Port budgets count from the mean
clock arrival at the port registers.

Insertion delays measured on the lane's ECO database, extracted, by ``make clock-report
TIMING_TOP=lane`` (the lane alone, from its clock pins; commit of this page):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - lane pin
     - insertion at SS
     - insertion at FF
     - skew at SS / FF
   * - ``ck_core``
     - 226.6 ps (4,968 sinks)
     - 133.4 ps
     - 27.0 ps / 18.0 ps
   * - ``rck``
     - 191.6 ps (636 sinks)
     - 107.0 ps
     - 19.4 ps / 7.5 ps

The rck insertion, 107 to 192 ps over the corners, lies inside the 350 ps that the
channel specification gives the PHY's read-gate training range. The ck_core insertion
into the lane adds to the top's tree up to the lane pin; the limit of 600 ps counts
over both levels. Sign-off reads the lane's port registers at a mean ck_core arrival
of 196.7 ps at SS, 142.9 ps at TT and 113.9 ps at FF, and its rck port registers at
167.5, 120.7 and 95.4 ps (lane-eco-1). The top's tree to the lane pins has not yet
been measured on a routed top: at the placement estimate it reaches the eight pins
at 245.8 to 247.0 ps at SS (carnarvon-rebuild-10).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - budget outside
     - against
   * - ``phy_rd_*``
     - 440 ps
     - rck k
   * - ``phy_wr_*``, ``phy_ca_*``, ``phy_init_done``
     - 440 ps
     - ck_core
   * - ``emu_*``
     - 2.0 ns
     - ck_emu
   * - ``ring_*``
     - 9 ns
     - ck_ring
   * - ``scan_*`` and any other port
     - half the period
     - the port's clock

Resets
------

``rst_core_n``, ``rst_emu_n`` and ``rst_ring_n`` are active low and asynchronous.
Each is held low for at least 4 cycles of its clock, with the clock running. They
can be asserted and released in any order and at any time. The effect of each alone
is given in the interface specification. At power-up the usual order is:

1. hold all three resets low while the PHY initializes the DIMM
2. release ``rst_ring_n`` and ``rst_core_n``, in either order (the core waits for
   ``phy_init_done`` before its start-up sequence)
3. release ``rst_emu_n``, after which the emulator link accepts requests
4. program the ring and train the read latency as below.

The core admits requests once its start-up sequence is done, which ring status bit
0 shows. Requests sent earlier wait in the link. A core reset returns the parameters
in use to the ring defaults. The update registers keep their values, and a
``ring_capture`` pulse and then a ``ring_update`` pulse after each core reset send
them again.

Register ring
-------------

The four channels' rings are daisy chained, ``ring_dout`` of one to ``ring_din`` of
the next, with ``ring_shift``, ``ring_capture``, ``ring_update``, ``ck_ring`` and
``rst_ring_n`` common to all. A chain of four channels is 168 bytes long. The byte
for register 41 of the last channel in the chain is shifted in first.

To program the parameters:

1. pulse ``ring_capture`` to load the ring with the values last sent
2. shift the whole chain once, driving the new bytes on ``ring_din`` and reading the
   old ones on ``ring_dout``
3. pulse ``ring_update``
4. wait the transfer time that the interface specification gives, after which the
   core has taken the values and applies them once it is drained.

To read status, pulse ``ring_capture`` and shift the chain once. The shift changes
nothing in use until the next update.

To train the read latency after a core reset:

1. program the ring with the DIMM's timings, with the DBI and CRC flags as the
   DIMM's mode registers are set, and with ``rd_latency`` at 47
2. send single reads to lines that miss, one at a time, waiting for each response
3. read the train_arrival bytes after each read and keep the largest value A over
   all reads and lanes
4. program ``rd_latency`` from A as the interface specification gives.

An MRS is sent by programming the mrs bytes with mrs_request set in the same update.
The request bit must be cleared in the next update, or the MRS is sent again.

Scan
----

The block has 22 chains, two per lane and six of the top, each in one clock domain.
Shift runs at 100 MHz on every clock, with ``scan_mode`` and ``scan_en`` at 1.
``scan_mode`` holds every reset released and every macro's chip enable off. The scan
flop has only an inverted output, and a chain may invert its data. Chain lengths and
their clocks are given in the channel specification, and the scan-stitched netlist
defines the order of each chain.

Power
-----

The supplies are VDD and VSS. The top's grid is on M8 and M9, and its pins are the
M9 straps. The lane's supply pins are its M6 straps. The static IR-drop limit is
counted from the top's M9 pins and divided between the levels as the channel
specification gives: 1% inside the lane, 2% in the top's grid down to the lane pins
and the cells, 3% in all on each rail. The chip's own drop to the M9 pins comes on top
of it. The block has one power domain.

The figures rest on the workload's switching at the typical corner and on the macro
powers that the specification assumes for the SRAMs (9 mW for each 256x128 macro,
1.5 mW for each 64x28 macro), which are estimates, since the macros have typical views
only. The lane's drop from its M6 pins is 0.22% (lane-eco-1, sign-off's ir check). The
top's grid was redesigned over the tag macros; its drop is modelled at 1.10% on VDD
and 1.16% on VSS (carnarvon-ir-model) and has not yet been measured by sign-off on a
routed top.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - pins
   * - south
     - ``phy_rd_*``, ``phy_wr_*`` and ``rck k`` under lane k, west to east in byte
       order, each on M5 right under the lane pin it feeds, and ``phy_ca_*``,
       ``phy_init_done`` and ``ck_core`` in the gap between lanes 3 and 4, with
       ``ck_core`` in the middle of the gap
   * - north
     - ``emu_req_*`` and ``ck_emu`` west of the centre, ``emu_rsp_*`` east of it
   * - west
     - ``ring_*``, ``ck_ring``, the three resets, ``scan_mode``, ``scan_en``,
       ``scan_in`` and ``scan_out``
   * - east
     - none

Lane timing view
----------------

The top is timed with the lane's Liberty view, which is written from the lane's
routed database with propagated clocks. All eight lanes are placed in one
orientation and share the view. The view assumes that:

- the PHY ports meet the budgets of the table above at the lane's pins
- every core-side port meets one register of the top in the band above the lanes,
  with the budget derived in the channel specification
- the ck_core and rck pins are driven by the top's tree and the PHY, with the lane's
  own insertion counted in its arcs
- ``core_rst_n`` is a synchronous input on ck_core, and the lane synchronizes it
  into rck itself.

The crossings between rck and ck_core lie inside the lane and are bounded there, so
the view has no arc between the two clocks. The per-instance Gray-bus report is read
from flat timing, not from the view.
