R109 to R111 and R113 to R118: release 2.1
===========================================

Release 2.1 mends two faults of the ring tail and the commit control after a core reset (review rows L-1
and L-2): a commit whose ``status_commit`` had pulsed just before a core reset was reported but not
counted, and the head took its first tile write one ``ring_clk`` edge late. The RTL changes are
``e83ba26`` and ``12ea5db``, and the ring reset testbench (R107, R108, R112, ``runs/r20-ring-reset.rst``)
shows both faults on the RTL of release 2.0 and none on the new RTL. Only the top's RTL changed, so the
tile was built again byte for byte, and the top was synthesized, placed and routed again on it. Each run
ran from a committed state, on eight threads unless the table says otherwise.

=====  ===========  =======  ==============================================================  =======
Run    Commit       Threads  What ran                                                        Time
=====  ===========  =======  ==============================================================  =======
R109   ``94b8c3b``  8        ``make signoff``: both levels to GDS, both sign-off runs,       83 min
                             ``make corner-drop`` and ``make own-checks``
R110   ``94b8c3b``  6        the top's sign-off with ``--record``                            42 min
R111   ``8b05d0a``  6        the top's ``signoff run --release``                             30 min
R113   ``3c31343``  8        the top's trial report at ``stitch``, the same report of        4 min
                             release 2.0's top (``b110e2d``) and of a scratch copy with a
                             synthesis derate of 1.12
R114   ``3c31343``  4        the tile's ``signoff run --release``                            21 min
R115   ``a762a52``  8        ``.ci/run`` on a fresh clone with an empty ``HOME``             18 min
R116   ``a762a52``  8        ``make signoff`` on a fresh clone, empty build folder and       75 min
                             empty ``HOME``
R117   ``cdd0c6a``  8        ``make test-checks`` whole, on the layouts of R109              17 min
R118   ``10f37a8``  8        ``.ci/run`` on a fresh clone with an empty ``HOME``             17 min
=====  ===========  =======  ==============================================================  =======

R110 ran beside the top's sign-off and the own checks of R109, R111 beside R114, and R115 beside the
end of R114. R115 passed, the ring reset testbench included (6 runs passed).

Layouts
-------

The tile flow ran again and wrote the tile of R94 byte for byte (``final.def``
``b3368bf711ea8879c6c711b047c0de93``, ``final.gds`` ``e1d54693c6562248abab11212a19f832``), so the tile
of release 2.0 is the tile of release 2.1. The tile's sign-off in R109 ended in SIGNOFF PASS with the
figures of R94.

The top's own RTL gained the outcome clear request and its synchronizer, but synthesis came out
different throughout the top (5,591 cells against 5,487, with other mixes of cells in HB1),
and so did placement and the clock tree. The top's pins and abstract are unchanged
(``dsm_top.lef`` has the MD5 of release 2.0). R109's top passed every check of the sign-off command but
``record``, whose figures still held release 2.0's layout::

    FAIL  record       15 of 19 items passed
            setup_slack_ns: 0.033378, recorded as 0.080769 (within 0.02)
            wire_length_um: 1.0808e+05, recorded as 1.1431e+05 (within 2.29e+03)

R110 wrote the new figures into ``runs/signoff.csv`` and ended in SIGNOFF PASS (29 passed; not
applicable: frozen, antenna, rebuilt, faults, record).

=============================  ======================  ======================
Figure                         Top, release 2.0 (R97)  Top, release 2.1 (R110)
=============================  ======================  ======================
Setup, ``func``, SS            +80.8 ps                +33.4 ps
Setup, ``func``, FF            +248.0 ps               +241.5 ps
Setup, ``shift``, SS           +833.6 ps               +839.0 ps
Hold, ``func``, SS             +41.2 ps                +45.6 ps
Hold, both modes, FF           +16.8 ps                +17.8 ps
Clock skew (sign-off)          31.6 ps                 36.8 ps
Power at TT                    14.91 mW                14.74 mW
Drop at TT                     3.470 mV (0.496%)       2.406 mV (0.344%)
Placed cells                   11,762                  11,194
Excepted endpoints             200                     204
Wire length                    114,314 um              108,080 um
=============================  ======================  ======================

The four more excepted endpoints are the synchronizer of the outcome clear request, a crossing listed
in ``signoff/dsm_top.toml``.

Setup margin of HB1
-------------------

The top's worst path at SS is in HB1, from ``u_ingress.slot_q[0]`` through the adder tree to
``u_hb1.pair_q[1][15]``, with the launching register clocked 58 ps after the capturing one. The trial
report at ``stitch`` (R113) gives HB1 +40.5 ps, below the project's placed margin of +50 ps for each
group, where release 2.0's top gave +80.1 ps. Its slack at the floorplan was +115.1 ps against +124.8,
and after placement +56.1 ps against +103.4, so most of the loss comes in placement of a netlist that
synthesis mapped differently, with no change of HB1's RTL. A scratch copy with the top's synthesis
derate raised from 1.10 to 1.12, the setting that earlier brought HB1 above +50 ps
(``runs/r13-timing-2.0.rst``), gave +49.6 ps, still below the bar, and was not committed. The routed
top meets setup at SS by +33.4 ps, and the placed margin of HB1 is listed as not met.

The ``clk`` spread across the block rose with the new tree, from 28.8 to 40.3 ps at SS in flat timing,
within the specification's 100 ps.

Drop and own checks (R109)
--------------------------

=================================  ==================================================================
Check                              Result
=================================  ==================================================================
Drop, tile                         TT 1.570 mV (0.224%, R94), SS 1.446 mV (0.230%), FF 1.889 mV
                                   (0.245%), limit 0.5%
Drop, top                          TT 2.406 mV (0.344%, R110), SS 2.310 mV (0.367%), FF 2.858 mV
                                   (0.371%), limit 1.5%
Power at SS and FF                 tile 0.754 and 1.100 mW, top 13.25 and 19.33 mW
Flat timing, SS ``func``           setup +33.1 ps, hold +44.1 ps
Flat timing, FF                    hold +16.5 ps in both modes
``clk`` spread                     10.5 ps within a tile and 40.3 ps across the block at SS, 8.7 and
                                   28.2 ps at FF, limits 80 and 100 ps
Scan flush                         18 of 18 chains, both levels
Reset simulation                   RTL and routed netlist, every schedule
Hand-off check and view timing     17 files complete and consistent, every port group timed in both
                                   modes at SS and FF
Chip stand-in                      routed clean across the macro, timed at SS and FF
View arcs                          0 of 60 ``func`` and 0 of 104 ``shift`` arcs beyond 5 ps
Targets                            20 checks pass, the summed drop 0.224% + 0.344% = 0.568%
Tile feed points                   the tile's sign-off is fed at the top's landing points
=================================  ==================================================================

The top's drop fell from 3.470 to 2.406 mV at TT, because the new placement no longer puts registers and
a clock leaf buffer in the west strip's north-east corner.

Mutants and coverage
--------------------

R109 drew the mutants of both levels again on the new RTL. The tile caught 30 of 30 and 19 of 20 control
mutants, the top 29 of 30 and 19 of 20, with the survivors of release 2.0: the top's number 13 (bit 2 of
tile 12's HB2 sum, ``signoff/pending``) and control number 108 (``u_timebase.length_update_q``,
``doc/mutants.rst``). Lines and branches are covered in full at both levels.

Rebuild on a fresh clone (R116)
-------------------------------

``make signoff`` on a fresh clone of ``a762a52``, with an empty build folder and an empty ``HOME``,
exited 0 after 75 minutes, with R117 and R118 beside it. Both levels ended in SIGNOFF PASS (the lock
check is not applicable outside the project's place), and the drop at SS and FF and every own check
passed. Its ``final.def`` and ``final.gds`` of both levels have the MD5 of R109, its hand-off manifest
is R109's file for file, and its setup and hold figures equal R110's.

Tests of the own checks (R117)
------------------------------

``make test-checks`` ran whole on the layouts of R109 and passed: in each test the good input passed and
every bad input failed, the hand-off test included. Its equivalence test proved the placed top of
release 2.1 with the 16 tiles compared at their pins (``PASS good: equivalent in 94 s``), so none of the
four proofs stalled this time, and it failed all five bad netlists and views::

    PASS: the hand-off check and the view timing fail on every faulty hand-off
    PASS test_floorplan: 8 cases
    PASS test_equiv_top: 6 cases

Not run
-------

* The mutant draws of seeds 1 to 3 (R86) were not repeated on the new RTL.
