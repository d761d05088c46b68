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

The ECO layouts of releases 1.1 and 1.2 were timed with ``make flat-timing-eco`` of commit ``7466e78``,
which read the sign-off folders ``build/signoff/dsm_tile_eco`` and ``build/signoff/dsm_top_eco``.
``tools/flat_timing.sh`` finds the levels' folders under its source by ``FLAT_TILE_FOLDER`` and
``FLAT_TOP_FOLDER``, which default to ``dsm_tile`` and ``dsm_top``.

The Liberty files are the kit's NLDM files of the corner in the flavours of ``ASAP7_USE_VT``, as the
flow reads them. The tile's timing views are not read. The constraints are ``constraints/dsm_top.func.sdc``
and ``constraints/dsm_top.shift.sdc`` as they stand, so ``scan_en`` is held at the mode's value.

To check reports that are already written, run ``python3 scripts/check_flat_timing.py`` (option
``--reports`` names another folder).

Reports
-------

Each run writes its reports into ``build/flat-timing/CORNER.MODE/``. All slacks and times are in ps.

========================  ======================================================================================
File                      Content
========================  ======================================================================================
``summary.txt``           the inputs and figures of the run, one per line, which the check reads
``setup.rpt``             the ten worst setup paths of each path group in full, clock paths expanded
``hold.rpt``              the same for hold
``boundary.rpt``          for each group of tile ports, the worst setup and hold slack in each tile, and the
                          worst setup and hold path of the group in full
``enable.rpt``            each tile clock gate that ``tile_run`` reaches, with its start register and slack, and
                          the setup and hold path to each gate in full
``latency.rpt``           the spread of the ``clk`` and ``ring_clk`` latency over the block, the top's own
                          registers and each tile
``registers.txt``         the early and late arrival of the rising ``clk`` edge at every register
``ring_registers.txt``    the same for ``ring_clk``
``ring.rpt``              each hop of the configuration ring with its endpoints and worst setup and hold slack,
                          and the worst setup and hold hop path in full
``run.log``               the router's log
========================  ======================================================================================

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

The same is done for every register on ``ring_clk``: the 54 ring registers of each tile and, in the top,
the head, the tail with its synchronizers, the ring reset synchronizer and the ring reset replicas.
``ring_clk`` is distributed in the same way as ``clk`` (``doc/specification.rst``, Clocking), and its
registers are held to the same limits.

Note that the constraints count the port budgets from the mean clock arrival at the registers. In the flat
run that mean is taken over every register of the macro, tiles included, while sign-off takes it over the
top's own registers. The port paths of the two runs can therefore differ by a few ps.

Configuration ring
------------------

The ring passes one register stage in each node (``doc/interface.rst``, Configuration ring): the head in
the top, the north tiles west to east, the south tiles east to west and the tail in the top. Each hop
between two nodes is timed on ``ring_clk`` with the timer's own paths:

* A hop into a tile is every path through the tile's ``ring_in_valid`` and ``ring_in_data`` pins. It
  starts at the ring registers of the previous node and ends at every ring register of the tile that
  takes the incoming word (54 in each tile).
* The hop to the tail is every path through the last tile's ``ring_out_valid`` and ``ring_out_data`` pins
  that ends in the top.

Each hop is named by the nodes that hold its start and end registers. The tail's decode of an arriving
arm (``arm_arrived``) feeds the head's arm counter in the same cycle, so the last tile also has paths to
the head. They are listed as a hop of their own from the last tile to the head and judged like the
others. In the ``shift`` mode the scan flops keep their data pins timed, so the hops are also timed and
judged there.

What the check judges
---------------------

``scripts/check_flat_timing.py`` reads the reports of all four runs, prints its progress, and ends with
``PASS: flat timing`` or a ``FAIL`` line. It fails on a missing report, a run that did not finish, a line
of ``summary.txt`` that it cannot parse, figures that disagree with the full reports, inputs newer than
the reports, or a top netlist older than the tile netlist (a top that was not built around this tile).
It also fails unless every run read one copy of the tile parasitics for each of 12 to 16 tiles, no
driver of a loaded net lacks parasitics, every register has a rising ``clk`` or ``ring_clk`` arrival, and
the four runs read the same netlists.

For the ring, the check builds the node order from the tile names as the interface numbers them (channel
``c`` is node ``c + 1`` in the north row and node ``3C/2 - c`` in the south row) and fails unless every hop
from the head through all tiles to the tail is listed with endpoints and slacks. A hop that is not part of
the ring fails too, apart from the last tile to the head. The latency spreads are measured again from the
register lists, and the worst hop slacks are compared with the full paths in ``ring.rpt``.

==============================================  ================  ==========================
Target                                          Corners           Limit
==============================================  ================  ==========================
Setup slack and TNS, all paths                  SS                worst slack 0 or more
Hold slack and TNS, all paths                   SS and FF         worst slack 0 or more
Setup slack, boundary groups and enable         SS                0 or more
Hold slack, boundary groups and enable          SS and FF         0 or more
``clk`` latency spread within each tile         SS and FF         80 ps at most
``clk`` latency spread over the block           SS and FF         100 ps at most
``ring_clk`` latency spread within each tile    SS and FF         80 ps at most
``ring_clk`` latency spread over the block      SS and FF         100 ps at most
Setup slack, every ring hop                     SS                0 or more
Hold slack, every ring hop                      SS and FF         0 or more
==============================================  ================  ==========================

The latency limits are the specification's skew targets. Both modes are judged. Setup at FF is printed
but not judged.

The check is seen to fail by a negative test, which derives twenty bad inputs from good reports and passes
only if the check fails on each of them for the expected reason::

    python3 scripts/check_flat_timing_negative.py --reports build/flat-timing

==============================================  ===========================================================
Bad input                                       Expected failure
==============================================  ===========================================================
Setup slack below zero at SS                    setup slack of the run
Hold slack below zero at FF                     hold slack of the run
One ``clk`` register 90 ps late in a tile       ``clk`` skew within a tile
One tile's ``clk`` 200 ps late                  ``clk`` skew across the block
One ``ring_clk`` register 90 ps late in a tile  ``ring_clk`` skew within a tile
One tile's ``ring_clk`` 200 ps late             ``ring_clk`` skew across the block
``ring_clk`` latency lines removed              register list and summary disagree
Ring hop lines removed                          no ring hops in the summary
``ring.rpt`` removed                            missing report
Hop into one tile removed                       that hop is missing
Extra hop from the top into a tile              not a hop of the ring
Hold slack of one hop below zero at FF          hold slack of that hop
Setup slack of one hop below zero at SS         setup slack of that hop
Ring hop line with ``n/a`` for a slack          unparsed summary line
Enable path that starts in a tile               enable from a top register
``enable.rpt`` removed                          missing report
Unparsed summary line                           unparsed summary line
Run that did not finish                         run did not finish
Top parasitics read at each tile (real run)     run did not finish
Tile parasitics of one net only (real run)      loaded drivers without parasitics
==============================================  ===========================================================

Results
-------

These figures come from the flat runs of ``make own-checks`` on the layouts and parasitics of the
sign-off runs R13 and R14 (``runs/r06-closure.rst``). All four runs passed the check, and the negative
test passed on all twenty bad inputs.

=========================================  ==========  ==========
Figure                                     Flat, SS    Flat, FF
=========================================  ==========  ==========
Worst setup slack, ``func``                +41.6       +299.8
Worst setup slack within the top           +49.2       +343.3
Worst setup slack within a tile            +41.6       +336.0
Worst setup slack across the boundary      +57.7       +299.8
Worst hold slack, ``func``                 +42.2       +17.5
Worst hold slack within a tile             +45.7       +17.5
Worst hold slack across the boundary       +83.8       +36.8
Worst setup slack, ``shift``               +939.9      +1021.0
Worst hold slack, ``shift``                +42.2       +17.5
Enable to the root gates, setup            +668.4      +869.6
Enable to the root gates, hold             +241.5      +120.0
``clk`` spread within a tile (worst)       6.6         5.4
``clk`` spread over the block              32.5        23.5
``ring_clk`` spread within a tile (worst)  1.3         1.5
``ring_clk`` spread over the block         21.0        21.5
Ring hops head to tail, worst setup        +9289.5     +9599.4
Ring hops head to tail, worst hold         +137.4      +66.0
Last tile to the head, setup               +9301.2     +9617.0
Last tile to the head, hold                +194.9      +99.4
=========================================  ==========  ==========

The worst setup path at SS lies inside the tiles (``u_hb4`` of ``g_tile[2]``), and so does the worst hold
path at FF (``u_hb4`` of ``g_tile[8]``). Across the boundary, the closest hold margins at FF are on
``overload`` (+36.8), ``bcast_q`` (+37.2) and ``drive_data`` (+37.8). The closest setup margin at SS is on
``scan_in`` (+57.7).

The ring figures are the same in both modes. Each tile's 54 ring registers sit within 1.5 ps of each
other, and the block's 1,053 ring registers within 21.5 ps. The closest ring hold margins at FF are the
hop from the head to the first tile (``g_tile[0]``, +66.0) and the hop from the last tile (``g_tile[8]``)
to the tail (+67.9). Every hop leaves more than 9.2 ns of the 10 ns ring period as setup slack.

An earlier flat run on the layouts of R6 itself agreed with the sign-off of each level alone: worst
setup slack +30.7 ps at SS inside a tile (tile sign-off +30.7), +58.3 ps within the top (top sign-off
+58.3), and worst hold slack +15.6 ps at FF within the top (top sign-off +15.6).

What is not covered
-------------------

The typical corner is not run. The parasitics that sign-off extracts are the same at every corner, so
the corners differ in the cells only. Coupling capacitance is counted to ground, so crosstalk is not
timed. The scan lockup latches are left out of both latency spreads. The ring hops cover the ring's data
path only: the ``ring_clk`` scan chains between tiles are timed in the ``scan_in`` and ``scan_out``
groups, and the ring reset replicas in ``tile_ring_rst``. The runs must be repeated whenever a sign-off
run replaces their inputs, because the check fails on inputs newer than the reports.
