R80 and R81: the tile's placement density and outline
======================================================

The trial's tile (R50) placed at 60.0% of a core sized from the scan netlist at 58%, and its placed
picture showed an empty region of about 8 x 11 um in the middle of the core (review rows J-2 and J-5).
Both runs used the RTL of the trial, the constraints of commit ``c31fd82`` and three threads.

Density (R80)
-------------

R80 placed, stitched and reported the tile of commit ``c31fd82`` on the trial's outline (45.36 um
square) three times, with ``PLACE_DENSITY`` given on the make command line
(``make stitch LEVEL=dsm_tile PLACE_DENSITY=D``, then ``trial-report``). The groups are those of the
trial report, at SS with wires estimated from the placement:

======================  ========  ========  ========
Group (R80), WNS (ps)   0.70      0.64      0.61
======================  ========  ========  ========
Weight multiply         +34.0     +55.6     +58.1
HB2                     +36.8     +47.4     +58.5
HB3                     +48.4     +52.4     +55.7
HB4                     +44.0     +63.8     +67.8
Modulator loop          +82.7     +83.6     +80.0
Modulator input         +69.5     +79.4     +77.3
Stitched cells          7,998     8,040     8,063
Utilization with taps   60.7%     61.2%     61.5%
======================  ========  ========  ========

At 0.70 the placer spreads the cells only down to the target density, ten points above the utilization,
and pulls them towards the pins on the north and south edges. The spare area then collects in one hole
in the middle of the core, where nothing pulls, while the rest of the core is packed above the average.
At 0.61 the cells cover the core evenly and the feed-forward groups gain 10 to 25 ps, for 65 more repair
buffers. The flow now places the tile at 0.61, three points above its utilization.

Outline (R81)
-------------

``make outline LEVEL=dsm_tile`` runs ``scripts/tile_outline.py`` on the placed tile and gives the core
that the placed cells, taps and fill apart, fill to 58%, measured as ``scripts/check_targets.py``
measures it. The height is a whole number of row pairs nearest to a square, and the width sets the
area to within a site. On the placement at 0.61 it read 1,135.16 um2 of cells at 60.83% and gave a core
of 44.226 x 44.280 um. R81 placed commit ``0dc7fa1``, which holds that core in
``flow/dsm_tile/config.mk``:

::

    PASS utilization: 1134.9 um2 of placed cells, taps left out, in 44.226 x 44.280 um of core is 57.95%,
    within 1 point of 58%

The placed picture at that outline still shows a hole of a few square microns in the middle, which is the
remaining spare of three points gathered in the same way. The top follows the tile (``make place
LEVEL=dsm_top``): 476.064 x 107.730 um, with 9.966 um between columns and 9.990 um between the rows, and
its floorplan check passes.

This outline is that of the trial's RTL. The outline of release 2.0 is derived again in the same way on
the frozen RTL.

Frozen RTL and outline (R82)
----------------------------

R82 placed, stitched and reported both levels of commit ``725c4c0`` on six threads: the RTL that was
frozen at ``77dd528``, the outline above re-derived on that RTL (a core of 44.388 x 44.280 um, placed at
57.90%), density 0.61, and the top's scan repeaters of ``runs/r14-scan-route.rst``. Before is the trial
(R50, R52), after is R82, both at SS with wires estimated from the placement. No group of either level
has a failing endpoint in R82.

=============================  ===========  ===========
Tile group, WNS (ps)           R50          R82
=============================  ===========  ===========
Weight multiply                +34.0        +54.6
HB2                            +36.8        +55.6
HB3                            +48.4        +68.9
HB4                            +44.0        +57.0
Modulator loop (pairs)         +82.7        +82.1
Modulator input scaling        +69.5        +66.3
Clock gate enables             +448.7       +519.0
Drive, mute, overload, phase   +97.0        +98.4
Worst port (``tile_rst`` in)   +306.8       +349.9
Stitched cells, taps apart     7,998        7,693
Die                            45.360 sq.   46.548 x 46.440 um
=============================  ===========  ===========

=============================  ===============  ===============
Top group, WNS (ps)            R52              R82
=============================  ===============  ===============
Stream ingress                 +523.8           +606.4
HB1                            +83.8            +50.0
Broadcast tree                 +184.1           +158.4
Enable to the tile gates       +504.4           +546.9
Commit                         +408.5           +444.0
Timebase                       +263.4           +265.7
Scan hops between tiles        +162.9           +145.5
Row-chain ``scan_in`` (8)      -247 to -265     +70.6 to +103.3
Stream in                      +194.1           +244.9
Frame sync in                  +208.6           +191.5
Ready out                      +163.6           +169.2
Drive out                      +181.2           +139.9
Status out                     +142.3           +99.1
Die                            467.964 x        477.576 x
                               105.570 um       107.730 um
=============================  ===============  ===============


Every group of both levels meets the goal of +50 ps at placement. HB1 meets it exactly, with the
derate of 1.10 that the top's synthesis now aims at (``runs/r13-timing-2.0.rst``). The cells of neither
level include an SLVT cell. The top's aspect ratio is 4.43 : 1, with 9.966 um between columns.
