R33 to R43: release 1.2
=======================

These runs belong to release 1.2, which signs the drive mute off at both levels, takes tile writes from
``E_RING_ACCEPT`` after a ring reset and writes the timing views from the sign-off extraction
(``doc/release.rst``). R38 and R39 are the release runs of both ECO levels and R40 the ``make signoff``
on a clean checkout; the list at the end says what was not run.


The top patch of release 1.1 copied whole cones of the new netlist (26 gates added, 25 cells removed, 102
nets with changed pins) to change the ``INFO`` version constant and one address decode, which feed bits 8
to 12 and 15 of the ring head's output register. ``scripts/eco_cones.py --method cut`` now patches each
changed register input at a pin of its routed cone: it finds the values that the pin must carry by
holding it low and high, and reconnects it to a routed net, an inverter or a two-input gate of its own
net and a routed net, or a copy of a new net, whichever adds the fewest cells. The tile keeps
``--method cone``, and its patch is the release 1.1 patch byte for byte, so its layout keeps the MD5 of
R27.

R33 took the mute patch alone through the ECO's route and hold repair in a scratch folder, with the
tile views of release 1.1. Its frozen check showed 2 cells added, 2 removed and 15 nets routed again. The
same finder on the whole patch of release 1.2 gave a layout whose equivalence check failed on all six
head registers, with the same cut of the decode::

    FAIL  equiv        5 of 6 items passed
            fail registers: 6 of 1489 registers' next states differ from the synthesised netlist

The finder had reused a routed net that matched the wanted values on the random patterns while its cone
read 43 sources, more than the exact comparison takes, so only random values had compared it. A cut or a
reused net is now accepted only where the exact comparison proves it for a narrow cone (commit
``0cded3a``).

R34 repeated R33 with that rule. The decode is patched at pin A of the routed ``AND5x1`` ``_06538_``, bit 8
by reconnecting one gate input, and bit 9 by one copied gate::

    cut at _06538_/A, copy _02370_ as eco_net_7 (8 cells): out_data_q[10], [11], [12], [15]
    cut at _06545_/A1, net _01422_: out_data_q[8]
    cut at out_data_q[9]/D, copy _02384_ as eco_net_8 (1 cells): out_data_q[9]
    PASS  equiv        6 of 6 items passed

R35 took the whole patch of release 1.2 (the mute and the ring accept, synthesized against the tile
views written from the sign-off extraction) through the same steps. The busy synchronizer's two data
inputs take the ring reset synchronizer's output at one pin each, with no new cell, and the equivalence
check passed. Its routed figures set the goals of ``signoff/dsm_top_eco.toml`` before the first sign-off
run of release 1.2.

==========================  ==============  ==============  ==============  ==============
Figure                      R31 (1.1)       R33 (rejected)  R34, mute       R35, 1.2
==========================  ==============  ==============  ==============  ==============
Cells added                 32              2               10              7
Cells removed               25              2               2               3
Cells moved                 0               0               0               0
Nets routed again           106             15              39              40
Equivalence                 pass            fail (1.2)      pass            pass
==========================  ==============  ==============  ==============  ==============

The cells added include one hold buffer in R33 to R35. Setup at SS after the route was +43.2 ps in R34 and
+43.6 ps in R35, and hold at FF +18.1 ps in both, as in release 1.0. The third attempt on the goal of
release 1.1 therefore meets it (39 nets against 100). Release 1.1 itself is not changed.

R36: the ECO of release 1.2
---------------------------

``make eco`` on commit ``1fae6f1`` with the extraction and view stages of ``f0915e0`` (then uncommitted)
rebuilt the ECO tile with the MD5 of R27 (``dd33d994...`` for ``final.def``, ``9ed058d1...`` for
``final.gds``), wrote its views from its sign-off extraction, and synthesized, patched, routed and
extracted the top. The top's patch is the one of R35 cell for cell (6 gates, 3 cells removed), and
``make release-1.0-check`` passed with release 1.0's SPEF in the check.

R36 views: arcs against the routed paths
----------------------------------------

The views of the ECO were compared arc by arc with the routed paths of both levels (``view-arcs``, 60
func arcs and 104 shift arcs at SS and FF, one-sided bar of 5 ps). Worst optimistic and pessimistic arc
in ps, each row's views and routed paths from the same layout:

=============================================  ===========  ===========  ===========  ===========  ==========
Views and routed layout                        func SS      func FF      shift SS     shift FF     Failing
=============================================  ===========  ===========  ===========  ===========  ==========
Release 1.1 views (R31 manifest), 1.1 top      10.1 / 16.7  8.1 / 10.7   42.8 / 39.3  23.0 / 23.1  8, 13
New views, 1.1 top                             0.2 / 5.6    0.0 / 3.3    0.3 / 0.7    0.3 / 0.6    0, 0
New views, 1.2 top of R36 (``view-arcs-eco``)  0.2 / 9.4    0.0 / 5.6    0.3 / 0.7    0.3 / 0.6    0, 0
=============================================  ===========  ===========  ===========  ===========  ==========

The worst arcs of release 1.1 were the hold of ``ring_in_data[15]`` in func and the holds of
``scan_in[4]`` and ``scan_in[9]`` in shift, 35 to 43 ps optimistic, all from the router's parasitics.
The one arc left beyond 5 ps is the hold of ``ring_in_valid``, 9.4 ps pessimistic at SS and 5.6 ps at
FF, which the report lists. The typical corner, ``scan_en`` and the ports outside the lists are not
compared. The extraction runs in OpenROAD from the DEF, because the router's own extraction does not
take the cut resistances and OpenROAD cannot read the router's database. The hand-off check passed on
the hand-off of R36, and its timing passed in every mode and corner.

R37: release run of the top
---------------------------

``signoff run signoff/dsm_top_eco.toml --release`` was started on the layout of R36. At the stop every
check that had ended had passed, the frozen figures within the goals and the equivalence and RTL checks
included::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  slack        42 of 42 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed

The run went on to its end, 26 minutes in all, and failed on two checks that judge its inputs, not the
layout::

    FAIL  levels       0 of 1 items passed
            fail dsm_tile: build/signoff/dsm_tile_eco/report.json says PASS, but changed since:
            build/eco/src/rtl/dsm_ring_tail.sv, build/eco/src/rtl/dsm_top.sv
    FAIL  goals        7 of 8 items passed
            fail pending/nets_rerouted: nothing fails under the pending row
            dsm_top_eco:goals:nets_rerouted: remove the row
    SIGNOFF FAIL dsm_top_eco (not signed off): 29 passed; failed: levels, goals

The tile's sign-off report was that of release 1.1, older than the sources of release 1.2, and the
checkout still held the pending row of release 1.1's missed goal (removed in ``902946a``). The mutants
(30 of 30, 19 of 20 control), DRC and record checks passed.

R38: release run of the tile
----------------------------

``signoff run signoff/dsm_tile_eco.toml --release`` on commit ``48d2371``, on the ECO tile of R36, whose
layout has the MD5 of R27, and the sources of release 1.2 (the bench runs the patched testbench)::

    PASS  frozen       6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS dsm_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Setup +35.2 ps at SS, hold +16.4 ps at FF, IR drop 0.415% at TT, power 0.758 mW, line and branch
coverage 100% (161 and 55), mutants 30 of 30 and 19 of 20 control (survivor: control 91, the reset of
``mute_stages``, argued in ``doc/mutants.rst``). Frozen figures: 85 cells added, 37 removed, 0 moved, 198
nets routed again. Every figure equals the recorded one of release 1.1. 15 minutes.

R39: release run of the top
---------------------------

``signoff run signoff/dsm_top_eco.toml --release`` on commit ``77dbd36``, after R38, on the ECO top of
R36. The flow changes of ``e984a85`` and ``77dbd36`` move the extraction's command into ``tools/`` and
drop an unused target; R43 shows that they rebuild the same files::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS dsm_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

==========================  ============  ============
Figure                      Goal          R39
==========================  ============  ============
Cells added                 at most 10    7
Cells removed               at most 5     3
Cells moved                 0             0
Nets routed again           at most 50    40
==========================  ============  ============

Setup +49.7 ps at SS, hold +18.2 ps at FF, IR drop 0.769% at TT, power 13.37 mW, 10,865 placed cells,
line and branch coverage 100% (547 and 220), mutants 30 of 30 and 19 of 20 control (survivor: control
108, ``u_timebase.length_update_q``, argued in ``doc/mutants.rst``). The sign-off bench ran its 12 runs
with ``test=reset_ring,reset_accept,reset_held`` in run 8, and each passed. The equivalence check proved
the patched layout netlist equal to the netlist synthesized from the sources of release 1.2 (342
outputs, 1,489 registers, 992 tile inputs). 27 minutes. The record rows of ``dsm_top_eco`` in
``runs/signoff.csv`` were written from this run's figures (synthesized cells 5,277 against 5,303 in
release 1.1, cell area, wire length and power within their tolerance before and after).

R40: make signoff on a clean checkout of 77dbd36
------------------------------------------------

R40 ran ``make signoff`` on a fresh clone of ``77dbd36`` with an empty build folder and an empty
``HOME`` (eight threads, 89 minutes while other runs shared the machine; no step failed)::

    SIGNOFF PASS dsm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS: the layouts of release 1.0 are those of the release
    SIGNOFF PASS dsm_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dsm_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS: view arcs in mode func: none of 60 arcs of 15 ports at SS, FF is more than 5 ps optimistic
    PASS: view arcs in mode shift: none of 104 arcs of 26 ports at SS, FF is more than 5 ps optimistic
    PASS targets: 20 checks of utilization, channels, vt, tracks, ir
    PASS: the tile's sign-off is fed at the ECO top's landing points

Release 1.0's four layout files and two SPEF files had the MD5 of ``eco/release-1.0.md5``. Both ECO
layouts and the hand-off manifest of release 1.2 are those of R36 byte for byte (``doc/release.rst``).
The own checks on the ECO layouts passed: the scan flush of all 18 chains, the six four-state reset
simulations (the patched RTL and the routed top, each with the resets at power-up, a core reset in
traffic and a ring reset in traffic), the hand-off check and the views' timing in both modes, the
chip-level stand-in, the view arcs, the targets and the tile's feed points. Flat timing of both levels
at SS and FF:

=========================================  ==================  ==================
Figure                                     SS                  FF
=========================================  ==================  ==================
Setup slack, worst                         +41.6 ps (a tile)   --
Hold slack, worst                          +42.3 ps            +16.4 ps (a tile)
Broadcast tree into the tiles, setup/hold  +622.6 / +100.4 ps  +838.1 / +37.2 ps
Enable to the tile clock gates             +668.5 / +241.6 ps  +869.9 / +119.8 ps
``clk`` spread, tile / block               8.6 / 34.4 ps       6.3 / 24.4 ps
``ring_clk`` spread, tile / block          2.2 / 22.2 ps       1.7 / 22.2 ps
=========================================  ==================  ==================

The broadcast rows are the worst of ``bcast_i``, ``bcast_q``, ``bcast_strobe`` and ``bcast_commit``.
Setup, hold and the spreads equal those of release 1.1 (R31), but the block's ``clk`` spread (34.4 ps
against 34.5 ps). The routed top of release 1.2 in ``doc/images/dsm_top_eco_routed.png`` was drawn from
R40's layout.

CI (``.ci/run``) passed on a fresh clone of ``77dbd36`` with an empty ``HOME`` in 15 minutes.

R41: mutants at seeds 1 to 3
----------------------------

``signoff run signoff/LEVEL_eco.toml --only mutants --seed N --out ... -j 4`` for both levels and seeds
1, 2 and 3 with the sources of release 1.2: the top's seeds 1 and 2 on commit ``48d2371``, the others
on ``77dbd36``, which changes no file that the check reads. Every draw passed both bars; the
counts and survivors are in ``doc/mutants.rst``, Release 1.2, and are those of release 1.1.

R42: power and drop of the top at SS and FF
-------------------------------------------

``signoff/dsm_top_eco_ss.toml`` and ``signoff/dsm_top_eco_ff.toml`` with ``--only power,ir`` on the top of
R36 (the tile's power at each corner as in R26, whose tile layout release 1.2 keeps): 12.06 mW and
0.857% (5.40 mV) at SS, 17.54 mW and 0.834% (6.42 mV) at FF, both within the top's 1.5%, as in R32.

R43: stages redone on content
-----------------------------

``make eco`` was run again in the project's folder after the commits ``e984a85`` and ``77dbd36``, which
change ``flow/lib/eco.mk`` and ``flow/lib/eco_views.mk`` and add ``tools/extract.mk``. Each stage that
hashes one of them was redone (the route, which read the router's cache, the extraction and the timing
views of both levels) and wrote the same files: the SPEF, the tile's six views, the top's netlist and
patch and both levels' DEF and GDS have their earlier MD5. The top's synthesis, which hashes the tile's
views, was not redone, since their content had not changed. Then ``eco/ring-accept.patch`` was touched
without a change: ``make eco`` copied and patched the sources again and redid no stage.

Not run
-------

* ``signoff run --release`` on the layouts of R40: they are R36's by MD5, which R38 and R39 judged.
* The typical corner and the ``scan_en`` arcs in the view-arc comparison, and the view timing at TT.
* Tests of the head's drop from the second ``ring_clk`` edge after ``ring_rst_n`` falls, of the exact drop
  after a commit that ends in traffic, and of ``E_HEAD_OPEN`` for a core event on a ``ring_clk`` edge.
* A cause for the 9.4 ps pessimistic hold arc of ``ring_in_valid`` was looked for and not found.

