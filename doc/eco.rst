ECO releases
============

Releases 1.1 and 1.2 were made as ECOs on the routed layouts of release 1.0, and this page describes
them as they stand at commit ``7466e78``, which builds them. Release 2.0 folds both patches into the
sources and is built again from RTL, so main holds no patch, ECO configuration or ECO target of release
1.x. The ECO scripts stay for a later change to release 2.0: ``flow/lib/eco.mk`` applies the patches that
``ECO_PATCHES`` names to a copy of the sources (``eco-sources``), synthesizes it, finds the patch against
the routed netlist (``scripts/eco_cones.py``) and places, routes and streams it on the routed database, and
``flow/lib/eco_views.mk`` extracts the patched layout with the sign-off rules and writes its views.

Release 1.1 adds a per-channel drive mute to the signed-off layouts of release 1.0, so that the chip can
silence one antenna element whose power stage or antenna has failed while the other fifteen keep
transmitting. A weight of zero does not do it, because the modulator's error feedback keeps the codes
moving. The function is specified in the interface specification (``doc/interface.rst``, Drive mute), and
the registers and the programming sequence are in the integration notes (``doc/integration.rst``).

The change is made as an ECO on the routed databases of release 1.0. The RTL, scripts and sign-off
configurations of release 1.0 stay as they are, so that ``make`` still rebuilds its layouts byte for byte.

Request and patch
-----------------

The changes to the RTL, the model and the testbench are one patch, ``eco/mute.patch``. ``make eco-sources``
copies ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` to ``build/eco/src``, applies the patch there and
writes the test vectors again with the patched ``tb/gen_cases.py``.

=========================  ===================================================================================
File                       Change
=========================  ===================================================================================
``rtl/dsm_tile_ring.sv``   register ``MUTE`` at address 0x02, pending, without reset, read back in bit 0
``rtl/dsm_tile.sv``        active mute, loaded through the commit clock gate with the weights and cleared by the
                           core reset, a pipeline of 11 enabled cycles beside the data, and the drive register
                           gated by its last stage
``rtl/dsm_ring_head.sv``   ``INFO`` version 2, and tile writes to addresses 0x00 to 0x02 dropped while a
                           commit is armed
``model/``                 mutes in the commits, and the first muted group ``4·s0 + 1``
``tb/``                    the drive mute tests, the design review's tests E-1 to E-3, and exact reset release
                           edges
=========================  ===================================================================================

Steps
-----

``make eco`` runs the ECO of the tile and then of the top, each in ``build/eco/LEVEL`` and each from the
routed database of release 1.0 in ``build/LEVEL``:

1. Synthesis of the patched RTL, by the release's synthesis script (``eco-synth``).
2. The functional patch (``scripts/eco_cones.py``, ``eco-patch``). Registers keep their names from
   synthesis to layout. Both netlists are simulated from the same random values on every register
   output and port, and a register whose data input computes other values, or that is new, is changed.
   Where the two cones depend on at most 28 register outputs and ports, the comparison is repeated over
   all their input values, so a difference on one decoder address is not missed. Each changed cone is
   copied from the new netlist back to the first nets that the routed netlist already computes, and
   the routed cells that then drive nothing are removed.
3. Placement and routing (``flow/LEVEL/eco.tcl``, ``eco-route``). The router's database and parasitics of
   release 1.0 are read, the fillers are removed, and the patch is applied in an incremental global
   route. Each new cell starts at the centre of its placed neighbours and is legalized with every other
   cell locked. Each new flop is clocked from the leaf net of the nearest old flop under the same clock
   gate or port, and the new flops of each clock are spliced into the scan chain after the nearest old
   flop whose output drives the next flop's scan input. The wires of every net whose pins changed are
   removed, hold is repaired with a 20 ps margin, and the router connects the changed nets in detail.
   The fillers are placed again.
4. Final views, extraction and GDS by the release's scripts (``eco-final``, ``eco-gds``). In release 1.2
   an extraction with the sign-off rules follows, and the tile's abstract and timing views that the top's
   ECO reads are written from it (``eco-extract``, ``eco-macro-views``; see Release 1.2 below).

The sign-off configurations ``signoff/dsm_tile_eco.toml`` and ``signoff/dsm_top_eco.toml`` include the same
locked limits as their levels. Their ``[frozen]`` table starts from the release's database and keeps the
ports, pins, pin order, outline and the placement of every start cell, and at the top also every wire
and via on M7, which holds the tracks reserved for the chip. The cells that the patch removes are listed
by name, with the reason. Their goals bound the cells added, removed and moved and the nets routed again,
set from the patch's size before the first sign-off run.

Frozen figures and timing
-------------------------

The tile's whole sign-off run R22 and its release run R27 end in SIGNOFF PASS. The top's whole run in
R31 (``make signoff`` on a clean checkout of the release commit) passes every check of the sign-off
command but the goal on rerouted nets, which it misses with 106 against 100, so it ends in SIGNOFF OPEN
with that item listed in ``signoff/pending`` (``runs/r08-eco.rst``, ``runs/r09-release-1.1.rst``).
Their frozen figures against the goals, and the timing against the release runs R20 and R21 of
release 1.0:

=========================  ============  ============  ============  ============
Figure                     Tile, goal    Tile, R22     Top, goal     Top, R31
=========================  ============  ============  ============  ============
Cells added                at most 100   85            at most 50    32
Cells removed              at most 40    37            at most 30    25
Cells moved                0             0             0             0
Nets routed again          at most 300   198           at most 100   106 (open)
=========================  ============  ============  ============  ============

==========================  ============  ============  ============  ============
Figure                      Tile, R20     Tile, R22     Top, R21      Top, R31
==========================  ============  ============  ============  ============
Setup slack, SS             +37.1 ps      +35.2 ps      +49.6 ps      +49.3 ps
Hold slack, FF              +17.2 ps      +16.4 ps      +18.2 ps      +18.2 ps
Static IR drop, TT          0.449%        0.415%        0.896%        0.769%
DRC violations              0             0             0             0
==========================  ============  ============  ============  ============

The ports, pins, pin order and outline of both levels, the placement of every cell of the release but
the removed ones, and every tile instance are unchanged. At the top, M7 differs in one via of the
rerouted net ``net3333``, off the reserved tracks. The drop falls with the power, which the longer
workload run of
the ECO's bench averages lower (``runs/r08-eco.rst``).

``make own-checks-eco`` runs the project's own checks on the ECO layouts, each into its own folder
under ``build/eco``: the scan shift through every chain, the four-state reset simulation of the patched
RTL and the routed top (with ``MUTE`` written, because an unwritten pending mute carries an unknown
into the first commit), flat timing, the hand-off views, their timing and the chip-level stand-in, the
targets and the tile's feed points.

Release 1.2
-----------

Release 1.2 signs the drive mute off at the top, takes tile writes from ``E_RING_ACCEPT`` after a ring
reset, and writes the timing views from the sign-off extraction. Both ECOs start again from the routed
databases of release 1.0, as in release 1.1, because the top of release 1.1 was never signed off.

Second patch
~~~~~~~~~~~~

``eco/ring-accept.patch`` is applied after ``eco/mute.patch`` to the same copy in ``build/eco/src``.

=========================  ===================================================================================
File                       Change
=========================  ===================================================================================
``rtl/dsm_ring_tail.sv``   the busy synchronizer ``u_busy_sync`` takes its reset from a new port ``busy_reset``
                           and keeps its reset value of busy
``rtl/dsm_top.sv``         ``busy_reset`` is the ring reset synchronizer's output, which leaves reset four
                           ``ring_clk`` cycles ahead of the ring nodes
``model/``                 the head's rule for tile writes after a ring reset and after a commit ends
                           (``E_HEAD_OPEN``)
``tb/``                    ``test=reset_held``, several tests in one run (``+test=a,b``), and the vectors
=========================  ===================================================================================

The synchronizer still starts at busy, so the head never sees the core idle while it holds a commit
through a ring reset. Released from the reset synchronizer's output, it has carried the core's true level
through its two stages by ``E_RING_ACCEPT``. The plan's other way, no reset on the synchronizer, would
make the head's first decisions depend on the core's busy level being defined in the last edges of
every ring reset, a relation between the two reset domains that the interface states only for the
power-up, where both resets are asserted together. The way taken keeps busy as the value that the head
assumes while it cannot know, and changes one reset connection, which the patch makes without a new
cell. The interface gives the rule (``doc/interface.rst``, Tile writes after a commit).

Patch at the routed cones
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/eco_cones.py --method cut`` patches each changed register input at a pin of its routed cone,
as a hand ECO would, instead of copying the cone:

1. The changed register inputs are found as in release 1.1.
2. For every gate input of the routed cone, from the register back, the values that the pin must carry
   are found by holding it low and then high and comparing the register's input with the new netlist,
   on the random patterns and on the minterms where the two cones differ and their neighbours.
3. The pin is reconnected to a routed net that carries those values, or to an inverter of one, or to a
   two-input gate of the pin's own net and a routed net (either of them inverted), or to a copy of the
   new net from the first nets that the routed netlist computes, whichever adds the fewest cells.
4. A cut is accepted only when the comparison of every register input behind it agrees over all input
   values of the two cones (at most 28 inputs). A register input with no such cut takes the cone copy.
   The report (``build/eco/LEVEL/reports/patch.rpt``) gives, for each register, the cut or the cone.

The first version accepted a net whose cone is wider than 28 inputs on the random values alone, and the
sign-off command's equivalence check failed on it (R33, ``runs/r10-release-1.2.rst``). The exact
comparison is now a condition of every cut.

The top takes the cut (``ECO_PATCH_METHOD_dsm_top`` in ``flow/lib/eco.mk``): 6 gates added and 3 cells
removed for six bits of the ring head's output register and both stages of the busy synchronizer. The
tile keeps the cone copies of release 1.1 (``ECO_PATCH_METHOD_dsm_tile``), so its patch and layout are
those of release 1.1 byte for byte (the MD5 of R27), and its whole sign-off is run again on the sources
of release 1.2.

Extraction and views
~~~~~~~~~~~~~~~~~~~~

After the final stage of each ECO level, ``eco-extract`` extracts the routed layout again from its DEF
with the kit's extraction rules and the cut resistances that sign-off reads (``flow/lib/extract.tcl``), one
SPEF a corner (``final.slow.spef``, ``final.typical.spef``, ``final.fast.spef``; the kit has one model,
so the three hold the same values). ``eco-macro-views`` writes the tile's abstract and its func and shift
views at each corner from them, one session a corner and mode, and the top's ECO reads those views.
``eco-handoff`` writes the top's hand-off with one SPEF a corner for each level (``doc/handoff.rst``,
Release 1.2). Release 1.0's final stage and scripts are not touched, and its SPEF is in its MD5 check
(``eco/release-1.0.md5``).

Goals and results
~~~~~~~~~~~~~~~~~

The top's goals in ``signoff/dsm_top_eco.toml`` were written from the scratch run R35 of the whole 1.2
patch, taken through the ECO's route and hold repair, before the first sign-off run, and are within
those of release 1.1. The tile's goals are those of release 1.1.

=========================  ============  ============  ============  ============  ============
Figure                     Tile, goal    Tile, R38     Top, goal     Top, R35      Top, R39
=========================  ============  ============  ============  ============  ============
Cells added                at most 100   85            at most 10    7             7
Cells removed              at most 40    37            at most 5     3             3
Cells moved                0             0             0             0             0
Nets routed again          at most 300   198           at most 50    40            40
=========================  ============  ============  ============  ============  ============

The cells added at the top are the 6 gates of the patch and one hold buffer. R38 and R39 are the release
runs of ``dsm_tile_eco`` and ``dsm_top_eco``, both SIGNOFF PASS (``runs/r10-release-1.2.rst``):

==========================  ============  ============  ============  ============
Figure                      Tile, R20     Tile, R38     Top, R21      Top, R39
==========================  ============  ============  ============  ============
Setup slack, SS             +37.1 ps      +35.2 ps      +49.6 ps      +49.7 ps
Hold slack, FF              +17.2 ps      +16.4 ps      +18.2 ps      +18.2 ps
Static IR drop, TT          0.449%        0.415%        0.896%        0.769%
DRC violations              0             0             0             0
==========================  ============  ============  ============  ============

The ports, pins, pin order and outline of both levels, the placement of every cell but the removed
ones, and every tile instance are unchanged. At the top the three removed cells and the one M7 via of
``net3333`` are listed under ``[frozen]`` with their reasons; no M7 shape lies on a reserved track.
