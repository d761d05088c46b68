R13 and R14: closure under the frozen outline
=============================================

These runs took both levels through the whole sign-off again after the fixes of review findings C-1 to
C-8 (``doc/design_review.rst``), with the outline of RTL freeze as a goal on ``die_area_um2`` in the
specification's limits: at most 2,009 um2 for the tile and 48,458 um2 for the top. Both levels were built
with ``make gds`` (eight threads), and each sign-off ran with ``--record`` and 12 jobs, the tile first.

Changes since R10 and R11
-------------------------

=====================================  =============================================================================
Change                                 Effect on the layouts
=====================================  =============================================================================
``COMMIT_STATUS`` outcome kept across  The top's RTL changed (``rtl/dsm_commit.sv``, ``rtl/dsm_ring_tail.sv``,
a ring reset (C-1)                     ``rtl/dsm_top.sv``): 5,222 cells after synthesis and 10,861 placed. The
                                       tile's RTL is unchanged, and so is its layout.
Shared route, final and GDS steps,     None: both levels rebuilt from an empty build folder gave the same DEF and
stage hashes by stage (C-7)            GDS byte for byte (table below).
Abstract's M7 strips with a minimum    Only the hand-off LEF; the layouts and the tile's views are unchanged.
wire's rule width
``R_RING_ACCEPT`` 7 to 8 (C-4)         None. The testbench waits one ``ring_clk`` cycle longer after a ring
                                       reset, which moves the workload window by 10 ns.
=====================================  =============================================================================

The flow refactor was judged on commit ``c8ff04d`` against the layouts built before it, then both levels
were rebuilt again on ``7d5ff40`` and compared by MD5 with the layouts of the new top RTL:

=====================================  ========================  ========================
Figure (flow reports)                  Tile, before and after    Top, before and after
=====================================  ========================  ========================
Setup, worst slack at final, SS        +36.3 ps                  +42.7 ps
Hold, worst slack at final, FF         +17.8 ps                  +18.0 ps
Router markers, antenna violations     0, 0                      0, 0
Die, um                                44.820 x 44.820           463.752 x 104.490
Cells at route, taps apart (taps)      8,695 (396)               10,994 (5,947)
``final.def`` and ``final.gds``        same MD5                  same MD5
=====================================  ========================  ========================

An edit of the top's routing script then reran only the top's routing (and final and GDS where its
output changed), and ``make test-stage-scripts`` fails on an unlisted or a missing script at both
levels.

Runs
----

=====  ==========  ======  =================================================================================
Run    Commit      Level   Verdict
=====  ==========  ======  =================================================================================
R13    8a89d6e     tile    SIGNOFF PASS, 27 checks, goals passed, figures recorded (7 minutes)
R14    8a89d6e     top     SIGNOFF PASS, 29 checks, goals passed, figures recorded (20 minutes)
=====  ==========  ======  =================================================================================

Lines from the reports::

    R13  SIGNOFF PASS dsm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
         faults, record
    R14  PASS  drc    3 of 3 items passed, 887 s
           note: the deck ran on 104 of the die's 517 windows; --seed draws others
         PASS  ir     2 of 2 items passed
           note: static, with ideal supplies: VDD over its 42 pin shapes on M9; VSS over its 39 pin
           shapes on M9
         PASS  goals  3 of 3 items passed
         SIGNOFF PASS dsm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ==============  ==============  ==============  ==============
Figure                                 R10 (tile)      R13 (tile)      R11 (top)       R14 (top)
=====================================  ==============  ==============  ==============  ==============
Setup slack, SS                        +37.1 ps        +37.1 ps        +50.1 ps        +49.6 ps
Hold slack, FF                         +17.2 ps        +17.2 ps        +18.4 ps        +18.2 ps
Die area                               2,008.8 um2     2,008.8 um2     48,457.4 um2    48,457.4 um2
Cells after synthesis                  7,346           7,346           5,247           5,222
Cell area                              1,149.7 um2     1,149.7 um2     1,306.8 um2     1,310.2 um2
Static IR drop                         0.450%          0.449%          0.899%          0.896%
Power at TT, workload                  0.886 mW        0.884 mW        15.55 mW        15.47 mW
Mutants caught (30, 20 control)        30, 20          30, 20          30, 19          30, 19
=====================================  ==============  ==============  ==============  ==============

The tile's layout is that of R10 byte for byte. Its IR drop and power moved a little because the
workload window moved by 10 ns. The top's new commit logic (two toggle registers and the tail's
outcome synchronizers) added 3.4 um2 of cells and cost 0.5 ps of setup slack and 0.2 ps of hold slack.

Own checks
----------

``make own-checks`` passed on the layouts and sign-off folders of R13 and R14 (3.3 minutes), and
``make test-checks`` passed, each check failing on every bad input:

==============================  ======================================================================
Check                           Result
==============================  ======================================================================
Scan shift simulation           18 of 18 chains flushed (5 in the tile, 13 in the top)
Reset simulation                6 of 6 runs without an unknown output: power-up, core reset alone and
                                ring reset alone, on the RTL and the routed netlist
Flat timing, SS and FF          setup +41.6 ps, hold +17.5 ps; ``clk`` spread 6.6 ps in a tile and
                                32.5 ps over the block, ``ring_clk`` 1.5 ps and 21.5 ps; every ring hop
                                met, worst hold +66.0 ps at FF
Hand-off views                  13 files complete and consistent; view timing met in both modes at SS
                                and FF
Chip-level stand-in             0 router markers, 2,416 of 2,416 crossing nets on their tracks, setup
                                +242.8 ps and hold +31.7 ps at the worst corner
Targets                         20 of 20: utilization 59.6%, channels 9.996 and 9.99 um, SLVT 0%,
                                2,416 reserved M7 tracks free, IR 0.449% + 0.896% = 1.345%
Tile's power sources            the top's landing points, unchanged
==============================  ======================================================================

Clean checkout
--------------

R15 ran ``make signoff`` on a fresh clone of commit ``1561c79`` with an empty build folder and an empty
``HOME`` (eight threads). It rebuilt both levels from the RTL, ran the whole sign-off of each with its
figures compared to ``runs/signoff.csv``, and then ``make own-checks``. It ended with exit code 0 after
40 minutes::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dsm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dsm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS: the tile's sign-off is fed at the top's landing points

Its ``final.def`` of both levels and the top's ``final.gds`` have the MD5 of the layouts of R13 and R14,
and every figure of the README's targets table came out as stated there: setup +37.1 ps and +49.6 ps,
hold +17.2 ps and +18.2 ps, power 0.884 mW a tile and 15.47 mW for the macro, IR 0.449% and 0.896%.

Release bars
------------

R16 and R17 ran ``signoff run --release`` on the layouts of R13 and R14 (commit ``f3895b5``, each into
its own folder). Both levels pass the release bars, with nothing open::

    R16  SIGNOFF PASS dsm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    R17  SIGNOFF PASS dsm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

No release commit was made from them, and ``make signoff`` was not run on a release commit.

Not run
-------

The DRC deck ran on the sign-off command's 104 sampled windows of the top only. Mutant draws with seeds
1 to 3 ran on the bench of commit ``a6631a7`` with the tests of ``doc/mutants.rst`` (the final bench
differs from it by one unused constant) and were not repeated on ``8a89d6e``.
