Hand-off views
==============

The chip takes ``dsm_top`` as one hard macro. Its views are made from the routed top, that is from
``build/dsm_top/final.odb`` and the netlist, GDS and extraction written beside it, together with the
routed tile's views, netlist and extraction in ``build/dsm_tile``. This page tells you what each view
contains, how it is made and how it is checked. It describes the views of release 2.1 on main, which are
made and checked as those of release 2.0 were. Those of release 1.2 are described under `Release 1.2
views`_.

Views
-----

The views are written to ``build/dsm_top/handoff/``.

=========  ==============================  =====================  ==========================================
View       File                            Corner or mode         How it is made
=========  ==============================  =====================  ==========================================
GDS        ``dsm_top.gds``                 every corner           copy of the routed layout, with the tiles'
                                                                  and the kit's cell layouts merged in
LEF        ``dsm_top.lef``                 every corner           abstract of the routed database, with the
                                                                  reserved M7 tracks opened
Liberty    ``dsm_top_slow.lib``            SS, 0.63 V, 100 C      timing model of the routed database in
                                                                  mode ``func`` with the corner's
                                                                  extraction, one session a corner
Liberty    ``dsm_top_typical.lib``         TT, 0.70 V, 25 C       as above
Liberty    ``dsm_top_fast.lib``            FF, 0.77 V, 0 C        as above
Liberty    ``dsm_top_shift_slow.lib``      SS, 0.63 V, 100 C      timing model of the routed database in
                                                                  mode ``shift`` with ``scan_en`` free and
                                                                  the corner's extraction, one session a
                                                                  corner
Liberty    ``dsm_top_shift_typical.lib``   TT, 0.70 V, 25 C       as above
Liberty    ``dsm_top_shift_fast.lib``      FF, 0.77 V, 0 C        as above
Netlist    ``dsm_top.v``                   every corner           routed netlist of the tile, followed by
                                                                  that of the top, without filler cells
SPEF       ``dsm_top.slow.spef``           SS                     the top's extraction stage, with each tile
                                                                  as a block
SPEF       ``dsm_top.typical.spef``        TT                     as above
SPEF       ``dsm_top.fast.spef``           FF                     as above
SPEF       ``dsm_tile.slow.spef``          SS                     the tile's extraction stage, for each
                                                                  instance ``g_tile[c].u_tile``
SPEF       ``dsm_tile.typical.spef``       TT                     as above
SPEF       ``dsm_tile.fast.spef``          FF                     as above
SDC        ``dsm_top.func.sdc``            ``func``               the project's constraints, read on the
                                                                  routed top with the slow corner's
                                                                  extraction and written back resolved
SDC        ``dsm_top.shift.sdc``           ``shift``              as above
Manifest   ``dsm_top.manifest.md5``                               md5 of every file above, in the format of
                                                                  ``md5sum -c``
=========  ==============================  =====================  ==========================================

The corners are those of the kit's NLDM libraries (SS is the platform's WC set, FF its BC set). Each
timing view is written in a session that holds only that corner's libraries, the tile's view of the
same corner and the top's extraction of that corner. With two corners loaded in one session, the fast
model takes the slow clock-to-output.

Abstract
--------

Pins lie on M4 (west edge) and M5 (north and south edges). The supplies ``VDD`` and ``VSS`` are pins on
the M9 straps of the top's mesh. Every layer that the macro uses, M1 to M9, is blocked over the whole
outline, except the reserved M7 tracks. You connect the chip's supply to the M9 pins. Apart from the
reserved tracks, the chip routes nothing across the macro.

The M7 tracks of the die start at the first track (x0) and repeat every 64 nm. The track at
x0 + k·64 nm is reserved for the chip when k is a multiple of 3, over the whole height of the outline.
The abstract leaves each reserved track free over half a wire width plus one M7 spacing on each side
(16 + 32 = 48 nm), so a minimum-width wire of the chip on that track keeps its spacing to the obstructions.
The layout itself has no M7 shape there, power included.

Timing views and constraints
----------------------------

There are two timing views at each corner. Both are written from the constraints without their
``set_driving_cell`` lines, because a driving cell on the clock port would be counted into every arc of
the model. The clock pins carry the insertion delay of the top's tree and the tiles' trees as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

* ``dsm_top_CORNER.lib`` models mode ``func``, with ``scan_en`` held at 0. It has setup and hold arcs on
  every ``scan_in`` and clock-to-output arcs on every ``scan_out``, because the scan flops' checks on
  ``SI`` and the lockup latches do not depend on ``scan_en``, but it has no arc on ``scan_en``.
* ``dsm_top_shift_CORNER.lib`` is written from ``dsm_top.shift.sdc`` with ``scan_en`` left free. A case
  value on ``scan_en`` would remove its arcs, so the view holds the arcs of both modes: every arc of the
  func view of its corner, and setup and hold arcs on ``scan_en`` against ``clk`` and ``ring_clk``.

Use the shift view when you time the chip's scan shift, and the func view in ``func``. In the
development run of release 1.0's shift views, timed in ``func`` at SS, the shift view gave the same
slack as the func view on every port except the hold of ``ring_in_valid`` (11.5 ps more). That
comparison was not repeated on the views of release 2.0 or 2.1. The chip's own constraints must hold
``scan_en`` by case analysis in each mode, as the macro's do, because the macro's constraints give
``scan_en`` no budget.

The two SDC files hold the constraints of ``constraints/dsm_top.func.sdc`` and
``constraints/dsm_top.shift.sdc`` as they apply to the routed top, in plain SDC, so they need none of
the project's Tcl procedures. The port budgets count from the mean clock arrival of the routed tree,
so every input and output delay names a register clock pin of the macro as its reference
(``-reference_pin``). That pin is chosen on the slow corner's extraction, with the slow libraries.
The driving cells and loads are those of the macro's own sign-off. The reasons for the timing
exceptions are given beside them in ``constraints/dsm_top.common.sdc``.

Parasitics
----------

Each routed level is extracted by the flow's extraction stage (``make -f flow/lib/flow.mk LEVEL=LEVEL
extract``, ``flow/lib/flow.mk``, ``flow/lib/extract.tcl``) after its GDS. The stage reads the level's
``final.def`` with the kit's extraction rules and the cut resistances that the sign-off command reads,
and writes ``final.slow.spef``, ``final.typical.spef`` and ``final.fast.spef`` beside it. The router's
own extraction (``final.spef``) leaves every via at 0 ohm, because the technology LEF gives the cuts no
resistance, and on the layouts of release 2.0 the views written from it were up to 22 ps optimistic on
port paths against the sign-off runs (R90, ``runs/r17-full-pass-2.0.rst``). The kit's rules hold one
model, so the three files of a level hold the same parasitics, and only their names tell the corners
apart.

Every timing view of both levels reads that extraction:

* the tile's views in ``build/dsm_tile/views/`` (``make views``), which the top's flow and the top's
  sign-off read for the tiles,
* the top's func and shift Liberty views of the hand-off, each with the file of its own corner,
* the hand-off constraints, which resolve their reference pins on the slow corner's file.

The view script falls back to the router's ``final.spef`` without a word when a corner's file is
missing. Each view stage of a routed level therefore looks for the line ``== reading
build/LEVEL/final.CORNER.spef`` in its session log, and stops with an error if it is not there. The
hand-off copies each level's three files as ``dsm_top.CORNER.spef`` and ``dsm_tile.CORNER.spef``. For
flat timing at a corner, read ``dsm_top.CORNER.spef`` for the top and ``dsm_tile.CORNER.spef`` with
``-path g_tile[c].u_tile`` for each tile.

Building the views
------------------

You build the views with::

   make handoff

This first brings the routed top and both levels' extraction up to date, then writes the views and the
manifest and runs the check below. The abstract, each timing view and each constraint file are written
by the router in a session of their own. If you call ``flow/lib/flow.mk`` directly, give it the
``THREADS`` value that the layout was built with (8 from the top ``Makefile``), because ``THREADS`` is
part of every stage hash.

To build from copies, for example while the top is being rebuilt, point these variables at them:

======================  =========================  ========================================================
Variable                Default                    Content
======================  =========================  ========================================================
``HANDOFF_DIR``         ``build/dsm_top/handoff``  the views and the manifest (session logs go to
                                                   ``HANDOFF_DIR.work``)
``HANDOFF_SOURCE_DIR``  ``build/dsm_top``          ``final.odb``, ``.def``, ``.v`` and ``.gds`` of the top,
                                                   and its extraction ``final.CORNER.spef``
``HANDOFF_MACRO_ROOT``  ``build``                  ``dsm_tile/views/``, ``dsm_tile/final.v`` and the tile's
                                                   extraction ``dsm_tile/final.CORNER.spef``
======================  =========================  ========================================================

The manifest lists exactly the files that the hand-off writes. Before it is written, every other file
of ``HANDOFF_DIR`` is deleted and named on the console (``removed FILE``), so that a folder that held an
earlier hand-off, such as release 1.x's ``nominal`` SPEF files, passes the check only once they are
gone.

Checking the views
------------------

``scripts/check_handoff.py`` reads every view and fails when one of these rules is broken:

=================  ==========================================================================================
View               Rule
=================  ==========================================================================================
every file         it exists, is not empty, and matches its md5 in the manifest, which lists exactly the
                   files of the folder
GDS                ``dsm_top`` is the only top structure, every referenced structure is defined, the tile's
                   layout is present, the outline equals the routed one, and no M7 shape lies within 48 nm
                   of a reserved track's centre line
LEF                the size equals the routed outline, every pin has a shape, there are supply and ground
                   pins, no M7 obstruction or pin comes within 48 nm of a reserved track's centre line,
                   every M7 shape of the GDS lies under an M7 obstruction, and every signal pin shape is a
                   pin shape of the GDS, labelled with the pin's name
Liberty            each corner of each mode has the pins of the LEF (``VDD`` and ``VSS`` as ``pg_pin``) and
                   the ports of the netlist with the same directions, the kit's voltage and temperature of
                   its corner, and clock-to-output arcs, no arc of which equals that of another corner. The
                   median of the first entries of these tables, and the insertion delay of each clock pin,
                   fall from slow to typical to fast.
Shift Liberty      at every corner, every ``scan_in`` and ``scan_en`` has a setup and a hold arc and every
                   ``scan_out`` a clock-to-output arc, each related to a clock pin, and for the scan ports
                   to the clock that ``dsm_top.shift.sdc`` gives the port. The median clock-to-output of
                   the ``scan_out`` pins falls from slow to typical to fast. Every arc of the func view of
                   the same corner is present.
Netlist            ``dsm_top`` has the ports of the LEF, every ``dsm_`` module that it places is defined in
                   the file, and the tiles are ``g_tile[0].u_tile`` to ``g_tile[C-1].u_tile``, with C the
                   width of ``drive_data`` divided by 20
SPEF               one file a corner for each level (``--extraction slow typical fast``), each of its
                   design, holding nets and listing the ports of its module
SDC                each file stands alone (no ``source``), defines the clocks that the Liberty marks as
                   clocks, holds ``scan_en`` at 0 in ``func`` and at 1 in ``shift``, and names only ports
                   and instances of the netlist
=================  ==========================================================================================

The check reads ``final.def`` and the abstract through OpenROAD (``flow/lib/layout_figures.tcl``), which
gives the outline, the M7 track pattern, the width and spacing of M7 from the technology LEF, and the
abstract's size, pins, pin shapes and obstructions. Reading ``final.def`` needs the cell and tile LEF files
that it places, which you give with ``--lef`` (the flow's ``SC_LEF`` by default). The reserved tracks are
taken from that track pattern. The GDS, Liberty, netlist, SPEF and SDC files are parsed by the check
itself. A file that cannot be read, a warning or error of OpenROAD's reader, or a statement that the check
does not know fails the check.

``tests/test_handoff.sh`` shows that the check and the view timing below fail on faulty views. It links
a good hand-off into a temporary folder, confirms that it passes both, and then makes one fault at a
time. The check must fail on each of these:

* an abstract that blocks every M7 track, and one with ``clk`` moved by 1 um
* a timing view without ``frame_sync``, and a fast view with the slow clock-to-output
* a fast shift view without the arcs of ``scan_en``, the func view handed off as the slow shift view, a
  typical shift view that times chain 4 on ``clk``, a fast shift view with the slow delays, and a missing
  typical shift view
* a missing netlist, empty shift constraints, a view changed after the manifest, an unknown LEF
  statement, an M7 wire on a reserved track of the GDS, a missing DEF and a DEF cut off halfway

The view timing must fail on a slow shift view without ``scan_out`` arcs, on ``frame_sync`` budgeted at
1100 ps, and on a constraint that the chip-side copy does not know. The test passes only if every fault
fails with the expected message::

   make -f flow/lib/flow.mk LEVEL=dsm_top THREADS=8 test-handoff

The check expects the SPEF of each corner by default (``--extraction``), as the hand-offs of releases 2.0
and 2.1 hold them. In R99, on the views of release 2.0, the good hand-off passed and every faulty one
failed with its message, and in R117 the same held on the views of release 2.1.

Timing the views
----------------

``scripts/handoff_timing.py`` times the views alone, the way the chip reads them, against the port
budgets of the macro's constraints. It writes a wrapper ``dsm_top_chip`` with one instance ``u_macro`` of
``dsm_top`` and a port of the same name for every pin, and a chip-side copy of ``dsm_top.MODE.sdc`` for
each mode and corner. OpenSTA (``sta``) then times the wrapper with the view of the mode, that is
``dsm_top_CORNER.lib`` in ``func`` and ``dsm_top_shift_CORNER.lib`` in ``shift``, and with the kit's cell
libraries of the corner for the drivers that the constraints name. It runs at SS and FF in both modes.

The chip-side copy keeps the budgets, drivers, loads, derates, case analysis and exceptions of the
hand-off SDC, with these changes:

======================================  ===================================================================
Change                                  Reason
======================================  ===================================================================
``-reference_pin`` is removed from      The reference registers lie inside the macro. The view's arcs
every port delay                        count from the insertion delay that its clock pins carry, which
                                        stands in for the reference register's arrival.
``set_propagated_clock`` and the        The view holds the macro's trees, and the views were written
driving cells of ``clk`` and            without these drivers. The wrapper's clocks stay ideal.
``ring_clk`` are removed
The bound from ``rst_n`` and            Timed against the view, a bound that ignores clock latency leaves
``ring_rst_n`` is cut by the view's     out the macro's insertion delay (about 310 ps more slack on
insertion delay of the capturing        ``rst_n`` at SS than on the routed top of release 1.0). The cut
clock                                   leaves the bound on the safe side.
======================================  ===================================================================

A statement of any other kind stops the run, so that nothing is left out unseen. Each port belongs to a
group of the constraints, and the scan ports are split by the clock of their chain. The run fails when:

* a port has no setup check, or no hold check where the constraints keep its hold
* the worst setup or hold slack of a group is negative
* a port belongs to no group
* a clock period is shorter than the view's minimum period
* the timer fails or times out, or its report stops early or holds a line that is not understood

``scan_en`` is held by case analysis in both modes, as in the macro's constraints, so none of its arcs
is timed. The constraints give ``scan_en`` no budget. Run it with::

   make -f flow/lib/flow.mk LEVEL=dsm_top THREADS=8 handoff-timing

It first brings the views up to date, as ``make handoff`` does.

The wrapper, the chip-side constraints and the logs go to ``build/dsm_top/handoff.work/timing/``, and the
table of worst slacks to ``build/dsm_top/handoff.work/handoff_timing.rpt``.

Note that the view run is close to, but not the same as, timing the routed top. The difference is where
the budgets count from, not the arcs, as the next section shows. It shows that every port is timed
against its budget, and it does not replace the macro's own sign-off or flat timing.

Arcs against the routed top
---------------------------

``make view-arcs`` compares the timing views' arcs with the routed paths of both levels, timed flat by
OpenSTA on the netlists and parasitics of the sign-off runs (``build/signoff/LEVEL/layout/final.v`` and
``parasitics/CORNER.spef``), with the constraints' 5% derates and a 20 ps transition in place of every
driving cell (``flow/lib/view_arcs.mk``, ``flow/lib/view_arcs.tcl``, ``scripts/compare_view_arcs.py``).
At SS and FF it reads 15 ports of the functional groups in mode ``func`` against the func views (60
arcs) and the 13 ``scan_in`` and 13 ``scan_out`` pins in mode ``shift`` against the shift views (104
arcs). It fails when an arc is more than 5 ps optimistic, and lists an arc more than 5 ps pessimistic
without failing. ``scan_en`` is not compared, because the constraints hold it by case analysis in both
modes, so the routed top has no path from it. ``tests/test_view_arcs.sh`` feeds it faulty inputs, each
of which must fail.

The views write each clock-to-output arc and the insertion delay of each clock pin without the 5% derate,
and each setup and hold arc with it. Your chip must derate the macro's cell delays as it derates its own.
A chip that leaves the macro out of its derate reads every output 5% optimistic. In the SS view of
release 2.1 (Results) the clock-to-output arcs run from 361 to 632 ps at their first table entry, so
that is 18 to 32 ps.

On the views of release 1.0, with that derate applied, 8 of the 60 arcs are more than 5 ps optimistic.
The largest are the hold of ``ring_in_data[15]`` (9.8 ps), the clock to output of ``ring_out_data[0]``
(7.4 ps) and the hold of ``stream_valid`` (6.4 ps), all at SS. The cause is the parasitics: the views are
written from the router's own extraction, while sign-off extracts again and finds slightly slower wires
(13.1 fF against 11.7 fF on ``clknet_0_clk``). Against the router's parasitics the same views agree
within 1.2 ps, and trial views written from the sign-off parasitics agree with the sign-off paths
within 1.2 ps, except the hold of ``ring_in_valid``, which is 9.4 ps pessimistic in every comparison.
The views of release 1.1 are still written from the router's parasitics. Those of release 1.2 are
written from the sign-off extraction, and none of their arcs is more than 5 ps optimistic (`Release 1.2
views`_).

On the views of release 1.0, the view run read 40 to 60 ps more slack than the routed top on the stream
and frame inputs. The difference comes from the budgets' reference register. With ideal clocks the
timer counts an input's setup budget from the view's earliest insertion delay and its hold budget from
the latest. The macro's constraints
count both from one register near the mean arrival of the top's registers, at its late derated arrival
for setup (347.9 ps at SS) and its early derated arrival for hold (300.2 ps). At SS this gives the view
run 41 ps more setup slack and 59 ps more hold slack on the inputs (26 and 34 ps at FF). On the outputs
the derate and the register's distance from the earliest or latest clock pin nearly cancel, and the view
run reads 4 to 11 ps more setup slack and 1 to 7 ps less hold slack than the routed top. A drive output
with +20 ps in the macro's sign-off therefore shows about +24 to +28 ps in the view run. An input margin
under 60 ps in the view run is no proof, so check such a port against the macro's own sign-off or flat
timing. The chip's own timing, with propagated clocks, uses the arcs as they are and is not affected.

Results
-------

Release 2.1
~~~~~~~~~~~

The views of release 2.1 were written and checked by ``make handoff`` in R109, within ``make signoff`` at
commit ``94b8c3b``, from the tile of R94, which R109 rebuilt byte for byte, and the top that R110 signed
off, with the extraction stage and the hand-off rules of this page. Their manifest::

    28c93529946ce7c74246f26a4b092595  dsm_tile.fast.spef
    28c93529946ce7c74246f26a4b092595  dsm_tile.slow.spef
    28c93529946ce7c74246f26a4b092595  dsm_tile.typical.spef
    88784530b158008cb5fc1225987fd320  dsm_top.fast.spef
    e8ab1ff8a0545d73bd12058434045bdc  dsm_top.func.sdc
    8941f69acbb73d8cf02239b3771d6c46  dsm_top.gds
    20baa30fc55bf414aa5efe4cbfdf0252  dsm_top.lef
    d93016788b56ea7cc55e3c6c555b6e13  dsm_top.shift.sdc
    88784530b158008cb5fc1225987fd320  dsm_top.slow.spef
    88784530b158008cb5fc1225987fd320  dsm_top.typical.spef
    163602db7eb62fdcb4ff6db97eccdf8d  dsm_top.v
    417f99cc31e9668e7f0a9383a9e02694  dsm_top_fast.lib
    8cd5b83cd7fa34a6d0d0d69db1b552ad  dsm_top_shift_fast.lib
    d8b53001a0f7c686de0e46d5b810b25f  dsm_top_shift_slow.lib
    0a7b78f2f539725b276814da617aba7d  dsm_top_shift_typical.lib
    5344ec3d567083689f5f8ebfd15cdc7b  dsm_top_slow.lib
    bf53e978e85e5f8b3c8fb0c720178fc1  dsm_top_typical.lib

The abstract and the tile's three SPEF files have the md5 of release 2.0, because release 2.1 changes
neither the top's pins and outline nor the tile. Every other file is new. The log of every timing view of
the top names the extraction of its own corner (``== reading build/dsm_top/final.CORNER.spef``). The
check passed:

=======================================  ==================================================================
Item                                     Result
=======================================  ==================================================================
Check                                    PASS, 17 files complete and consistent, 0 md5 mismatches
Outline, abstract and routed layout      477.576 x 107.730 um
M7 tracks, reserved                      7,462, 2,488, kept clear 48 nm on each side, none covered in
                                         the abstract and none closer to an obstruction than its
                                         spacing
M7 shapes in the GDS                     24,526, none on a reserved track, all under the abstract's M7
                                         obstructions
Abstract                                 426 pins (424 signal pins, ``VDD`` and ``VSS``), 2,498
                                         obstructions, 2,488 of them on M7
Signal pin shapes in the GDS             424, each labelled with its pin
Netlist                                  ``dsm_tile`` and ``dsm_top``, 424 port bits, 17,355 instances,
                                         16 tiles
Liberty, func and shift                  424 pins at every corner, with the kit's voltage and temperature
Median clock-to-output, first entry      536.5 ps slow, 394.2 ps typical, 311.8 ps fast
Insertion delay, first entry             ``clk`` 378.4, 287.8, 237.6 ps and ``ring_clk`` 282.1, 217.3,
                                         180.4 ps (slow, typical, fast)
Scan arcs of the shift views             13 ``scan_in``, 13 ``scan_out`` and ``scan_en`` at each corner,
                                         none missing or related to another chain's clock
Func arcs missing from the shift views   0 at each corner
Median ``scan_out`` clock-to-output      541.9 ps slow, 399.3 ps typical, 317.8 ps fast
SPEF                                     ``dsm_top`` 424 ports and 12,398 nets, ``dsm_tile`` 105 ports and
                                         9,953 nets, at each corner
SDC                                      ``clk`` 1000 ps in ``func`` and 10000 ps in ``shift``,
                                         ``ring_clk`` 10000 ps, 424 ports and the 2 reference pins
=======================================  ==================================================================

The slow views give ``clk`` a minimum period (``minimum_period``) of 966.9 ps, and the view timing
reads the same 33.1 ps of slack on the 1000 ps period.

The view timing passed on every port group in both modes at SS and FF (R109,
``build/dsm_top/handoff.work/handoff_timing.rpt``). Worst slack of each group, setup / hold in ps.
``none`` is a hold check that the constraints leave out, and ``case`` the value that holds ``scan_en``.

==================================  =====  ================  ===============  ================  ================
Port group                          Ports  SS func           FF func          SS shift          FF shift
==================================  =====  ================  ===============  ================  ================
``stream_valid``, ``stream_data``   33     250.7 / 126.9     349.8 / 63.4     9250.7 / 126.9    9349.8 / 63.4
``stream_ready``                    1      190.6 / 163.6     326.2 / 79.9     9190.6 / 163.6    9326.2 / 79.9
``frame_sync``                      1      180.5 / 138.6     264.2 / 68.9     9180.5 / 138.6    9264.2 / 68.9
``drive_data``                      320    280.8 / 133.7     424.3 / 66.1     9280.8 / 133.7    9424.3 / 66.1
``status_*``                        4      186.6 / 137.9     299.2 / 67.8     9186.6 / 137.9    9299.2 / 67.8
``ring_in_*``                       17     5471.9 / 86.6     5708.3 / 48.0    5471.9 / 86.6     5708.3 / 48.0
``ring_out_*``                      17     5774.7 / 92.8     5878.7 / 46.1    5774.7 / 92.8     5878.7 / 46.1
``scan_in``, ``clk``                10     291.8 / 131.4     391.0 / 65.6     5691.8 / 131.4    5791.0 / 65.6
``scan_in``, ``ring_clk``           3      5665.5 / 88.2     5777.0 / 49.0    5665.5 / 88.2     5777.0 / 49.0
``scan_out``, ``clk``               10     183.6 / 606.1     317.3 / 556.2    2693.6 / 5106.1   2827.3 / 5056.2
``scan_out``, ``ring_clk``          3      4531.5 / 5172.6   4696.1 / 5086.8  2631.5 / 5172.6   2796.1 / 5086.8
``rst_n``, ``ring_rst_n``           2      918.1 / none      947.1 / none     918.1 / none      947.1 / none
``scan_en``                         1      case 0            case 0           case 1            case 1
==================================  =====  ================  ===============  ================  ================

``make view-arcs`` compared the views of R109 with the routed port paths of R109's sign-off runs of both
levels and passed. Every one of the 60 func arcs and the 104 shift arcs lay within the 5 ps bar on both
sides. After the derate the gaps ran from -0.4 to +1.5 ps in ``func`` and from -0.8 to +1.0 ps in
``shift``, and the hold of ``ring_in_valid`` lies within 0.1 ps.

``test-handoff`` passed on these views in R117. The comparison of the shift and func views in ``func``
was not run on them.
The typical corner is left out of the view timing and of the arc comparison.

Release 2.0
~~~~~~~~~~~

The views of release 2.0 were written and checked by ``make handoff`` in R98, from the tile of the
sign-off run R94 (commit ``beb42be``) and the top of the sign-off run R97 (commit ``2d24223``), with the
extraction stage and the hand-off rules of this page. Their manifest::

    28c93529946ce7c74246f26a4b092595  dsm_tile.fast.spef
    28c93529946ce7c74246f26a4b092595  dsm_tile.slow.spef
    28c93529946ce7c74246f26a4b092595  dsm_tile.typical.spef
    841515739416bf66aede8e5de405542d  dsm_top.fast.spef
    88fd52be65d7ccdf77005229927bcd0f  dsm_top.func.sdc
    792b51c11e95538bfae70af27f6952f1  dsm_top.gds
    20baa30fc55bf414aa5efe4cbfdf0252  dsm_top.lef
    a82798b1cbc65d500dc8968515e9137b  dsm_top.shift.sdc
    841515739416bf66aede8e5de405542d  dsm_top.slow.spef
    841515739416bf66aede8e5de405542d  dsm_top.typical.spef
    f97ae599f807fe8289a97b2983bbad06  dsm_top.v
    5bbd03e20b79ec95aa7f2bfff97846d7  dsm_top_fast.lib
    1454ac524d1e14e45714758538a318c1  dsm_top_shift_fast.lib
    ee92811db779477fd648841c7d8a2ec9  dsm_top_shift_slow.lib
    84a36768ab16eee4c58a46c35cbacbb7  dsm_top_shift_typical.lib
    645fa3bf3081e06bacc14a0e9f68ef0e  dsm_top_slow.lib
    1125578cd38fd0704b8c74d8c5381086  dsm_top_typical.lib

The three SPEF files of each level have the same md5, because the kit has one extraction model. The
log of every timing view names the extraction of its own corner (``== reading
build/dsm_top/final.CORNER.spef``), and the logs of the tile's three views name the tile's. The check
passed:

=======================================  ==================================================================
Item                                     Result
=======================================  ==================================================================
Check                                    PASS, 17 files complete and consistent, 0 md5 mismatches
Outline, abstract and routed layout      477.576 x 107.730 um
M7 tracks, reserved                      7,462, 2,488, kept clear 48 nm on each side, none covered in
                                         the abstract and none closer to an obstruction than its
                                         spacing
M7 shapes in the GDS                     24,809, none on a reserved track, all under the abstract's M7
                                         obstructions
Abstract                                 426 pins (424 signal pins, ``VDD`` and ``VSS``), 2,498
                                         obstructions, 2,488 of them on M7
Signal pin shapes in the GDS             424, each labelled with its pin
Netlist                                  ``dsm_tile`` and ``dsm_top``, 424 port bits, 17,923 instances,
                                         16 tiles
Liberty, func and shift                  424 pins at every corner, with the kit's voltage and temperature
Median clock-to-output, first entry      563.8 ps slow, 414.6 ps typical, 327.9 ps fast
Insertion delay, first entry             ``clk`` 379.6, 290.3, 238.5 ps and ``ring_clk`` 294.9, 223.7,
                                         182.9 ps (slow, typical, fast)
Scan arcs of the shift views             13 ``scan_in``, 13 ``scan_out`` and ``scan_en`` at each corner,
                                         none missing or related to another chain's clock
Func arcs missing from the shift views   0 at each corner
Median ``scan_out`` clock-to-output      598.1 ps slow, 432.9 ps typical, 338.1 ps fast
SPEF                                     ``dsm_top`` 424 ports and 12,967 nets, ``dsm_tile`` 105 ports and
                                         9,953 nets, at each corner
SDC                                      ``clk`` 1000 ps in ``func`` and 10000 ps in ``shift``,
                                         ``ring_clk`` 10000 ps, 424 ports and the 2 reference pins
=======================================  ==================================================================

The slow views give ``clk`` a minimum period (``minimum_period``) of 919.6 ps, and the view timing
reads the same 80.4 ps of slack on the 1000 ps period.

The view timing passed on every port group in both modes at SS and FF (R98,
``build/dsm_top/handoff.work/handoff_timing.rpt``). Worst slack of each group, setup / hold in ps.
``none`` is a hold check that the constraints leave out, and ``case`` the value that holds ``scan_en``.

==================================  =====  ================  ===============  ================  ================
Port group                          Ports  SS func           FF func          SS shift          FF shift
==================================  =====  ================  ===============  ================  ================
``stream_valid``, ``stream_data``   33     261.5 / 106.8     362.7 / 57.7     9261.5 / 106.8    9362.7 / 57.7
``stream_ready``                    1      225.4 / 145.9     346.5 / 74.2     9225.4 / 145.9    9346.5 / 74.2
``frame_sync``                      1      204.5 / 104.8     275.9 / 56.6     9204.5 / 104.8    9275.9 / 56.6
``drive_data``                      320    172.4 / 138.6     374.3 / 69.7     9172.4 / 138.6    9374.3 / 69.7
``status_*``                        4      160.6 / 117.5     286.7 / 59.5     9160.6 / 117.5    9286.7 / 59.5
``ring_in_*``                       17     5462.7 / 83.6     5706.1 / 37.0    5462.7 / 83.6     5706.1 / 37.0
``ring_out_*``                      17     5797.9 / 101.6    5878.1 / 50.2    5797.9 / 101.6    5878.1 / 50.2
``scan_in``, ``clk``                10     281.5 / 107.2     388.6 / 59.6     5681.5 / 107.2    5788.6 / 59.6
``scan_in``, ``ring_clk``           3      5660.3 / 92.4     5764.4 / 40.8    5660.3 / 92.4     5764.4 / 40.8
``scan_out``, ``clk``               10     160.1 / 626.1     309.2 / 558.5    2670.1 / 5126.1   2819.2 / 5058.6
``scan_out``, ``ring_clk``          3      4572.0 / 5179.5   4713.6 / 5086.8  2672.0 / 5179.5   2813.6 / 5086.8
``rst_n``, ``ring_rst_n``           2      931.6 / none      950.2 / none     931.6 / none      950.2 / none
``scan_en``                         1      case 0            case 0           case 1            case 1
==================================  =====  ================  ===============  ================  ================

``make view-arcs`` compared the views of R98 with the routed port paths of the sign-off runs R94 and
R97 and passed. Every one of the 60 func arcs and the 104 shift arcs lay within the 5 ps bar on both
sides. After the derate the gaps ran from -0.4 to +1.5 ps in ``func`` and from -0.6 to +1.0 ps in
``shift``. The hold of ``ring_in_valid``, 9.4 ps pessimistic in release 1.2, now lies within 0.5 ps.

``test-handoff`` passed on these views in R99: the 17 faulty hand-offs and the 3 faulty view timings
failed. The comparison of the shift and func views in ``func`` was not run. The typical corner is left
out of the view timing and of the arc comparison.

Release 1.0
~~~~~~~~~~~

``make own-checks`` on the routed top of the sign-off run R14 (``runs/r06-closure.rst``) passed the
check (13 files) and the view timing. The views of R14 give an insertion delay of ``clk`` of 349.6,
267.3 and 219.4 ps and of ``ring_clk`` of 265.4, 206.1 and 172.5 ps (slow, typical, fast, first table
entry), and a median clock-to-output of 516.3, 378.8 and 298.2 ps. The abstract's 2,416 M7 strips carry
the rule width of a minimum wire, and no reserved track lies closer to one than its spacing. In the view
timing the smallest margins are ``scan_in`` on ``clk`` (+122.3 ps setup at SS) and ``ring_out_*``
(+46.6 ps hold at FF). ``make test-checks`` passed ``test-handoff`` with all 17 faulty hand-offs and the
3 faulty view timings failing as expected. The tables below come from the earlier runs that they name.

From ``make own-checks`` on the routed top of run R11 (outline 463.752 x 104.490 um):

=======================================  ==================================================================
Item                                     Result
=======================================  ==================================================================
M7 tracks, reserved                      7246, 2416
Reserved tracks covered in the LEF       0
M7 shapes in the GDS                     17,675, none on a reserved track, all under LEF obstructions
Signal pins (LEF, Liberty, netlist)      424 in each, with ``VDD`` and ``VSS`` in the LEF and Liberty
Median clock-to-output, first entry      536.7 ps slow, 392.0 ps typical, 307.6 ps fast
Tiles in the netlist                     16
GDS top structures                       1, ``dsm_top``
Check                                    PASS, 10 files complete and consistent
=======================================  ==================================================================

The first build found 81 of the kit's cells that nothing places standing as extra top structures in the
GDS, because the GDS step read the cell libraries whole. The GDS step of both levels now drops them.
``tests/test_handoff.sh`` passed on the hand-off of R11, with each of its ten faulty views failing as
expected.

Shift views and view timing, release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift views, the check of their scan arcs and the view timing were first run as a development run on
the current layouts of both levels (commit ``c8ff04d`` with these changes), with ``make handoff``, then
``handoff-timing`` and ``test-handoff`` through ``flow/lib/flow.mk``. The tile's views, which
``flow/lib/views.tcl`` also writes, were rebuilt in the same run and are byte for byte the same as
before.

=======================================  ==================================================================
Item                                     Result
=======================================  ==================================================================
Check                                    PASS, 13 files complete and consistent
Scan arcs of the shift views             13 ``scan_in``, 13 ``scan_out`` and ``scan_en`` at each corner,
                                         none missing, none on another chain's clock
Func arcs missing from the shift views   0 at each corner
Insertion delay, first entry             ``clk`` 368.1, 277.1, 228.2 ps and ``ring_clk`` 268.1, 202.4,
                                         166.9 ps (slow, typical, fast)
Median ``scan_out`` clock-to-output      565.4 ps slow, 408.1 ps typical, 319.9 ps fast
``make handoff``                         38 s with ``THREADS=8`` on three cores
``handoff-timing``                       PASS in 23 s, table below
``test-handoff``                         PASS, each of the 15 faulty hand-offs failed the check and each of
                                         the 3 faulty ones failed the view timing, with the expected message
=======================================  ==================================================================

Worst slack of each port group in the view timing, setup / hold in ps. ``none`` is a hold check that the
constraints leave out, and ``case`` the value that holds ``scan_en``.

==================================  =====  ==================  ==================  ==================  ==================
Port group                          Ports  SS func             FF func             SS shift            FF shift
==================================  =====  ==================  ==================  ==================  ==================
``stream_valid``, ``stream_data``   33     365.0 / 118.1       467.7 / 61.0        9254.0 / 118.1      9356.7 / 61.0
``stream_ready``                    1      262.7 / 153.4       417.9 / 76.0        9151.7 / 153.4      9306.9 / 76.0
``frame_sync``                      1      293.1 / 134.8       377.6 / 66.3        9182.1 / 134.8      9266.6 / 66.3
``drive_data``                      320    398.7 / 138.9       540.2 / 68.2        9287.7 / 138.9      9429.2 / 68.2
``status_*``                        4      307.3 / 128.9       417.0 / 65.3        9196.3 / 128.9      9306.0 / 65.3
``ring_in_*``                       17     5473.4 / 76.6       5708.7 / 36.1       5473.4 / 88.1       5708.7 / 42.1
``ring_out_*``                      17     5787.3 / 102.1      5878.5 / 51.7       5787.3 / 102.1      5878.5 / 51.7
``scan_in``, ``clk``                10     128.7 / 129.3       344.2 / 65.0        5462.1 / 129.3      5677.6 / 65.0
``scan_in``, ``ring_clk``           3      5191.9 / 85.2       5557.7 / 39.3       5191.9 / 85.2       5557.7 / 39.3
``scan_out``, ``clk``               10     212.8 / 646.2       361.1 / 599.3       2668.4 / 5090.7     2816.7 / 5043.8
``scan_out``, ``ring_clk``          3      4563.7 / 5182.9     4711.7 / 5091.7     2663.7 / 5182.9     2811.7 / 5091.7
``rst_n``, ``ring_rst_n``           2      1032.4 / none       1061.8 / none       1032.4 / none       1061.8 / none
``scan_en``                         1      case 0              case 0              case 1              case 1
==================================  =====  ==================  ==================  ==================  ==================

The minimum period of the views left 42.7 ps of the 1111 ps period at SS in ``func``.

In the same development run, a probe timed sample ports of the routed top with the tiles' views, the
top's parasitics and the mode's constraints in the router, at SS, and compared them with the view run.
It is not part of any make target.

=====================  ======  ==========  ========
Port                   Check   Routed top  View run
=====================  ======  ==========  ========
``frame_sync``         setup   254.7       293.1
``frame_sync``         hold    73.0        134.8
``stream_data[0]``     hold    68.8        130.2
``ring_in_valid``      hold    46.7        76.6
``scan_in[0]``         setup   134.9       173.8
``scan_out[0]``        setup   171.6       241.1
``scan_out[0]``        hold    786.6       782.8
``drive_data[0]``      setup   451.6       491.2
``stream_ready``       setup   233.4       262.7
``rst_n``              setup   1087.8      1032.4
=====================  ======  ==========  ========

Slack in ps, mode ``func``. The view run read up to 70 ps more setup slack and up to 62 ps more hold
slack than the routed top, and 55 ps less on ``rst_n``, whose bound it cuts. The same differences were
seen in ``shift``.

Not checked: the supply pins of the LEF against the GDS, the timing views against flat timing of both
levels beyond the sample ports above, the arcs of ``scan_en`` against any budget (capture cycles), the
typical corner in the view timing, and the abstract against the chip's floorplan and grid.

Release 1.2 views
-----------------

Release 1.0's views were written from the router's parasitics, with one ``nominal`` SPEF for every
corner, and commit ``7466e78`` still builds them so. Main writes the views of release 2.1, as it wrote
those of release 2.0, from the extraction stage described above, as release 1.2 did for its ECO layouts.

The ECO of release 1.2 writes its own hand-off into ``build/eco/dsm_top/handoff/`` (``make eco``, then
``make handoff-eco`` of commit ``7466e78``; ``flow/lib/eco_views.mk``, which main keeps). It differs from release 1.0's in two ways:

* After the final stage of each ECO level, the layout is extracted again from its DEF with the kit's
  extraction rules and the cut resistances that the sign-off command reads (``flow/lib/extract.tcl``).
  The router's own extraction, which the release's final stage uses, leaves the cut resistances out.
* The SPEF files are named by corner: ``dsm_top.slow.spef``, ``dsm_top.typical.spef`` and
  ``dsm_top.fast.spef`` for the top, and the same three for ``dsm_tile``. The kit has one extraction
  model, so the three files of a level hold the same parasitics; read the one of the corner that you
  time. The tile's views and the top's Liberty views of each corner and mode are written from the SPEF of
  that corner, one session a corner and mode.

The other files (GDS, LEF, netlist, SDC of both modes, the six Liberty views, the manifest) have the
names and contents described above. The abstract is release 1.0's byte for byte, since the ECO changes
nothing at the pins, the outline or the M7 tracks.

``make view-arcs-eco`` (commit ``7466e78``) compares the arcs of these views with the routed paths of both ECO levels, timed
flat on the netlists and parasitics of their sign-off runs. It reads 15 ports of every func group at SS
and FF, as above, and also the scan ports in mode ``shift`` against the shift views (60 func and 104
shift arcs), and fails when an arc is more than 5 ps optimistic. An arc more than 5 ps pessimistic is
listed and does not fail. Worst arcs in ps, optimistic / pessimistic:

=============================================  ===========  ===========  ===========  ===========  ==========
Views and routed layout                        func SS      func FF      shift SS     shift FF     Failing
=============================================  ===========  ===========  ===========  ===========  ==========
Release 1.1 views, release 1.1 top             10.1 / 16.7  8.1 / 10.7   42.8 / 39.3  23.0 / 23.1  8, 13
Release 1.2 views, release 1.2 top (R36)       0.2 / 9.4    0.0 / 5.6    0.3 / 0.7    0.3 / 0.6    0, 0
=============================================  ===========  ===========  ===========  ===========  ==========

The one arc beyond 5 ps is the hold of ``ring_in_valid``, 9.4 ps pessimistic at SS and 5.6 ps at FF, as
in every comparison since release 1.0. Without the derate the view's arc and the routed path differ as on
the other inputs; with it, the view's hold arc (161.4 ps at SS) exceeds the derated routed requirement
(152.0 ps), whose worst path ends at ``u_ring_head.expect_payload_q`` at SS and at
``u_ring_head.select_info_q`` at FF. Why the timing model derates this pin's hold arc more than the path
was not found. A pessimistic hold arc makes the chip add delay that the macro does not need; it hides
no hold miss.

Not compared: the typical corner, the ``scan_en`` arcs of the shift views, and the ports outside the
15 sampled in each group.

