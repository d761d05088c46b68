R27 to R32: release 1.1
=======================

These runs judged the layouts of release 1.1 (``doc/release.rst``).

R27 and R28: release runs on the first release commit
-----------------------------------------------------

On commit ``d8e2266``, the first commit tagged ``v1.1``, ``signoff run --release`` passed at both ECO
levels on the layouts of R22 and R23::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS dsm_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsm_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

R28's top is the one that R29 showed to be stale, and it is not the top of the release.

R29: make signoff on a clean checkout of d8e2266
------------------------------------------------

R29 ran ``make signoff`` on a fresh clone of ``d8e2266`` with an empty build folder and an empty
``HOME`` (eight threads, 68 minutes, exit code 2). Release 1.0 was rebuilt with the MD5 of
``doc/release.rst`` and passed its sign-off at both levels, and the ECO tile came out with the MD5 of
R22 and passed. The ECO top failed::

    FAIL  frozen       6 of 7 items passed
            fail listed: 1 frozen.except names that match no change: net3340
    FAIL  goals        6 of 7 items passed
            fail nets_rerouted: 106 (at most 100)
    SIGNOFF FAIL dsm_top_eco (not signed off): 29 passed; failed: frozen, goals

The clean build synthesized the top against the final ECO tile's views, while the top of R23 had been
synthesized against an earlier tile view and was never synthesized again, because the ECO's synthesis
stage did not hash the tile's views. The top's netlist differs (5,340 cells against 5,303), and its
patch copies 26 gates instead of 22. Commit ``c74799e`` hashes the views, drops the exception that no
longer matches, and lists the goal's miss in ``signoff/pending``. Built again in the project's own
folder, the top then has the MD5 of R29's. The own checks of R29 passed on its layouts.

R30: release run of the top on c74799e
--------------------------------------

On commit ``c74799e``, ``signoff run --release`` of the top, on the layout that the project's folder and
R29 share by MD5, passed every check but the goal that ``signoff/pending`` lists, which the release bars
do not take as open::

    PASS  frozen       7 of 7 items passed
    FAIL  goals        6 of 7 items passed
            fail nets_rerouted: 106 (at most 100) [open: ...]
    PASS  record       19 of 19 items passed
    SIGNOFF FAIL dsm_top_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

R31: make signoff on a clean checkout of c74799e
------------------------------------------------

R31 ran ``make signoff`` on a fresh clone of ``c74799e`` (tag ``v1.1``) with an empty build folder and
an empty ``HOME`` (eight threads, 69 minutes while other runs shared the machine, exit code 0)::

    PASS: the layouts of release 1.0 are those of the release
    SIGNOFF PASS dsm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dsm_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN dsm_top_eco (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults
    PASS targets: 20 checks of utilization, channels, vt, tracks, ir

Every sign-off run compared its figures with ``runs/signoff.csv`` (19 of 19 each). The ECO layouts have
the MD5 that ``doc/release.rst`` gives, the same as in the project's own folder, and the own checks on
them passed: scan flush of all 18 chains, the six reset simulations, flat timing (SS setup +41.6 ps,
``clk`` spread 8.6 ps in a tile and 34.5 ps over the block, ``ring_clk`` 2.2 and 22.2 ps), the
hand-off views and their timing, the chip-level stand-in, the targets and the tile's feed points. The
README's figures were read from R31's reports, R27 and R30. CI (``.ci/run``) passed on a fresh clone of
``c74799e`` with an empty ``HOME`` in 14 minutes.

R32: power and drop of the top at SS and FF
-------------------------------------------

The power and drop runs of R26 were repeated on the top of the release, with the ECO tile's power at
each corner (``signoff/dsm_top_eco_ss.toml``, ``signoff/dsm_top_eco_ff.toml``). They gave the figures
of R26: 12.06 mW and 0.857% (5.40 mV) at SS, 17.55 mW and 0.834% (6.42 mV) at FF, both within the top's
1.5%.
