R93 to R99 and R103 to R106: release 2.0
========================================

These runs take release 2.0 from its first signed-off pass (R84, R85) to the release: the tile's scan
inputs get a minimum budget from their drivers (review K-1), every timing view of both levels is written
from the sign-off extraction (K-2), and the own checks and their tests run whole on the release layouts
(K-4). R103 to R106 are the release runs of commit ``b110e2d``, release 2.0. Each ran on eight threads
unless the table says otherwise, from a committed state.

=====  ===========  =======  ==============================================================  =======
Run    Commit       Threads  What ran                                                        Time
=====  ===========  =======  ==============================================================  =======
R93    ``beb42be``  6        the tile built again with the 50 ps ``scan_in`` minimum and     13 min
                             the extraction stage, and its sign-off, stopped once every
                             layout and timing check had passed, for R94
R94    ``3886b8d``  8        the tile's sign-off with ``--record``                           17 min
R95    ``dac7d9e``  8        the top built on R94's views, and its sign-off with             30 min
                             ``--record``
R96    ``dac7d9e``  8        flat timing on R94 and R95, and ``make corner-drop``, stopped   10 min
                             after the tile's SS run once R95 had failed
R97    ``2d24223``  8        the top built again with the router's ECO round, and its        29 min
                             sign-off with ``--record``
R98    ``2d24223``  6        ``make corner-drop``, the own checks and the trial report on    45 min
                             R94 and R97
R99    ``2d24223``  6        ``make test-checks`` whole                                      40 min
R103   ``b110e2d``  6        the tile's ``signoff run --release``                            18 min
R104   ``b110e2d``  6        the top's ``signoff run --release`` on R103's tile              43 min
R105   ``b110e2d``  8        ``make signoff`` on a fresh clone, empty build folder and       88 min 
                             empty ``HOME``
R106   ``b110e2d``  8        ``.ci/run`` on a fresh clone with an empty ``HOME``             16 min
=====  ===========  =======  ==============================================================  =======

Every layout stage of the tile took under 10 s and of the top under 35 s, and the flow rebuilt the tile
byte for byte after each later change of the flow (``route.odb``, ``final.def``, ``final.gds`` and the
views). Most of each run's time is the sign-off command's own checks.

Minimum scan input delay (R93, R94)
-----------------------------------

The tile's constraints give ``scan_in`` a minimum input delay of 50 ps in both modes, in place of 0. The
derivation from the two drivers of a tile's scan input is in ``doc/constraints.rst`` (Scan ports). The
stitched tile is the same as in R82, group for group, because placement does not read the minimum delay.
After the clock tree the hold repair no longer puts delay cells on the scan inputs:

=========================================  ==========================  =========================
Figure                                     Before (R84, ``7d27829``)   After (R94, R97, R98)
=========================================  ==========================  =========================
Tile, worst ``func`` setup at SS           +5.3 ps (``scan_in[3]``)    +55.7 ps (HB3)
Tile, worst scan input setup at SS         +5.3 ps                     +91.1 ps (``scan_in[0]``)
Tile, HB3 and HB2 at SS                    +28.8 and +30.0 ps          +55.7 and +55.9 ps
Delay cells on the scan inputs, FF         1 or 2 a port, 24 to 43 ps  none
Tile, hold at FF                           +12.4 ps                    +15.1 ps (``bcast_q[4]``)
Tile, scan input hold at FF                --                          +29.3 ps (``scan_in[3]``)
Top, hold at FF                            +16.0 ps                    +16.8 ps
Flat hold at FF, both modes                +16.7 ps                    +16.5 ps
Flat hold at the first tiles' ``scan_in``  +145.5 ps (``g_tile[7]``)   +86.6 ps (``g_tile[15]``)
=========================================  ==========================  =========================

The delay cells before are those on the worst minimum path from each input of R84's tile at FF, counted
on the router's parasitics. The scan-input figures after were timed on R94's layout and sign-off
parasitics with the committed constraints. The arithmetic gained as well, although its placement is
unchanged, so the gain comes from the stages after the clock tree, where the repair no longer inserts
and legalizes delay cells beside the chains' first flops. That cause was not traced further.

The other inputs keep a minimum of 0 and one delay cell each (``bcast_*`` 17 to 27 ps, six
``ring_in_data`` bits 10 to 12 ps and ``tile_ring_rst`` 14 ps at FF, unchanged in R94), because a
register on the same edge drives each of them.

Views from the sign-off extraction (R93 to R98)
-----------------------------------------------

The flow now extracts each routed level with sign-off's rules and cut resistances (``make extract``,
``flow/lib/extract.tcl``, 5 s for the tile), one SPEF a corner. The tile's views for the top, and the
top's hand-off views, read that extraction, and each view stops unless its log shows the corner's file.
The top of R95 and R97 was placed, routed and signed off on the tile's views written this way. On the
layouts of R94 and R97 the view arcs pass (R98)::

    PASS: view arcs in mode func: none of 60 arcs of 15 ports at SS, FF is more than 5 ps optimistic
    against the routed paths (0 more than 5 ps pessimistic)
    PASS: view arcs in mode shift: none of 104 arcs of 26 ports at SS, FF is more than 5 ps optimistic
    against the routed paths (0 more than 5 ps pessimistic)

With the views from the router's parasitics, 11 of 60 ``func`` arcs and 38 of 104 ``shift`` arcs were
more than 5 ps optimistic (R90).

Routing markers at the top (R95, R97)
-------------------------------------

R95's top failed one check of the sign-off command::

    FAIL  routing      5 of 6 items passed
            fail rules/Lef58EolKeepOut/M2: 3 in .../routing/violations.txt: _04158_ and
            inst:u_hb1.group1_q[24]$_DFF_P_ at 16.958 37.368 um, ...

The router had ended with two markers of its own (``DRT-9910 2 violations are left after 6 rounds``),
which the route stage only counted. Net ``_04158_`` reaches pin A1 of an ``OAI31xp67`` that abuts the
flop, and its M2 wire end came too close to the flop's shape. Routing the net again alone gave the same
wire three times over. The route stage now mends such markers as an ECO on the routed design: each cell
named at a marker moves aside by a site's padding, the marker nets and every net of those cells lose
their wires and are routed again, for three rounds at most, and a marker left after that stops the
stage (``flow/lib/route.tcl``, ``2d24223``). One round cleared both markers::

    == router markers 2
    == ECO round 1: nets _04158_; cells u_hb1.group1_q[24]$_DFF_P_
    == router markers 0

The tile's route stage ran again with the change and wrote the same database, since it has no marker.
The top's setup and hold in the flow's final report did not move (+74.2 and +17.9 ps).

Sign-off figures
----------------

=============================  ======================  ======================
Figure                         Tile (R94)              Top (R97)
=============================  ======================  ======================
Verdict                        SIGNOFF PASS            SIGNOFF PASS
Setup, ``func``, SS            +55.7 ps                +80.8 ps
Setup, ``func``, FF            +126.7 ps               +248.0 ps
Setup, ``shift``, SS           +866.3 ps               +833.6 ps
Hold, ``func``, SS             +22.9 ps                +41.2 ps
Hold, ``func`` and ``shift``,  +15.1 ps                +16.8 ps
FF
Clock skew (sign-off)          13.4 ps                 31.6 ps
Power at TT                    0.839 mW                14.91 mW
Drop at TT                     1.570 mV (0.224%)       3.470 mV (0.496%)
Die                            2,161.7 um2             51,449.3 um2
Placed cells                   8,796                   11,762
SLVT                           0%                      0%
=============================  ======================  ======================

The top's drop at TT rose from 2.679 mV (R85) to 3.470 mV. Its worst point lies at the east edge of the
west strip, next to the first north tile (x = 30.5 um, y = 90.7 um), under a clock leaf buffer and the
frame timebase's registers, which the placement on the new views moved there. It stays within the top's
1.5%.

Own checks (R98)
----------------

=================================  ==================================================================
Check                              Result
=================================  ==================================================================
Drop, tile                         TT 1.570 mV (0.224%, R94), SS 1.446 mV (0.230%), FF 1.889 mV
                                   (0.245%), limit 0.5%
Drop, top                          TT 3.470 mV (0.496%, R97), SS 3.223 mV (0.512%), FF 4.139 mV
                                   (0.538%), limit 1.5%
Power at SS and FF                 tile 0.754 and 1.100 mW, top 13.39 and 19.56 mW
Flat timing, SS ``func``           setup +55.6 ps (inside a tile), hold +41.1 ps, scan inputs
                                   +148.5 ps
Flat timing, FF                    hold +16.5 ps in both modes
``clk`` skew                       10.5 ps within a tile and 28.8 ps across the block at SS, 8.7 and
                                   26.5 ps at FF
``ring_clk`` skew                  0.7 ps within a tile, 10.3 ps across the block at SS
Scan flush                         13 of 13 chains of the top, 5 of 5 of the tile
Reset simulation                   3 RTL and 3 netlist runs pass
Hand-off check and view timing     17 files complete and consistent, every port group timed in both
                                   modes at SS and FF
Chip stand-in                      routed clean across the macro, timed at SS and FF
View arcs                          0 of 60 ``func`` and 0 of 104 ``shift`` arcs beyond 5 ps
Targets                            20 checks pass, the summed drop 0.224% + 0.496% = 0.720%
Tile feed points                   the tile's sign-off is fed at the top's landing points
=================================  ==================================================================

The trial report of the stitched levels gives every tile group +54.6 ps or more and the top's HB1
+80.1 ps at SS. The first pass of ``make check-targets`` ran while R97 was still under way and failed
because the top's ``report.json`` did not exist yet; the second, after R97, passed.

Mutants and coverage
--------------------

The RTL is unchanged since ``77dd528``, so the draws of R86 (seeds 1 to 3) and R87 stand. R94 and R97
drew again without a seed, as every sign-off run does, and found the same: the tile 30 of 30 and 19 of
20 control, the top 29 of 30 (survivor 13) and 19 of 20, with 100% of lines and branches at both levels.

Tests of the own checks (R99)
-----------------------------

R99 ran ``make test-checks`` whole on the layouts of R94 and R97, with the two cases fixed in
``d533f7c`` and the top's equivalence test of R102. Every case gave the outcome it must:

======================================  ==============================================================
Test                                    Result
======================================  ==============================================================
Targets, top corner configuration       19 cases, and the good and 3 bad tile reports
Scan flush                              the good tile passes, all 8 broken chains fail
Reset simulation                        every bad reset and every run that cannot be judged fails
Flat timing check                       all 20 bad inputs fail
Hand-off check and view timing          the good hand-off passes, all 17 faulty hand-offs and the 3
                                        faulty view timings fail
Stage lists, tile and top               the complete lists pass, the three bad lists fail
Chip stand-in                           all 11 faulty copies fail
Floorplan check                         8 cases
Top equivalence                         the good netlist in 96 s, 5 bad inputs fail
======================================  ==============================================================

The hand-off test reads the SPEF of each corner, which the check now expects by default (``dac7d9e``).

Release runs (R103 to R106)
---------------------------

Release 2.0 is commit ``b110e2d``. Its sign-off runs with ``--release`` and the whole ``make signoff`` on
a fresh clone passed::

    SIGNOFF PASS dsm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff exit 0 after 5289 s

R105 ran in a clone outside the project's usual place, where the sign-off command finds no lock to
compare with, so its ``lock`` check was not applicable there, as in CI. It rebuilt ``final.def`` and
``final.gds`` of both levels and the 17 hand-off files with the MD5 of R94, R97 and R98
(``doc/release.rst``), and its sign-off, drop, flat timing and skew figures equal those of the README.
R105 and R104 ran side by side, and R106 beside R105's own checks, on 15 cores.

Not run
-------

* The typical corner of flat timing and of the view arcs, and crosstalk.
* The tile's input delay cells were counted only on the worst minimum path from each input.
