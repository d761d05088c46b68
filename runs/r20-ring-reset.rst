R107 and R108: commit outcome and head after a core reset
=========================================================

The ring reset testbench (``tb/unit_ring/dsm_ring_reset_tb.sv``) drives ``dsm_top`` at its ports, with
``clk`` at 1.000 ns and ``ring_clk`` at 10 ns as ``designs/dsm_top.json`` gives them. It reads
``COMMIT_STATUS`` through the ring until ``busy`` is 0 after every case, and every later commit must
move the count by exactly 1. ``tb/unit_ring/run.sh`` builds it with Verilator
for 16 and 12 channels, with random initial register values, and runs three phases of ``ring_clk`` for
each count (0.53, 3.80 and 7.27 ns for 16 channels, 2.15, 5.64 and 9.02 ns for 12). ``make unit-ring``
runs it on ``rtl/``, and ``make ci`` runs that target. Each run holds 168 cases:

================================================  =====  ============================================
Group                                             Cases  What is checked
================================================  =====  ============================================
Power-up from random register values              1      ``COMMIT_STATUS`` 0x0000, then two commits
Outcomes in ordinary operation                    6      commit, cancel before and after the tag,
                                                         ``cancel_late``, ``arm_refused``, an arm
                                                         during a core reset
Core reset d cycles after ``status_commit``       30     d 0 to 58 in steps of 2, stream at full rate,
                                                         ``FRAME_LENGTH`` 0: committed, count +1
Core reset shortly before ``status_commit``       7      d -6 to -1: one outcome, agreeing with the
                                                         count, cancelled without a pulse
Tile writes after a core reset                    41     an untagged and a tagged arm, 10 offsets of
                                                         ``rst_n`` to ``ring_clk``, writes at every
                                                         second idle edge in two runs one
                                                         ``ring_clk`` cycle apart
Ring resets after and before the tag              3      the held commit, the held commit ended by a
                                                         core reset, the cancelled arm
Both resets                                       80     together, a commit inside the ring reset,
                                                         ``rst_n`` from 45 ns before to 60 ns after
                                                         the end of the ring reset, ``ring_rst_n``
                                                         1 to 55 cycles before the end of the core
                                                         reset
================================================  =====  ============================================

A tile write is judged by the idle edge at which the head takes its header, counted from the fifth
``clk`` edge after ``rst_n`` falls. A write before idle edge ``E_HEAD_OPEN`` (3) must come back
``DROPPED`` and one from that edge on ``WRITE_DONE``. Where that ``clk`` edge lies within 1 ns of a
``ring_clk`` edge (8 of the 40 write cases of a run), either answer is accepted at idle edge 3.

=====  ===========  ====================================================  =======
Run    Commit       What ran                                              Time
=====  ===========  ====================================================  =======
R107   ``e4a3a80``  ``tb/unit_ring/run.sh build/rtl-3465daf``, on the     2.4 min
                    ``rtl/`` files of ``3465daf`` unpacked there
R108   ``e4a3a80``  ``make unit-ring``, on ``rtl/`` (``e83ba26``)         2.2 min
=====  ===========  ====================================================  =======

Both runs built with 4 threads, and each simulation ran on one thread (4 to 8 s in R108).

Cause
-----

In ``3465daf`` a core reset returned the core's outcome levels (one for commits and one for cancels)
to zero, and the tail took no change of a level while it saw the core in reset. A commit whose level
change the tail had not yet taken when the reset began was therefore never counted, which in R107 was
the case for ``rst_n`` falling up to 12 or 16 cycles after ``status_commit``, according to the phase.
The committed handshake still reached the tail, so ``COMMIT_STATUS`` read committed with the count
unchanged (d 4 and on). With d 0 and 2 the committed handshake lasted only the few cycles before the
reset acted, and the tail read the cancelled level that the reset sets instead.

The head closed on the tail's arm request, which the tail drops one ``ring_clk`` edge after its
synchronizer shows the core in reset. Whenever no ``ring_clk`` edge fell between the fourth and the
fifth ``clk`` edge after ``rst_n`` fell, the request dropped after idle edge 2, and the head took its
first tile write at idle edge 4.

Fix
---

``e83ba26`` keeps the outcome levels through a core reset and clears them only while both resets meet,
on a request from the tail that takes no change as an outcome while it asks and for six ``ring_clk``
edges after. The head's arm term is gated by the tail's view of the core reset, so the head opens at
idle edge 3.

Results
-------

========================================  ===========================================  ==================================
Group                                     R107 (``3465daf``)                           R108 (``e83ba26``)
========================================  ===========================================  ==================================
Power-up, ordinary outcomes               all pass                                     all pass
Core reset after ``status_commit``        d 0 to 16 fail (d 0 to 12 at 7.27 and        all 30 pass in every run
                                          2.15 ns): cancelled at d 0 and 2,
                                          committed with count +0 from d 4
Core reset before ``status_commit``       d -2 and -1 fail (also d -3 at 7.27, 2.15    all pass, with the notes below
                                          and 9.02 ns): committed, count +0
Tile writes after a core reset            16 fail in every run: the write at idle      all pass: idle edge 2 dropped,
                                          edge 3 comes back ``DROPPED``                idle edge 3 taken
Ring resets, both resets                  all pass                                     all pass
Runs                                      0 of 6 pass, 161 of 1008 cases fail          6 of 6 pass, 1008 cases
========================================  ===========================================  ==================================

::

    R107  FAIL count d 2: before 0x0a10 cancelled count 10, after 0x0a10 cancelled count 10, count +0: committed clear; cancelled set; count +0
    R107  FAIL count d 14: before 0x0a02 committed count 10, after 0x0a02 committed count 10, count +0: count +0; committed disagrees with the count
    R107  FAIL head untagged offset 3.25 shift 1: idle event 2.14 ns from a ring_clk edge (away from ring_clk), idle edges 1D 3D 5W 7W 9W 11W 13W, after 0x2d10 cancelled count 45: write at idle edge 3 came back 0xa100, not WRITE_DONE
    R107  SUMMARY C16 phase 0.53: 168 cases, 141 PASS, 27 FAIL
    R108  PASS count d 14: before 0x1102 committed count 17, after 0x1202 committed count 18, count +1
    R108  PASS head untagged offset 3.25 shift 1: idle event 2.14 ns from a ring_clk edge (away from ring_clk), idle edges 1D 3W 5W 7W 9W 11W 13W, after 0x3910 cancelled count 57
    R108  SUMMARY C16 phase 0.53: 168 cases, 168 PASS, 0 FAIL

In R108 the held commit after a ring reset read 0x0001 until ``CONTROL`` was written and the stream ran,
and then 0x0102 (committed, count 1). A core reset that ended it left 0x0000. A ring reset before the tag
read 0x0010 once ``busy`` was 0 (cancelled, count 0), as the interface specification (Resets, Ring
reset) gives for an arm whose sample is not yet tagged. Every case of both resets read 0x0000, six times over about
2 us, and the next two commits read count 1 and 2.

Bad inputs for the overlap cases
--------------------------------

The cases of both resets pass on ``3465daf`` as well, so they were also run, from ``e4a3a80`` with
``run.sh``, on scratch copies of ``rtl/`` that each change one line of ``dsm_ring_tail.sv``:

==========================================  ==========================================================
Change                                      Result
==========================================  ==========================================================
no clear window (``absorb`` tied low)       47 or 48 cases fail a run, ``both together`` among them
clear window of 1 edge (``CLEAR_HOLD``)     9 or 10 cases fail a run
clear window of 2 edges                     5 cases fail a run (``rst_n`` 24.3 to 32.7 ns after the
                                            ring reset ends)
clear window of 3, 4 or 5 edges             all pass
==========================================  ==========================================================

Every failing case read 0x0102 after both resets, a commit counted that no arm made.

In this simulation a window of 3 edges is enough, so the bench cannot tell the 6 edges of the RTL from
3. The margin that the RTL keeps for a late synchronizer is not checked by simulation.

Settling a core reset just before status_commit (R112)
------------------------------------------------------

A core reset takes effect at the fifth ``clk`` edge after ``rst_n`` falls, so for a fall up to 4 cycles
before ``status_commit`` two sentences of the interface specification as it stood could not both hold:
(Weight commit) the core reports committed once ``status_commit`` pulses, and (Resets, Core reset) a
core reset cancels a pending arm. In R108 (``e83ba26``) the outcome was:

======  ====================================  ==========================================
d       ``status_commit`` after ``rst_n``     ``COMMIT_STATUS``
======  ====================================  ==========================================
-6, -5  no pulse                              cancelled, count +0
-4      pulse 3.60 ns after the fall          0x2b10: cancelled, count +0
-3      pulse 2.60 ns after the fall          0x2d02: committed, count +1
-2      pulse 1.60 ns after the fall          0x2f02: committed, count +1
-1      pulse 0.60 ns after the fall          0x3102: committed, count +1
======  ====================================  ==========================================

At d -4 the commit sample reached the tiles in the cycle in which the reset took effect, and the reset
stopped the core's commit level from flipping. ``12ea5db`` lets that sample still flip it, and the
interface specification now states one rule: every pulse of ``status_commit`` is a commit that is
reported and counted, and an arm that ends without one is cancelled (Resets, Core reset). The early
cases of the bench now check that rule, where they checked only that the outcome agreed with the count.

=====  ===========  ====================================================  =======
Run    Commit       What ran                                              Time
=====  ===========  ====================================================  =======
R112   ``d258729``  ``tb/unit_ring/run.sh build/rtl-e83ba26`` with the    2.5 min
                    early cases checking the rule, on the ``rtl/`` files
                    of ``e83ba26``, and ``make unit-ring`` on ``rtl/``
                    (``12ea5db``)                                         2.0 min
=====  ===========  ====================================================  =======

On ``e83ba26`` every run fails exactly one case, d -4, and on ``12ea5db`` all six runs pass whole, with
d -4 to -1 committed and counted::

    R112  e83ba26  FAIL early d -4: status_commit rose 3.60 ns after rst_n fell, after 0x2b10 cancelled count 43, count +0: not committed and counted after a status_commit pulse
    R112  e83ba26  SUMMARY C16 phase 0.53: 168 cases, 167 PASS, 1 FAIL
    R112  12ea5db  NOTE C16 phase 0.53: early d -4: status_commit rose 3.60 ns after rst_n fell, 0x2c02 committed count 44, count +1
    R112  12ea5db  6 runs passed, 0 failed

Not run or not met
------------------

* The simulation has no setup or hold window, so the case of a ``clk`` edge within 1 ns of a
  ``ring_clk`` edge is judged loosely at idle edge 3, although every such write was taken in R108.
* Some stimulus is timed from the commit state, the synchronized cancel and the outcome levels inside
  the core, and these also decide whether a case could run (an arm held tagged, a cancel after the
  tag). A renamed signal stops the build.
* Not run: a cancel in the same cycle as the frame start, a ``FRAME_LENGTH`` other than 0, commits
  started by ``frame_sync``, other ``clk`` periods, and the netlist.
