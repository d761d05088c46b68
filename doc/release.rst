Releases
========

Releases 2.0 and 2.1 run at 1 GHz (1.000 ns at SS), and release 2.1 is built by the current commits of
main. Releases 1.0 to 1.2 run at 900 MHz (1.111 ns at SS) and are built from commit ``7466e78``, whose
``make signoff`` rebuilds release 1.0 byte for byte, applies the ECOs of release 1.2 and signs off both
ECO levels (run R40). The files, targets and configurations that the sections of releases 1.0 to 1.2
name (``eco/``, ``signoff/*_eco.toml``, ``make eco``, ``make release-1.0-check`` and the others) are
those of that commit.

Release 2.1
-----------

Release 2.1 is release 2.0 with two faults of the ring tail and the commit control mended (review rows
L-1 and L-2). A commit whose ``status_commit`` had pulsed shortly before a core reset read committed but
was not counted, or read cancelled, and after a core reset the head dropped the tile write at idle edge
3. Every pulse of ``status_commit`` is now a commit that is reported and counted, and the head opens at
idle edge 3 after a core reset. Both resets together start the commit state afresh, as at power-up. The
rules are in the interface specification (``doc/interface.rst``, Resets and Weight commit), which also
gains eleven corrections and the latencies of the crossings (review row L-3). The tile is the tile of
release 2.0 byte for byte, and the top was built again on it (``runs/r21-release-2.1.rst``). The ring
reset testbench of the top (``tb/unit_ring/``, ``make unit-ring``), which shows both faults on the RTL
of release 2.0, runs in CI.

Changes for the chip
~~~~~~~~~~~~~~~~~~~~

* ``COMMIT_STATUS`` after a core reset: committed and counted for every arm whose ``status_commit``
  pulsed, which it can until the cycle that begins at the fourth ``clk`` edge after ``rst_n`` falls,
  and cancelled otherwise. Release 2.0 could read committed without counting, or cancelled, for a reset
  up to 16 cycles after the pulse.
* After a core reset the head takes tile writes from idle edge ``E_HEAD_OPEN`` (3) in every phase away
  from the synchronizer's window, where release 2.0 took them from edge 4 in most phases.
* A core reset that the tail sees while the ring is in reset leaves a count of 0 and neither outcome.
* The pins, the abstract, the outline, the tile and every timing budget are those of release 2.0. The
  top's timing views, SPEF and GDS are new, and the integration notes give their figures, with pin
  capacitances that moved by up to 3.3 fF (``drive_data[317]`` now 11.48 fF at SS, ``scan_en`` 1.94 fF).
* The top's chains 10 and 11 hold 650 flops and chain 12 holds 194, and all three pass the data true,
  where release 2.0 inverted them (649 and 187 flops). A scan test program written for release 2.0 must
  be generated again (``doc/integration.rst``, Scan).
* Two rules of the interface specification were corrected after the release, with the design
  unchanged: the cycle of ``status_commit`` when a stall follows slot 3 of the commit sample, and the
  arrival of a ``FRAME_LENGTH`` write taken during a core reset, which applies from the first frame
  after the reset (review row L-4, ``runs/r22-interface-2.1.rst``).

Sign-off
~~~~~~~~

=====  ==========  ======  ==================================================================================
Run    Commit      Level   Verdict
=====  ==========  ======  ==================================================================================
R109   94b8c3b     both    ``make signoff``: the tile SIGNOFF PASS (28 passed), the top every check passed but
                           ``record``, whose figures were those of release 2.0, and the drop at SS and FF and
                           every own check passed
R110   94b8c3b     top     ``signoff run --record``: SIGNOFF PASS, 29 passed; not applicable: frozen,
                           antenna, rebuilt, faults, record
R111   8b05d0a     top     ``signoff run --release`` on R109's tile: SIGNOFF PASS, 30 passed; not
                           applicable: frozen, antenna, rebuilt, faults
R114   3c31343     tile    ``signoff run --release``: SIGNOFF PASS, 28 passed; not applicable: frozen, macros,
                           antenna, rebuilt, levels, faults
=====  ==========  ======  ==================================================================================

The tile of R94 is the tile of release 2.1, rebuilt byte for byte in R109. The commits after ``8b05d0a``
change only the ring reset testbench, run records and documents, none of them an input of either
level's layout or sign-off. ``make signoff`` on a fresh clone of ``a762a52`` with an empty build folder
and an empty ``HOME`` rebuilt both layouts and the hand-off byte for byte, signed off both levels and
exited 0 (R116). CI (``.ci/run``) passed on fresh clones of ``a762a52``, ``10f37a8`` and ``473e87d``
with an empty ``HOME`` in 17 to 18 minutes (R115, R118, R119).

Views
~~~~~

``make handoff`` writes the views of release 2.1 into ``build/dsm_top/handoff/`` (``doc/handoff.rst``).
Their manifest, as run R109 wrote it::

    28c93529946ce7c74246f26a4b092595  dsm_tile.fast.spef
    28c93529946ce7c74246f26a4b092595  dsm_tile.slow.spef
    28c93529946ce7c74246f26a4b092595  dsm_tile.typical.spef
    88784530b158008cb5fc1225987fd320  dsm_top.fast.spef
    e8ab1ff8a0545d73bd12058434045bdc  dsm_top.func.sdc
    8941f69acbb73d8cf02239b3771d6c46  dsm_top.gds
    20baa30fc55bf414aa5efe4cbfdf0252  dsm_top.lef
    d93016788b56ea7cc55e3c6c555b6e13  dsm_top.shift.sdc
    88784530b158008cb5fc1225987fd320  dsm_top.slow.spef
    88784530b158008cb5fc1225987fd320  dsm_top.typical.spef
    163602db7eb62fdcb4ff6db97eccdf8d  dsm_top.v
    417f99cc31e9668e7f0a9383a9e02694  dsm_top_fast.lib
    8cd5b83cd7fa34a6d0d0d69db1b552ad  dsm_top_shift_fast.lib
    d8b53001a0f7c686de0e46d5b810b25f  dsm_top_shift_slow.lib
    0a7b78f2f539725b276814da617aba7d  dsm_top_shift_typical.lib
    5344ec3d567083689f5f8ebfd15cdc7b  dsm_top_slow.lib
    bf53e978e85e5f8b3c8fb0c720178fc1  dsm_top_typical.lib

The routed layouts have these MD5:

==============================  ====================================
File                            MD5
==============================  ====================================
``build/dsm_tile/final.def``    ``b3368bf711ea8879c6c711b047c0de93``
``build/dsm_tile/final.gds``    ``e1d54693c6562248abab11212a19f832``
``build/dsm_top/final.def``     ``b035a45f6f01b474ec7bf041b89dd8dc``
``build/dsm_top/final.gds``     ``8941f69acbb73d8cf02239b3771d6c46``
==============================  ====================================

The abstract (``dsm_top.lef``) and the tile's SPEF have the MD5 of release 2.0. The view-arc comparison
passed on these views in R109, with no compared arc more than 5 ps optimistic or pessimistic.

Open
~~~~

* The top's HB1 keeps +40.5 ps at placement, below the project's placed margin of +50 ps, where release
  2.0 kept +80.1 ps. The routed top meets setup at SS by +33.4 ps (``runs/r21-release-2.1.rst``).
* Size: 151,930 placed cells against the planned 350,000 (``signoff/pending``).
* The open items of release 2.0 below stand, apart from the core reset on a tagged commit, which the
  ring reset testbench now checks (``runs/r20-ring-reset.rst``).
* ``make test-checks`` ran whole on the layouts of release 2.1 (R117): every good input passed, every bad
  input failed, and ``make equiv LEVEL=dsm_top`` proved the placed top within it.

Rebuilding
~~~~~~~~~~

Release 2.1, from a clone of the repository at its release commit, with the tools of
``tools/README.rst``::

    make signoff                  # both levels to GDS, both sign-off runs, the drop at SS and FF, own checks
    signoff run signoff/dsm_tile.toml --release --out build/release-tile
    signoff run signoff/dsm_top.toml --release --out build/release-top
    cd build/dsm_top/handoff && md5sum -c dsm_top.manifest.md5

Release 2.0 is commit ``b110e2d``, built the same way from a clone at that commit.

Release 2.0
-----------

Release 2.0 is a 1 GHz speed grade of release 1.2: the same function, cycle for cycle at the ports, built
again from RTL at both levels at a 1.000 ns period at SS. Every other target of the specification stands,
so the port delays, given in ns, leave each port's internal budget 111 ps shorter than in release 1.2.
Both levels are signed off by the sign-off command, the tile by run R94 and the top by run R97, and the
hand-off views are written from the sign-off extraction (run R98, ``runs/r19-release-2.0.rst``). Release
2.0 is commit ``b110e2d``, whose release runs R103 (tile) and R104 (top) passed. Release 2.1 replaces it
(above).

Changes for the chip
~~~~~~~~~~~~~~~~~~~~

* ``clk`` runs at 1.000 ns at SS in ``func``. ``ring_clk`` stays at 10 ns, and both clocks shift at
  10 ns in ``shift``. ``R_CORE`` is 56 ``clk`` cycles (``doc/interface.rst``).
* The macro is 477.576 x 107.730 um (463.752 x 104.49 um in release 1.2), and the tile 46.548 x 46.440
  um. Every pin moves with the outline, and the drive pins keep their order over their tiles.
* 2,488 of the 7,462 M7 tracks are reserved for the chip, every third track as before.
* The top's M8 mesh has a pitch of 8.75 um, and the M9 supply pins have the pitch of release 1.2.
* The scan chains hold the registers of the rebuilt tile, which the timing work made more numerous:
  2,752 to 2,760 flops in a row chain of ``clk`` and 448 in a row chain of ``ring_clk``, against 2,384 to
  2,392 and 432 in release 1.2 (R98).
* The timing views and SPEF are written from the sign-off extraction, one SPEF a corner for each level,
  as in release 1.2. The integration notes (``doc/integration.rst``) give the pins, pin capacitances,
  budgets, drop and power of release 2.0.

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

* The RTL, model, testbench and vectors of release 1.2 with both patches folded in, at a ``clk`` period
  of 1.000 ns (``runs/r11-bench-2.0.rst``). The testbench is locked as it stood at ``b551ed7``.
* The timing work on the weight multiply, HB2 and HB3 inside their stages, proved equal to the former
  stages (``runs/r13-timing-2.0.rst``), with the RTL frozen at ``77dd528``.
* The outlines derived from the placed cells and frozen as the specification's area goals
  (``runs/r16-outline-2.0.rst``), the grid with the tile's M4 straps and the top's denser M8 mesh
  (``runs/r15-grid-2.0.rst``), and the top's scan repeaters by plan (``runs/r14-scan-route.rst``).
* The tile's minimum ``scan_in`` delay of 50 ps (``doc/constraints.rst``, Scan ports).
* The flow's extraction stage with sign-off's rules (``make extract``), from which the tile's views for
  the top and the top's hand-off are written, and the router's ECO round on the last markers of a
  routed level (``flow/lib/route.tcl``).
* ``make equiv LEVEL=dsm_top``, which proves the placed top with the tiles compared at their pins
  (``runs/r18-equiv-top.rst``).
* Main builds release 2.0 only. Releases 1.0 to 1.2 and their ECO configurations are built from commit
  ``7466e78`` (Rebuilding below).

Sign-off
~~~~~~~~

=====  ==========  ======  ==================================================================================
Run    Commit      Level   Verdict
=====  ==========  ======  ==================================================================================
R94    3886b8d     tile    ``signoff run --record``: SIGNOFF PASS, 27 passed; not applicable: frozen, macros,
                           antenna, rebuilt, levels, faults, record
R97    2d24223     top     ``signoff run --record``: SIGNOFF PASS, 29 passed; not applicable: frozen,
                           antenna, rebuilt, faults, record
R98    2d24223     both    the drop at SS and FF power of each level and every own check, all passed
R103   b110e2d     tile    ``signoff run --release``: SIGNOFF PASS, 28 passed; not applicable: frozen, macros,
                           antenna, rebuilt, levels, faults
R104   b110e2d     top     ``signoff run --release`` on R103's tile: SIGNOFF PASS, 30 passed; not
                           applicable: frozen, antenna, rebuilt, faults
R105   b110e2d     both    ``make signoff`` on a fresh clone, empty build folder and empty ``HOME``: SIGNOFF
                           PASS at both levels, the drop at SS and FF and every own check passed, exit 0,
                           88 minutes while other runs shared the machine
=====  ==========  ======  ==================================================================================

The tile of R94 is the tile of every later commit: the flow rebuilt it byte for byte after the routing
change of ``2d24223``. The figures of both runs are in ``runs/signoff.csv`` and in the README's table.
The release runs and R105 gave the same figures, R105's layouts have the MD5 below, and its hand-off has
the manifest below, file for file. CI (``.ci/run``) passed on a fresh clone of ``b110e2d`` with an empty
``HOME`` in 16 minutes (R106).

Views
~~~~~

``make handoff`` writes the views of release 2.0 into ``build/dsm_top/handoff/`` (``doc/handoff.rst``).
Their manifest, as run R98 wrote it::

    28c93529946ce7c74246f26a4b092595  dsm_tile.fast.spef
    28c93529946ce7c74246f26a4b092595  dsm_tile.slow.spef
    28c93529946ce7c74246f26a4b092595  dsm_tile.typical.spef
    841515739416bf66aede8e5de405542d  dsm_top.fast.spef
    88fd52be65d7ccdf77005229927bcd0f  dsm_top.func.sdc
    792b51c11e95538bfae70af27f6952f1  dsm_top.gds
    20baa30fc55bf414aa5efe4cbfdf0252  dsm_top.lef
    a82798b1cbc65d500dc8968515e9137b  dsm_top.shift.sdc
    841515739416bf66aede8e5de405542d  dsm_top.slow.spef
    841515739416bf66aede8e5de405542d  dsm_top.typical.spef
    f97ae599f807fe8289a97b2983bbad06  dsm_top.v
    5bbd03e20b79ec95aa7f2bfff97846d7  dsm_top_fast.lib
    1454ac524d1e14e45714758538a318c1  dsm_top_shift_fast.lib
    ee92811db779477fd648841c7d8a2ec9  dsm_top_shift_slow.lib
    84a36768ab16eee4c58a46c35cbacbb7  dsm_top_shift_typical.lib
    645fa3bf3081e06bacc14a0e9f68ef0e  dsm_top_slow.lib
    1125578cd38fd0704b8c74d8c5381086  dsm_top_typical.lib

The routed layouts have these MD5:

==============================  ====================================
File                            MD5
==============================  ====================================
``build/dsm_tile/final.def``    ``b3368bf711ea8879c6c711b047c0de93``
``build/dsm_tile/final.gds``    ``e1d54693c6562248abab11212a19f832``
``build/dsm_top/final.def``     ``bcbb9481c450cbaaa3693c7f61127a8a``
``build/dsm_top/final.gds``     ``792b51c11e95538bfae70af27f6952f1``
==============================  ====================================

The three SPEF files of each level are equal, because the kit has one extraction model. The check of the
views, their timing in both modes at SS and FF, the chip-level stand-in and the view-arc comparison
passed on them in R98. No compared arc is more than 5 ps optimistic or pessimistic, against 11 of 60
``func`` and 38 of 104 ``shift`` arcs more than 5 ps optimistic with the views from the router's
parasitics (R90).

Open
~~~~

* Size: 152,498 placed cells against the planned 350,000 (``signoff/pending``).
* The top's mutant 13 survives the locked testbench, and the tile's unit testbench kills it
  (``doc/mutants.rst``, ``signoff/pending``).
* The tile's rail ties break ``V3.M4.AUX.2``, a rule that the sign-off command's DRC does not judge, and
  that DRC samples 106 of the top's 528 windows (R97).
* The hand-off views were tried only in the chip-level stand-in (``doc/chip_standin.rst``, Not checked),
  and the view-arc comparison leaves out the typical corner and the ports outside its sample.
* ``MUTE`` has no reset, three cases of the head's rule are not tested, six mutants are argued
  equivalent by reasoning only, and the whole-tile proof of the HB2 change was undecided (README, Known
  limits).

Rebuilding
~~~~~~~~~~

Release 2.0, from a clone of the repository at commit ``b110e2d``, with the tools of
``tools/README.rst``::

    make signoff                  # both levels to GDS, both sign-off runs, the drop at SS and FF, own checks
    signoff run signoff/dsm_tile.toml --release --out build/release-tile
    signoff run signoff/dsm_top.toml --release --out build/release-top
    cd build/dsm_top/handoff && md5sum -c dsm_top.manifest.md5

Release 1.2, from commit ``7466e78``, as its section below says::

    git checkout 7466e78
    make signoff

Release 1.2
-----------

Release 1.2 signs the drive mute of release 1.1 off at both levels, takes tile writes from
``E_RING_ACCEPT`` after a ring reset, and writes the timing views from the sign-off extraction. It
changes nothing else. Like release 1.1 it is an ECO on the routed layouts of release 1.0
(``doc/eco.rst``, Release 1.2), and every file that builds release 1.0 is unchanged, so ``make signoff``
rebuilds release 1.0 with the MD5 given under Release 1.0 below before it applies the ECOs. Release 1.1
is commit ``c74799e``, which still builds it. Release 1.2 is commit ``7466e78``, which completed this
section.

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

* Everything of release 1.1 below, with the following changes.
* The second patch ``eco/ring-accept.patch``, applied after ``eco/mute.patch``: the ring tail's busy
  synchronizer is reset from the ring reset synchronizer's output, ahead of the ring nodes, and the model
  and the testbench have the head's rule (``test=reset_held``, several tests a run). The interface
  (``doc/interface.rst``) takes tile writes from ``E_RING_ACCEPT`` and states the head's lag after a
  commit ends as ``E_HEAD_OPEN`` (Tile writes after a commit).
* The patch finder's cut at the routed cones (``scripts/eco_cones.py --method cut``), which the top takes;
  the tile keeps its patch and layout of release 1.1.
* The ECO extraction with the sign-off rules (``flow/lib/extract.tcl``, ``flow/lib/eco_views.mk``,
  ``tools/extract.mk``), from which the tile's views and the top's hand-off are written, one SPEF a
  corner (``doc/handoff.rst``, Release 1.2 views). ``eco/release-1.0.md5`` now also holds release 1.0's
  SPEF.
* ``signoff/dsm_top_eco.toml`` with the goals of release 1.2 and the frozen exceptions of its patch, and
  ``designs/dsm_top_eco.json`` with ``test=reset_accept`` and ``test=reset_held`` among the sign-off runs.
* ``make view-arcs-eco`` among the own checks on the ECO layouts, with the scan ports in mode ``shift``.

Sign-off
~~~~~~~~

=====  ==========  ======  ==================================================================================
Run    Commit      Level   Verdict
=====  ==========  ======  ==================================================================================
R38    48d2371     tile    ``signoff run --release`` of ``dsm_tile_eco``: SIGNOFF PASS, 29 passed; not
                           applicable: macros, antenna, rebuilt, levels, faults
R39    77dbd36     top     ``signoff run --release`` of ``dsm_top_eco``: SIGNOFF PASS, 31 passed; not
                           applicable: antenna, rebuilt, faults
R40    77dbd36     both    ``make signoff`` on a clean checkout, empty build folder and empty ``HOME``:
                           SIGNOFF PASS at both levels of release 1.0, its layouts and SPEF
                           with its MD5, SIGNOFF PASS of ``dsm_tile_eco`` (29 passed) and
                           ``dsm_top_eco`` (31 passed), own checks on the ECO layouts passed,
                           89 minutes while other runs shared the machine
=====  ==========  ======  ==================================================================================

Both levels are signed off. The runs are recorded in ``runs/r10-release-1.2.rst``. The ECO layouts of
R36 (judged by R38 and R39) and of R40 have the same MD5:

==========================  ================================
File                        MD5
==========================  ================================
``eco/dsm_tile/final.def``  ``dd33d99432ea82391c33f951eb84fe62``
``eco/dsm_tile/final.gds``  ``9ed058d17ffcefc8b0411fa89ae2223c``
``eco/dsm_top/final.def``   ``29b2b342d070aba5610b767a85cbba7b``
``eco/dsm_top/final.gds``   ``3b6f02dc41786b4306673ab5d7b8bbec``
==========================  ================================

The tile's two files are those of release 1.1.

Views
~~~~~

``make handoff-eco`` writes the views of release 1.2 into ``build/eco/dsm_top/handoff/``, with one SPEF a
corner for each level (``doc/handoff.rst``, Release 1.2 views). Their manifest, as run R40 wrote it::

    0ed9ae543b4f96339e7aad1cfa26a9d4  dsm_tile.fast.spef
    0ed9ae543b4f96339e7aad1cfa26a9d4  dsm_tile.slow.spef
    0ed9ae543b4f96339e7aad1cfa26a9d4  dsm_tile.typical.spef
    4963ced3e66f8b62a5124a44bf3e582b  dsm_top.fast.spef
    f78ec007e80560e0789e5b1cf900c754  dsm_top.func.sdc
    3b6f02dc41786b4306673ab5d7b8bbec  dsm_top.gds
    9a3c31eb9118a798e7101fe24b3953a2  dsm_top.lef
    08a042c85240dc75be298b28f3edf9cf  dsm_top.shift.sdc
    4963ced3e66f8b62a5124a44bf3e582b  dsm_top.slow.spef
    4963ced3e66f8b62a5124a44bf3e582b  dsm_top.typical.spef
    9f72346aacd98e13fb7066b75466970a  dsm_top.v
    83849907229458c46b1e07ae3191b0bb  dsm_top_fast.lib
    60a1206dea0cdd1e667f7186aa3566b7  dsm_top_shift_fast.lib
    18d710ed534b7719bf1f30bc3a6bcd71  dsm_top_shift_slow.lib
    9101b38cdc40657a820815c1870c5d5f  dsm_top_shift_typical.lib
    e402c480d52dd8725480168bf613af88  dsm_top_slow.lib
    2827a9b654298427abd9de0fb9489e4f  dsm_top_typical.lib

The abstract (``dsm_top.lef``) is that of release 1.0 byte for byte. The three SPEF files of each level
are equal, because the kit has one extraction model. The check of the views, their timing in both modes
at SS and FF, the chip-level stand-in and the view-arc comparison passed on them in R40: no arc is more
than 5 ps optimistic, against 8 of 60 func and 13 of 104 shift arcs with the views of release 1.1.

Changes for the chip
~~~~~~~~~~~~~~~~~~~~

* Tile writes are taken from ``E_RING_ACCEPT`` (edge 7) after a ring reset at the exact edges, and from
  ``R_RING_ACCEPT`` (edge 8) at any release, unless an arm is in flight or a held commit has not ended;
  after a commit ends the head takes them from idle edge ``E_HEAD_OPEN`` (3). The first tile write no
  longer waits for edge 9.
* The timing views and SPEF of the hand-off are written from the sign-off extraction, with one SPEF a
  corner for each level. Their names change from ``nominal`` to ``slow``, ``typical`` and ``fast``.
* Nothing changes at the pins, the outline, the supply pins, the scan chains or the reserved M7 tracks.
  ``MUTE`` and ``INFO`` are as in release 1.1.

Targets
~~~~~~~

The figures of the sign-off command come from the release runs R38 (tile) and R39 (top), the drop and
power at SS and FF from R42 (top) and R26 (the tile's layout, which release 1.2 keeps), and flat timing,
the spreads, the scan chains and the reset simulation from the own checks of R40.

=====================================  =========================  ================  ================
Figure                                 Specification              Tile              Top
=====================================  =========================  ================  ================
Setup slack, SS, 1.111 ns              at least 0                 +35.2 ps          +49.7 ps
Hold slack, worst corner (FF)          at least 0                 +16.4 ps          +18.2 ps
Flat timing, setup at SS, both levels  at least 0                 --                +41.6 ps
Flat timing, hold at SS and FF         at least 0                 --                +16.4 ps
``clk`` spread, flat, SS               80 ps tile, 100 ps block   8.6 ps            34.4 ps
``ring_clk`` spread, flat, SS          80 ps tile, 100 ps block   2.2 ps            22.2 ps
Die area                               2,009 and 48,458 um2       2,008.8 um2       48,457.4 um2
Static IR drop at TT, SS, FF           0.5% and 1.5% (2% summed)  0.415, 0.436,     0.769, 0.857,
                                                                  0.450%            0.834%
Power at TT, workload                  --                         0.758 mW          13.37 mW
Placed cells, taps and fill apart      about 350,000 in all       8,743             150,753 in all
Input cycles a sample, codes a cycle   at most 4, at least 64     4.0, 64           4.0, 64
Line and branch coverage               90%                        100%, 100%        100%, 100%
Mutants caught, of 30 and 20 control   26 and 14                  30 and 19         30 and 19
Mutants, seeds 1, 2, 3                 26 and 14 each             28/20, 30/20,     30/20, 28/20,
                                                                  30/20             30/20
Scan chains flushed                    every chain                5 of 5            13 of 13
Reset simulation, RTL and netlist      no unknown output          --                6 of 6 runs
View arcs over 5 ps optimistic         none (own bar)             --                0 of 164
ECO cells added, removed, moved        own goals                  85, 37, 0         7, 3, 0
ECO nets routed again                  own goals                  198 of 300        40 of 50
=====================================  =========================  ================  ================

Closed
~~~~~~

* G-1: the top is signed off. Its patch is cut at the routed cones (7 cells added, 3 removed, 40 nets
  routed again, against 32, 25 and 106 in release 1.1), and the equivalence check proves it.
* G-2 and F-4: ``test=reset_accept`` passes, and ``test=reset_held`` covers ring resets on tagged and
  untagged commits with writes at every edge from ``E_RING_ACCEPT``, and a core reset inside a ring
  reset at their minimum lengths; both fail on the sources of release 1.1.
* G-3: the views are written from the sign-off extraction, and no compared arc is more than 5 ps
  optimistic at SS or FF, in mode ``func`` or ``shift``.
* R-1 to R-4 of the plan's review (``doc/design_review.rst``).
* The drop and power of the top at SS and FF were measured again on its layout of release 1.2 (R42).

Open
~~~~

Everything open in release 1.1 below stays open, except the items closed above. In addition or still:

* Size: 150,753 placed cells against the planned 350,000 (``signoff/pending``).
* The tile's drop at FF is 3.47 mV, within 0.5% of the FF supply but over 0.5% of 0.63 V (3.15 mV).
* The DRC of the sign-off command samples windows of the die; the others were not run.
* The hand-off views were tried only in the chip-level stand-in. The view-arc comparison leaves out the
  typical corner, the ``scan_en`` arcs and the ports outside its sample. The hold arc of ``ring_in_valid``
  is 9.4 ps pessimistic at SS, and its cause was not found.
* The head drops tile writes from the second ``ring_clk`` edge after ``ring_rst_n`` falls, inside the
  reset, and no test covers it. The exact drop after a commit ends is checked only after a ring reset,
  and ``E_HEAD_OPEN`` is exact only for a core event away from a ``ring_clk`` edge.
* ``MUTE`` has no reset; the integration notes say to write it with the weights.
* Two mutants of the mute logic and four elsewhere are argued equivalent by reasoning only.
* The tile's cone copies match cones wider than 28 inputs by random patterns; the equivalence check
  proves the layout.

Rebuilding
~~~~~~~~~~

From a clone of the repository, with the tools of ``tools/README.rst``::

    git checkout 7466e78          # release 1.2
    make signoff                  # release 1.0, then the ECOs of release 1.2, their sign-off and own checks
    signoff run signoff/dsm_tile_eco.toml --release --out build/release-tile-eco
    signoff run signoff/dsm_top_eco.toml --release --out build/release-top-eco
    cd build/eco/dsm_top/handoff && md5sum -c dsm_top.manifest.md5

Release 1.1
-----------

Release 1.1 adds a per-channel drive mute to release 1.0, so that the chip can silence one antenna
element whose power stage or antenna has failed while the other fifteen keep transmitting. It is the
release commit ``c74799e``. The mute was made as an ECO on the routed layouts of release 1.0
(``doc/eco.rst``), and every file that builds release 1.0 is unchanged, so ``make signoff`` rebuilds
release 1.0 with the MD5 given under Release 1.0 below before it applies the ECO. The commits after the
release commit change only run records and documents.

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

* Everything of release 1.0 below, unchanged.
* The patch ``eco/mute.patch`` to the RTL, the model and the testbench, which ``make eco-sources``
  applies to a copy in ``build/eco/src``. The interface specification (``doc/interface.rst``) specifies
  the mute, the head's wider drop of tile writes, ``INFO`` version 2 and the exact reset release edges.
* The ECO flow: ``scripts/eco_cones.py`` (the functional patch), ``flow/lib/eco.mk``, ``flow/lib/eco.tcl``,
  ``flow/lib/eco_route.tcl`` and the level scripts ``flow/dsm_tile/eco.tcl`` and ``flow/dsm_top/eco.tcl``.
* The sign-off configurations ``signoff/dsm_tile_eco.toml`` and ``signoff/dsm_top_eco.toml``, with the
  locked limits, a ``[frozen]`` table and the ECO's goals, and the design files ``designs/*_eco.json``.
* The own checks on the ECO layouts (``make own-checks-eco``), and the integration notes for the mute
  (``doc/integration.rst``, Muting a channel).

Sign-off
~~~~~~~~

=====  ==========  ======  ==================================================================================
Run    Commit      Level   Verdict
=====  ==========  ======  ==================================================================================
R27    d8e2266     tile    ``signoff run --release`` of ``dsm_tile_eco``: SIGNOFF PASS, 29 passed; not
                           applicable: macros, antenna, rebuilt, levels, faults
R30    c74799e     top     ``signoff run --release`` of ``dsm_top_eco``: SIGNOFF FAIL, 30 passed; failed: goals
                           (``nets_rerouted``, open in ``signoff/pending``)
R31    c74799e     both    ``make signoff`` on a clean checkout, empty build folder and empty ``HOME``:
                           SIGNOFF PASS at both levels of release 1.0, layouts
                           with its MD5, SIGNOFF PASS of ``dsm_tile_eco``, SIGNOFF OPEN of
                           ``dsm_top_eco`` (goals), own checks on the ECO layouts passed, exit code 0,
                           69 minutes
=====  ==========  ======  ==================================================================================

The tile is signed off. The top passes every check of the sign-off command, but it routes 106 nets again
against the ECO's own goal of 100, which was set before the first run from a patch computed against
stale tile views (``runs/r08-eco.rst``). That goal stays open in ``signoff/pending``, so the top of
release 1.1 is not signed off. The runs are recorded in ``runs/r09-release-1.1.rst``. The tile's
layout is the same in R27 and R31 by MD5, as is the top's in R29 and R31.

The ECO's layouts, built with eight threads, have these MD5:

==========================  ================================
File                        MD5
==========================  ================================
``eco/dsm_tile/final.def``  ``dd33d99432ea82391c33f951eb84fe62``
``eco/dsm_tile/final.gds``  ``9ed058d17ffcefc8b0411fa89ae2223c``
``eco/dsm_top/final.def``   ``8f7a1b1b2a4c4872c3e3473f5d8190e3``
``eco/dsm_top/final.gds``   ``c75d2dae7095f9968c118c7a3823b25c``
==========================  ================================

Views
~~~~~

``make handoff-eco`` writes the views of release 1.1 into ``build/eco/dsm_top/handoff/``, in the form
that ``doc/handoff.rst`` describes. Their manifest, as run R31 wrote it::

    57dd6c50a480fbe33455d20d38d9691d  dsm_tile.nominal.spef
    d119559d244d9109a8411c42a8c972f4  dsm_top.func.sdc
    c75d2dae7095f9968c118c7a3823b25c  dsm_top.gds
    9a3c31eb9118a798e7101fe24b3953a2  dsm_top.lef
    44462df2874c79fb14101e30ed24f46a  dsm_top.nominal.spef
    900f3207b20268f6abdd6f3d35c927d4  dsm_top.shift.sdc
    c0729506078594b868152ba6d76656f5  dsm_top.v
    6f213df94e5d5ac8623f8819fb5cf7a4  dsm_top_fast.lib
    d008a55df1b5dec171d9b4369eb5970b  dsm_top_shift_fast.lib
    d05971bccdd726746a75d5fb73ad642f  dsm_top_shift_slow.lib
    def8d30f250cf778c2dbddb76a13d15a  dsm_top_shift_typical.lib
    629e6c47f68bddcd11e20dc3bbf80554  dsm_top_slow.lib
    53c5e8eff5d276d85990d92049f7dbcf  dsm_top_typical.lib

The abstract (``dsm_top.lef``) is that of release 1.0 byte for byte. The check of the views, their timing
in both modes at SS and FF and the chip-level stand-in passed on them in R31.

Changes for the chip
~~~~~~~~~~~~~~~~~~~~

* Register ``MUTE`` (address 0x02, bit 0) in every tile; write it with the weights at start-up, because
  it has no reset. A mute lands only at a commit.
* The head drops writes to tile addresses 0x00 to 0x02 while a commit is armed, and ``INFO`` reads
  version 2.
* Tile scan chain 2 holds 311 flops and the tile's ``ring_clk`` chain 56, so top chains 2 and 7 hold
  2,488 and chains 4 and 9 hold 448.
* Nothing changes at the pins, the outline, the supply pins or the reserved M7 tracks.

Targets
~~~~~~~

=====================================  =========================  ================  ================
Figure                                 Specification              Tile              Top
=====================================  =========================  ================  ================
Setup slack, SS, 1.111 ns              at least 0                 +35.2 ps          +49.3 ps
Hold slack, worst corner (FF)          at least 0                 +16.4 ps          +18.2 ps
Flat timing, setup at SS, both levels  at least 0                 --                +41.6 ps
Flat timing, hold at SS and FF         at least 0                 --                +16.4 ps
``clk`` spread, flat, SS               80 ps tile, 100 ps block   8.6 ps            34.5 ps
``ring_clk`` spread, flat, SS          80 ps tile, 100 ps block   2.2 ps            22.2 ps
Die area                               2,009 and 48,458 um2       2,008.8 um2       48,457.4 um2
Static IR drop at TT, SS, FF           0.5% and 1.5% (2% summed)  0.415, 0.436,     0.769, 0.857,
                                                                  0.450%            0.834%
Power at TT, workload                  --                         0.758 mW          13.37 mW
Placed cells, taps and fill apart      about 350,000 in all       8,743             150,756 in all
Input cycles a sample, codes a cycle   at most 4, at least 64     4.0, 64           4.0, 64
Line and branch coverage               90%                        100%, 100%        100%, 100%
Mutants caught, of 30 and 20 control   26 and 14                  30 and 19         30 and 19
Scan chains flushed                    every chain                5 of 5            13 of 13
Reset simulation, RTL and netlist      no unknown output          --                6 of 6 runs
ECO cells added, removed, moved        own goals                  85, 37, 0         32, 25, 0
ECO nets routed again                  own goals                  198 of 300        106 of 100, open
=====================================  =========================  ================  ================

Closed
~~~~~~

* The design review's faults of the release 1.1 plan, E-1 to E-3, each with its test
  (``doc/design_review.rst``).
* F-1: the four synchronizer mutants that release 1.0 left open are killed by the exact reset release
  edges, which the interface now states and the bench checks in every run (``doc/mutants.rst``).
* F-2: power and drop at SS and FF at both levels, through the sign-off command (``runs/r08-eco.rst``).
* F-3: the view run's extra slack is the budgets' reference register, and the arcs' own error is at
  most 9.8 ps (``doc/handoff.rst``).

Open
~~~~

Everything open in release 1.0 below stays open, except the four synchronizer mutants and the drop at
SS, which is now measured. In addition:

* The top ECO routes 106 nets again against its goal of 100 (``signoff/pending``), so the top of release
  1.1 ends in SIGNOFF OPEN and fails the release bars. The goal was set from a patch of 22 gates that a
  synthesis against stale tile views gave; the release's sources give 26 gates, and 102 of the 106
  nets have pins that the patch changes. Two attempts did not bring it under 100: routing the ECO
  below M7, which moved 467 unchanged nets off M7, and repairing hold on the changed nets alone.

* The tile's drop at FF is 3.47 mV, within 0.5% of the FF supply but over 0.5% of 0.63 V (3.15 mV), the
  reading of the specification's derivation. The grid is not changed.
* The timing views are still written from the router's parasitics, up to 9.8 ps optimistic against the
  sign-off extraction on some arcs.
* ``test=reset_accept`` fails: a tile write at the 7th or 8th ``ring_clk`` edge after a ring reset is
  dropped, although ``R_RING_ACCEPT`` is 8 (design review F-4). It is not among the sign-off runs.
* Two mutants of the mute logic and four elsewhere are argued equivalent by reasoning only.
* The patch finder trusts random patterns for cones of more than 28 inputs; the sign-off's
  equivalence check proves the result.
* The view arcs were compared on the views of release 1.0 only.

Rebuilding
~~~~~~~~~~

From a clone of the repository, with the tools of ``tools/README.rst``::

    git checkout c74799e          # release 1.1
    make signoff                  # release 1.0, then the ECO of both levels, their sign-off and own checks
    signoff run signoff/dsm_tile_eco.toml --release --out build/release-tile-eco
    signoff run signoff/dsm_top_eco.toml --release --out build/release-top-eco
    cd build/eco/dsm_top/handoff && md5sum -c dsm_top.manifest.md5

Release 1.0
-----------

Release 1.0 is the first release of Riebeckite-DSM for chip integration: the hard macro ``dsm_top``
with its sixteen instances of ``dsm_tile``, routed and streamed to GDS on ASAP7 and closed at 900 MHz
at the SS corner. It is commit ``e833052``, the commit that added this page. The
commits after it change only run records and documents, never a file that the flow, the testbench or
the sign-off command reads.

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

* The RTL of both levels (``rtl/``), frozen at commit ``aa70825`` with one change since, for review
  finding C-1 (commit ``a6631a7``).
* The interface specification (``doc/interface.rst``), which the macro is verified against, and the
  specification (``doc/specification.rst``), which derives the sizes, the floorplan and the budgets.
* The reference model (``model/``), the self-checking testbench (``tb/``) and the vectors that the
  model generates for it (``tests/cases/``).
* The constraints of both levels in modes ``func`` and ``shift`` (``constraints/``, described in
  ``doc/constraints.rst``).
* The flow from RTL to GDS of both levels (``flow/``, with the tool commands in ``tools/``), the
  project's own checks (``scripts/``, ``flow/lib/``, ``flow/standin/``) and their negative tests
  (``tests/``).
* The sign-off configuration of both levels (``signoff/``) with the specification's limits, and the
  recorded figures (``runs/signoff.csv``).
* The hand-off views for the chip, which ``make handoff`` builds from the routed layouts
  (``doc/handoff.rst``), and the integration notes (``doc/integration.rst``).

Layouts, netlists, parasitics and views are not committed: they are rebuilt from the committed files
(see Rebuilding below), and the checksums below identify them.

Sign-off
~~~~~~~~

The sign-off command (version 1.6d) is the project's sign-off. Its release bars, ``signoff run
--release``, pass at both levels on the release commit with nothing open:

=====  ==========  ======  ==================================================================================
Run    Commit      Level   Verdict
=====  ==========  ======  ==================================================================================
R19    e833052     both    ``make signoff`` on a clean checkout, empty build folder and empty ``HOME``:
                           SIGNOFF PASS at both levels with the record compared (19 of 19 figures each),
                           own checks passed, exit code 0, 33 minutes
R20    e833052     tile    ``signoff run --release`` on the layouts of R19: SIGNOFF PASS dsm_tile: 28
                           passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
R21    e833052     top     ``signoff run --release`` on the layouts of R19: SIGNOFF PASS dsm_top: 30
                           passed; not applicable: frozen, antenna, rebuilt, faults
=====  ==========  ======  ==================================================================================

Before the release commit, R16 and R17 (commit ``f3895b5``) passed the release bars on the layouts of
runs R13 and R14, and R18 (``make signoff`` on commit ``0f33f0c``, from an empty build folder) passed
at both levels; those commits differ from the release only in run records and documents
(``runs/r06-closure.rst``, ``runs/r07-release.rst``).

The layouts of R18 and R19, built on different checkouts with eight threads, have the same MD5:

==========================  ================================
File                        MD5
==========================  ================================
``dsm_tile/final.def``      ``ab70720c2aeb3d0dc61e1835c3e864ee``
``dsm_tile/final.gds``      ``c250f63951cc4b27ffaed05da3eb66e7``
``dsm_top/final.def``       ``de8c9b1c52e3782d480a3f4755b67725``
``dsm_top/final.gds``       ``b63a4a57b915555aa64a587aa5688831``
==========================  ================================

Views
~~~~~

``make handoff`` writes the views for the chip into ``build/dsm_top/handoff/`` (``doc/handoff.rst``
describes each). Their manifest, ``dsm_top.manifest.md5``, as runs R18 and R19 wrote it, the same
in both::

    cb9a3217c72bb37e82b8131737827321  dsm_tile.nominal.spef
    fea3ba9437f24da490ef7d47787ffba4  dsm_top.func.sdc
    b63a4a57b915555aa64a587aa5688831  dsm_top.gds
    9a3c31eb9118a798e7101fe24b3953a2  dsm_top.lef
    0c9cbdab34c701d5de8cd68a7f8a854e  dsm_top.nominal.spef
    22b1b3ea288726b4edf0d7f2c5b8398a  dsm_top.shift.sdc
    d0a67e92fe76187d07da593cacffe604  dsm_top.v
    4bf1fb2878730369dbd112fab7f27443  dsm_top_fast.lib
    a7f3884169796caa1519343bda435ceb  dsm_top_shift_fast.lib
    827cd7d37e2e348edc2a876b378a2993  dsm_top_shift_slow.lib
    2b2a5927ff95a05a6f00318717ac7c55  dsm_top_shift_typical.lib
    d81cb9575ba46ea638725fe11107bf00  dsm_top_slow.lib
    7bb760cdf10a70ad165caa3fc056eeaf  dsm_top_typical.lib

The GDS of the hand-off is the routed top's ``final.gds`` with the tiles' and the kit's cell layouts
merged in. The hand-off check (``make check-handoff``) found the 13 files complete and consistent, and
the timing of the views alone (``make handoff-timing``) met every port group's budget in modes ``func``
and ``shift`` at SS and FF, in runs R18 and R19.

Targets
~~~~~~~

The figures of the sign-off command come from the release runs R20 (tile) and R21 (top), which are
those recorded in ``runs/signoff.csv`` for runs R13 and R14 and compared there. Flat timing, the skews
and the targets that the sign-off command does not measure come from the own checks of run R19. The
README's table gives the same figures with the specification's limits.

=====================================  =========================  ================  ================
Figure                                 Specification              Tile              Top
=====================================  =========================  ================  ================
Setup slack, SS, 1.111 ns              at least 0                 +37.1 ps          +49.6 ps
Hold slack, worst corner (FF)          at least 0                 +17.2 ps          +18.2 ps
Flat timing, setup at SS, both levels  at least 0                 --                +41.6 ps
Flat timing, hold at SS and FF         at least 0                 --                +17.5 ps
``clk`` spread, flat, SS               80 ps tile, 100 ps block   6.6 ps            32.5 ps
``ring_clk`` spread, flat, SS and FF   80 ps tile, 100 ps block   1.5 ps            21.5 ps
Die area                               2,009 and 48,458 um2       2,008.8 um2       48,457.4 um2
Outline, um                            about 4 : 1 for the top    44.82 x 44.82     463.752 x 104.49
Utilization at placement, taps apart   58% +/- 3 points           59.6%             --
Channels between tiles                 at most 10 um              --                9.996, 9.990 um
Static IR drop                         0.5% and 1.5% (2% summed)  0.449%            0.896%
Power at TT, workload                  --                         0.884 mW          15.47 mW
Placed cells, taps and fill apart      about 350,000 in all       8,695             149,981 in all
SLVT share                             at most 35%                0%                0%
Input cycles a sample, codes a cycle   at most 4, at least 64     4.0, 64           4.0, 64
Line and branch coverage               90%                        100%, 100%        100%, 100%
Mutants caught, of 30 and 20 control   26 and 14                  30 and 20         30 and 19
Scan chains flushed                    every chain                5 of 5            13 of 13
Reset simulation, RTL and netlist      no unknown output          --                6 of 6 runs
=====================================  =========================  ================  ================

Closed
~~~~~~

* Every fault of the design review (``doc/design_review.rst``) is fixed, each with its test or run:
  DR-1 to DR-9 from the review of the first plan, R2-1 to R2-4 in the weight commit, the frame timebase
  and the frame length, and C-1 to C-8 from the review of the first signed-off pass.
* Both levels pass the whole sign-off run and its release bars, with the outline goals of RTL freeze
  and every figure compared with ``runs/signoff.csv``.
* The project's own checks pass on the release layouts: scan shift simulation of all 18 chains,
  four-state reset simulation (6 runs), flat timing across the hierarchy with both clocks' spreads and
  the 18 ring hops, the hand-off views and their timing in modes ``func`` and ``shift``, the chip-level
  stand-in (``doc/chip_standin.rst``), the targets that the sign-off command does not measure, and the
  tile's power sources against the top's landing points. Each of them fails on its bad inputs
  (``make test-checks``).
* Hand-off: shift-mode timing views at every corner, the abstract tried in the chip-level stand-in, and
  the integration notes.

Open
~~~~

These items are not met or not checked in release 1.0. Each is also listed where it belongs: the
sign-off command's open list (``signoff/pending``), the README's Known limits, or the mutant table
(``doc/mutants.rst``).

Size
   The plan called for about 350,000 placed cells. The macro has 149,981: sixteen tiles of 8,695 and
   10,861 at the top, routed, taps and fill left out (runs R13 and R14). The tile's filters need few
   taps, ``CHANNELS`` is already 16, the largest that the requirements accept, and no function is
   padded. This is the row ``placed_cells`` of ``signoff/pending``.

DRC
   The sign-off command's DRC deck runs on sampled windows of the die, 104 of the top's 517. The other
   windows were not run.

Supply and IR drop
   The top's IR drop is fed over its own M9 pins, because the chip's bump map is not known, so the drop
   along the M9 straps is in neither level's share. The sign-off command measures the drop at TT power
   as a share of 0.7 V, while the specification splits the 2% at 0.63 V (SS). The drop at SS power was
   not computed.

Hand-off views
   The views were tried only in the project's chip-level stand-in, which routes its global nets without
   capacity limits, times with ideal clocks and samples every eighth drive pin. No chip floorplan beyond
   the stand-in was tried. The kit has one extraction model, so one SPEF serves every corner. The view
   timing reads 30 to 70 ps more slack than the routed top, and the ``scan_en`` arcs of the shift views
   are not timed against a budget. The hand-off check reads a pin of the abstract without a direction
   as an input.

Simulation
   The scan shift simulation runs without delays and does not test capture cycles. The reset simulation
   pulses each reset at one point of the traffic and checks only for unknown outputs, so a reset shorter
   than its minimum in traffic is not seen. A core reset that hits a tagged commit is checked only as
   committed or cancelled.

Flat timing
   Flat timing across the hierarchy runs at SS and FF and leaves out TT and crosstalk.

Mutants
   Four survivors of seeds 1 to 3 at the top stay open, three distinct changes: the ring reset
   synchronizer (in two draws), the core reset synchronizer and the transmit enable synchronizer, each
   one cycle faster, which the interface bounds only from above.
   Three more are argued equivalent by reasoning only, among them number 106 of the top's default draw.
   The seeds' draws ran on the bench of commit ``a6631a7`` and were not repeated on the release commit.

Flow
   An edit of ``flow/lib/flow.mk`` or of a settings file reruns every stage of both levels (about two
   minutes). The constraint files source the sign-off command's SDC helper from its install folder, as
   its documentation prescribes.

Rebuilding
~~~~~~~~~~

The tools are those of ``tools/README.rst``, at the versions listed there, with the sign-off command
``signoff`` as a required tool. From a clone of the repository::

    git checkout e833052          # release 1.0
    make signoff                  # both levels, RTL to GDS, whole sign-off, own checks (about 40 minutes)
    make handoff                  # the views, with their manifest and check
    signoff run signoff/dsm_tile.toml --release --out build/release-tile
    signoff run signoff/dsm_top.toml --release --out build/release-top
    cd build/dsm_top/handoff && md5sum -c dsm_top.manifest.md5

``make signoff`` runs the hand-off as part of the own checks. The flow runs each tool with eight
threads unless ``THREADS`` says otherwise, and the same inputs and thread count give the same layouts
byte for byte, so the checksums above hold for a rebuild with eight threads and the listed tool
versions.
