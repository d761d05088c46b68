R18 to R21: release 1.0
=======================

These runs built and judged the layouts of release 1.0 (``doc/release.rst``). No file that the flow, the
testbench or the sign-off command reads changed after run R17.

R18: make signoff on commit 0f33f0c
-----------------------------------

R18 ran ``make signoff`` on a new checkout of commit ``0f33f0c`` with an empty build folder (eight
threads, 31 minutes, exit code 0). It rebuilt both levels from the RTL, ran the whole sign-off of each
with its figures compared to ``runs/signoff.csv``, and then ``make own-checks``::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dsm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dsm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS: flat timing
    PASS: hand-off views of dsm_top are complete and consistent (13 files)
    PASS: every port group of dsm_top is timed and meets its budget in SS func, FF func, SS shift, FF shift
    PASS: stand-in routed clean across the macro and timed at SS and FF
    PASS targets: 20 checks of utilization, channels, vt, tracks, ir
    PASS: the tile's sign-off is fed at the top's landing points

Every figure of the README's targets table came out as stated there. The layouts' MD5 are given in
``doc/release.rst``, with the manifest of the hand-off views.

R19: make signoff on a clean checkout of release 1.0
----------------------------------------------------

R19 ran ``make signoff`` on a fresh clone of the release commit ``e833052`` (tag ``v1.0``) with an
empty build folder and an empty ``HOME`` (eight threads, 33 minutes, exit code 0)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dsm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dsm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The four layout files and the thirteen hand-off views have the MD5 of run R18 that ``doc/release.rst``
gives, and ``md5sum -c`` passes on the manifest. Every figure of the README's targets table was read
from R19's reports and logs and compared:

=================================  =====================================  =====================================  ======
README row                         README                                 R19                                    Same
=================================  =====================================  =====================================  ======
Core clock at SS                   tile +37.1, top +49.6, flat +41.6 ps   +37.147, +49.628, +41.6 ps             yes
Hold at SS and FF                  tile +17.2, top +18.2, flat +17.5 ps   +17.211, +18.235, +17.5 ps             yes
Tile utilization                   59.6%                                  59.55%                                 yes
Die area                           2,008.8 and 48,457.4 um2               2,008.832 and 48,457.446 um2           yes
Channels between tiles             9.996 and 9.99 um                      9.996 and 9.990 um                     yes
Outline                            463.752 x 104.49 um                    463.752 x 104.490 um                   yes
``clk`` skew, flat, SS             tile 6.6 ps, block 32.5 ps             6.6 ps, 32.5 ps                        yes
``ring_clk`` skew, flat, SS, FF    tile 1.5 ps, block 21.5 ps             1.3 and 1.5 ps, 21.0 and 21.5 ps       yes
SLVT share                         0% of 149,981 cells                    0.00% of 149,981                       yes
Static IR drop                     0.449%, 0.896%                         0.4491%, 0.8963%                       yes
Power at TT, workload              15.47 mW: tiles 14.15, top 1.33        15.472, 14.145, 1.326 mW               yes
Placed cells                       149,981                                16 x 8,695 + 10,861 = 149,981          yes
Throughput                         4.0 cycles a sample, 64 codes          4.0, 64                                yes
Bit-exact with the model           11 of 11 bench runs, both levels       11 of 11 at each level                 yes
Mutants caught                     top 30 and 19, tile 30 and 20          top 100% and 95%, tile 100% and 100%   yes
Line and branch coverage           100% and 100%, both levels             100% and 100%, both levels             yes
Scan chains                        18 of 18                               5 of 5 and 13 of 13                    yes
Reset                              no unknown output                      6 of 6 runs, 0 faults                  yes
=================================  =====================================  =====================================  ======

The row of mutant seeds 1 to 3 is not a figure of ``make signoff`` and was not rerun.

R20 and R21: release bars on release 1.0
----------------------------------------

R20 and R21 ran ``signoff run --release`` on the layouts of R19 in the same clone, each into its own
folder (tile with 5 jobs, top with 10, side by side; 14 and 19 minutes). Both levels pass the release
bars with nothing open, and both reports mark the run as a release run::

    R20  PASS  goals        1 of 1 items passed, 0 s
         PASS  record       19 of 19 items passed, 0 s
         SIGNOFF PASS dsm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    R21  PASS  drc          3 of 3 items passed, 1051 s
           note: the deck ran on 104 of the die's 517 windows; --seed draws others
         PASS  goals        3 of 3 items passed, 0 s
         PASS  record       19 of 19 items passed, 0 s
         SIGNOFF PASS dsm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their figures are those of R19 and of ``runs/signoff.csv``: setup +37.147 ps and +49.628 ps at SS, hold
+17.211 ps and +18.235 ps at FF, IR 0.449% and 0.896%, power 0.884 mW and 15.472 mW.

Not run
-------

The mutant draws with seeds 1 to 3 were not repeated on the release commit. The DRC deck ran on the
sign-off command's 104 sampled windows of the top only.
