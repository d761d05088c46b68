R100 to R102: equivalence of the top
====================================

``make equiv LEVEL=dsm_top`` proves the top's placed netlist (``build/dsm_top/place.v``) against the
top's RTL. The tile's RTL stays out of both sides, as in synthesis, so each of the 16 tile instances is a
box that the checker compares at its pins, and the tile's own logic is proved by ``make equiv`` at the
tile level. Before these runs the top's target could not run (R69, ``runs/r13-timing-2.0.rst``). Each run
used 4 threads in a build folder of its own, from the commit named.

=====  ===========  =======  ==============================================================  =======
Run    Commit       Threads  What ran                                                        Time
=====  ===========  =======  ==============================================================  =======
R100   ``beb42be``  4        ``make place LEVEL=dsm_top`` from an empty folder (the tile to  5 min
                             GDS and views, the top through placement, 1.5 min), ``make
                             equiv LEVEL=dsm_top`` (failed in 8 s), and a scratch copy of
                             that job with the real path of the tile's view (3.3 min)
R101   ``d573f61``  4        ``tests/test_equiv_top.sh`` before it was committed             16 min
R102   ``3f3c417``  4        ``make equiv LEVEL=dsm_top`` (3.5 min), ``make equiv`` for the  6.5 min
                             tile (21 s), ``tests/test_equiv_top.sh`` (2.6 min)
=====  ===========  =======  ==============================================================  =======

Other flows shared the machine during every run (load average 5 to 10 on 15 cores).

Cause
-----

The equivalence script writes the job into ``build/LEVEL/equiv`` and starts the checker there, because
the checker refuses paths through symbolic links. The job listed the Liberty files as the flow gives
them. The kit's files have absolute paths, but the tile's timing view at the top is
``build/dsm_tile/views/dsm_tile_slow.lib``, relative to the repository. From the job's folder the
checker did not find it and refused the job with exit 4 (R100):

::

    == proof
    == FAIL: equivalence ended with 4

Fix
---

The script now checks that every Liberty file exists before it writes the reference, and names each one
by its real path in the job (``d573f61``, ``617ba2b``). The tile's view has pins and timing but no
functions, so the checker takes the 16 tile instances as boxes of that cell on both sides and compares
their input pins. A scratch copy of R100's job with the view's real path passed, and the committed
target then passed as well. No settings file changed, so only the equivalence stage of each level runs
again, and the tile's job file comes out as before.

Every outcome other than a pass now ends the script with one line ``== FAIL: OUTCOME (exit N)``, after
the first differences of the report, and a stop of any earlier step ends it with ``== FAIL: could not
run``. ``EQUIV_BUDGET_S`` sets the job's wall-clock budget, which stays at 3600 s unless you set it.

====================================  ===========================  ==================================
Check                                 R100 (``beb42be``)           R102 (``3f3c417``)
====================================  ===========================  ==================================
``make equiv LEVEL=dsm_top``          exit 4, job refused, 8 s     equivalent, 208 s
Points compared at the top            none                         342 outputs, 992 tile input pins
``make equiv`` (the tile)             not run                      equivalent, 21 s (38 outputs)
====================================  ===========================  ==================================

::

    [dsm_top] equivalence
    == tied 1485 open SI pins of SDF* low
    == outputs compared 342, box pins compared 992
    == equivalent

The 992 box pins are the 62 input pins of each tile (the broadcast, control, ring, clock, scan enable
and scan input pins). The tile outputs are free on both sides and paired by instance name. The job's
terms are those of the tile's proof: ``scan_en`` held at 0, glitches on clocks and resets and the
crossings between ``clk`` and ``ring_clk`` not checked (``tools/README.rst``).

Bad inputs
----------

``tests/test_equiv_top.sh`` runs the top's equivalence recipe of ``flow/lib/flow.mk`` on a good netlist
and on five bad inputs, each in its own folder under ``build/equiv-test``. ``make test-checks`` runs it
after the top's placement. In R102 every case ended as it must:

==================  ========================================================  ===========================
Case                Input                                                     Result (R102)
==================  ========================================================  ===========================
good                the placed netlist, with a 1200 s budget                  equivalent, 95 s
inverted-broadcast  an inverter added on ``bcast_i[10]`` of tile 3            not equivalent, 17 s
swapped-pins        ``bcast_q[0]`` and ``bcast_q[1]`` of tile 12 swapped      not equivalent, 36 s
cut-netlist         the first half of the netlist                             netlist refused, 1 s
missing-view        the tile's view given at a path where it is not           no Liberty file, 0 s
no-answer           the placed netlist with a 5 s budget                      no answer, 7 s
==================  ========================================================  ===========================

::

    PASS inverted-broadcast: FAIL: not equivalent (exit 1) in 17 s
        == difference at g_tile[3].u_tile.bcast_i[10] (netlist g_tile[3].u_tile.bcast_i[10]), 8 frames
    PASS swapped-pins: FAIL: not equivalent (exit 1) in 36 s
        == difference at g_tile[12].u_tile.bcast_q[1] (netlist g_tile[12].u_tile.bcast_q[1]), 255 frames
    PASS test_equiv_top: 6 cases

In R101 the good case did not end. The search wrote its last step after 3.3 minutes and then made no
progress, and the proof was stopped by its process id after 15 minutes. The script read the stop as no
answer (exit 2) and the case failed. The inverted broadcast bit, the swapped pins, the cut netlist and
the stopped proof failed as in R102, and the missing view failed in the reference step with ``== FAIL:
could not run``, which led to the earlier check of the Liberty files in ``617ba2b``. The test now gives
the good case 1200 s, so a stall fails it in 20 minutes instead of holding it for the job's hour.

Not run or not met
------------------

* The top's proof took 95 to 208 s in three runs that ended and stalled once in four (R101) on the same
  inputs. The cause of the stall was not found, and a stalled ``make equiv LEVEL=dsm_top`` waits out the
  whole budget of 3600 s before it fails.
* ``make test-checks`` as a whole and ``make ci`` were not run. The other tests need the routed top,
  which these runs did not build. ``make equiv LEVEL=dsm_top`` is not part of ``make ci``.
* Only the placed netlist was proved. The stitched, clock-tree and routed netlists of the top were not.
* The tile instances are boxes, so a fault inside a tile is not seen at the top. The tile's own proof
  covers its placed netlist, not the routed one that the top's views come from.
