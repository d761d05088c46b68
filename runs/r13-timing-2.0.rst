R60 to R69: timing work in the tile's RTL
=========================================

The tile's RTL was changed in three steps to widen the placed margin of its arithmetic at 1000 ps, and
the top's synthesis was given a margin of its own in a fourth. No stage was added, every latency is as
it was, and the tile's ports are cycle for cycle those of commit ``0fe9a81``. The runs were made on 4
threads from the commits named in each table, in this order: the trial of both levels at ``0fe9a81``
(R60, R61), one tile trial with its benches after each RTL step (R62 to R64), a study of the placement
density (R65), the top's trial after the RTL steps (R66, R67) and after the synthesis step (R68), and
the equivalence proofs (R69).

=====  ======  ============  ============================================================================
Run    Level   Commit        Stages
=====  ======  ============  ============================================================================
R60    tile    ``0fe9a81``   ``make stitch``, trial report (the RTL of R50, same figures)
R61    top     ``0fe9a81``   ``make stitch``, trial report (the figures of R52)
R62    tile    ``c5e3f4c``   ``make stitch``, trial report, locked bench of both levels, unit benches,
                             ``make model cases-check``, ``make equiv``
R63    tile    ``1ea274d``   as R62
R64    tile    ``d1e9431``   as R62
R65    tile    several       trial report at placement densities 0.66, 0.70 and 0.74, scratch copies
R66    top     ``d1e9431``   ``make stitch`` (the tile through routing first), trial report
R67    top     ``c5e3f4c``   as R66, in a scratch copy
R68    top     ``65fbc81``   as R66, then ``make check-floorplan`` of both levels
R69    tile    several       equivalence proofs of each change (below), ``tb/formal/run.sh``
=====  ======  ============  ============================================================================

The group figures come from ``make -f flow/lib/flow.mk LEVEL=LEVEL trial-report`` on the stitched
placement, as in ``runs/r12-trial-1ghz.rst`` (How the figures were taken). The worst slack of single
register names (such as ``u_hb2_q.outer``) came from a scratch script that read the same ``stitch.odb``
with the same constraints, corner and wire estimate. That script is not in the repository.

Cause
-----

In R60 the tile's worst path ran from ``u_weight.low_product_b[0]`` to ``u_weight.sum[32]`` through 25
cells (832.8 ps of cell delay). The sum stage chose between ``product_a + product_b`` and
``product_a - product_b``, and synthesis built it as one 66-bit operator shared under the select
(its estimate report lists it so), which kept the least margin of the tile at placement.

Every other arithmetic path of the tile ends, like that one, between 780 and 835 ps of cell delay,
whatever its depth. Synthesis reports that its aim leaves 0 ps of the period unused, and it builds each
adder tree small where its estimate shows time to spare. Logic taken out of a stage therefore comes back
as smaller adders, not as slack, and the placed margin of a group is what placement leaves of the
estimate. That margin also moves by up to 20 ps between the two equal copies of a filter (``u_hb2_i``
against ``u_hb2_q``) and with the placement density, so each step was also judged by its worst group
over three densities (R65).

Fix
---

1. **Weight multiply** (``c5e3f4c``). For the real part the second product enters inverted, half by
   half, with 2 added, so the four halves and the constant form one tree of five rows. Registers keep
   their names and meaning.
2. **HB2** (``1ea274d``). Three pair registers load, beside the shift, the sums that the taps will hold
   after it (``pair1`` to ``pair3``), so the multiply starts from registers. The outermost pair takes the
   incoming sample and stays an adder. 102 registers more.
3. **HB3** (``d1e9431``). The same with two pair registers. 68 registers more.
4. **Top synthesis** (``6f98372``, ``65fbc81``). The top's HB1 fell below +50 ps once the tile changed
   (R66, R67), with no change of the top's RTL. The top's synthesis now aims at a late cell derate of 1.10,
   while layout and sign-off keep the 1.05 of the constraints. The tile keeps the derate of its
   constraints in synthesis.

Two forms of HB4 with pre-added inner taps were placed in R65 and not committed (below).

Tile
----

Each column is the tile's trial at placement density 0.70, the committed setting. No group has a failing
endpoint, so TNS is 0 throughout. Endpoints are timed endpoints of the group.

=============================  ============  ============  ============  ============
Tile group, WNS (ps)           R60           R62           R63           R64
                               ``0fe9a81``   ``c5e3f4c``   ``1ea274d``   ``d1e9431``
=============================  ============  ============  ============  ============
Weight multiply                +34.0         +65.8         +51.1         +73.7
HB2                            +36.8         +52.9         +50.8         +57.5
HB3                            +48.4         +57.5         +59.0         +66.5
HB4                            +44.0         +64.9         +67.5         +67.4
Modulator loop (pairs)         +82.7         +92.9         +84.7         +86.0
Modulator input scaling        +69.5         +78.2         +58.3         +65.0
Drive, mute, overload, phase   +97.0         +91.5         +81.4         +100.0
TNS, failing endpoints         0, 0          0, 0          0, 0          0, 0
Endpoints: weight, HB2, HB3,   478, 728,     479, 728,     479, 932,     480, 932,
HB4                            548, 372      548, 372      548, 372      684, 372
Registers                      1,263         1,263         1,365         1,433
Synthesized cells              7,751         7,683         7,541         7,473
Synthesized area (um2)         993.2         992.5         997.4         1,004.5
Scan netlist area (um2)        1,085.3       1,084.6       1,097.0       1,109.0
Stitched cells                 7,998         7,977         7,791         7,679
Placed cell area (um2)         1,133.1       1,143.9       1,145.8       1,154.0
Placed utilization             60.7%         61.3%         59.9%         60.3%
Die (um)                       45.36         45.36         45.90         45.90
Locked bench, tile and top     not run       pass, pass    pass, pass    pass, pass
Unit benches, tile and top     not run       pass, pass    pass, pass    pass, pass
=============================  ============  ============  ============  ============

The port groups of the tile keep +306.8 ps or more in every run, and no SLVT cell is used. Each locked
bench passed 16 of 16 items at each level (the tile tested as the top's sixteen tiles), the unit
benches printed ``1 passed, 0 failed`` at both levels with the top's log check at 115 of 115, and
``make model cases-check`` passed.

The die follows from the scan netlist's area, which the floorplan script places at 58% on whole row
pairs. Above about 1,096 um2 it takes the next row pair, so the pair registers grow the tile from 45.36
to 45.90 um square (2,057.5 to 2,106.8 um2). Against R60 the RTL steps add 170 registers and 23.7 um2 of
scan netlist (2.2%), and 20.9 um2 of placed cells (1.8%). The weight step alone saves 0.7 um2 in synthesis, but
placement repair adds 10.8 um2 to it.

The worst path of R64 runs from ``u_hb2_i.pair2[3]`` to ``u_hb2_i.inner[23]`` through 21 cells
(807.7 ps of cell delay). The inner multiply now starts from registers and is still 21 cells deep,
because synthesis spent the time on smaller adders:

==  ========  ======  =====  =======  =====  ==================================================
#   Slack     Launch  Depth  Cells    Wires  Tile (R64): start to end
==  ========  ======  =====  =======  =====  ==================================================
1   +57.5     67.3    21     807.7    2.3    ``u_hb2_i.pair2[3]`` to ``u_hb2_i.inner[23]``
5   +64.7     71.0    22     795.5    1.6    ``u_hb2_q.delay[7][0]`` to ``u_hb2_q.outer[22]``
6   +65.0     73.0    21     789.3    2.2    ``u_hb4.lane1_q[12]`` to ``u_modulator.scaled1[15]``
8   +66.6     60.1    18     804.8    2.2    ``u_hb3_q.delay[5][1]`` to ``u_hb3_q.sum[20]``
10  +67.4     62.5    23     801.4    2.1    ``u_hb3_q.delay[6][1]`` to ``u_hb4.sum1[19]``
==  ========  ======  =====  =======  =====  ==================================================

The stitcher now starts chains 2 and 3 at ``mute_stages[10]`` and ``mute_stages[2]`` instead of
``u_weight.weight_q``, and the tile's scan inputs keep +94.6 to +117.8 ps in mode ``func``.

Routed by the flow on the way to the top's views, with ``scan_en`` free, the tile of ``d1e9431`` gave
+3.0 ps at SS in R66, on ``scan_in[3]`` to ``mute_stages[2]``, and +18.7 ps on its worst data path
(``u_hb2_q.result[0]`` to ``u_hb3_q.sum[20]``), against +3.3 ps on ``u_hb2_q.delay[1][1]`` to
``u_hb2_q.inner[24]`` in R51. The same stitched tile, routed again in R68, gave +15.8 ps on
``scan_in[1]`` and +15.9 ps on ``u_hb3_i.delay[3][0]`` to ``u_hb3_i.sum[22]``. These are the flow's own
figures and no sign-off.

Placement density
-----------------

R65 placed each netlist at three densities with ``PLACE_DENSITY`` on make's command line, in scratch
copies. The 0.70 rows equal R62 to R64. HB4 a and b were not committed: a pre-adds both inner pairs of
HB4 (34 registers, a new HB3 output for ``delay[4]``), b only that of ``sum1`` (17 registers).

=================  =======  ======  =====  =====  =====  ========  ========  =========
Netlist            Density  Weight  HB2    HB3    HB4    Mod.      Mod.      Worst
                                                         loop      input     group
=================  =======  ======  =====  =====  =====  ========  ========  =========
``c5e3f4c``        0.66     +47.6   +44.4  +60.6  +72.3  +91.5     +82.8     +44.4
``c5e3f4c``        0.74     +56.9   +65.8  +76.1  +68.3  +96.6     +81.1     +56.9
``1ea274d``        0.66     +49.1   +49.6  +66.5  +62.6  +83.5     +66.3     +49.1
``1ea274d``        0.74     +52.5   +60.3  +66.3  +67.6  +94.6     +66.9     +52.5
``d1e9431``        0.66     +61.8   +61.7  +75.5  +64.7  +89.0     +71.6     +61.7
``d1e9431``        0.74     +68.7   +57.1  +76.2  +64.2  +89.7     +73.0     +57.1
HB4 a              0.66     +73.7   +58.6  +60.1  +62.0  +121.0    +81.1     +58.6
HB4 a              0.70     +34.2   +27.9  +44.3  +41.4  +78.2     +70.7     +27.9
HB4 a              0.74     +47.7   +49.8  +42.9  +51.4  +79.3     +70.8     +42.9
HB4 b              0.66     +56.3   +54.4  +66.2  +50.1  +106.2    +62.3     +50.1
HB4 b              0.70     +69.2   +57.6  +70.7  +69.9  +101.2    +62.4     +57.6
HB4 b              0.74     +67.4   +61.4  +78.8  +71.8  +93.1     +70.0     +61.4
=================  =======  ======  =====  =====  =====  ========  ========  =========

The worst group over the three densities rises from +44.4 ps after the weight step to +49.1 ps with
HB2's pairs and +57.1 ps with HB3's. Form a lost up to 30 ps in other groups at 0.70 and b gave HB4 no
gain, so HB4 keeps its RTL, and stays at +64.2 to +67.4 ps.

Top
---

The top's RTL is unchanged throughout. It sees the tile through its routed views, and its outline
follows from the tile's die. Its scan inputs are left out here, as in R52: the eight row-chain inputs
still miss by 252 to 280 ps (R68), before the flow buffers their route (review row H-2).

=============================  ============  ============  ============  ============
Top group, WNS (ps)            R61           R67           R66           R68
                               ``0fe9a81``   ``c5e3f4c``   ``d1e9431``   ``65fbc81``
=============================  ============  ============  ============  ============
Stream ingress                 +523.8        +605.5        +501.0        +622.9
HB1                            +83.8         +46.6         +43.6         +66.1
Broadcast tree                 +184.1        +145.1        +66.1         +120.5
Broadcast to the tile pins     +526.3        +511.9        +527.7        +510.7
Enable to the tile gates       +504.4        +579.4        +545.5        +579.1
Resets to the tile pins        +428.8        +470.9        +537.5        +538.3
Commit                         +408.5        +395.2        +406.5        +456.8
Timebase                       +263.4        +289.2        +248.4        +310.3
Status                         +398.6        +440.9        +351.5        +288.3
Overload to the status         +724.2        +747.1        +710.9        +726.8
Scan hops between tiles        +162.9        +143.3        +131.8        +131.8
Clock gate enables             +338.9        +296.1        +336.5        +332.7
Worst port group               +142.3        +83.4         +127.5        +128.3
TNS, failing (groups)          0, 0          0, 0          0, 0          0, 0
Synthesized cells              5,416         5,541         5,350         5,494
Stitched cells, cell area      9,608,        9,160,        9,385,        9,449,
(um2)                          1,391.7       1,362.8       1,384.8       1,377.2
Utilization of its rows        12.1%         11.9%         12.0%         11.9%
Die (um)                       467.964 x     467.964 x     472.230 x     472.230 x
                               105.570       105.570       106.650       106.650
=============================  ============  ============  ============  ============

The ring groups and crossings keep +788 ps or more in every run. The port row gives the worst port
group of each run (status out in R61, drive out in R67, ready out in R66, status out in R68).

In R66 the HB1 group ends on ``u_ingress.slot_q[0]`` to ``u_hb1.pair_q[3][15]``, 32 cells and 827.4 ps
of cell delay, and in R67 on ``u_hb1.pair_q[5][0]`` to ``u_hb1.group2_q[22]``, 28 cells. Only the tile's
views and the outline moved, so the 40 ps that HB1 lost belong to the top's synthesis. With the derate
of 1.10 its worst HB1 path is ``u_hb1.pair_q[3][0]`` to ``u_hb1.group1_q[29]`` at +66.1 ps (23 cells,
796.8 ps), and the top's stitched cell area falls by 7.6 um2 against R66. ``make check-floorplan``
passed at both levels in R68, as did ``make ci-flow`` (1,433 open scan inputs, nothing else
unconstrained) and sign-off's early checks of both placed DEFs (``--early``, 5 of 5 checks at each
level, 2,950 timed endpoints in the tile against 2,610 in R53 and 5,424 at the top).

Equivalence
-----------

The module proofs are ``tb/formal/run.sh``, at ``95180cd``. It compares each changed module with its form
in the commit before the change, and passes 3 of 3 in 3.6 minutes. With ``--bad`` it first breaks each
changed module (the carry of 2 moved to bit 0, the outermost HB2 tap one sample late, the two HB3 pair
registers with swapped coefficients), and every proof then fails, as it must (``3 passed, 0 failed``).

=======================  ==================================================  ==================================
Change                   Proof (R69)                                         Result
=======================  ==================================================  ==================================
Weight multiply          Yosys's ``equiv_make``, ``equiv_simple`` and        395 of 395 points proved; 84
                         ``equiv_induct`` on ``dsm_weight`` against          unproved on the broken form
                         ``0fe9a81``, registers paired by name
Weight multiply          the equivalence checker, mode ``replace``, the      equivalent
                         RTL of ``0fe9a81`` against the synthesized tile
                         of ``c5e3f4c``, ``scan_en`` at 0
HB2                      SymbiYosys k-induction, depth 4, of a miter of      pass; the broken form fails in
                         ``dsm_hb2`` against ``c5e3f4c``, the gated clocks   the base case
                         as enables of ``core_clk``: from equal shared
                         registers, the pairs hold their taps' sums after
                         an even edge, ``outer`` and ``inner`` agree after
                         the next odd edge, and ``result`` after one more
                         edge
HB3                      as HB2, ``dsm_hb3`` against ``1ea274d``: the        pass; the broken form fails in
                         pairs after one edge, ``sum`` after two,            the base case
                         ``result_odd`` after three
HB2, whole tile          the equivalence checker, mode ``reset``, the RTL    undecided after 17 minutes (exit
                         of ``c5e3f4c`` against the synthesized tile of      2), counted as no proof
                         ``1ea274d``, 30 cycles of both resets
Each RTL step            ``make equiv`` (placed netlist against its RTL)     equivalent at ``c5e3f4c``,
                                                                             ``1ea274d``, ``d1e9431`` and
                                                                             ``65fbc81``
=======================  ==================================================  ==================================

The enables of the filter proofs stand for the tile's ICG cells, whose gated edges are edges of
``core_clk``. The tile's reset holds every gate open, so an even, an odd and a core edge pass before the
reset ends. The locked bench and the unit benches back each step as well (table above).

Not run or not met
------------------

* The mutants and coverage of the bench, the scan shift and reset simulations, the sign-off command and
  hold at placement were not run on any of these commits.
* The bench was not run on the tools commit ``6f98372`` or on ``65fbc81``, which change no RTL.
* ``make equiv LEVEL=dsm_top`` cannot run: the checker ends with exit 4 because it cannot find the
  tile's Liberty view from its own folder. The project runs it for the tile alone.
* The whole-tile proof of the HB2 step was undecided. HB2 and HB3 rest on the module proofs and the
  benches. ``tb/formal/run.sh`` is not part of ``make ci``.
* The top's eight row-chain scan inputs still miss at placement (-251.6 to -280.0 ps in R68). That is
  the scan route's work, not this one.
* The tile's outline grows by one row pair under the committed floorplan script, and the top's with it.
  The outline of release 2.0 is not decided here.
* Two routings of the same stitched tile gave +3.0 and +15.8 ps, so the routed figures above are single
  samples.
* SLVT was not needed or tried. The tile's synthesis settings are unchanged.
