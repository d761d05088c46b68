R33 to R37: release 1.2
=======================

These runs belong to release 1.2, which signs the drive mute off at both levels, takes tile writes from
``E_RING_ACCEPT`` after a ring reset and writes the timing views from the sign-off extraction
(``doc/release.rst``). Release 1.2 is not complete: the list at the end says what was run and what was not.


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

The mutant, DRC, goal and record checks had not ended, so the run gives no verdict.

Not run
-------

* The tile's release run on the sources of release 1.2 (its bench reads the patched testbench).
* Mutants at seeds 1 to 3 on the sources of release 1.2, the scan flush, the reset simulation and the
  other own checks on the layouts of release 1.2 (``make own-checks-eco``) apart from ``view-arcs``.
* ``make signoff`` from a clean checkout, and the record rows of ``runs/signoff.csv`` for release 1.2.
