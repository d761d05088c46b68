R75 to R79: tile grid of release 2.0
====================================

Release 1.2's tile dropped 3.47 mV at FF power, above the specification's 3.15 mV (0.5% of 0.63 V), and
main draws more at 1.000 ns (review row H-4). These runs measure main with release 1.2's grid, try denser
landings and M4 straps in the tile, and measure the grid that resulted (``doc/specification.rst``, Power
grid and IR drop). Every make call ran with ``THREADS=4`` and every sign-off run with ``-j 4``, except
the trials R76, R77 and R79 and the scratch copy below, which ran their flows in scratch folders with
one or two threads and their sign-off runs with ``-j 2``. R76 and R77 ran from the working tree just
before the commits named, whose grids give the same landing points and the same tile (R78's tile repeats
R77's figures exactly).

=====  ==========  ======  ===================================================================
Run    Commit      Level   What ran
=====  ==========  ======  ===================================================================
R75    0fe9a81     both    ``make gds`` of both levels, ``make tile-sources-check``, the tile's
                           power and ir checks at TT, ``make corner-drop``, the top at TT
R76    113362e     tile    R75's tile layout fed at the landing points of the denser top mesh
                           (top floorplan in a scratch folder), at TT
R77    0ef30de     tile    tiles with M4 straps every 10.8 um and, with the pitch changed in a
                           scratch copy, every 5.4 um, fed as in R76, at TT
R78    d6c2f42,    both    ``make gds`` of both levels and ``make tile-sources`` at d6c2f42, the
       c3e93ec             tile at TT and its grid, routing and drc checks, then the top built
                           again at c3e93ec, ``make corner-drop`` and the top at TT
R79    b6a8ba3     both    tiles sized for 61% and 55%, the top's floorplan and landing points
                           for each, the smaller tile at TT
=====  ==========  ======  ===================================================================

Each drop is that of the sign-off command's ir check, at the power of its own run, for the worse rail
(``VDD`` in every run). The top counts each tile with the tile's power at the same corner.

Release 1.2's grid at 1.000 ns
------------------------------

R75 rebuilt both levels as the trial did (tile +3.3 ps routed at SS, top +44.3 ps, no overflow, no
router marker). The landing points of the top still equal the tile's feed points. At SS and FF the tile
fails the sign-off command's own limit::

    FAIL  ir           1 of 2 items passed, 422 s
            fail drop/VDD: 0.50635 % (at most 0.5), 3.19 mV at drive_data[11]$_SDFF_PP0_ (24.003, 44.01)
    FAIL  ir           1 of 2 items passed, 394 s
            fail drop/VDD: 0.52338 % (at most 0.5), 4.03 mV at drive_data[11]$_SDFF_PP0_ (24.003, 44.01)

The worst points lie along the tile's outer edge. Integrating the M5 currents of the TT run from the
upper VDD landing at 30.005 um gives 1.8 to 2.2 mV at y = 42 um on the four VDD straps, so most of the
drop lies along the 14 um of strap beyond the last landing, and the rest in the rails and via stacks at
the hottest cells.

The plain run of the top at TT, ``signoff run signoff/dsm_top.toml --only power,ir``, counted the tiles
at 0 mW: the tile's TT run was in ``build/ir-tile-TT``, not in ``build/signoff/dsm_tile`` where the top
looks for it, and the command only noted that the tile's power was an estimate. It gave 1.43 mW and
3.35 mV, the top's own cells alone. The figure in the table comes from a configuration in ``build/corner``
that gives the tile's TT power, 0.814 mW, as ``macro_mw`` (14.45 mW). In R78 the tile's TT run went to
``build/signoff/dsm_tile``, and the plain top run still counted the tiles at 0 mW (1.42 mW, 2.91 mV).
The levels check takes a tile's run only where it says PASS, and this one ran two checks, which may be
the reason. The top's TT figure of R78 comes from such a configuration too, with 0.806 mW.

Landings and M4 straps
----------------------

The top's M8 mesh went from 17.5 um to 8.75 um for each net (commit ``113362e``), which gives each tile
strap five landings instead of two or three. In R76 the tile of R75 dropped 1.74 mV at TT instead of
3.36 mV. The worst points were then on the outer edge's top VDD rail next to the drive registers
(1.74 mV at (25.3, 44.0) um) and, on ``VSS``, at the clock buffer ``clkbuf_2_0_0_clk`` (1.40 mV).

pdngen makes no via between an M4 strap and an M2 rail that runs under it::

    [WARNING PDN-0110] No via inserted between M2 and M4 at (1.0800, 14.5720) - (44.2800, 14.5880) on VSS
    [WARNING PDN-0242] Every via above the rail VSS (1.0800, 14.5710) - (44.2800, 14.5890) on M2 failed ...

Without the M2 to M4 connection it stops (``PDN-0179 Unable to repair all channels``), and so it did with
straps laid between two rails. The tile's grid script therefore lays the straps over rails of their own
net, adds single-cut V2 and V3 stacks every 20 M3 tracks (200 a net) and checks that each net is one
piece. Each run in R77 is its own placement:

=====================  =========  ========  ==========  ==========  ========  ======  ============
Tile                   Power, TT  Drop, TT  M4          M3          Overflow  Router  Setup, SS
                                            capacity    capacity              marks   (routed)
=====================  =========  ========  ==========  ==========  ========  ======  ============
No M4 straps (R76)     0.814 mW   1.74 mV   71,916      93,996      0         0       +3.3 ps
Every 10.8 um (R77)    0.806 mW   1.66 mV   68,316      93,462      0         0       +15.5 ps
Every 5.4 um (R77)     0.808 mW   1.56 mV   64,996      93,528      0         0       +8.5 ps
=====================  =========  ========  ==========  ==========  ========  ======  ============

The capacities are those of the global router's congestion report, and the setup slack that of the
flow's final report. The straps change the placement, so the slack moves by more than the straps cost.
Each halving of the pitch gains about 0.1 mV for another 5% of the M4 tracks, and the grid keeps
10.8 um (``0ef30de``).

The top's own straps
--------------------

With the denser mesh the top's routed setup slack fell from +44.3 ps to +3.2 ps, on the row-chain scan
inputs of review row H-2, and HB1 fell to +7 ps after the clock tree. The same top with the old mesh and
the new tile gave +44.0 ps, in a scratch copy of commit ``d6c2f42``. The via stacks had doubled on the
top's own M5 straps in the west strip, where HB1 is placed. Since commit ``c3e93ec`` those straps land
on every second M8 strap of their net only, as densely as before, while the tiles keep every landing
(VDD 421 stacks instead of 475, VSS 532 instead of 634). The top then kept +39.1 ps.

Results
-------

The drop is that of ``VDD``, in mV and as the sign-off command's share of the corner's own supply. The
specification's limits are 3.15 mV in the tile and 9.45 mV in the top. The slack and overflow are those
of the flow's final and global-route reports.

======================  ===========================  ===========================
Figure                  R75, 0fe9a81                 R78, d6c2f42 and c3e93ec
======================  ===========================  ===========================
Tile, TT                0.814 mW, 3.36 mV, 0.479%    0.806 mW, 1.66 mV, 0.237%
Tile, SS                0.734 mW, 3.19 mV, 0.506%    0.728 mW, 1.51 mV, 0.240%
Tile, FF                1.069 mW, 4.03 mV, 0.523%    1.059 mW, 1.99 mV, 0.258%
Top, TT                 14.45 mW, 5.51 mV, 0.788%    14.32 mW, 2.91 mV, 0.415%
Top, SS                 13.01 mW, 5.53 mV, 0.877%    12.91 mW, 2.79 mV, 0.443%
Top, FF                 18.97 mW, 6.59 mV, 0.855%    18.80 mW, 3.47 mV, 0.450%
Tile, setup at SS       +3.3 ps                      +15.5 ps
Tile, hold at FF        +18.4 ps                     +17.6 ps
Tile, M4 capacity       71,916                       68,316
Top, setup at SS        +44.3 ps                     +39.1 ps
Top, hold at FF         +13.1 ps                     +15.9 ps
Overflow, router marks  0 and 0 at both levels       0 and 0 at both levels
======================  ===========================  ===========================

The tile's worst point is now ``clkbuf_leaf_0_clk`` at (23.652, 43.47) um at every corner. At TT the
top's ``VDD`` is worst in the west strip's north-west corner, in the top's own rows, where the tiles'
power does not reach it (the top's plain TT run without the tiles gave the same 2.91 mV).

The tile's M4 straps cost 5% of its M4 capacity and 0.6% of its M3 capacity, and the top's stacks 0.3%
of its M6 capacity. Neither level overflows or leaves a router marker.

Outline
-------

R79 sized the tile for 61% and 55% instead of 58% (44.28 and 46.44 um square) in scratch folders and
built the top's floorplan and landing points around each. Both keep 20 landings of each net, in the same
places as the 45.36 um tile, except the last VSS landing of the smaller tile, which meets the strap's end
at 42.771 um. Before commit ``b6a8ba3``, pdngen refused that M8 strap, whose centre lies less than a strap
width below the core's top, and the mesh then lost it on both sides. The smaller tile dropped 2.07 mV at
TT without it (worst on ``VSS``) and 1.21 mV with it. The M4 straps and rail stacks follow the core (192
and 204 stacks a net). ``flow/dsm_top/stacks.tcl`` stops when an M8 strap overlaps a tile strap's end too
little for a row of cuts, which none of the three tiles does.

The tile's drc check passed with 5,624 markers in the six rules that it does not judge, because stock
blocks break them too. 400 of them are ``V3.M4.AUX.2`` (a V3 cut must be exactly as wide as its M4), one
at each rail tie, whose V3 lies inside the 0.12 um strap. The stacks that pdngen builds from each rail to
M5 break ``V2.M3.AUX.2`` in the same way (2,448 markers)::

    2448 V2.M3.AUX.2
    1398 M1.S.2
    1236 LIG.S.4-5
     400 V3.M4.AUX.2
     138 M4.S.5
       4 V0.S.1

Not run
-------

The whole sign-off command did not run on either level, so neither level is signed off. Besides power
and ir, the tile of R78 ran only the grid, routing and drc checks, which passed, and the top none.
Flat timing, the hand-off views, ``make check-targets`` and the project's other own checks were not run.
The integration notes (``doc/integration.rst``, Power) still list the M8 pins of release 1.x, because
the hand-off views of release 2.0 have not been written. The M9 pins are unchanged. The trials R76, R77
and R79 ran with copies of ``signoff/dsm_tile.toml`` in ``build/scratch`` that name other feed points
and layout files, and the tile sized for 55% did not run its drop. The slack and hold figures are the
flow's own, with the router's extraction, not sign-off's. The drop along the top's M9 straps is still in
neither level's share.
