Riebeckite-DSM
==============

Riebeckite-DSM is a 16-channel bandpass delta-sigma transmit modulator, hardened on ASAP7 as one macro at
900 MHz. It interpolates one complex baseband stream by 16, weights it once for each antenna element and
drives each element's switched-mode power stage with four 5-bit codes a cycle.

* `Interface <interface.rst>`_ gives the ports, the ring registers, the behaviour, the latencies and the
  reset lengths. You verify the macro against it.
* `Specification <specification.rst>`_ describes the data path, the clocking, the floorplan, the power
  grid, scan and the budgets, and derives the main sizes.
* `Design review <design_review.rst>`_ lists the faults found in the plan, their fixes and the tests that
  cover them.
* `Constraints <constraints.rst>`_ describes the timing constraints by clock, interface and mode.
* `Integration notes <integration.rst>`_ are for the chip team: pins, clocks, the reset and ring
  sequences, power and the hand-off views.
