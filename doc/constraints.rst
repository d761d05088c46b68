Timing constraints
==================

Both levels of Riebeckite-DSM are timed in two modes. In ``func`` the core clock ``clk`` runs at 1 GHz and
``scan_en`` is 0. In ``shift`` every clock runs at 100 MHz and ``scan_en`` is 1. ``ring_clk`` runs at
100 MHz in both modes and is asynchronous to ``clk``. All times in the constraints are in ps and all loads
in fF, the units of the ASAP7 Liberty files.

=======================================  =========  =====  ===========  =========
File                                     Level      Mode   ``clk``      scan_en
=======================================  =========  =====  ===========  =========
``constraints/dsm_tile.func.sdc``        dsm_tile   func   1000 ps      0
``constraints/dsm_tile.shift.sdc``       dsm_tile   shift  10000 ps     1
``constraints/dsm_top.func.sdc``         dsm_top    func   1000 ps      0
``constraints/dsm_top.shift.sdc``        dsm_top    shift  10000 ps     1
=======================================  =========  =====  ===========  =========

Each mode file sets the period and the mode's values and then sources the common file of its level
(``dsm_tile.common.sdc`` or ``dsm_top.common.sdc``). You read the mode file, never the common file alone.
The sign-off configurations ``signoff/dsm_tile.toml`` and ``signoff/dsm_top.toml`` name the mode files and
hold the budgets below as the project's limits, beside the specification's locked limits.

Clocks and variation
--------------------

============  ===========  ========  ===================  ====================
Clock         Period       Modes     Setup uncertainty    Hold uncertainty
============  ===========  ========  ===================  ====================
``clk``       1000 ps      func      33 ps                8 ps
``clk``       10000 ps     shift     33 ps                8 ps
``ring_clk``  10000 ps     both      33 ps                8 ps
============  ===========  ========  ===================  ====================

Cell and net delays are derated by 5%, early by 0.95 and late by 1.05, on data and clock paths alike. Both
clocks are ideal until the clock tree is built. Once the flow has set ``::clock_tree_built`` to 1 and read
the constraints again, every clock is propagated.

Port budgets
------------

Every port budget counts from the mean clock arrival at the level's own registers, which
``at_mean_arrival`` of the sign-off command's ``sdc.tcl`` gives. Before the tree it returns
``-clock CLOCK``, and after the tree it adds a ``-reference_pin`` on the register nearest the mean.
The constraints therefore set clocks, case analysis, drivers, loads and derates first and the port delays
after them. You must not move a port delay above those lines, and you must not type a measured arrival
into a budget.

Every clocked input and output has a minimum delay of 0 ps, so each level holds its own hold margin at
its ports.

Top
~~~

The budgets of the functional ports are the specification's. The mode ``shift`` keeps the same absolute
values, which are easily met at 10 ns.

=========================================  ===========  ====  =========  ==========  ===================
Ports                                      Clock        Dir   Max delay  Driver or   Remark
                                                                         load
=========================================  ===========  ====  =========  ==========  ===================
``stream_valid``, ``stream_data``          clk          in    500 ps     BUFx4       sample stream
``stream_ready``                           clk          out   500 ps     10 fF
``frame_sync``                             clk          in    610 ps     BUFx4
``drive_data``                             clk          out   390 ps     4 fF        power stages abut
``status_*``                               clk          out   555 ps     10 fF
``ring_in_*``                              ring_clk     in    4000 ps    BUFx4
``ring_out_*``                             ring_clk     out   4000 ps    10 fF
``scan_in``                                chain clock  in    40%        BUFx4       `Scan ports`_
``scan_out``                               chain clock  out   1 or 20%   10 fF       `Scan ports`_
``rst_n``, ``ring_rst_n``                  none         in    1 period   BUFx4       `Exceptions`_
``scan_en``                                none         in    static     BUFx4       case analysis
``clk``, ``ring_clk``                      clock        in               BUFx8
=========================================  ===========  ====  =========  ==========  ===================

Tile clock plan
~~~~~~~~~~~~~~~

Each tile builds its own tree from its ``clk`` pin, which the plan estimated at about 180 ps at SS below
the pin (125 to 145 ps in the routed tile's timing view of run R10). The top taps its own registers (the column banks in the middle channel
and the west strip) later than the tile pins by the same amount, so the top's registers and the tile's
registers sit near the same arrival. Because both levels count their budgets from their own mean register
arrival, the tree's delay drops out of the port budgets. It appears in the tile's timing view, and the top's
tree is balanced against that view.

Note that the tile's root clock gate sits at the root of the tile's tree, a tree's delay ahead of the
tile's registers. After the tree is built, ``tile_run`` into the gate's enable is therefore timed with that
delay less than a register input. Before the tree, with ideal clocks, this loss is not seen.

Tile
~~~~

The tile's locked limits give no port budgets, so the tile's budgets are derived from the top's. Most tile
ports face the middle channel, where the top's register or repeater stands a few um away. The top's part
of such a path is the same for inputs and outputs at SS:

=====================================================  ========
Top's part of a middle-channel path at SS              Delay
=====================================================  ========
Column register, clock to output (DFFHQNx1, derated)   63 ps
Repeater (BUFx4, derated)                              28 ps
About 20 um of M4 from the bank to the pin             5 ps
Top's registers later than the tile's mean             100 ps
Margin                                                 54 ps
Total, the tile's input or output delay                250 ps
=====================================================  ========

The 100 ps allowance is the skew limit across the block. It covers a top register that ends up later than
the tile's mean arrival after both trees are built. An output into the top's register (``overload``) takes
the same 250 ps, because a register's setup (17 ps) is shorter than its clock to output.

``drive_data`` leaves the tile for the die edge. The top's budget of 390 ps applies at the die pin, so the
tile adds the top's port buffer (BUFx4 into 4 fF, about 30 ps derated), up to 10 um of wire and 25 ps for
a difference between the two levels' mean arrivals, which gives 450 ps.

The ring ports join neighbouring ring nodes. The 10 ns ring cycle, less the 33 ps uncertainty, is split
into the sending node (from its clock to its pin), the hop between the nodes and the receiving node (from
its pin to its register). An input and an output delay of 6000 ps leave each tile 3967 ps and the hop
2033 ps. The longest hop, from the east end of the north row across the middle channel, is about 60 um.

=================  ===========  ====  =========  ============  ===================================
Ports              Clock        Dir   Max delay  Left in tile  Remark
=================  ===========  ====  =========  ============  ===================================
``bcast_*``        clk          in    250 ps     717 ps        from the column bank
``tile_run``       clk          in    250 ps     about 490 ps  to the root gate, less its 41 ps
                                                               setup and the tree's delay
``tile_rst``       clk          in    250 ps     717 ps        from the column bank
``drive_data``     clk          out   450 ps     517 ps        to the die edge
``overload``       clk          out   250 ps     717 ps        to the top's register
``tile_ring_rst``  ring_clk     in    6000 ps    3967 ps       from the top's ring reset tree
``ring_in_*``      ring_clk     in    6000 ps    3967 ps       from the previous node
``ring_out_*``     ring_clk     out   6000 ps    3967 ps       to the next node
``scan_in``        chain clock  in    80%                      `Scan ports`_
``scan_out``       chain clock  out   25%                      `Scan ports`_
=================  ===========  ====  =========  ============  ===================================

"Left in tile" is the period less the uncertainty and the delay, before the register's own setup.

Scan ports
~~~~~~~~~~

Scan chains 0 to 3 of a tile run on ``clk`` and chain 4 on ``ring_clk``. At the top, chains 0 to 3, 5 to 8,
10 and 11 run on ``clk`` and chains 4, 9 and 12 on ``ring_clk``. Each scan port is constrained against its
chain's clock, as a share of that clock's period, so the same share serves both modes.

Each chain ends in a lockup latch at its ``scan_out``, which opens on the falling edge. A chain hop from
one tile to the next therefore has half a cycle, and the tile budgets split that half cycle:

======================================================  ============  =============
Part of a hop between two tiles                         shift, 10 ns  func, 1000 ps
======================================================  ============  =============
Latch closed until the falling edge (50%)               5000 ps       500 ps
Sending tile, latch to pin (``scan_out`` at 25%)        2467 ps       217 ps
Hop between the tiles                                   533 ps        83 ps
Receiving tile, pin to register (``scan_in`` at 80%)    1967 ps       167 ps
======================================================  ============  =============

The minimum delay of ``scan_in`` is 50 ps in both modes. It comes from the earliest that either driver
of a tile's scan input can change it, measured at FF in the flat run R90 against the mean ``clk``
arrival at the receiving tile's registers:

======================================================  ============  =============
Minimum arrival at a tile's ``scan_in``, FF             shift, 10 ns  func, 1000 ps
======================================================  ============  =============
Neighbour's lockup latch, open from the falling edge    5000 ps       500 ps
Top's repeated route from a west pin (``g_tile[7]``)    121 ps        121 ps
Earlier of the two                                      121 ps        121 ps
Less the block's ``clk`` skew at FF                     36.5 ps       36.5 ps
Less a margin for a rebuilt top route                   34.5 ps       34.5 ps
Minimum ``scan_in`` delay                               50 ps         50 ps
======================================================  ============  =============

The route from the west pin enters only the first tile of a row (``g_tile[7]`` and ``g_tile[15]``). The
top's own ``scan_in`` budget has a minimum of 0 from its mean register arrival, 199 ps after the edge
at the macro's ``clk`` pin, and the route's repeaters and about 490 um of wire add 146 ps. The first
tile's input therefore changes 347 ps after the edge, while that tile's registers take it between 220.5
and 230.9 ps. A share of the period would not hold in
both modes, because 5% of the shift period (500 ps) is far later than the route's arrival, so the
minimum is given in ps. With a minimum of 0, the hold repair put 24 to 43 ps of delay cells (at FF) on
each scan input, about 98 ps at SS, for an arrival that cannot occur in the macro. The top's hold check
at the tile pins and the flat run keep the route's real arrival under test. On the layouts of release
2.0 (R98) the route reaches ``g_tile[15]`` 102 ps after that tile's registers at FF, the block's ``clk``
skew is 26.5 ps, and the flat hold slack at the first tiles' scan inputs is +86.6 ps.

The tile's other inputs keep a minimum of 0, although the hold repair puts one delay cell on each of
them (at FF, R84: 17 to 27 ps on ``bcast_i`` and ``bcast_q``, 10 to 12 ps on six ``ring_in_data`` bits
and 14 ps on ``tile_ring_rst``). Each is driven by a register on the same edge of its clock: the
column bank for ``bcast_*`` and the previous ring node or the top's ring reset register for the ring
ports. Such a register can take the edge later than the receiving tile (up to 22.5 ps for ``clk`` and
24.8 ps across the block for ``ring_clk`` at FF, R90), which uses up its clock to output and wire, so no
minimum above 0 is safe there.

The top gives ``scan_in`` 40% of the period, which leaves 40% for the wire from the west edge to the first
tile of a row. In ``shift`` it gives ``scan_out`` 20%, which leaves about 500 ps for the wire from the last
tile of a row back to the west edge after the tile's own share. In ``func`` the top's scan outputs are not
sampled. They get a light budget of 1% (10 ps), so that the chain ends stay timed without a timing
exception, and the sign-off command needs an output delay above 0 on every output of the mode. A chain end
from an east tile needs about 590 ps from the falling edge to the west edge. The scan inputs of the top's
own chains reach no register in ``func``, because ``scan_en`` is 0.

Drivers and loads
-----------------

=====================  ========================================================================
Value                  Derivation
=====================  ========================================================================
BUFx4 on data inputs   the driving repeater of the chip (top) or of the middle channel (tile)
BUFx8 on clocks        the last stage of the chip's or the top's clock tree, the strongest
                       drive (8) that sign-off accepts on a port
4 fF, top drive pins   the power stage's input (about 0.5 fF) and up to 20 um of wire at
                       0.17 fF/um
10 fF, other top       a chip-level input (about 0.5 fF) and about 55 um of wire on the west
outputs                edge
4 fF, tile outputs     the top's repeater or register (0.55 fF) and about 20 um of wire
=====================  ========================================================================

Wire capacitance is the platform's signal value of 0.17 fF/um.

Exceptions
----------

Every exception carries its reason in a comment right above it in the constraints. There are no clock
groups and no false paths that cover whole clocks or whole ports.

===================  =====  =====  ===================================================================
Exception            Level  Modes  Reason
===================  =====  =====  ===================================================================
Case analysis        both   both   ``scan_en`` is static in each mode
Reset bound          top    both   ``set_max_delay -ignore_clock_latency`` of one func period from
                                   ``rst_n`` and ``ring_rst_n``. Both are asserted asynchronously and
                                   released through ``dsm_reset_sync``.
Reset hold           top    both   ``set_false_path -hold`` from the same ports, which have no hold
                                   relation to either clock
Crossing bound       top    both   ``set_max_delay -ignore_clock_latency`` of one func period
                                   between ``clk`` and ``ring_clk``, both ways. Every crossing ends in
                                   a two-flop synchronizer or is a word that a synchronized request
                                   qualifies.
Crossing hold        top    both   ``set_false_path -hold`` between the clocks, both ways, because
                                   they are asynchronous
Weight bound         tile   both   ``set_max_delay -ignore_clock_latency`` of one func period from
                                   ``ring_clk`` to ``clk``. The active weight loads the pending weight
                                   only on a synchronized commit.
Weight hold          tile   both   ``set_false_path -hold`` from ``ring_clk`` to ``clk``
===================  =====  =====  ===================================================================

Every bound is one period of ``clk`` in ``func`` (``$func_period``, 1000 ps), in both modes. A word that
crosses beside its request (the frame length word, the pending weight) then settles before the
synchronized request can enable its capture, which takes at least two core edges. The bits of a level
that is synchronized as a group (the commit handshake, the sticky status bits) arrive within one cycle of
each other. The mode ``shift`` keeps the bound of ``func`` and not its own 10 ns period, because the
bound is a property of the layout and not of the clock that runs in test. One shift period would let the
bits of a crossing word arrive up to ten ``func`` cycles apart without a failing path, and a layout that
is signed off in ``shift`` is the layout that runs in ``func``. The configurations therefore set
``max_delay_ns = 1.0``, so that sign-off fails any bound in either mode that exceeds one ``func`` period.

The crossings themselves are listed in the sign-off configurations:

===========  ==============  =======================================================================
Level        Scheme          Crossing
===========  ==============  =======================================================================
top          reset           ``rst_n`` and ``ring_rst_n`` into their reset synchronizers
top          synchroniser    transmit enable, arm and cancel, length request and acknowledge, status
                             clear, commit state, core reset and sticky status bits
top          qualified       the frame length word, captured on the synchronized request
tile         other           pending weight to active weight. Its enable comes from the tile port
                             ``bcast_commit``, so the tile-level check cannot see the top's
                             synchronizer. The commit runs of the testbench cover it.
===========  ==============  =======================================================================

Settings for the flow
---------------------

The constraints read three global variables that the flow may set before it reads a mode file.

======================  =======  ==========================================================================
Variable                Default  Effect when set to 1
======================  =======  ==========================================================================
``::clock_tree_built``  0        clocks are propagated and port budgets take a reference pin
``::scan_en_free``      0        ``scan_en`` is left free, so that repair also sees the shift paths
``::timing_view``       0        tile only: ``scan_en`` is left free and the clocks get no driving cell
======================  =======  ==========================================================================

Read the constraints again after the clock tree is built, with ``::clock_tree_built`` set to 1, and before
timing repair. Write the tile's timing views from ``dsm_tile.func.sdc`` with ``::timing_view`` and
``::clock_tree_built`` both set to 1, one corner a session. A driving cell on the clock port would otherwise
be counted into every arc of the view, and a view written with ``scan_en`` held at 0 has no scan arcs, so
the top could not time its chains in ``shift``.

What was checked
----------------

The constraints were read without errors or unmatched objects by the timer, by synthesis and by the
router, on the flow's synthesized netlists of the RTL in the repository. The sign-off command judged them
on those netlists, in both modes and at the SS, TT and FF corners:

=========  ====================================  ==================================  =========
Level      Run                                   Result                              Endpoints
=========  ====================================  ==================================  =========
dsm_tile   ``--early build/dsm_tile/synth.v``    sdc, constrained, exceptions pass   2582
dsm_tile   ``--early`` on the placed DEF         the same and the tap rule pass      2582
dsm_top    ``--early build/dsm_top/synth.v``     sdc, constrained, exceptions pass   5396
dsm_tile   ``--only crossings``                  pass, weight crossing not verified
dsm_top    ``--only crossings``                  pass
=========  ====================================  ==================================  =========

The early runs count the timed endpoints in the last column. At the top, the tile was represented by the
flow's timing views of the placed tile. The crossing runs read each netlist from a floorplan without
placement, because no routed layout exists yet. Before the scan chains were stitched, no scan path and no
``scan_out`` budget could be judged.

Slack, the port budgets after the clock tree, the reference pins and the scan paths are not checked yet.
They need a routed layout and stitched scan chains.
