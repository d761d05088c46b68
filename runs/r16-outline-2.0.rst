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
