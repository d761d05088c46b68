R22 to R26: the release 1.1 ECO
===============================

These runs applied the drive mute of release 1.1 (``doc/eco.rst``) to the routed layouts of release 1.0
and signed off both ECO levels. ``make eco`` built the ECO layouts from the release's databases, which
``make`` rebuilt first with the same MD5 as ``doc/release.rst`` gives (``make release-1.0-check``).

The patch
---------

``scripts/eco_cones.py`` compared the netlists synthesized from the patched RTL with the routed netlists
of release 1.0:

=================================  ============================================  =============================
Item                               Tile                                          Top
=================================  ============================================  =============================
Registers added                    14 (``u_ring.mute``, ``u_ring.select_mute``,  none
                                   ``active_mute``, ``mute_stages[0..10]``)
Register inputs changed            22 (``drive_data[0..19]``, ``overload``,      6 (``u_ring_head.out_data_q``
                                   ``u_ring.ring_out_data[0]``)                  bits 8 to 12 and 15)
Cells copied from the new netlist  69 (14 scan flops, 55 gates)                  26 gates
Cells of the release removed       37 (old data cones and their hold cells)      25
Hold cells of the ECO round        16                                            6
=================================  ============================================  =============================

A first version compared registers by random simulation alone and missed the top's drop decode: a tile
write to address 0x02 while armed is one input combination in several thousand, and 4096 random
patterns never met it, so only the ``INFO`` bits 8 and 9 were found changed. Comparisons of cones with
up to 28 inputs are now repeated over every input value, which found bits 10 to 12 and 15 as well, and
the sign-off's equivalence check proved both ECO layouts equal to their new netlists.

The first routed top failed the frozen check on M7: two rerouted nets (``net3333`` and ``net3340``, the
input buffers of ``ring_in_data`` that gained loads of the new cones) moved one M6 to M7 via each.
Limiting the ECO's routing to M6 instead made the router take M7 out of 467 unchanged nets, so the
limit was dropped and the two nets are listed in ``[frozen]`` with their reason; neither via lies on a
reserved track. The next top rerouted 110 nets against the goal of 100 that was set before the run: the hold repair
had added 11 cells, 5 of them on paths that the ECO does not touch, because the ECO's estimated
parasitics read those paths under the 20 ps margin. The hold repair now treats every net that the patch
did not touch as do-not-touch, which left 6 hold cells and 100 rerouted nets (R23). The tile went from
19 hold cells to 16.

Run R29, ``make signoff`` on a clean checkout of the first release commit, then showed that R23's top
was synthesized against tile views older than the final ECO tile: the synthesis stage of the ECO did
not hash the tile's views, so a new tile view did not synthesize the top again. From a clean build the
top's netlist differs (5,340 cells against 5,303), its patch copies 26 gates instead of 22, and the
top routes 106 nets again, over the goal of 100, and no longer moves the M7 via of ``net3340``. The
ECO's synthesis now hashes the tile's views, the build in the project's own folder gives the same
layout as the clean one by MD5, and the goal's miss is listed in ``signoff/pending`` (runs R29 to R32,
``runs/r09-release-1.1.rst``). Of the 106 nets, 102 have pins that the patch changes, and 4 are
neighbours that the router moved.

R22 and R23: whole sign-off of the ECO levels
---------------------------------------------

Both ran at commit ``817f813`` with ``--record``. R23's top is the one synthesized against stale tile
views (above); R29 and R32 give the top of the release::

    PASS  frozen       6 of 6 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS dsm_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed
        note: layer/M7: frozen.except allows 2 changes
    PASS  goals        7 of 7 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS dsm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

====================================  ==============  ==============  ==============  ==============
Figure                                Tile, R20       Tile, R22       Top, R21        Top, R23
                                      (release 1.0)   (ECO)           (release 1.0)   (ECO)
====================================  ==============  ==============  ==============  ==============
Setup slack, SS                       +37.1 ps        +35.2 ps        +49.6 ps        +49.7 ps
Hold slack, FF                        +17.2 ps        +16.4 ps        +18.2 ps        +18.2 ps
DRC violations (stock rules apart)    0               0               0               0
Static IR drop, TT                    0.449%          0.415%          0.896%          0.769%
Power at TT, workload                 0.884 mW        0.758 mW        15.47 mW        13.37 mW
Cells added, removed, moved           --              85, 37, 0       --              28, 25, 0
Nets routed again                     --              198             --              100 (106 in R29)
Placed cells                          8,695           8,743           10,861          10,864
====================================  ==============  ==============  ==============  ==============

The tile's worst setup path is a scan input into the first flop of chain 3 (``scan_in[3]`` to
``u_hb2_q.delay[2][1]/SI``), and the top's lies in HB1. The power and the drop
fall because the bench's workload run writes ``MUTE`` with the weights, which lengthens it from 3.33 to
3.96 us at about the same energy (3.00 nJ in the tile against 2.94 nJ), and the power is averaged over
the whole run. The router left no marker at either level. It routed again the nets whose pins the patch
changed, the clock leaf nets of the new flops, the scan nets around the two splices and the hold cells'
nets, and moved no old cell.

R24: own checks on the ECO layouts
----------------------------------

``make own-checks-eco`` at commit ``87f449e`` passed: scan shift through all 5 tile and 13 top chains
(tile chain 2 holds 311 flops and the ring chain 56, top chains 2 and 7 hold 2,488 and chains 4 and 9
hold 448), the four-state reset simulation (6 runs, ``MUTE`` written with the weights), flat timing (SS
setup +41.6 ps, hold +42.2 ps, FF hold +16.4 ps, ``clk`` spread 8.6 ps in a tile and 34.5 ps over the
block at SS), the hand-off views of the ECO top (13 files) and their timing, the chip-level stand-in,
the targets (20 checks, IR 0.415% + 0.769% = 1.184% of 2%), and the tile's feed points against the ECO
top's landing points. The first run of the target check could not read the tile's IR, because the ECO's
report names two tile DEF files, the start of the frozen check and the ECO's; the check now takes the
DEF under judgement.

R25 and R26: power and static drop at SS and FF
-----------------------------------------------

The sign-off command's power and drop checks ran with the power corner as the only change
(``signoff/dsm_tile_corner.toml``, ``signoff/dsm_top_ss.toml``, ``signoff/dsm_top_ff.toml`` and their
``_eco`` forms), R25 on the layouts of release 1.0 and R26 on the ECO layouts. The top counts each tile
with the tile's own power at the same corner. The drop is that of ``VDD``, the worse rail, as a share of
the corner's own supply:

=====  =======  =================  =================  =================  =================
Level  Corner   Power, 1.0 (R25)   Drop, 1.0 (R25)    Power, 1.1 (R26)   Drop, 1.1 (R26)
=====  =======  =================  =================  =================  =================
tile   TT       0.884 mW           0.449%, 3.14 mV    0.758 mW           0.415%, 2.90 mV
tile   SS       0.786 mW           0.471%, 2.97 mV    0.684 mW           0.436%, 2.75 mV
tile   FF       1.162 mW           0.487%, 3.75 mV    0.996 mW           0.450%, 3.47 mV
top    TT       15.47 mW           0.896%, 6.27 mV    13.37 mW           0.769%, 5.38 mV
top    SS       13.76 mW           0.984%, 6.20 mV    12.06 mW           0.857%, 5.40 mV
top    FF       20.32 mW           0.973%, 7.50 mV    17.55 mW           0.834%, 6.42 mV
=====  =======  =================  =================  =================  =================

No level exceeds its share (0.5% tile, 1.5% top) at any corner as the sign-off command measures it.
Leakage at SS is about 9.4 times that at TT (0.073 mW in the tile), but it stays under a tenth of the
power, and the switching power falls at 0.63 V, so the SS power is below TT. The specification derives
the shares at 0.63 V, which makes the tile's 0.5% 3.15 mV. Read that way, the tile's drop at FF (3.47 mV
in 1.1, 3.75 mV in 1.0) is over it, because the FF power is a third higher than at TT through the same
grid; this is listed as open, and the grid is not changed. The worst points do not move with the
corner: the tile's ``clkbuf_leaf_0_clk`` at (25.542, 42.39), 12.4 um above its upper row of feed points,
and the top's pin of ``g_tile[10].u_tile``.

Not run
-------

The seeds' mutant draws ran on the patched sources outside these runs (``doc/mutants.rst``). The
comparison of the views' arcs (``view-arcs``) ran on the views of release 1.0 only.
