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
