R70 to R74: repeated scan route at the top
==========================================

The top's eight ``clk`` row chains enter at the east tile of their row, about 490 um from their west
pins, and missed mode ``func`` by 247 to 265 ps at placement in the trial (R52,
``runs/r12-trial-1ghz.rst``). The top's scan stitching now buffers each row chain's ``scan_in`` beside
its pin and repeats it along its own lane of the middle channel to the east tile, with ``BUFx12f`` at
equal steps of at most 85 um. The derivation of the step is in the specification (``doc/specification.rst``,
Test and scan). No RTL, constraint, tile script, grid or outline was changed.

All runs used 4 threads on a clean ``build/``, in this order:

=====  ==========  ======  ==========================================================  ====================
Run    Commit      Level   Commands                                                    Time
=====  ==========  ======  ==========================================================  ====================
R70    0fe9a81     top     ``make stitch LEVEL=dsm_top``, trial report, then ``make    91 and 13 s, then
                           gds LEVEL=dsm_top`` and sign-off's slack check in a         145 and 137 s
                           checkout of that commit
R71    ed12706     top     ``make stitch LEVEL=dsm_top``, trial report                 not timed
R72    ed12706     top     ``make gds LEVEL=dsm_top``                                  60 s
R73    55b27ad     both    ``make gds LEVEL=dsm_top`` (both levels from synthesis),    138 and 12 s, then
                           trial report, ``make check-floorplan LEVEL=dsm_top``,       4 s for the flush
                           ``make routed-picture`` and ``make picture``,
                           ``tools/sim/scan_flush.sh dsm_top``
R74    55b27ad     top     ``signoff run signoff/dsm_top.toml --only slack -j 4        133 s
                           --out build/slack-top`` on R73's layout
=====  ==========  ======  ==========================================================  ====================

R70 is the baseline and gives exactly the scan figures of R52 (-264.5 ps, TNS -2,056.4 ps) and, routed,
the flow's +44.3 ps and sign-off's +50.9 ps of R54 and R56. R71 is the first form of the fix, whose
repeaters were left free after placement. R72 took that form through routing and showed that the repairs
after the clock tree rework the repeaters. Commit ``ed51c2b`` therefore marks them dont-touch and fixes
them once they are legal, and R73 is the whole flow at the last commit. R73's placement figures equal
R71's. Commit ``55b27ad`` changed ``tools/tools.mk``, so R73 reran every stage of both levels. The tile
came out as in R50 and R51, and the top's routed figures equal those of the same scripts before that
commit.

Cause
-----

The chains are stitched after placement, and the chain stage repairs only slew. It strung 15 ``BUFx2``
on each 490 um route, one every 31 um, which took 655 ps of cells and 54 ps of wire after the 400 ps
input delay (R70, ``worst_paths.rpt``)::

    400.0  400.0 ^ input external delay
     27.3  429.2 ^ scan_in_buffer_0/Y (BUFx2_ASAP7_75t_L)
     37.5  467.7 ^ load_slew5248/Y (BUFx2_ASAP7_75t_L)
     ...
     43.6 1100.0 ^ load_slew5262/Y (BUFx2_ASAP7_75t_L)
           1104.5   data arrival time
            857.5   data required time
           -247.1   slack (VIOLATED)

Fix
---

Each of the ten row chains (0 to 9, the ``ring_clk`` chains 4 and 9 as well) now gets a ``BUFx12f`` at
the west edge of the core, at its pin's height, and six ``BUFx12f`` repeaters at equal steps of 81.3 to
82.7 um along a lane of the middle channel. The lanes are two rows apart, north of the middle for the
north row and south of it for the south. The last repeater stands on the lane below or above the east
tile's pin, because a full last step into the tile made the stage's repair string slow buffers into it
(in a draft of the script that was not committed, +33.4 ps at worst). That makes 70 cells over 487.5 to
496.2 um of route. The repeaters and their nets are dont-touch, and after the stage's legalization they
are fixed. The top now holds 9,518 cells of its own at placement (9,608 in R52).

A step at SS takes 55.3 ps at placement (35.3 ps of cell, 20.0 ps of wire), 0.67 ps a um, against the
specification's estimate of 0.66 ps a um derated (R73, ``worst_paths.rpt``)::

    400.0  400.0 v input external delay
     24.5  429.1 v scan_in_buffer_8/Y (BUFx12f_ASAP7_75t_L)
     20.0  504.0 v scan_in_repeater_8_2/A (BUFx12f_ASAP7_75t_L)
     35.3  539.3 v scan_in_repeater_8_2/Y (BUFx12f_ASAP7_75t_L)
     ...
     30.9  756.2 v scan_in_repeater_8_6/Y (BUFx12f_ASAP7_75t_L)
            756.4   data arrival time
            839.8   data required time
             83.4   slack (MET)

Scan inputs in mode func
------------------------

Distance is the trial report's Manhattan distance from the west pin to the east tile's pin. Placed is the
trial report on ``stitch.odb`` (ideal clocks, wires estimated from the placement, ``scan_en`` at 0).
Routed is the flow's final stage at SS: its database, its SPEF and the flow's slow and fast corners,
timed per pin with the mode file by a script outside the flow, because the flow's final report lists only
the ten worst paths, all in HB1 (+72.3 ps in R73). Sign-off is the slack check's ``func`` SS paths,
read from ``timing/func/SS/sta.tsv`` of each run. All figures are in ps.

=====  ============  ===============  ======  =========  =========  =========  =========  =========  =========
Chain  Pin           First tile pin   um      Placed     Placed     Routed     Routed     Sign-off   Sign-off
                                              R70        R73        R70        R73        R70        R74
=====  ============  ===============  ======  =========  =========  =========  =========  =========  =========
0      scan_in[0]    g_tile[7]        485.5   -247.1     +103.4     +114.0     +176.8     +98.7      +167.6
1      scan_in[1]    g_tile[7]        487.4   -255.0     +92.4      +100.0     +168.6     +87.6      +156.7
2      scan_in[2]    g_tile[7]        489.4   -260.7     +91.0      +84.7      +168.7     +70.1      +150.6
3      scan_in[3]    g_tile[7]        491.3   -261.9     +85.5      +84.4      +164.1     +70.7      +144.7
5      scan_in[5]    g_tile[15]       488.8   -249.0     +101.3     +113.6     +176.6     +104.6     +164.1
6      scan_in[6]    g_tile[15]       490.7   -256.8     +90.6      +104.3     +176.9     +92.6      +164.4
7      scan_in[7]    g_tile[15]       492.6   -261.4     +89.4      +83.8      +175.9     +71.4      +166.8
8      scan_in[8]    g_tile[15]       494.5   -264.5     +83.4      +79.0      +170.8     +67.0      +158.7
=====  ============  ===============  ======  =========  =========  =========  =========  =========  =========

The ``ring_clk`` chains meet by far in both: chain 4 +4580.0 placed before and +5511.0 after, chain 9
+4574.0 and +5509.0. The top's own chains 10 to 12 and every scan output are unchanged (+510.0, +459.2
and +5898.0 ps in, +84.8 ps and more out). The composed inputs through the placed tile
(``scan_flat.txt``) go from -190.0 to -209.4 ps to +142.1 to +162.7 ps.

At placement the top's worst path is now ``scan_in[8]`` at +83.4 ps, beside HB1's +83.8 ps, and the
stitched top meets 1000 ps with no failing endpoint (R52: -264.5 ps, TNS -2,056.4 ps). Routed, the
flow's final report gives the top +72.3 ps at SS (HB1) and +16.1 ps hold at FF, against +44.3 and +13.1
ps in R70. Sign-off's slack check passes 42 of 42 items in R74 with +78.8 ps setup and +15.1 ps hold
(R70: +50.9 and +14.4 ps). It is no sign-off, and the other checks were not run.

When the repeaters were left free (R72), the repairs after the tree inserted ``max_length`` buffers,
resized the west buffers down to ``BUFx2`` to ``BUFx4`` and ``HB1xp67``, removed one repeater and moved
others by up to 40 um. The routed inputs then kept +52.1 to +159.0 ps (the message of ``ed51c2b`` gives
+85.5 ps as the top of that range, which is wrong) and the top's worst path fell to +19.6 ps.

Shift hold
----------

The flow leaves ``scan_en`` free, so the shift paths are timed and repaired for hold at the ``func``
clocks. The same stages were timed with the mode file ``dsm_top.shift.sdc`` (``scan_en`` at 1, slow and
fast corners, placement estimate before routing and the flow's SPEF after it) by the script above:

=====================  ==============  ===========================  ===========================
Stage (R73)            Clocks          Worst hold at FF, shift      Row-chain scan inputs
=====================  ==============  ===========================  ===========================
stitch                 ideal           +1.4 ps                      --
cts                    propagated      +20.0 ps                     --
final                  propagated      +16.1 ps                     --
sign-off (R74)         propagated      +15.1 ps                     +124.9 to +137.3 ps
=====================  ==============  ===========================  ===========================

No shift hold path fails at any stage, and hold TNS is 0. Sign-off's worst shift hold path runs from
``u_broadcast.g_column[7].data_q[9]`` to the ``SI`` of ``u_broadcast.g_column[6].data_q[29]`` in the
middle channel. R70 gave +13.1 ps in the flow and +14.4 ps in sign-off.

Chains
------

``stitch.chains.rpt`` is unchanged: the same 13 chains, lengths, clocks and polarities, and the same first
and last elements. The repeaters are non-inverting buffers, so no polarity changes. The scan shift
simulation passes every chain of the routed top of R73 (``tools/sim/scan_flush.sh dsm_top``, seed 1,
13 of 13 chains, 2 s). The tile was not changed, and its chains still start and end within 38 um of their
pins (R73's tile trial report). ``make check-floorplan LEVEL=dsm_top`` passes with 0 failed.

Pictures
--------

``make routed-picture`` and ``make picture`` now draw both levels with ``flow/lib/layout_picture.py``.
R73 wrote ``doc/images/dsm_tile_routed.png``, ``doc/images/dsm_top_routed.png`` and
``doc/images/dsm_top_placed.png`` from its layouts. They are not committed, because the pictures of
release 2.0 are drawn from its final layout. The tile labels are drawn as upright text at each tile's
centre. That was checked by drawing a copy of R73's routed DEF whose sixteen tiles take all eight
orientations in turn, and every label came out upright and readable.

Not run
-------

The whole sign-off command was not run on either level, and sign-off's electrical, clocks and other
checks were not run on R73's layout. Flat timing across the hierarchy, the reset simulation, the hand-off
views and ``make ci`` were not run. The routed per-pin figures come from a script outside the flow, which
is not committed. No other repeater step than 85 um was tried in a run.
