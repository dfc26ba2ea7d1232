Carnarvon-DSA
=============

Carnarvon-DSA is one channel of a DDR4-3200 host-side speed adapter in ASAP7 at an
800 MHz core clock. It keeps one DIMM at full rate and real timing while a hardware
emulator runs the memory controller at emulation speed.

- The `channel specification <plan.html>`_ gives the design, its sizes and
  pipelines, the floorplan, the clock trees, the power grid and test.
- The `interface specification <interface.html>`_ gives the ports, the link and ring
  formats, the DRAM commands, the outcome of colliding requests and the resets.
- The `integration notes <integration.html>`_ cover the hand-off views, clocks,
  resets, ring programming, scan, power and pins.
- The `design review <design_review.html>`_ lists the findings, their fixes and the
  runs that cover them.
