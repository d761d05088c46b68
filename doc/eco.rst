Release 1.1 ECO
===============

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
4. Final views, extraction and GDS by the release's scripts (``eco-final``, ``eco-gds``), and for the tile
   the abstract and timing views that the top's ECO reads (``eco-views``).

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
