Target checks
=============

The specification sets five targets that the sign-off command does not measure: the tile's
utilization, the width of the plain channels between the tiles, the share of SLVT cells, the reserved
M7 tracks and the sum of the two levels' static IR drops. ``scripts/check_targets.py`` measures them on
the routed layouts of both levels and on their sign-off reports. It reads DEF and LEF through OpenROAD's
database (``flow/lib/layout_figures.tcl``, run by ``scripts/layout_figures.py``), and fails on any
warning or error of the reader, on a missing file and on a missing report section. The floorplan check
(``scripts/check_floorplan.py``) reads its figures the same way.

Targets
-------

The figures of release 2.1 come from ``make check-targets`` in run R109, on the tile of run R94, which
R109 rebuilt byte for byte, and the top that run R110 signed off at commit ``94b8c3b``, with the hand-off
abstract of ``make handoff``. The figures of release 2.0 (the top of run R97, checked in run R98,
``runs/r19-release-2.0.rst``) and of release 1.0 (runs R10 and R11, ``runs/r05-full-pass.rst``) are
beside them.

=========================  ==============================  ======================  ======================  ======================  ===============================
Target                     Limit                           R10 tile, R11 top       R94 tile, R97 top       R94 tile, R110 top      Read from
=========================  ==============================  ======================  ======================  ======================  ===============================
Tile utilization           58% +/- 1 point at placement    59.6%                   57.9%                   57.9%                   ``build/dsm_tile/place.def``
Channels between columns   more than 0, at most 10 um      9.996 um, all 14        9.996 um, all 14        9.996 um, all 14        ``build/dsm_top/final.def``
Channel between the rows   more than 0, at most 10 um      9.990 um, all 8         9.990 um, all 8         9.990 um, all 8         ``build/dsm_top/final.def``
SLVT share                 at most 35% of the cells        0.00% of 150,098        0.00% of 152,498        0.00% of 151,930        both ``final.def``
Reserved M7 tracks         a third, free of every shape    2,416 of 7,246, free    2,488 of 7,462, free    2,488 of 7,462, free    both ``final.def``, abstract
Free M7 tracks             at least a third                6,572 of 7,246 (90.7%)  6,761 of 7,462 (90.6%)  6,821 of 7,462 (91.4%)  both ``final.def``
Static IR drop, summed     at most 2%                      0.450% + 0.899%         0.224% + 0.496%         0.224% + 0.344%         both ``report.json``
                                                           = 1.349%                = 0.720%                = 0.568%
=========================  ==============================  ======================  ======================  ======================  ===============================

The first run of the check, on the tile of run R5, found the tile's utilization at 66.2% of its core,
because the core was sized from the synthesized area before the flops became scan flops. The floorplan
now sizes the core after that swap.

How each target is measured
---------------------------

Tile utilization
   The placed tile's cell area divided by the area of its rows. Fill, decap and tap cells (LEF classes
   ``SPACER``, ``WELLTAP`` and ``ENDCAP``) are left out, because the synthesized area from which the
   core is sized has none. The tile's outline is derived from its placed cells (``make outline``, which
   runs ``scripts/tile_outline.py`` on the placed tile and gives the core for 58%), so the tolerance is
   one point. A core that is sized from the synthesized netlist instead places at about 60.5%, because
   placement adds port buffers, ties and repair buffers, and fails it.

Channels
   Each tile instance's outline is its placed origin in the top's DEF and the die of the tile's own
   DEF. The halo around a tile is not part of its outline. The tiles are sorted into rows by height,
   and both rows must hold the same number of tiles. The channel between two neighbours in a row, and
   between the north and south tile of each column, must be wider than 0 and at most 10 um. A column
   whose two tiles do not face each other fails.

SLVT share
   Every cell of the tile is counted once for each tile instance in the top, and the top's own cells are
   added. A cell whose master ends in ``_SL`` is SLVT, ``_L`` LVT and ``_R`` RVT, and any other ending
   fails. Fill, decap and tap cells are left out because they carry no logic. The routed tile holds twice
   as many of them as logic cells, so counting them would dilute the share. The share is judged for the
   tile, for the top's own cells and for the macro. The R5 tile holds 8,701 counted cells and the R6 top
   9,866, all of them LVT.

Reserved M7 tracks
   The reserved tracks are every third vertical M7 track, counted from the first track of the top's
   DEF, as ``flow/dsm_top/reserve.tcl`` reserves them. A shape takes a track when it comes closer than the M7
   spacing (0.032 um) to the track's wire, which is 0.032 um wide. A shape on the wire and a shape
   beside it both fail, because the chip could not draw its wire in either case. The check reads every
   M7 shape of the top: regular and special wires, vias of the DEF and of the LEF, patches, pins and
   fill. The tile's own DEF is read as well and its shapes are moved into each tile instance, and the
   cells of the top must have no M7 geometry in their LEF. The check also requires the layout's own M7
   blockages to lie on exactly the reserved tracks. With ``--abstract`` it reads the top's abstract and
   fails if an M7 shape of the abstract covers a reserved track or if its outline differs from the DEF's
   die. In R6 no shape lies within 0.032 um of a reserved track's wire, so the closest shapes sit exactly
   at the spacing, on the neighbouring tracks.

Static IR drop
   The figure ``ir_drop_pct`` of each level's sign-off report, which is the larger of its two rails,
   is added. The sum is therefore an upper bound of each rail's total. Each level's own share (0.5% in
   the tile, 1.5% in the top) is judged by sign-off and not here. The check fails if a report names no
   routed DEF of its level, has no IR check, or was made from a DEF other than the one in ``build/``,
   because a report left from an earlier layout would add a drop that no longer exists.

Running the checks
------------------

All checks run on ``build/`` by default and take about half a minute::

    python3 scripts/check_targets.py --abstract build/dsm_top/views/dsm_top.lef

You can run one check or several by name (``utilization``, ``channels``, ``vt``, ``tracks``, ``ir``) and
point each input elsewhere with ``--place-def``, ``--tile-def``, ``--top-def``, ``--abstract``,
``--tile-report`` and ``--top-report``. The kit's LEF is read from ``$FLOW_HOME/platforms/asap7/lef``
unless ``--lef`` names other files. Each check prints what it reads and a PASS or FAIL line for every
target with its figure and limit. The script ends with one PASS or FAIL line and exits with 1 on any
failure.

Tests
-----

``tests/test_targets.sh`` runs the checks on the small layouts in ``tests/cases/targets``. It passes
only if every check passes on the good inputs and each bad input makes its check fail with the expected
line::

    sh tests/test_targets.sh

================================  =============================================  ======================================
Case                              Bad input                                      Expected failure
================================  =============================================  ======================================
``dense-tile``                    placed cells fill 70% of the rows              tile utilization
``wide-channel``                  a channel of 12 um between columns             channels between columns
``wide-middle``                   a middle channel of 10.5 um                    middle channel
``slvt-tile``                     three of the tile's four cells are SLVT        SLVT share of the macro
``wire-on-track``                 a signal wire and via on a reserved track      reserved tracks free
``stripe-beside-track``           a supply stripe 0.016 um from a reserved wire  reserved tracks free
``late-tracks``                   M7 tracks that start one pitch late            tracks cover the outline
``unblocked-track``               a reserved track without its blockage          layout blocks the same tracks
``closed-abstract``               an abstract M7 shape over a reserved track     reserved tracks open in the abstract
``wide-abstract``                 an abstract 0.064 um wider than the die        abstract outline
``high-ir``                       drops of 0.4% and 1.7%                         IR drop of both levels
``stale-report``                  a report made from another DEF                 report of the current layout
``no-ir-section``                 a report without its IR check                  check could not run
``broken-route``                  a wire point with one coordinate               check could not run
``missing-def``                   a DEF that does not exist                      check could not run
``cut-def``                       a DEF cut short after its die area             check could not run
``no-kit``                        ``FLOW_HOME`` empty and no ``--lef``           check could not run
================================  =============================================  ======================================

The M7 wire segments and vias come from the database's path iterator, and the patches (``RECT``) from
the wire's own data, which the iterator leaves out. On the current top no shape lies closer than
0.032 um to a reserved track.

Limits of the checks
--------------------

* Only the plain M7 spacing is kept clear beside a reserved track. The end-of-line, corner and cut
  rules of M7 and V7 are left to the DRC run of sign-off.
* Tile instances must be placed in orientation N, S, FN or FS, and other orientations fail as not
  handled. A DEF with a ``STYLE``, a ``SUBNET`` or vias in ``FILLS`` fails as unreadable, on any layer.
* The abstract is judged as it stands, so ``make handoff`` must run first. The outline check fails when
  the abstract is older than the top's die.
* The IR sum rests on the figures of sign-off, and each level's figure is its worse rail, so the sum is
  an upper bound.
