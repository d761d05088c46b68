R5: the tile routed and signed off
==================================

The tile was taken from placement through scan stitching, clock trees, routing and GDS with
``make gds LEVEL=dsm_tile`` on a fresh clone of commit ``7e4707d``, and the whole sign-off command ran on
the result with ``signoff run signoff/dsm_tile.toml -j 6 --record``. The run ended in::

    SIGNOFF PASS dsm_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

It wrote the first row set of ``runs/signoff.csv``. The stages took 61 s together and the sign-off run
13 min 38 s.

The run before it, on the same layout, failed on two items only: the five scan lockup latches were not
listed under ``[[allow]]`` in the structure check, and ``runs/signoff.csv`` had no row for the tile. The
latches are now allowed with their reason.

======================================  ===================  =========================================
Figure                                  Target               R5 (sign-off)
======================================  ===================  =========================================
Setup slack, worst of SS, TT and FF     0 or more            +30.7 ps (SS), +108.1 ps (FF)
Hold slack, worst corner                0 or more            +13.4 ps (FF), +40.1 ps (SS)
Clock skew at the tile's registers      at most 80 ps        14.1 ps, mean latency 130.6 ps at SS
Clock slew at typical                   at most 60 ps        24.6 ps
Router violations, DRC, LVS             none                 0, 0 judged (5,162 stock markers), pass
Static IR drop                          at most 0.5%         0.14% (fed over the M5 pins)
Line and branch coverage                90%                  100%, 100%
Mutants caught                          26 of 30, 14 of 20   30 of 30, 18 of 20
Cells, utilization                      58% at synthesis     8,701 placed, 71.0% after hold repair
Power, workload                         --                   0.894 mW at TT
======================================  ===================  =========================================

Some excerpts of the report::

    PASS  slack        30 of 30 items passed, 84 s
    PASS  clocks       16 of 16 items passed, 272 s
    PASS  rtl          6 of 6 items passed, 333 s
            note: not a full proof: 267 of 3785 compare points rest on 20000 random cycles
    PASS  crossings    3 of 3 items passed, 91 s
            note: listed with a reason, and not verified: other/u_ring.weight_i
    PASS  gatesim      22 of 22 items passed, 729 s
    PASS  drc          3 of 3 items passed, 812 s
            note: 5162 markers lie in 7 rules that stock blocks break too, and are not judged

Open points
-----------

* The static drop was computed with the grid fed over the whole M5 supply pins, which the sign-off
  command does by default. The plan wants the tile fed only at the landing points of the top's via
  stacks, so that the drop along the straps counts in the tile's share. That run has not been made,
  so 0.14% is a lower bound.
* Hold repair to a 20 ps margin added about 1,000 buffers and raised utilization from 67% to 71%.
* The chains are stitched but not yet flushed by a scan shift simulation of the project's own.
* The weight crossing is listed with its reason and covered by the bench's commit runs, not verified
  by the crossing check.
