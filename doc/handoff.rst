Hand-off views
==============

The chip takes ``dsm_top`` as one hard macro. Its views are made from the routed top, that is from
``build/dsm_top/final.odb`` and the netlist, parasitics and GDS written beside it, together with the
routed tile in ``build/dsm_tile``. This page tells you what each view contains, how it is made and how
it is checked.

Views
-----

The views are written to ``build/dsm_top/handoff/``.

=========  ==========================  =====================  ==========================================
View       File                        Corner or mode         How it is made
=========  ==========================  =====================  ==========================================
GDS        ``dsm_top.gds``             every corner           copy of the routed layout, with the tiles'
                                                              and the kit's cell layouts merged in
LEF        ``dsm_top.lef``             every corner           abstract of the routed database, with the
                                                              reserved M7 tracks opened
Liberty    ``dsm_top_slow.lib``        SS, 0.63 V, 100 C      timing model of the routed database in
                                                              mode ``func``, one session a corner
Liberty    ``dsm_top_typical.lib``     TT, 0.70 V, 25 C       as above
Liberty    ``dsm_top_fast.lib``        FF, 0.77 V, 0 C        as above
Netlist    ``dsm_top.v``               every corner           routed netlist of the tile, followed by
                                                              that of the top, without filler cells
SPEF       ``dsm_top.nominal.spef``    every corner           extraction of the top, with each tile as a
                                                              block
SPEF       ``dsm_tile.nominal.spef``   every corner           extraction of the tile, for each instance
                                                              ``g_tile[c].u_tile``
SDC        ``dsm_top.func.sdc``        ``func``               the project's constraints, read on the
                                                              routed top and written back resolved
SDC        ``dsm_top.shift.sdc``       ``shift``              as above
Manifest   ``dsm_top.manifest.md5``                           md5 of every file above, in the format of
                                                              ``md5sum -c``
=========  ==========================  =====================  ==========================================

The corners are those of the kit's NLDM libraries (SS is the platform's WC set, FF its BC set). Each
timing view is written in a session that holds only that corner's libraries and the tile's view of the
same corner. With two corners loaded in one session, the fast model takes the slow clock-to-output.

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

The timing views model mode ``func``, with ``scan_en`` held low. They are written from the constraints
without their ``set_driving_cell`` lines, because a driving cell on the clock port would be counted into
every arc of the model. The clock pins carry the insertion delay of the top's tree and the tiles' trees as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. Shift mode has no timing view. You time it with
``dsm_top.shift.sdc``, the netlist and the parasitics.

The two SDC files hold the constraints of ``constraints/dsm_top.func.sdc`` and
``constraints/dsm_top.shift.sdc`` as they apply to the routed top, in plain SDC, so they need none of
the project's Tcl procedures. The port budgets count from the mean clock arrival of the routed tree,
so every input and output delay names a register clock pin of the macro as its reference
(``-reference_pin``). That pin is chosen at the slow corner. The driving cells and loads are those of
the macro's own sign-off. The reasons for the timing exceptions are given beside them in
``constraints/dsm_top.common.sdc``.

Parasitics
----------

The kit's extraction rules hold one model, so one extraction serves every corner. The SPEF files are named
``nominal`` for that reason, and every timing view reads the same ``dsm_top.nominal.spef``. No extraction
per corner exists. For flat timing, read ``dsm_top.nominal.spef`` for the top and
``dsm_tile.nominal.spef`` with ``-path g_tile[c].u_tile`` for each tile.

Building the views
------------------

You build the views with::

   make -f flow/lib/flow.mk LEVEL=dsm_top handoff

This first brings the routed top up to date, as ``make gds`` does, then writes the views and the manifest
and runs the check below. The abstract, each timing view and each constraint file are written by the
router in a session of their own. With ``THREADS=2`` the whole target took 24 s on the run below, 15 s of
it in the check.

To build from copies, for example while the top is being rebuilt, point these variables at them:

======================  =========================  ========================================================
Variable                Default                    Content
======================  =========================  ========================================================
``HANDOFF_DIR``         ``build/dsm_top/handoff``  the views and the manifest (session logs go to
                                                   ``HANDOFF_DIR.work``)
``HANDOFF_SOURCE_DIR``  ``build/dsm_top``          ``final.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds``
                                                   of the top
``HANDOFF_MACRO_ROOT``  ``build``                  ``dsm_tile/views/`` and ``dsm_tile/final.v`` and
                                                   ``final.spef``
======================  =========================  ========================================================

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
Liberty            each corner has the pins of the LEF (``VDD`` and ``VSS`` as ``pg_pin``) and the ports of
                   the netlist with the same directions, the kit's voltage and temperature of its corner,
                   and clock-to-output arcs, no arc of which equals that of another corner. The median of
                   the first entries of these tables falls from slow to typical to fast.
Netlist            ``dsm_top`` has the ports of the LEF, every ``dsm_`` module that it places is defined in
                   the file, and the tiles are ``g_tile[0].u_tile`` to ``g_tile[C-1].u_tile``, with C the
                   width of ``drive_data`` divided by 20
SPEF               each file is of its design, holds nets, and lists the ports of its module
SDC                each file stands alone (no ``source``), defines the clocks that the Liberty marks as
                   clocks, holds ``scan_en`` at 0 in ``func`` and at 1 in ``shift``, and names only ports
                   and instances of the netlist
=================  ==========================================================================================

The reserved tracks are taken from the M7 track pattern of ``final.def`` and the width and spacing of M7
from the technology LEF. A file that cannot be read, or a statement that the check does not know, fails
the check.

``tests/test_handoff.sh`` shows that the check fails on faulty views. It links a good hand-off into a
temporary folder, confirms that it passes, and then makes one fault at a time: an abstract that blocks
every M7 track, an abstract with ``clk`` moved by 1 um, a timing view without ``frame_sync``, a fast view with the slow clock-to-output, a missing
netlist, empty shift constraints, a view changed after the manifest, an unknown LEF statement, an M7 wire
on a reserved track of the GDS, and a missing DEF. It passes only if the check fails on each of them with
the expected message::

   make -f flow/lib/flow.mk LEVEL=dsm_top test-handoff

Results
-------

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

Not checked: the supply pins of the LEF against the GDS, the timing views against flat timing of both levels,
shift-mode timing in any view, and the abstract against the chip's floorplan and grid.
