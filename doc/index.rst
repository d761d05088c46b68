Riebeckite-DSM
==============

Riebeckite-DSM is a 16-channel bandpass delta-sigma transmit modulator, hardened on ASAP7 as one macro at
900 MHz in releases 1.0 to 1.2 and at 1 GHz in release 2.0, which is in progress. It interpolates one complex baseband stream by 16, weights it once for each antenna element and
drives each element's switched-mode power stage with four 5-bit codes a cycle.

* `Releases <release.rst>`_ gives the state of release 2.0 and what releases 1.2, 1.1 and 1.0 hold, the
  views' checksums, what is closed and what is open, and how to rebuild them.
* `ECO releases <eco.rst>`_ describes the patches of releases 1.1 and 1.2 and the ECO on the routed
  layouts of release 1.0, with the frozen figures and the timing before and after, and the ECO scripts
  that main keeps.
* `Interface <interface.rst>`_ gives the ports, the ring registers, the behaviour, the latencies and the
  reset lengths. You verify the macro against it.
* `Specification <specification.rst>`_ describes the data path, the clocking, the floorplan, the power
  grid, scan and the budgets, and derives the main sizes.
* `Design review <design_review.rst>`_ lists the faults found in the plan, their fixes and the tests that
  cover them.
* `Constraints <constraints.rst>`_ describes the timing constraints by clock, interface and mode.
* `Integration notes <integration.rst>`_ are for the chip team: pins, clocks, the reset and ring
  sequences, power and the hand-off views.
* `Hand-off views <handoff.rst>`_ lists the views that ``make handoff`` builds for the chip and how
  they are checked.
* `Flat timing <flat_timing.rst>`_ times both routed levels together and reports the paths across the
  tile boundary.
* `Scan shift simulation <scan_test.rst>`_ flushes every scan chain of the routed netlists.
* `Reset simulation <reset_sim.rst>`_ runs the macro from an unknown state through reset in four states.
* `Targets <targets.rst>`_ checks the specification's targets that the sign-off command does not measure.
* `Chip-level stand-in <chip_standin.rst>`_ routes chip nets across the macro's abstract and times it with
  the hand-off views.
* `Mutants <mutants.rst>`_ gives the sign-off command's mutant draws, the tests that kill them and the
  arguments for the survivors.
