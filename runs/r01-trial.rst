R1 and R2: trial synthesis and placement at full size
=====================================================

Both levels were synthesized, floorplanned, swapped to scan flops and placed from commit ``54c8013``
with ``make place LEVEL=dsm_tile``, ``make views LEVEL=dsm_tile`` and ``make place LEVEL=dsm_top``, on 8
threads. These runs fixed the tile's size, the outline of the top and ``CHANNELS``.

Tile
----

Synthesis gave 7,346 cells (1,249 registers, 958.0 um2). At 58% utilization that is a core of
40.5 x 40.5 um and a die of 42.66 x 42.66 um, against the plan's estimate of about 70 x 70 um for
21,000 cells. Placed with scan flops, taps and repair, the tile holds 7,624 cells and 376 taps, and the
core is 66.9% full. The synthesis report before repair showed -98 ps at ideal clocks, on the weight
multiplier's partial products. After placement the worst path is ``u_weight.low_product_a`` to
``u_weight.sum[31]`` with +56.2 ps, and the next is inside HB3 (+58.1 ps).

Top
---

With the tile's placed abstract, the outline came out at 446.4 x 100.2 um (4.46 : 1), with a 30 um west
strip, channels of 9.984 um between columns and 9.99 um between the rows, and 2,325 of 6,974 M7
tracks reserved. The top's own logic is 5,293 cells after synthesis and 7,786 placed (5,568 in the west
strip, 2,202 in the channels), and all 72 replica registers of run and reset survived synthesis. The
worst path, from the ingress slot counter into HB1's multiplier pairs, has +75.6 ps. Hold with ideal
clocks is met.

Decision
--------

================================  ==================  ==========================
Figure                            Plan                R1 and R2
================================  ==================  ==========================
Cells a tile (placed)             21,000              7,624 and 376 taps
Cells of the top's own logic      12,000              7,786
Placed cells, 16 channels         about 350,000       about 130,000 (without taps)
Tile                              70 x 70 um          42.66 x 42.66 um
Outline                           665 x 155 um        446.4 x 100.2 um
Worst setup slack at placement    no worse than -56   +56.2 (tile), +75.6 (top)
================================  ==================  ==========================

Even at the largest accepted channel count the macro holds about 130,000 placed cells, well short of
the planned 350,000, because the halfband filters of the tiles need few taps and no filter was padded.
``CHANNELS`` therefore stays at 16, the most that the requirements accept, and the corrected planned
size is about 130,000 placed cells. Timing at placement meets the clock at both levels, so no RTL
stage was changed for these runs.

Not run: clock trees, routing, hold at FF, IR drop and the sign-off command beyond its early checks.
