Flat timing
===========

``dsm_top`` holds sixteen placements of the hardened ``dsm_tile``. Sign-off times the top with the tile's
timing views, so the paths inside the tiles, and the paths between top and tile registers as the tile's
own clock tree sees them, are never timed there as wires and cells. The flat run fills that gap. It links
the top's netlist with the tile's netlist at every ``g_tile[c].u_tile``, reads the top's parasitics and
one copy of the tile's parasitics for each instance, reads the mode's constraints with the clock trees
propagated, and times the macro as one design.

Each run covers one corner and one mode. The router mixes the delays of two corners that are loaded in
one session, so every corner gets a session of its own. A run takes about 15 seconds on two threads, and
the four runs with the check take about one minute.

Running it
----------

You run the four sessions (SS and FF, ``func`` and ``shift``) and the check with::

    make flat-timing

By default the runs read the netlists and parasitics of the last sign-off run of each level,
``build/signoff/dsm_tile`` and ``build/signoff/dsm_top`` (``layout/final.v`` and
``parasitics/CORNER.spef``). While a sign-off run is missing or under way, you can time the flow's own
results instead (``final.v`` and ``final.spef`` of ``build/dsm_tile`` and ``build/dsm_top``)::

    make flat-timing FLAT_SOURCE=build

The Liberty files are the kit's NLDM files of the corner in the flavours of ``ASAP7_USE_VT``, as the
flow reads them. The tile's timing views are not read. The constraints are ``constraints/dsm_top.func.sdc``
and ``constraints/dsm_top.shift.sdc`` as they stand, so ``scan_en`` is held at the mode's value.

To check reports that are already written, run ``python3 scripts/check_flat_timing.py`` (option
``--reports`` names another folder).

Reports
-------

Each run writes its reports into ``build/flat-timing/CORNER.MODE/``. All slacks and times are in ps.

==================  =========================================================================================
File                Content
==================  =========================================================================================
``summary.txt``     the inputs and figures of the run, one per line, which the check reads
``setup.rpt``       the ten worst setup paths of each path group in full, clock paths expanded
``hold.rpt``        the same for hold
``boundary.rpt``    for each group of tile ports, the worst setup and hold slack in each tile, and the
                    worst setup and hold path of the group in full
``enable.rpt``      each tile clock gate that ``tile_run`` reaches, with its start register and slack, and
                    the setup and hold path to each gate in full
``latency.rpt``     the spread of the ``clk`` latency over the block, the top's own registers and each tile
``registers.txt``   the early and late arrival of the rising ``clk`` edge at every register
``run.log``         the router's log
==================  =========================================================================================

The boundary groups are these:

=================  =====================================  =============================================
Group              Tile ports                             Paths
=================  =====================================  =============================================
``bcast_i``        ``bcast_i[15:0]``                      column bank of the top to the tile, ``clk``
``bcast_q``        ``bcast_q[15:0]``                      the same
``bcast_strobe``   ``bcast_strobe``                       the same
``bcast_commit``   ``bcast_commit``                       the same
``tile_run``       ``tile_run``                           run replica of the top to the tile, ``clk``
``tile_rst``       ``tile_rst``                           reset replica of the top to the tile, ``clk``
``tile_ring_rst``  ``tile_ring_rst``                      top to the tile, ``ring_clk``
``ring_in``        ``ring_in_valid``, ``ring_in_data``    previous ring node to the tile, ``ring_clk``
``ring_out``       ``ring_out_valid``, ``ring_out_data``  the tile to the next ring node, ``ring_clk``
``overload``       ``overload``                           the tile to the top's status collection
``drive_data``     ``drive_data[19:0]``                   the tile to the macro's drive pins
``scan_in``        ``scan_in[4:0]``                       scan chains into the tile
``scan_out``       ``scan_out[4:0]``                      scan chains out of the tile
=================  =====================================  =============================================

The enable report follows ``tile_run`` from the top's run replica register (``u_broadcast.tile_run_q[c]``)
into each tile. There it reaches the root clock gate (``u_core_gate``), which must take the enable in the
cycle after the top's register. The other tile gates are enabled by tile signals and sit behind the root
gate.

The clock latency of a register is taken midway between its early and late arrival, which removes the 5%
derates again. The spread is the latest such latency less the earliest over a set of registers. The scan
lockup latches are left out. ``latency.rpt`` also repeats the timer's own latency report, which takes the
late arrival against the early one and is therefore larger by the derates.

Note that the constraints count the port budgets from the mean clock arrival at the registers. In the flat
run that mean is taken over every register of the macro, tiles included, while sign-off takes it over the
top's own registers. The port paths of the two runs can therefore differ by a few ps.

What the check judges
---------------------

``scripts/check_flat_timing.py`` reads the reports of all four runs, prints its progress, and ends with
``PASS: flat timing`` or a ``FAIL`` line. It fails on a missing report, a run that did not finish, a line
of ``summary.txt`` that it cannot parse, figures that disagree with the full reports, inputs newer than
the reports, or a top netlist older than the tile netlist (a top that was not built around this tile).
It also fails unless every run read one copy of the tile parasitics for each of 12 to 16 tiles, no
driver of a loaded net lacks parasitics, every register has a rising ``clk`` arrival, and the four runs
read the same netlists.

==============================================  ================  ==========================
Target                                          Corners           Limit
==============================================  ================  ==========================
Setup slack and TNS, all paths                  SS                worst slack 0 or more
Hold slack and TNS, all paths                   SS and FF         worst slack 0 or more
Setup slack, boundary groups and enable         SS                0 or more
Hold slack, boundary groups and enable          SS and FF         0 or more
``clk`` latency spread within each tile         SS and FF         80 ps at most
``clk`` latency spread over the block           SS and FF         100 ps at most
==============================================  ================  ==========================

Both modes are judged. Setup at FF is printed but not judged.

The check is seen to fail by a negative test, which derives ten bad inputs from good reports and passes
only if the check fails on each of them for the expected reason::

    python3 scripts/check_flat_timing_negative.py --reports build/flat-timing

The bad inputs are a setup slack below zero at SS, a hold slack below zero at FF, one register 90 ps late
within a tile, one tile 200 ps late against the rest, an enable path that starts in a tile, a missing
report, an unparsed summary line, a run that did not finish, and two real runs with wrong tile parasitics
(the top's file read at each tile, which stops the run, and a tile file that holds a single net, which
leaves the tile nets without parasitics).

Results
-------

These figures come from the flat runs of ``make own-checks`` on the layouts and parasitics of the
sign-off runs R10 and R11 (``runs/r05-full-pass.rst``). All four runs passed the check, and the negative
test passed.

=========================================  ==========  ==========
Figure                                     Flat, SS    Flat, FF
=========================================  ==========  ==========
Worst setup slack, ``func``                +41.6       +302.7
Worst setup slack within the top           +49.4       +343.8
Worst setup slack within a tile            +41.6       +327.1
Worst setup slack across the boundary      +62.2       +302.7
Worst hold slack, ``func``                 +41.4       +16.2
Worst hold slack within a tile             +45.7       +17.5
Worst hold slack across the boundary       +90.5       +37.3
Worst setup slack, ``shift``               +948.9      +1030.3
Worst hold slack, ``shift``                +41.6       +17.5
Enable to the root gates, setup            +687.7      +878.2
Enable to the root gates, hold             +222.0      +120.2
``clk`` spread within a tile (worst)       6.6         5.4
``clk`` spread over the block              33.1        23.5
=========================================  ==========  ==========

The worst setup path at SS lies inside the tiles (``u_hb4`` of ``g_tile[3]``). The worst hold path at FF
starts at the ``ring_in_valid`` pin and ends in the top's head node. Across the boundary, the closest hold
margins at FF are on ``overload`` (+37.3), ``bcast_q`` (+39.1) and ``drive_data`` (+39.2). The closest
setup margin at SS is on ``scan_in`` (+62.2).

An earlier flat run on the layouts of R6 itself agreed with the sign-off of each level alone: worst
setup slack +30.7 ps at SS inside a tile (tile sign-off +30.7), +58.3 ps within the top (top sign-off
+58.3), and worst hold slack +15.6 ps at FF within the top (top sign-off +15.6).

What is not covered
-------------------

The typical corner is not run. The parasitics that sign-off extracts are the same at every corner, so
the corners differ in the cells only. Coupling capacitance is counted to ground, so crosstalk is not
timed. The latency spread of ``ring_clk`` is not measured. The runs must be repeated whenever a sign-off
run replaces their inputs, because the check fails on inputs newer than the reports.
