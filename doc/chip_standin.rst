Chip-level stand-in
===================

The chip takes ``dsm_top`` as one hard macro, through the views that ``make handoff`` writes (see
`Hand-off views <handoff.rst>`_). The stand-in uses those views as a chip would. It places the abstract in
a small die of its own, routes chip nets across the macro on every reserved M7 track and to a sample of
its pins, feeds the supplies at the macro's M9 pins, and times the nets to the macro with its Liberty views
and the budgets of its constraints. It is a check of the views, not a chip design. A passing run shows
that the router can use the reserved tracks and reach the pins without a rule violation, and that the
timing views give every sampled pin a timed arc.

Layout
------

The die is the macro's outline with a margin on each side. The macro's origin must lie on the chip's M4,
M5 and M7 tracks and on the row grid, or its pins and reserved tracks fall between the chip's tracks. In
x that is a multiple of 1.728 um (48 nm, 64 nm and the 54 nm site), in y a multiple of 2.16 um (48 nm
and the 270 nm row).

==========================  ===============================================================================
Item                        Value
==========================  ===============================================================================
Macro                       ``dsm_top`` abstract, 477.576 x 107.730 um, placed fixed at (31.104, 30.240) um
Die                         539.784 x 168.210 um (margins of 31.104 um west and east, 30.240 um south and
                            north)
Crossing nets               one on every reserved M7 track, from a port on the south edge (``cross_in``) to
                            a port on the north edge (``cross_out``), each port an M7 shape on the track
Chip flops                  ``DFFHQNx1_ASAP7_75t_L``, 4 um outside the macro's edge beside each sampled pin
West pins                   every signal pin, 101 of them with a flop; ``clk``, ``ring_clk`` and
                            ``scan_en`` come straight from chip ports on the west edge
North and south pins        every 8th drive pin of each edge, counted from the west end (``drive_data[0]``,
                            ``[8]`` to ``[152]`` north and ``[160]`` to ``[312]`` south), 40 flops
Supplies                    the macro's 14 ``VDD`` and 13 ``VSS`` M9 straps extended to the die's edges, two
                            1.6 um M8 straps of each net in the north and in the south margin, one M9 strap
                            of each net in each side margin, and M8 to M9 vias where a net's straps cross
Routing layers              M2 to M7 for signals
==========================  ===============================================================================

A flop that drives a macro input feeds its ``QN`` to the pin, and a macro output feeds a flop's ``D``. Each
flop is clocked by the clock that the hand-off constraints give the pin, and ``rst_n`` and
``ring_rst_n``, which carry a maximum delay instead of a port delay, by ``clk`` and ``ring_clk``. The
flops have no supply rails. The grid is checked for connectivity (``check_power_grid``) before they are
added.

The reserved tracks are read from the abstract itself. Each gap in its M7 obstructions holds one track,
at the gap's centre, and the gap at the west end of the outline is cut short by the edge. The build stops
if a track does not fall on one of the chip's M7 tracks.

The global router runs without capacity limits. Its gcells of 0.57 um straddle the macro's edges, where
it finds too few M7 tracks. With capacity limits, in trials during development, it moved crossing nets
near the west and east edges around the macro or onto a neighbour's reserved track. Detailed routing
checks every rule. Without the capacity limits the global router sends the ``clk`` net across the macro
on M6, and detailed routing needs a few iterations to take it off again, so it is given up to 8
(``STANDIN_ROUTE_ITERATIONS``).

Timing
------

Each corner is timed in its own session, with the kit's LVT cells of the corner, the macro's view of that
corner (``dsm_top_slow.lib`` at SS, ``dsm_top_fast.lib`` at FF), the stand-in's netlist and the
parasitics that the router extracted. The clocks, their uncertainty, the derates and the case analysis of
``scan_en`` are taken from ``dsm_top.func.sdc`` of the hand-off. The chip's ports carry the macro's port
names, so these lines apply unchanged.

The clocks stay ideal, because the stand-in has no clock tree. With ideal clocks the timer starts the
macro's clock pin earlier by the clock tree path of its view, the longest for setup and the shortest for
hold, so the macro's registers sit at the clock edge, as the chip's flops do. A chip tree would be
balanced to the mean arrival at the macro's registers, from which its port budgets count. Against that
balance the ideal run is optimistic by up to half the spread of the tree paths, 29 ps for ``clk`` at SS
(321.3 to 378.4 ps at zero slew in the views of R109) and 18 ps at FF (201.2 to 237.6 ps).

For every sampled pin the run reports the worst setup and hold slack, the macro's arc that the path takes
(the setup check against the clock pin for an input, the clock-to-output arc for an output), and the
chip's share of the path against the pin's budget in the hand-off constraints:

* For an input, the chip's share is the arrival at the pin, which must not exceed the input delay.
* For an output, the chip's share is the period less the setup uncertainty and the required time at the
  pin, that is the wire and the flop's setup, which must not exceed the output delay.

The resets have no port budget and no hold arc in the view, so they get a setup slack alone.

Running it
----------

You build the views if needed, then build, route, time and check the stand-in, with::

    make chip-standin

The results go to ``build/chip-standin/``. To try other views, for example a hand-off built into another
folder, set ``STANDIN_VIEWS`` to that folder and ``STANDIN_DIR`` to a new results folder.

================================  =================================================================
File                              Content
================================  =================================================================
``standin.def``, ``.odb``         the routed stand-in
``standin.v``, ``standin.spef``   its netlist and parasitics
``reserved_tracks.txt``           each crossing net with its track, in database units
``route.drc.rpt``                 the router's markers, empty when none are left
``timing_SS/``, ``timing_FF/``    ``pins.rpt`` (one line a pin), ``setup.rpt`` and ``hold.rpt`` (the
                                  worst paths through the macro), ``summary.txt`` (read by the check)
``check.rpt``                     the check's figures and verdict
================================  =================================================================

Check
-----

``flow/standin/check_standin.py`` reads the routed DEF, the router's log and report, the abstract, the
technology LEF and both timing summaries. It fails when any of these rules is broken, and when a file is
missing or holds a statement that it does not know.

==================  ========================================================================================
Item                Rule
==================  ========================================================================================
Router              the route finished and left no marker
Reserved tracks     every third chip M7 track from the macro's first one, 2488 in all
Crossing nets       one for each reserved track, and over the macro only M7 wire on its own track, which
                    covers the outline from the south edge to the north edge
Blockages           no other chip shape over the macro, of any net and layer, vias and supplies included,
                    except the part of a wire that lies within a pin of its own net on the pin's layer
Pins                every macro pin on a chip net (144) is overlapped by a wire of its net on its layer
Supplies            a chip M9 strap meets each M9 strap of ``VDD`` and ``VSS`` at both edges of the outline
Timing              at each corner, all 141 sampled pins timed through an arc of the macro, no negative
                    setup or hold slack, and the chip's share within every budget
==================  ========================================================================================

``make test-standin`` shows that the check fails on faulty results. It copies the results, makes one fault
in each copy and passes only if the check then fails with the expected message: a crossing net moved one
track off its own, a router marker, an M6 wire over the macro, a drive pin left unrouted, an M9 supply
strap removed, a setup violation at SS, a budget exceeded at FF, a missing FF summary, an unconstrained
pin, an unknown summary line and an unfinished route. Each message must be new against the check on the
unchanged results, so the test also runs on results that fail.

Results
-------

Release 2.1
~~~~~~~~~~~

``make own-checks`` in R109 passed the stand-in on the hand-off views of release 2.1 (`Hand-off views
<handoff.rst>`_, Results), whose abstract is that of release 2.0. The router left no marker, all 2,488
crossing nets lie on their own tracks, no chip shape lies over the macro, all 144 sampled macro pins are
reached, and all 141 timed pins pass through the macro's 844 arcs at each corner. The worst setup and
hold slacks were +199.6 ps and +72.0 ps at SS, and +330.2 ps and +30.9 ps at FF. Release 2.0's views had
passed in R98 with +176.2 ps and +80.7 ps at SS, and +322.2 ps and +35.1 ps at FF.

Budgets and slacks by group in R109 (ps):

================  ====  ==========  ========  ==========  ========  ======  ======
Pins              Pins  Setup SS    Hold SS   Setup FF    Hold FF   Budget  Margin
================  ====  ==========  ========  ==========  ========  ======  ======
``drive_data``    40    +698.0      +123.6    +822.5      +55.7     390     368.8
``stream_*`` in   33    +685.7      +182.3    +815.6      +91.4     500     439.7
``stream_ready``  1     +695.2      +150.4    +829.2      +70.4     500     484.0
``frame_sync``    1     +708.1      +211.9    +832.4      +106.1    610     532.2
``status_*``      4     +743.9      +117.6    +857.1      +53.1     555     539.0
``ring_in_*``     17    +9407.1     +142.6    +9674.2     +76.9     4000    3939.7
``ring_out_*``    17    +9776.9     +72.0     +9881.1     +30.9     4000    3984.1
``scan_in``       13    +616.1      +145.2    +751.7      +77.8     40%     328.9
``scan_out``      13    +199.6      +592.9    +330.2      +548.1    1%      1.1
resets            2     +877.3      none      +916.3      none      none    none
================  ====  ==========  ========  ==========  ========  ======  ======

The margin is the smaller of the two corners, which was SS for every group. At SS the chip's share of an
output path is 9 to 21 ps for a flop 4 um from the pin, and 57 to 78 ps of an input path. At 1 GHz the
``func`` budget of a scan output is 10 ps, of which the chip's flop 4 um from the pin takes 8.9 ps at SS,
so only 1.1 ps is left. Scan outputs are not sampled in ``func``.

Release 1.0
~~~~~~~~~~~

``make own-checks`` on the routed top of the sign-off run R14 (``runs/r06-closure.rst``), whose abstract
carries the rule width, passed the stand-in: no router marker, all 2,416 crossing nets on their own
tracks, no chip shape over the macro, all 144 sampled macro pins reached, and worst setup and hold
slack of +242.8 ps and +75.4 ps at SS and +376.7 ps and +31.7 ps at FF.

The finding that led to the rule width came from two development runs, both on commit ``c8ff04d`` with the routed top and the hand-off views in ``build/``:
one on the current views, and one on a copy whose abstract marks its M7 obstructions with the design rule
width of a minimum wire (below).

=================================  ========================  ===================================
Item                               Current views             Abstract with rule width
=================================  ========================  ===================================
Router markers                     4,816 (4,814 M7 spacing,  0
                                   2 shorts of ``clk``)
Crossing nets off their track      9 of 2,416 (``cross_0``   0 of 2,416
                                   to ``4``, ``2412`` to
                                   ``2415``)
Chip shapes over the macro         5 (``clk`` on M6 and M7)  0
Macro pins reached                 144 of 144                144 of 144
Worst setup, SS and FF             +230.3 ps, +375.2 ps      +230.3 ps, +375.2 ps (``scan_out[6]``)
Worst hold, SS and FF              +81.5 ps, +36.8 ps        +81.4 ps, +36.8 ps
                                                             (``ring_out_data[2]``)
Smallest budget margin, SS and FF  2.2 ps, 6.0 ps            2.2 ps, 6.0 ps (``scan_out``, 11.1 ps)
Timing arcs of the macro           844, used by all 141      844, used by all 141 sampled pins
Check                              FAIL, 16 faults           PASS
Run time on three cores            693 s, of which 691 s     13 s, of which 3 s routing
                                   routing (8 iterations)
=================================  ========================  ===================================

The current abstract is not routable across the reserved tracks. Every M7 obstruction of the abstract
covers the two tracks between a pair of reserved tracks as one strip 96 nm wide. The kit's M7 spacing
table asks 72 nm from a shape wider than 32 nm, and the gap leaves 32 nm on each side of a wire on the
reserved track, so the router marks the crossing nets over the whole height of the outline, and moves the
outermost ones around the macro::

    violation type: Metal Spacing
        srcs: net:cross_1204 inst:u_macro
        bbox = (262.2400, 30.2400) - (262.2720, 134.7300) on Layer M7

The layout itself has only minimum-width M7 shapes (32 nm wires and via enclosures) beside the reserved
tracks, so the tracks are free in the layout but not in the abstract. The hand-off check passed the
abstract because it keeps half a wire and the plain M7 spacing (48 nm) clear of each track. The abstract
passes the stand-in when its M7 obstructions carry ``DESIGNRULEWIDTH 0.032``, which makes the router take
the spacing of a minimum wire. The view script (``flow/lib/views.tcl``) now writes the abstract so, and the
hand-off check now keeps each reserved track clear of the spacing that each M7 obstruction takes by its
width, so it fails on the abstract without the rule width (``tests/test_handoff.sh``).

Budgets and slacks by group, from the run on the abstract with rule width (ps):

================  ====  ==========  ========  ==========  ========  ======  ======
Pins              Pins  Setup SS    Hold SS   Setup FF    Hold FF   Budget  Margin
================  ====  ==========  ========  ==========  ========  ======  ======
``drive_data``    40    +785.0      +130.6    +922.0      +62.8     390     369.4
``stream_*`` in   33    +800.0      +173.9    +933.5      +89.1     500     439.7
``stream_ready``  1     +765.0      +133.6    +919.8      +60.7     500     484.1
``frame_sync``    1     +821.0      +207.8    +945.8      +103.4    610     532.3
``status_*``      4     +864.6      +108.6    +973.9      +50.6     555     539.1
``ring_in_*``     17    +9404.0     +134.0    +9672.3     +66.7     4000    3936.7
``ring_out_*``    17    +9789.6     +81.4     +9880.9     +36.8     4000    3984.1
``scan_in``       13    +497.3      +141.3    +749.2      +68.1     40%     373.3
``scan_out``      13    +230.3      +633.0    +375.2      +591.4    1%      2.2
resets            2     +986.7      none      +1028.6     none      none    none
================  ====  ==========  ========  ==========  ========  ======  ======

The margin is the smaller of the two corners, which was SS for every group. The chip's share of an
output path is 9 to 21 ps for a flop 4 um from the pin, and 57 to 78 ps of an input path. The
``func`` budget of a scan output (1% of the period, 11.1 ps) leaves the chip room for little more than a
flop beside the pin. Scan outputs are not sampled in ``func``.

Not checked
-----------

* The stand-in's GDS was not run through a DRC deck. The router's own count is the only rule check.
* Shift mode, the typical corner and the macro's netlist and parasitics were not used. Only the ``func``
  Liberty views were timed, with ideal clocks and without crosstalk.
* The chip's flops have no supply rails, and no IR drop was computed for the chip's grid.
* Only every 8th drive pin was routed. The other drive pins and the east edge were not tried.
* The global router ran without capacity limits, so its congestion figures do not apply.
