R6: the top routed, and its first whole sign-off run
====================================================

The top was taken from placement through scan chains, clock trees, routing and GDS with the tile's views
from its routed database, with ``make place stitch cts route final gds LEVEL=dsm_top`` on the files of
commit ``d0ce42c``. Then the whole sign-off command ran on both levels, the tile first. The tile passed
again (27 checks). The top ended in::

    SIGNOFF FAIL dsm_top: failed: equiv, rtl, drc, lvs, electrical, sdc, record

Timing, clocks, routing, placement, the grid and the IR drop passed at the top.

====================================  ===================  ==========================================
Figure                                Target               R6
====================================  ===================  ==========================================
Setup slack at sign-off               0 or more            +58.3 ps (SS), +252.5 ps (FF)
Hold slack at sign-off                0 or more            +41.0 ps (SS), +15.6 ps (FF)
Clock arrival across the block, SS    at most 100 ps       83.9 ps (flow, tile trees from their views)
Clock arrival across the block, FF    at most 100 ps       65.4 ps
Top registers after the tile pins     tile's own 131 ps    about 120 ps at SS
Global-route overflow                 0                    0
Router violations (sign-off)          0                    0
Static IR drop, top                   at most 1.5%         1.01%
Cells of the top                      --                   9,866 placed, 72.6% with the tiles
====================================  ===================  ==========================================

Failing items and what was done
-------------------------------

* ``equiv`` and ``rtl``: 80 of 992 tile inputs differed, all of them the tiles' ``scan_in`` pins, which
  the stitched layout drives and the RTL ties low. The configuration now holds them at 0 for the
  comparison, as it holds ``scan_en``. A partial run (``--only lvs,equiv,rtl,gatesim``) then passed.
* ``lvs`` and ``drc``, item ``gds/cells``: every tile stood in the wrong place in the GDS, because the
  GDS script gave KLayout a relative path to the tile's abstract, so a stand-in cell was placed. The
  script now gives absolute paths, and LVS passed 7 of 7 in the partial run. DRC was not run again.
* ``drc``: 1,786 markers each of V6.S.1-2-3 and V7.S.1-2-3 in the windows that the check sampled, all in
  the power via stacks, which put single vias on neighbouring free M7 tracks 64 nm apart against 45 nm
  of cut spacing. Four markers of M5.AUX.3 lie at south drive pins that the router could only reach off
  the track grid: the tile width plus the channel, 52.644 um, is not a multiple of the M5 pitch, so six
  of the eight columns sit off the grid.
* ``electrical``, item ``port_buffers``: the 320 ``drive_data`` ports have no buffer, because placement
  keeps those nets unbuffered for the 390 ps budget. A buffer at each port is still to be added.
* ``sdc``, item ``output_delay/func``: ``scan_out`` has a func-mode output delay of 0 ns, which the limits
  need above 0.
* ``record``: the top has no row in ``runs/signoff.csv`` yet.

The items still open are listed in ``signoff/pending``. The top run took 38.5 minutes, 38 of them in DRC.

Not run: flat timing across the hierarchy, the tile's IR drop fed at the top's landing points, and a scan
shift simulation of the stitched chains.
