R7 to R11: both levels through the whole sign-off
=================================================

These runs took both levels from RTL to GDS again with the fixes that run R6 called for, and ran the
whole sign-off command on each, the tile first. Each level was built with ``make gds LEVEL=dsm_top``
(eight threads), which builds the tile and its views first. The flow takes under two minutes for both
levels, so each fix below was judged on a complete routed top before the next sign-off run.

Fixes after R6
--------------

=========================================  ==================================================================
R6 miss                                    Fix
=========================================  ==================================================================
V6 and V7 cut spacing in the via stacks    Stacks skip neighbouring free M7 tracks (cuts were 32 nm apart
(1,786 markers each)                       against 45 nm).
M5 bends at off-grid drive pins (4)        The column pitch is a whole number of M5 tracks (54.816 um), so the
                                           channel between columns is 9.996 um and every tile's pins stand
                                           on the grid. The off-grid drawing in routing was removed.
Unbuffered drive ports (320)               Placement adds a port buffer at each drive output. The buffers stand
                                           in the channel mouths.
``scan_out`` output delay of 0 in func     1% of the period. With 5%, the chain ends from the east tiles
                                           missed by 29 ps (``final.slow.setup.rpt``: 16 buffers over 420 um
                                           after the lockup latch's falling edge). The row chains now run
                                           east to west and end at the west tile, which left +42.7 ps.
=========================================  ==================================================================

Two more changes came from the project's own checks. The tile's placed utilization was 66.2% against
58%, because the core was sized from the area before the scan flops, which are a tenth larger. The core
is now sized after the swap: 42.66 um square, die 44.82 um, 59.6% after placement with taps left out. The
top grew to 463.752 x 104.49 um. The tile's power sources are now the top's landing points (DR-9).

Runs
----

=====  ==========  ======  =================================================================================
Run    Commit      Level   Verdict
=====  ==========  ======  =================================================================================
R7     6769ef4     tile    SIGNOFF PASS, 26 checks, figures recorded
R8     6769ef4     top     SIGNOFF FAIL: every check passed, but drc, electrical, sdc and record failed on
                           their pending rows, which no longer failed ("remove the row")
R9     4b67e40     top     SIGNOFF PASS, 30 checks
R10    3ec2c48     tile    SIGNOFF PASS, after the reset lengths changed (see below), figures recorded
R11    3ec2c48     top     SIGNOFF PASS, 29 checks, figures recorded
=====  ==========  ======  =================================================================================

R9's DRC run sampled 104 of the die's 517 windows (the command draws them) and found no marker outside
the 14 rules that stock blocks break too. Figures of R9::

    setup +50.1 ps SS, hold +18.4 ps FF, clock skew 23.5 ps, port skew 21.1 ps
    ir_drop_pct 0.908, drc_violations 0, router_violations 0, lines and branches 100%
    SIGNOFF PASS dsm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

After R9 the four-state reset simulation failed at the minimum reset lengths (``doc/reset_sim.rst``), and
the interface specification raised them from 32 and 4 cycles to 48 and 12. The bench reads them, so its
workload window moved by 80 ns. A tile run without ``--record`` then failed on ``record`` alone::

    fail bench_workload_from_ns: 2191.4, recorded as 2111.5 (within 42.2)

R10 and R11 were run with ``--record``. Figures of R11::

    setup +50.1 ps SS, hold +18.4 ps FF, power 15.55 mW, ir_drop_pct 0.899, drc_violations 0
    SIGNOFF PASS dsm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

 The GDS of both levels also lost the kit's unplaced cells (101
in the tile, 81 in the top) before R10, which the hand-off check had found as extra top cells.

Own checks
----------

``make own-checks`` on the R10 and R11 layouts and reports (the DEF files are those of R7 and R8, byte
for byte):

=======================  ===================================================================
Check                    Result
=======================  ===================================================================
Scan shift simulation    PASS, 5 tile chains and 13 top chains, 21,456 scan flops
Reset simulation         PASS on the RTL and the netlist at 48 and 12 cycles, seeds 1 to 3
Flat timing              PASS, setup +41.6 ps SS, hold +16.2 ps FF, clk spread 6.6 ps in a
                         tile and 33.1 ps over the block at SS
Targets                  PASS, 20 items (utilization 59.6%, channels 9.996 and 9.99 um,
                         SLVT 0%, 2,416 reserved M7 tracks free in the layout and the
                         abstract, IR 0.450% + 0.899% = 1.349%)
Hand-off views           PASS, 10 files complete and consistent
Landing points           PASS, committed sources equal the routed top's
=======================  ===================================================================

Clean checkout
--------------

R12 is ``make signoff`` on a fresh clone of commit ``eefa33f`` with an empty ``build/``: both levels from
RTL to GDS, the whole sign-off command on each and then ``make own-checks``. It took 32.5 minutes on eight
threads and ended with exit 0::

    SIGNOFF PASS dsm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS dsm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS: flat timing
    PASS: hand-off views of dsm_top are complete and consistent (10 files)
    PASS targets: 20 checks of utilization, channels, vt, tracks, ir
    PASS: the tile's sign-off is fed at the top's landing points

Its ``record`` checks compared the figures with ``runs/signoff.csv`` and passed at both levels, so the
layouts and figures repeat from the committed files. (In the table of ``runs/index.rst`` the slack of R12
is the tile's; the top's equals R11's.)

Not run: a DRC run on the windows that the sampled runs left out, and any check of the hand-off views
against a chip floorplan.
