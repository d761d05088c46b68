R44 to R46: the testbench at 1.000 ns
=====================================

Release 2.0 runs the function of release 1.2 at a ``clk`` period of 1.000 ns, with ``ring_clk`` still at
10 ns and asynchronous. The sources of release 1.2 were folded into ``rtl/``, ``model/``, ``tb/`` and
``tests/cases/`` at commit ``ebbdc25``, and the testbench was then byte for byte that of release 1.2.
These runs fix the testbench's stimulus for any ``clk`` period, raise ``R_CORE`` to 56 cycles, move the
reset simulation to 1.000 ns, and measure the bench at three periods and under the mutant check.

Cause
-----

At 1.000 ns one bench run of each level failed on a coverage goal of its own::

    fail run/test=accept,seed=2: BENCH FAIL ... ERROR coverage: transmit enable never froze the stream in slot 1
    transmit enable switched off 9 times, freezes seen in slots 3..0: 1101

``test=accept`` switches the transmit enable off and on to freeze the stream once in each of the four
slots. It waits for a ``ring_clk`` edge from which the freeze falls in the wanted slot, predicted from
the slot counter and the measured latency. With ``ring_clk`` at exactly ten ``clk`` cycles every ring
edge moves the predicted slot by two, so only two slots can be aimed from one phase, and the fallback, a
random gap of 4 to 7 cycles in the stream, moved the phase only by chance. The prediction itself was one
cycle off: it rounded the cycle count with ``int'(x + 0.5)``, and a cast to ``int`` already rounds to
the nearest, so whole spans were counted one cycle long. At 1.111 ns the ratio moves the slot by about
one a ring edge, which hid both faults. Several freezes were also aimed at the same slot while the
first was still on its way.

The rest of the bench was read for stimulus timed in ns against ``clk`` or tied to the clock ratio. The
changes below are the whole difference between the bench of release 1.2 and that of this record.
Outside them the bench at ``ebbdc25`` is release 1.2's: its three files and ``tb/gen_cases.py`` equal
those that ``eco/mute.patch`` and ``eco/ring-accept.patch`` give at ``7466e78``, and the vectors equal
what that generator writes (compared with ``cmp``). No check, assertion, coverage goal, run, plusargs
entry, seed or vector was changed, and ``make cases-check`` passes.

Changes
-------

===========================================  =====================================================================
Place                                        Change and reason
===========================================  =====================================================================
``predicted_slot`` (``dsm_tb_tests.svh``)    Casts without ``+ 0.5``. The double rounding counted every whole span
                                             one cycle long.
``toggle_transmit``                          Aims each freeze at a slot that no freeze has shown and none on its
                                             way aims at. Where neither of the next two ring edges reaches such a
                                             slot and no freeze is on its way, it asks for a stall of exactly the
                                             missing cycles and aims at the edge after next. The random gap is
                                             gone. The freezes on their way are pruned once they end, so more
                                             than eight attempts no longer drop out of the prediction.
``drive_stream`` (``dsm_tb.sv``)             Serves a requested stall: the offer stops in a cycle that consumes a
                                             sample and returns three cycles plus the stall later, which stalls
                                             the slot counter by exactly that many cycles.
``freeze_time``, tag freeze                  The first frozen cycle of a ``CONTROL`` write is timed in ``clk`` edges
                                             from the first edge after the tail (the calibrated edge count), not
                                             as a latency in ns, which drifts with the phase of the clocks. The
                                             toggles and the tag freeze use it, as the mute freeze already did.
``clear_in_underrun`` (``test=overload``)    The stream resumes at the fifth ``clk`` edge after the clear reaches
                                             the tail, not 4.5 ns after it, and the window that the bench demands
                                             for the last underrun runs from the fourth edge to one cycle before
                                             the ring cycle of the clear ends, not 3.5 to 9.0 ns.
Long core reset (``test=reset_core``)        1 us in ``clk`` cycles (900 at 1.111 ns, 1,000 at 1.000 ns), not 900
                                             cycles, so the ring traffic and the refused arm fit at any period.
Handshake sweeps (``reset_arm``,             The core resets sweep the 53 ns after the tail takes the write, in
``reset_length``)                            ``clk`` cycles (48 at 1.111 ns, 53 at 1.000 ns), not 48 cycles.
``nested_reset`` (``reset_held``)            Lowers the ring edge at which the core reset falls where ``R_CORE``
                                             cycles would outlast the ring reset, and fails the run where none
                                             fits. The edge stays 5 at all three periods.
Stall phase (``test=accept``)                Waits for ten more samples (two rounds of the five stall lengths)
                                             before the fixed end. The samples that the commit before consumes
                                             depend on the clock ratio, and at 0.9 ns seed 3 left two samples for
                                             the phase and no stall of 3 cycles.
``power_up``                                 Drops the resets at 0.2 and 0.3 ``clk`` periods, not at 0.2 and 0.3 ns.
``period_ns``                                No default of 1.111 ns. A run without ``+period_ns``, or with a period
                                             under 0.9 ns, fails at once.
``PERIOD_MIN_NS``, ``SPREAD``                ``tb/gen_cases.py`` plans the commits and length writes for 64
(``gen_cases.py``)                           samples consumed in the 23 ring cycles after the hold, not 56, which
                                             covers periods down to 0.9 ns (57.5 samples at 1.000 ns). The vectors
                                             do not change.
``R_CORE`` (``dsm_tb_params.svh``)           56 cycles (review H-1).
===========================================  =====================================================================

The stimulus that the bench times in ring cycles, and the head's rule, which counts ``ring_clk`` edges
from a core event placed in ``clk`` edges, needed no change. The ``E_`` release edges and the reset edge
trains count edges of their own clock.

Before and after
----------------

``scripts/bench_periods.py`` builds the bench with Verilator from a design file and runs its twelve
entries at each period given (``+period_ns`` last). The bench of ``ebbdc25`` at 1.000 ns (R44, into
``build/bench-work/periods-unfixed``)::

    1.000 ns test=accept,seed=2: FAIL in 0.1 s, no BENCH PASS as the last line
    bench periods: 22 of 24 runs passed, results in build/bench-work/periods-unfixed/results.json
    FAIL

The fixed bench at commit ``b551ed7`` (the fix of ``2dd4b5f`` with ``R_CORE`` at 56; R44,
``build/bench-work/periods``) passed all 72 runs. The two levels build the same bench from the same files and gave the same notes in every
run. The seconds are the twelve runs added up, from the script's own timing with six runs side by side.

=========  ==================  ==================  ==================
Level      1.111 ns            1.000 ns            0.96 ns
=========  ==================  ==================  ==================
top        12 of 12, 2.4 s     12 of 12, 2.7 s     12 of 12, 2.6 s
tile       12 of 12, 2.1 s     12 of 12, 2.3 s     12 of 12, 2.0 s
=========  ==================  ==================  ==================

The coverage notes of the runs that print them, the same at both levels:

===================================  ================================  ================================  ================================
Run and note                         1.111 ns                          1.000 ns                          0.96 ns
===================================  ================================  ================================  ================================
accept seed 2: freezes, slots 3..0   1111 in 3 switches, 0 stalls      1111 in 3 switches, 1 stall       1111 in 3 switches, 0 stalls
accept seed 3: freezes, slots 3..0   1111 in 3 switches, 0 stalls      1111 in 3 switches, 1 stall       1111 in 3 switches, 0 stalls
accept seed 2: stalls of 1 to 5+     8 4 5 4 13, 24 back to back, 9   10 8 11 7 14, 40, 8 long          5 5 4 2 9, 14, 7 long
                                     long
accept seed 3: stalls of 1 to 5+     8 8 8 5 16, 30, 9 long            8 4 5 4 17, 20, 10 long           8 8 6 7 18, 28, 14 long
commit seed 4: tag freeze            slot 2, 2 cycles after sample 80  slot 2, 2 cycles after sample 80  slot 2, 2 cycles after sample 80
overload seed 5: last underrun       6.5 ns, window 4.3 to 8.9 ns      5.3 ns, window 3.3 to 9.0 ns      5.1 ns, window 3.1 to 9.0 ns
ring seed 6: cut write               reset edge 5 after the fall       reset edge 5 after the fall       reset edge 5 after the fall
reset_held seed 8: head trains       edges 7 to 32 all written, first  edges 7 to 31 all written, first  edges 7 to 31 all written, first
                                     taking edges 29, 29, 31, 32       taking edges 28, 28, 30, 31       taking edges 28, 28, 30, 31
reset_held seed 8: tag freezes       slot 2, 2 cycles after 64 to 256  slot 2, 2 cycles after 64 to 256  slot 2, 2 cycles after 64 to 256
mute seed 12: mute freezes 0 to 18   all 19 seen                       all 19 seen                       all 19 seen
===================================  ================================  ================================  ================================

The sign-off command's bench check of the top at 1.000 ns passed 16 of 16 items on the fixed bench
(``build/bench-work/top-benchfix``), with 3.3 s of simulation for the twelve runs against 2.8 s before
the fix (``rtl_simulation_s``).

Reset simulation
----------------

R45 ran the RTL part of ``make reset-sim`` and ``tb/reset_sim/negative.sh --rtl-only`` at 1.000 ns, the
period that ``tools/sim/reset_sim.sh`` now reads from ``designs/dsm_top.json``, with ``R_CORE`` at 56 and
``ring_clk`` started late (phase 9.9 ns, fifth edge 54.7 ns after the resets fall). The three RTL runs
passed (666, 4,949 and 4,861 sample points, no fault). A core reset of 48 cycles at the same phase
failed, as the negative tests expect::

    ERROR: unknown output at clk edge 57 (56.750 ns): status_run = x, status_underrun = x

All eight RTL cases of the negative tests gave the expected exit, and the script without
``--rtl-only`` stopped with ``FAIL`` because no routed top exists at 1.000 ns. The 48-cycle reset fails
only from a fifth ``ring_clk`` edge about 54.3 ns after the resets fall (``doc/reset_sim.rst``, Minimum
lengths at 1.000 ns), which a ``ring_clk`` that already runs cannot give, because the core leaves reset
about six edges after ``rst_n`` rises. The margin that H-1 asks for is therefore larger than 48 ns
against 50 ns suggests, and 56 cycles keep it at every phase. The random-start runs
(``tools/sim/random_start.sh``, now at the design file's period) passed 9 of 9 at 1.000 ns.

Mutants and coverage
--------------------

R46 ran the sign-off command's mutant check at both levels on the bench of ``b551ed7``, the draw without
a seed together with the lock, design, bench and coverage checks and seeds 1 to 3 alone, six threads
each (``doc/mutants.rst``, Release 2.0). Every draw passed both bars, with the survivors and verdicts of
release 1.2 in the same draws, and coverage was 100% of lines and branches at both levels. The twelve
runs took 2.5 s of simulation at the top and 2.8 s in the tile (``rtl_simulation_s``).

=======  ======================  ======================  ======================  ======================
Level    No seed                 Seed 1                  Seed 2                  Seed 3
=======  ======================  ======================  ======================  ======================
top      30/30, 19/20, cov 100%  30/30, 20/20            28/30, 20/20            30/30, 20/20
         (``top-s0``)            (``top-s1``)            (``top-s2``)            (``top-s3``)
tile     30/30, 19/20, cov 100%  28/30, 20/20            30/30, 20/20            30/30, 20/20
         (``tile-s0``)           (``tile-s1``)           (``tile-s2``)           (``tile-s3``)
=======  ======================  ======================  ======================  ======================

The folders are under ``build/bench-work/``.

Unit benches
------------

The unit benches of early development ran at a half period of 0.5555 ns and expected release 1.0's
``INFO`` version, a ring reset that cleared the outcome of a tagged commit, and no register at tile
address 2. Both now take ``+period_ns`` from their level's design file (``tb/unit_top/run.sh`` and the
new ``tb/unit/run.sh``) and expect version 2, the committed outcome and ``MUTE``, as the interface
gives them. At 1.000 ns the top unit bench passed its own checks and the model comparison of
``check_top.py`` (14,550 groups on 16 channels), and the tile unit bench passed 1,600 groups and 2,170
ring words. Before the expectations were brought up to date they failed on those three points alone
(``INFO`` 0x0210, ``COMMIT_STATUS`` 0x0102 after the ring reset, and ``MUTE`` reading 1).

Not run and open
----------------

* The netlist runs of the reset simulation and the netlist cases of the negative tests, because no
  routed top exists at 1.000 ns.
* Three cases of the head's rule stay untested, as in release 1.2: the drop of tile writes from the
  second ``ring_clk`` edge after ``ring_rst_n`` falls, the exact drop after a commit that ends in
  traffic (``E_HEAD_OPEN``), and ``E_HEAD_OPEN`` for a core event on a ``ring_clk`` edge.
* The bench requires a ``clk`` period of at least 0.9 ns, the bound of its vectors. The twelve runs of
  the top also passed at 0.9 and 1.25 ns on the bench of ``2dd4b5f`` with ``R_CORE`` at 56, built with
  Verilator by hand while the fix was made, and those periods are not part of the table.
* No survivor got a new test: every one was argued equivalent for release 1.0 or 1.1 and survives in
  release 1.2's draws too.
* The phase "both resets, ring reset inside the core reset" of ``test=reset_both`` drops ``ring_rst_n``
  inside a core reset of ``R_CORE + 20`` cycles, but the ring reset of 12 ``ring_clk`` cycles outlasts it
  at every period. The phase tests a ring reset that falls inside the core reset. Its name was not
  changed.
