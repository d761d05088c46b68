R50 to R54: trial at 1 GHz
==========================

Both levels were synthesized again from the folded RTL of commit ``ebbdc25`` at a ``clk`` period of
1000 ps, with the constraints of commit ``49553ba`` (every bound that held 1111 ps now takes the mode's
``clk`` period), and placed by the committed floorplan and placement scripts with scan flops, clock gates,
5% OCV and the 33 ps and 8 ps uncertainties. No RTL, floorplan script or repair setting was changed. The
runs were made from commit ``93e0307`` on a clean ``build/`` with 8 threads, in this order: ``make place
LEVEL=dsm_tile``, ``make place LEVEL=dsm_top`` (which builds the tile through routing for its views),
``make stitch`` of both levels, and the trial reports.

=====  ======  ================================================================  ===================
Run    Level   Stages                                                            Time
=====  ======  ================================================================  ===================
R50    tile    synthesis, then floorplan and placement, chains, trial report     22, 8, 1 and 6 s
R51    tile    clock trees, routing, final views, GDS                            8, 10, 3 and 10 s
R52    top     synthesis, floorplan and placement, then chains, trial report     83 s with R51, then
                                                                                 13 and 17 s
R53    both    ``make ci-flow``, ``make equiv``, ``make early``,                 4, 23, 100, 6 and
               ``make check-floorplan`` of the tile and of the top               15 s
R54    top     clock trees, routing and final views, then ``make flat-timing     39 and 48 s
               FLAT_SOURCE=build``
=====  ======  ================================================================  ===================

The times are wall clock of each make call, on 8 threads, or the flow's own stage time where it prints
one. The top's trial report includes the tile's, which it runs again first.

R51 and R54 take the committed flow past placement, for comparison with release 1.2. Neither is a
sign-off run.

How the figures were taken
--------------------------

The group, scan and path figures come from ``make -f flow/lib/flow.mk LEVEL=LEVEL trial-report``, which
runs ``flow/lib/trial_report.tcl`` on the level's ``stitch.odb`` (placed, chains stitched, no clock tree)
and writes ``build/LEVEL/reports/trial/``. It reads the kit's LVT SS Liberty files, the mode file
``constraints/LEVEL.func.sdc`` as written (so ``scan_en`` is held at 0, unlike the flow's stage reports,
which leave it free), keeps the clocks ideal and estimates the wires from the placement
(``estimate_parasitics -placement`` with the kit's wire values). At the top, each tile is the routed
tile's slow timing view from R51. A group is found by the instance names of its endpoint registers (the
RTL instance names such as ``u_weight`` and ``u_hb2_i`` survive as name prefixes of the flattened
registers), and takes every path that starts at a register. A port row takes every path from or to the
port. TNS is the sum over the failing endpoints, each endpoint counted once. "Period met" is 1000 ps less
the worst slack, the ``clk`` period at which the group's worst path would have zero slack with the port
delays and uncertainty unchanged. The ten-path tables read the JSON form of ``report_checks``, whose
slacks carry four digits, so they can differ from the group table by 0.1 ps. The script stops on a group
that matches no register and on a scan port without a path. Run on the tile's unstitched ``place.odb``,
it stopped with ``no func path from scan_in[0]``.

Tile
----

Synthesis gave 7,751 cells (1,263 registers, 993.2 um2), against 7,346 cells and 958.0 um2 in R1 at
1111 ps on the RTL of release 1.0, which had no mute or ring accept. Its own estimate met 1000 ps with
1 ps to spare. The floorplan script derives the core from the scan netlist's area (1,085.3 um2 at 58%),
so the tile is now 45.36 um square (2,057.5 um2) instead of 44.82 um. With chains stitched it holds
7,998 cells and 401 taps, which fill 60.7% of the core (60.02% without the taps), with no SLVT cell.
Every tile group meets 1000 ps at placement. The weight multiply and HB2 are closest:

===========================  =========  ========  =======  =========  ===========
Group (R50)                  Clock      WNS (ps)  TNS      Failing    Period met
===========================  =========  ========  =======  =========  ===========
Weight multiply              clk        +34.0     0        0 of 478   966.0 ps
HB2                          clk        +36.8     0        0 of 728   963.2 ps
HB3                          clk        +48.4     0        0 of 548   951.6 ps
HB4                          clk        +44.0     0        0 of 372   956.0 ps
Modulator loop (pairs)       clk        +82.7     0        0 of 88    917.3 ps
Modulator input scaling      clk        +69.5     0        0 of 128   930.5 ps
Ring                         ring_clk   +9492.8   0        0 of 110   --
Crossing ring_clk to clk     bound      +860.0    0        0 of 33    --
Clock gate enables           clk        +448.7    0        0 of 4     551.3 ps
Drive, mute, overload,       clk        +97.0     0        0 of 67    903.0 ps
phase registers
===========================  =========  ========  =======  =========  ===========

========================  =========  ==========  =========  ========
Tile port (R50)           Budget     WNS (ps)    Failing    Paths to
========================  =========  ==========  =========  ========
``bcast_*`` in            250 ps     +514.3      0 of 34    registers
``tile_run`` in           250 ps     +365.9      0 of 22    root gate, outputs
``tile_rst`` in           250 ps     +306.8      0 of 146   registers
``tile_ring_rst`` in      6000 ps    +3616.9     0 of 37    registers
``ring_in_*`` in          6000 ps    +3524.1     0 of 56    registers
``drive_data`` out        450 ps     +360.5      0 of 20    pin
``overload`` out          250 ps     +512.2      0 of 1     pin
``ring_out_*`` out        6000 ps    +3823.5     0 of 17    pin
========================  =========  ==========  =========  ========

The worst path runs from ``u_weight.low_product_b[0]`` to ``u_weight.sum[32]``::

    u_weight.low_product_b[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)      0.0
                             899.8   data arrival time
                             933.8   data required time
                              34.0   slack (MET)

Routed by the committed flow (R51, the flow's final report with the router's extraction, ``scan_en``
free), the tile keeps +3.3 ps at SS on ``u_hb2_q.delay[1][1]`` to ``u_hb2_q.inner[24]``, with 9,061
cells at 64.6% and hold +18.4 ps at FF.

Top
---

Synthesis gave 5,416 cells (1,489 registers) and kept all 72 run and reset replicas. The outline follows
from the larger tile: 467.964 x 105.570 um (49,403.0 um2, against 48,457.4 um2), with 9.984 um between
columns and 9.99 um between the rows. The stitched top holds 9,608 cells of its own and 6,013 taps, which
fill 12.1% of its rows (32.4% of the west strip and 5.7% of the channels at placement), with no SLVT cell. Every
group meets the period. The only failing paths are eight scan inputs (below):

===========================  =========  ========  =======  =========  ===========
Group (R52)                  Clock      WNS (ps)  TNS      Failing    Period met
===========================  =========  ========  =======  =========  ===========
Stream ingress               clk        +523.8    0        0 of 48    476.2 ps
HB1                          clk        +83.8     0        0 of 1483  916.2 ps
Broadcast tree               clk        +184.1    0        0 of 841   815.9 ps
Broadcast to the tile pins   clk        +526.3    0        0 of 544   473.7 ps
Enable to the tile gates     clk        +504.4    0        0 of 16    495.6 ps
(``tile_run`` replicas)
Resets to the tile pins      clk        +428.8    0        0 of 32    571.2 ps
Commit                       clk        +408.5    0        0 of 26    591.5 ps
Timebase                     clk        +263.4    0        0 of 110   736.6 ps
Status                       clk        +398.6    0        0 of 106   601.4 ps
Overload to the status       clk        +724.2    0        0 of 16    275.8 ps
Ring head and tail           ring_clk   +832.5    0        0 of 319   --
Ring hops between tiles      ring_clk   +9251.0   0        0 of 255   --
Scan hops between tiles      clk        +162.9    0        0 of 56    837.1 ps
Crossings, both ways         bound      +832.5    0        0 of 46    --
Clock gate enables           clk        +338.9    0        0 of 17    661.1 ps
===========================  =========  ========  =======  =========  ===========

========================  =========  ==========  =========  ===========
Top port (R52)            Budget     WNS (ps)    Failing    Period met
========================  =========  ==========  =========  ===========
Stream in                 500 ps     +194.1      0 of 37    805.9 ps
Frame sync                610 ps     +208.6      0 of 1     791.4 ps
Ready                     500 ps     +163.6      0 of 1     836.4 ps
Drive                     390 ps     +181.2      0 of 320   818.8 ps
Status                    555 ps     +142.3      0 of 4     857.7 ps
Ring in                   4000 ps    +5469.0     0 of 26    --
Ring out                  4000 ps    +5781.5     0 of 17    --
Reset bound               1000 ps    +930.9      0 of 4     --
========================  =========  ==========  =========  ===========

Scan ports in mode func
-----------------------

Chains 0 to 3 of a tile start in ``u_weight``, and every chain of a tile starts and ends within 38 um
of its pins. The top's
row chains enter at the east tile (``g_tile[7]`` and ``g_tile[15]``), about 490 um from their west
pins, and leave at the west tile. The distance is Manhattan, from the pin's centre to the flop's (or, at
the top, to the tile pin's) centre.

=====  ====  =========================  ======  ========  ===================  ======  ========
Chain  Dir   Tile (R50): first or last  um      Slack     Top (R52): row pin   um      Slack
             flop                                                                      (view)
=====  ====  =========================  ======  ========  ===================  ======  ========
0      in    ``low_product_b[8]``       37.3    +95.4     ``g_tile[7]``        485.5   -247.1
0      out   ``operand_b[1]``           30.3    +84.5     ``g_tile[0]``        100.4   +90.1
1      in    ``operand_b[5]``           23.4    +105.2    ``g_tile[7]``        487.4   -255.0
1      out   ``operand_a[1]``           19.6    +98.3     ``g_tile[0]``        102.3   +93.6
2      in    ``weight_q[0]``            17.3    +111.2    ``g_tile[7]``        489.4   -260.7
2      out   ``weight_i[0]``            15.8    +102.0    ``g_tile[0]``        104.2   +154.1
3      in    ``weight_q[15]``           7.2     +115.8    ``g_tile[7]``        491.3   -261.9
3      out   ``u_hb2_q.delay[2][0]``    6.9     +115.7    ``g_tile[0]``        106.1   +174.3
4      in    ``u_ring.ring_out_data``   10.6    +1913.0   ``g_tile[7]``        493.2   +4580.0
4      out   ``u_ring.ring_out_data``   6.1     +2367.0   ``g_tile[0]``        108.0   +4497.0
=====  ====  =========================  ======  ========  ===================  ======  ========

The tile's first flops of chains 0 to 3 are in ``u_weight`` (names without the prefix above). The south
row (chains 5 to 9, ``g_tile[15]`` in and ``g_tile[8]`` out) gives -249.0, -256.8, -261.4, -264.5 and
+4574.0 ps in, and +84.8, +88.3, +150.2, +151.0 and +4468.0 ps out, 488.8 to 496.5 um and 103.6 to
111.3 um from the pins. The top's own chains meet: chain 10 +510.0 ps in (15.7 um) and +144.8 ps out
(81.2 um), chain 11 +459.2 ps (79.9 um) and +109.2 ps (99.4 um), chain 12 on ``ring_clk`` +5898.0 and
+4518.0 ps.

A flat placed timing was not practical, because the top's tiles have no placed cells of their own and the
flat run reads routed parasitics. The report composes it instead, at ideal clocks at both levels. An
input takes the arrival at the tile pin from the top's path, adds the placed tile's delay from its pin to
the first flop (R50) and is held to the tile's required time. An output takes the placed tile's arrival
at its ``scan_out`` pin (the lockup latch opens at 500 ps), adds the top's delay from the tile pin to its
port and is held to the top's required time.

=====  ==========================  ==========================  ==============
Chain  Composed in (R50, R52)      Composed out (R50, R52)     Flat routed
                                                               (R54)
=====  ==========================  ==========================  ==============
0      -208.4                      +34.1                       worst of the
1      -197.6                      +45.5                       ``scan_in``
2      -194.6                      +99.3                       group +83.0,
3      -190.0                      +129.3                      ``scan_out``
5      -209.4                      +29.3                       +108.5
6      -199.6                      +40.8
7      -194.6                      +95.7
8      -193.0                      +106.8
=====  ==========================  ==========================  ==============

The composed inputs are 39 to 72 ps better than the top's own figure, because the routed tile's view
puts about 110 ps between its ``scan_in`` pin and the first flop's setup, and the placed tile 55 to 70 ps.
Both miss by about 200 ps at placement. The cause is the route from the west pin to the east tile: the
chains are stitched after placement, and the chain stage repairs only slew, so the 490 um net gets 15
``BUFx2`` in series (16 stages, 655 ps of cells and 54 ps of wire after the 400 ps input delay). After
the clock trees the flow's repair buffers it with ``BUFx12f``, and the flat routed run R54 gives
``scan_in`` +83.0 ps (``scan_in[8]`` to ``g_tile[15]``, ``u_weight.weight_q[15]``), more than release
1.2's +57.7 ps (``doc/flat_timing.rst``, Results). The composed figures are therefore no forecast of the
routed margin. In the routed tile alone (R51) ``scan_in[3]`` keeps +13.7 ps, close to release 1.2's +35.2
less the 22 ps that the 80% share of 111 ps takes.

Ten worst paths
---------------

Launch is the clock-to-output time or the input delay with the driver. Depth counts the cell arcs after
it, and the wire time is the wires' own RC delay, whose load is in the cell time.

==  ========  ======  =====  =======  =====  ==================================================
#   Slack     Launch  Depth  Cells    Wires  Tile (R50): start to end
==  ========  ======  =====  =======  =====  ==================================================
1   +34.1     65.1    25     832.8    1.9    ``u_weight.low_product_b[0]`` to ``u_weight.sum[32]``
2   +36.8     76.0    22     815.8    2.0    ``u_hb2_q.delay[3][0]`` to ``u_hb2_q.outer[25]``
3   +38.3     76.0    22     813.1    2.2    ``u_hb2_q.delay[3][0]`` to ``u_hb2_q.outer[24]``
4   +41.9     76.0    22     812.8    2.1    ``u_hb2_q.delay[3][0]`` to ``u_hb2_q.outer[23]``
5   +42.1     70.1    23     817.5    1.3    ``u_hb2_i.delay[6][1]`` to ``u_hb2_i.inner[24]``
6   +43.2     76.0    22     811.6    1.9    ``u_hb2_q.delay[3][0]`` to ``u_hb2_q.outer[26]``
7   +44.0     100.3   21     781.3    7.0    ``u_weight.weight_q[2]`` to ``u_weight.low_product_b[23]``
8   +44.0     70.5    20     817.4    2.1    ``u_hb3_q.delay[6][0]`` to ``u_hb4.sum1[18]``
9   +47.4     67.7    20     814.2    1.7    ``u_hb2_i.delay[2][1]`` to ``u_hb2_i.inner[25]``
10  +48.4     69.4    25     813.5    3.2    ``u_hb3_i.delay[1][4]`` to ``u_hb3_i.sum[23]``
==  ========  ======  =====  =======  =====  ==================================================

==  ========  ======  =====  =======  =====  ==================================================
#   Slack     Launch  Depth  Cells    Wires  Top (R52): start to end
==  ========  ======  =====  =======  =====  ==================================================
1   -264.5    401.7   16     654.7    53.6   ``scan_in[8]`` to ``g_tile[15]/scan_in[3]``
2   -261.9    401.7   16     651.1    54.2   ``scan_in[3]`` to ``g_tile[7]/scan_in[3]``
3   -261.4    401.7   16     650.8    54.5   ``scan_in[7]`` to ``g_tile[15]/scan_in[2]``
4   -260.7    401.8   16     650.9    54.3   ``scan_in[2]`` to ``g_tile[7]/scan_in[2]``
5   -256.8    401.7   16     650.4    53.9   ``scan_in[6]`` to ``g_tile[15]/scan_in[1]``
6   -255.0    401.7   16     648.6    53.7   ``scan_in[1]`` to ``g_tile[7]/scan_in[1]``
7   -249.0    401.7   16     651.1    53.2   ``scan_in[5]`` to ``g_tile[15]/scan_in[0]``
8   -247.1    401.7   16     649.0    54.3   ``scan_in[0]`` to ``g_tile[7]/scan_in[0]``
9   +83.8     68.2    25     778.3    6.5    ``u_hb1.pair_q[5][0]`` to ``u_hb1.group2_q[25]``
10  +83.8     68.2    25     771.5    7.0    ``u_hb1.pair_q[5][0]`` to ``u_hb1.group2_q[31]``
==  ========  ======  =====  =======  =====  ==================================================

The full paths are in ``build/LEVEL/reports/trial/worst_paths.rpt`` (ten of each path group). The top's
failing paths are these lines of ``scan_ports.txt``, with slack, arrival and required time in ps::

    0   in      -247.1    1105.0     857.5     703.3    485.5 clk       g_tile[7].u_tile/scan_in[0]
    3   in      -261.9    1107.0     845.0     705.3    491.3 clk       g_tile[7].u_tile/scan_in[3]
    8   in      -264.5    1110.0     845.2     708.3    494.5 clk       g_tile[15].u_tile/scan_in[3]

Sign-off's timing on the routed side runs
-----------------------------------------

The sign-off command's slack, electrical and clocks checks then ran on the routed side runs, with its own
extraction, each corner and mode, and 5% OCV (``signoff run signoff/LEVEL.toml --only
slack,electrical,clocks -j 4``, commit ``6a6cd73``). It is no sign-off, and the other checks were not run.

=====  ======  ========================  ============  ==========  =================================
Run    Level   Layout                    Setup (SS)    Hold        Checks
=====  ======  ========================  ============  ==========  =================================
R55    tile    R51, routed by the flow   +12.6 ps      +18.0 ps    slack 30 of 30, electrical 13 of
                                                                   13, clocks 16 of 16 passed
R56    top     R54, tiles by the R51     +50.9 ps      +14.4 ps    slack 42 of 42, electrical 13 of
               views                                               13, clocks 16 of 16 passed
=====  ======  ========================  ============  ==========  =================================

Sign-off's extraction gives the tile 9 ps more than the flow's own report (+3.3 ps). The top is timed by
the tile's views as given, not flat.

Against release 1.2
-------------------

==================================  =========================  ========================================
Figure                              Release 1.2, 1111 ps       Release 2.0 trial, 1000 ps
==================================  =========================  ========================================
Tile, worst setup slack             +35.2 (R38, sign-off)      +34.0 placed (R50), +3.3 routed (R51)
Top, worst setup slack              +49.7 (R39, sign-off)      +83.8 placed without the scan inputs,
                                                               -264.5 on them (R52), +44.3 routed (R54)
Flat, worst setup slack             +41.6 (R40)                +3.3 routed (R54)
Flat ``scan_in``                    +57.7 (R13, R14)           -190.0 to -209.4 composed placed,
                                                               +83.0 routed (R54)
Tile synthesized cells              7,346 (R1)                 7,751 (R50)
Tile die                            2,008.8 um2                2,057.5 um2
Top die                             48,457.4 um2               49,403.0 um2
SLVT share                          0%                         0% at both levels
==================================  =========================  ========================================

Taking the 111 ps off release 1.2's margins would leave about -76 ps in the tile and -61 ps at the top.
The trial does much better because synthesis now aims at 1000 ps and estimates its own result at 1 ps
to spare at both levels. The tile's margin after routing is
3.3 ps, which is thin against sign-off's own extraction.

CI parts
--------

All of them pass at 1000 ps (R53): ``make ci-flow`` (no constraint that matches nothing, no unconstrained
endpoint apart from the 1,263 open scan inputs, supplies connected), ``make equiv`` (placed tile
equivalent to the RTL with ``scan_en`` at 0) and ``make early`` (SIGNOFF PARTIAL on both levels, with
lock, placement, sdc, constrained and exceptions passed, and 2,610 timed endpoints in the tile and 5,424
at the top). ``make check-floorplan`` passes on both levels, with the tile's placed cells at 60.02% of its core.

The early check of the tile's netlist first failed with ``set_max_delay: 10 (at most 1.111)`` in mode
``shift``, since the bounds now follow ``shift``'s 10 ns period. ``max_delay_ns`` in both sign-off
configurations is therefore 10.0, which also means that the key no longer catches a ``func`` bound above
1000 ps (``doc/constraints.rst``, Exceptions).

Not run
-------

The whole sign-off command was not run on either level, and neither were the testbench, the mutants, the
scan shift simulation, the reset simulation, the hand-off views or ``make check-targets``. The trial
reports judge setup at SS only, with ideal clocks. Hold, TT and FF at placement were not reported. The
routed runs give hold +18.4 ps (tile, FF) and +13.1 ps (top and flat, FF). The top's GDS was not
streamed. The tile's die and the top's outline are those that the committed floorplan scripts derive
from the new netlists, not release 1.2's sizes. The trial was not placed on release 1.2's 44.82 um tile.
On that outline, whose core is 42.66 um square, the same 1,120 um2 of cells would fill about 61.5% of the
core, above the 58% to 60% within which the plan keeps the outline, so the outline of 2.0 is decided at
its RTL freeze, after the timing work.
