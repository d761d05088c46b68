R3 and R4: the first complete CI run
====================================

``make ci`` ran on a fresh clone of commit ``4e5969f`` with an empty home folder, as ``.ci/run`` calls
it, in 11 minutes on a machine shared with other jobs. Every part passed. The run differs from R1 and R2
only in the top's RTL, where ``stream_ready`` now also drops with the reset synchronizer's output.

Bench and mutants
-----------------

The sign-off command's bench and mutant checks, from ``build/signoff/dsm_top`` and
``build/signoff/dsm_tile``::

    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        15 of 15 items passed, 56 s
    PASS  mutants      2 of 2 items passed, 370 s
    figures: bench_input_cycles_per_sample=4 bench_drive_samples_per_cycle=64

    dsm_top   all pass 96.667 % (at least 85), 29 of 30 caught
    dsm_top   control pass 95 % (at least 70), 19 of 20 caught
    dsm_tile  all pass 100 % (at least 85), 30 of 30 caught
    dsm_tile  control pass 90 % (at least 70), 18 of 20 caught

Four mutants survived. Each was answered by a later bench change, or argued equivalent, at commit
``c58f198``:

=========  =========================================================================  ==============================
Survivor   Change                                                                     Treatment
=========  =========================================================================  ==============================
top 18     bit 9 of the HB4 lane stuck at 0 in the check for -32768 before negation   directed saturation test
top 106    the frame-length update flag left set after a frame start                  argued equivalent
tile 90    the drive register's mute ignores ``tile_rst``                             drive outputs judged in reset
tile 100   the pending weight write ignores ``tile_ring_rst``                         ring reset timed against writes
=========  =========================================================================  ==============================

Placement, proof and early checks
---------------------------------

The tile placed as in R1 (7,624 cells, worst slack +56.2 ps). The top's own logic came out at 5,163
cells after synthesis and 7,879 placed, with a worst slack of +101.1 ps. The proof of the tile's placed
netlist against its RTL passed::

    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0 ... control_rule: off

The early sign-off checks passed at both levels (their best verdict is PARTIAL)::

    dsm_tile  PASS placement 2 of 2, exceptions 3 of 3, constrained 19 of 19, sdc 23 of 23
    dsm_top   PASS placement 2 of 2, constrained 19 of 19, exceptions 3 of 3, sdc 23 of 23
              note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n

The floorplan checks of both levels ended with ``0 failed``.

Not run: clock trees, routing, the whole sign-off run, coverage and gate-level simulation.
