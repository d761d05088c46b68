R57 and R83 to R92: the first whole pass of release 2.0 and its closure
=======================================================================

These runs take both levels of release 2.0 through the whole flow and the whole sign-off command at
1.000 ns, on the frozen RTL (``77dd528``) and the frozen outlines (``725c4c0``, goals in ``7d27829``).
Each ran from a clean build folder of a committed state, with the thread count pinned.

=====  ===========  =======  ==============================================================  =======
Run    Commit       Threads  What ran                                                        Time
=====  ===========  =======  ==============================================================  =======
R57    ``0fe9a81``  4        ``make signoff`` before the timing work, stopped in the own     135 min
                             checks once R83 had started (baseline)
R83    ``7d27829``  8        ``make signoff``: both levels to GDS, both sign-off runs, the   94 min
                             drop at SS and FF, the own checks (first whole pass)
R84    ``7d27829``  6        the tile's sign-off again on R83's tile, ``--record``           18 min
R85    ``92ac219``  8        the top built again with the grid change ``c3e93ec``, its       29 min
                             floorplan check and its sign-off with ``--record``, on R84's
                             tile
R86    ``359a0a1``  3        the mutant draws of seeds 1 to 3 at both levels (``rtl/`` as    42 min
                             frozen)
R90    ``92ac219``  8        ``make corner-drop`` and ``make own-checks`` on R84 and R85     70 min
=====  ===========  =======  ==============================================================  =======

R83 to R90 shared the machine with other runs, so their times are long. A rebuild of both levels with
``THREADS=2`` in R85's folder gave every file of both levels byte for byte again, so the figures do not
depend on the thread count.

First whole pass (R83)
----------------------

Both levels were built from scratch and passed every check of the sign-off command but the two that
compare with records. The failing items by class:

=============================  =====  =================================================================
Class                          Level  Items
=============================  =====  =================================================================
Record of figures              tile   12 of 19 figures off ``runs/signoff.csv``, which held release
                                      1.0's figures at 1.111 ns (period, area, power, slack)
Record of figures              top    11 of 19, for the same reason
Levels                         top    the tile's report is a FAIL, because of its record alone
Own check: chip stand-in       top    2,488 reserved tracks in the abstract, 2,416 expected
Own check: view arcs           top    27 of 60 arcs in ``func`` and 38 of 104 in ``shift`` more than
                                      5 ps optimistic against the routed port paths
=============================  =====  =================================================================

::

    SIGNOFF FAIL dsm_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults
    SIGNOFF FAIL dsm_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen,
    antenna, rebuilt, faults
    FAIL: 2488 reserved tracks in the abstract, 2416 expected
    FAIL: view arcs in mode func: 27 of 60 arcs are more than 5 ps optimistic against the routed paths

Slack, hold, electrical rules, clocks, crossings, equivalence, gate-level runs, LVS, DRC, the grid, the
drop, the goals and the mutants passed at both levels. The scan flush passed all 13 chains of the top and
the tile's 5, the reset simulation passed its three RTL and three netlist runs at 1.000 ns with
``R_CORE`` at 56 cycles and a late ``ring_clk`` phase, flat timing passed, and ``make check-targets``
passed its 20 checks.

Closure
-------

* **Record.** The figures of release 2.0 were written by the sign-off runs R84 and R85 with
  ``--record`` and committed (``runs/signoff.csv``). The tile's run repeated R83's figures exactly.
* **Levels.** With the tile's report a pass (R84), the top's ``levels`` check passes (R85).
* **Chip stand-in.** The stand-in check held release 1.x's count of reserved M7 tracks. The frozen top
  is 477.576 um wide and reserves 2,488 of its 7,462 tracks, as its floorplan check shows, so the
  check now expects 2,488 (``417e36c``).
* **View arcs.** The hand-off views are written from the router's parasitics, and the routed port paths
  of the sign-off runs are up to 22 ps slower at SS (``ring_out_*``, ``scan_out[12]``) and the hold arcs
  of the inputs up to 22 ps optimistic. This is the gap that release 1.2 closed by writing its views from
  the sign-off extraction. The hand-off views of release 2.0 are left to its hand-off, so ``view-arcs``
  fails and is listed in the README.
* **Top grid.** Between R83 and R85 the top's own M5 straps in the west strip and the channels went to
  every second M8 strap (``c3e93ec``), which gives the router back part of the west strip. The top's
  slack moved from +84.5 to +83.1 ps and its drop at TT from 2.31 to 2.68 mV.

Figures of the signed-off levels
--------------------------------

=============================  ======================  ======================
Figure                         Tile (R84)              Top (R85)
=============================  ======================  ======================
Verdict                        SIGNOFF PASS            SIGNOFF PASS
Setup, ``func``, SS            +5.3 ps                 +83.1 ps
Setup, ``func``, FF            +85.4 ps                +246.5 ps
Setup, ``shift``, SS           +866.4 ps               +836.2 ps
Hold, ``func``, SS             +38.0 ps                +45.3 ps
Hold, ``func`` and ``shift``,  +12.4 ps                +16.0 ps
FF
Clock skew (sign-off)          11.8 ps                 30.9 ps
Power at TT                    0.839 mW                14.81 mW
Die                            2,161.7 um2             51,449.3 um2
Placed cells                   8,800                   12,016
SLVT                           0%                      0%
=============================  ======================  ======================

The tile's worst ``func`` paths at SS run from ``scan_in[3]``, ``scan_in[1]`` and ``scan_in[2]`` to the
first flop of their chains (+5.3, +11.6 and +21.4 ps). The specification gives ``scan_in`` 80% of the
period, and the hold repair after the clock tree puts two delay cells (about 98 ps at SS) on each such
path for the port's zero minimum delay, which takes the placed margin. The tile's arithmetic keeps
+28.8 ps (``u_hb3_q.pair2`` to ``u_hb3_q.sum``) and +30.0 ps (``u_weight.product_q`` to
``u_hb2_q.outer``), against +12.6 ps for the whole tile before the timing work (R57). The flow's own
stages show the same: +54.6 ps stitched, +36.9 ps with the tree, +2.5 ps after the hold repair.

Own checks (R90)
----------------

=================================  ==================================================================
Check                              Result
=================================  ==================================================================
Drop, tile                         TT 1.568 mV (0.224%, R84), SS 1.444 mV (0.229%), FF 1.886 mV
                                   (0.245%), limit 3.15 mV (0.5%)
Drop, top                          TT 2.679 mV (0.383%, R85), SS 2.536 mV (0.403%), FF 3.242 mV
                                   (0.421%), limit 1.5%
Flat timing, SS ``func``           setup +28.6 ps (HB3 inside a tile), hold +42.9 ps, scan inputs
                                   +111.4 ps, enable to every tile clock gate +601.6 ps
Flat timing, FF                    hold +16.7 ps in both modes
``clk`` skew                       9.4 ps within a tile (limit 80), 34.9 ps across the block at SS,
                                   36.5 ps at FF (limit 100)
``ring_clk`` skew                  0.6 ps within a tile, 24.8 ps across the block
Scan flush                         13 of 13 chains of the top, 5 of 5 of the tile
Reset simulation                   3 RTL and 3 netlist runs pass
Targets                            utilization, channels, SLVT, M7 tracks and the summed drop pass
Chip stand-in                      passes with the check of ``417e36c`` (2,488 tracks), run alone
View arcs                          fails: 11 of 60 arcs in ``func`` and 38 of 104 in ``shift`` more
                                   than 5 ps optimistic (hand-off views from the router's parasitics)
=================================  ==================================================================

Tests of the own checks (R92)
-----------------------------

R92 ran ``make test-checks`` (each own check on bad inputs, which must fail) on R85's layouts at commit
``d1b584e``, eight threads, 13 minutes. Two cases still held figures of release 1.x and failed:

::

    long_report: NOT DETECTED (exit 1, no line with '^chain  0 .*FAIL: .*pattern arrives after 298 cycles')
    FAIL: M9 supply strap removed: the fault could not be made (pattern ... 134730 ... not found ...)

The checks themselves failed on both bad inputs. The tests expected chain 0 of 298 flops (it now holds
344) and a chip M9 strap starting at y 134730 in database units, the macro's north edge in the stand-in of
release 1.x (now 137970). Commit ``d533f7c`` takes
both from the layout, and both tests then pass alone: the scan flush fails all 8 bad inputs and the
stand-in check all 11 faulty copies. Every other test of ``make test-checks`` passed in R92.

Mutants (R83 to R86)
--------------------

The draws without a seed ran inside the sign-off runs, and seeds 1 to 3 in R86.

=======  ======================  ======================  ======================  ======================
Level    No seed                 Seed 1                  Seed 2                  Seed 3
=======  ======================  ======================  ======================  ======================
top      29/30, 19/20            30/30, 20/20            28/30, 20/20            30/30, 20/20
tile     30/30, 19/20            28/30, 20/20            30/30, 20/20            30/30, 20/20
=======  ======================  ======================  ======================  ======================

Line and branch coverage is 100% at both levels. The survivors are release 1.2's, renumbered by the
changed RTL, except the top's number 13 without a seed: bit 2 of ``u_hb2_q.sum`` of tile 12 stuck at 0,
which the locked testbench never reaches and the tile's unit testbench now kills (``doc/mutants.rst``,
runs R87 to R89, ``signoff/pending``).

Whole run on the last commit (R91)
----------------------------------

R91 ran ``make signoff`` on a fresh clone of commit ``d1b584e`` with an empty build folder, eight
threads, in 91 minutes beside other runs. Both levels gave SIGNOFF PASS with R84's and R85's figures,
the recorded figures included, and every own check passed except the view arcs (11 of 60 and 38 of 104,
as in R90), so ``make signoff`` ends with an error::

    SIGNOFF PASS dsm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS: stand-in routed clean across the macro and timed at SS and FF
    FAIL: view arcs in mode func: 11 of 60 arcs are more than 5 ps optimistic against the routed paths

The lock check had nothing to compare in that clone, which lies outside the project's usual folder. It
passed in R84 and R85.

Not run
-------

* The hand-off views of release 2.0 from the sign-off extraction, the integration notes and the release
  run, which belong to the hand-off.
