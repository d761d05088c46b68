Reset simulation
================

The reset simulation starts ``dsm_top`` from an unknown state, as at power-up, and shows whether every
output of the macro is 0 or 1 once the resets have done their work. It runs in four states on the RTL and
on the routed netlist. All registers and latches start unknown (X), because nothing is initialized, and
every input is unknown until the testbench drives it. The testbench then drives the inputs to their idle
values, asserts both resets for their minimum lengths, releases them and lets the macro idle for 400
``clk`` cycles while it checks the outputs. Two more runs start in the same way, then configure the macro
over the ring, stream samples with the transmit enable on and pulse one reset alone in the middle of the
traffic (see `Resets in traffic`_). The script reads ``R_CORE``, ``R_RING``, ``R_CORE_READY`` and
``R_RING_ACCEPT`` from the table of latencies in ``doc/interface.rst``, and the ``clk`` period from the
design description (``designs/dsm_top.json``, 1.000 ns in release 2.0). It stops if one of them is
missing.

The netlist run takes ``build/dsm_top/final.v`` and ``build/dsm_tile/final.v`` with the kit's Verilog
cell models, with the specify blocks off and without delays. The kit has models of its RVT cells only.
The script therefore writes a small model for each LVT or SLVT cell of the netlist that instantiates its
RVT twin, which has the same function, and an empty module for each cell without connections (tap
cells). A cell with connections and no twin stops the run. The RTL run uses the same model of the clock
gate cell.

Running it
----------

You run the simulation from the repository root:

.. code-block:: sh

   tools/sim/reset_sim.sh rtl
   tools/sim/reset_sim.sh netlist
   tools/sim/reset_sim.sh netlist --core-in-traffic
   tools/sim/reset_sim.sh netlist --ring-in-traffic

Each run works in ``build/reset-sim/VIEW-MODE/`` and leaves its log there as ``run.log``. The netlists are
copied into that folder first, so that a layout run that rewrites them cannot change a simulation in
progress. A second argument chooses the reset schedule:

======================  =========================================================================
Option                  Schedule
======================  =========================================================================
(none)                  ``rst_n`` low for ``R_CORE`` ``clk`` edges and ``ring_rst_n`` low for
                        ``R_RING`` ``ring_clk`` edges, both asserted together
``--long-reset``        ``rst_n`` low for 240 ``clk`` edges and ``ring_rst_n`` low for 24 ``ring_clk``
                        edges, so that the ring is clear before the core leaves reset
``--core-reset-only``   ``rst_n`` as above, ``ring_rst_n`` never asserted
``--no-reset``          neither reset asserted
``--core-in-traffic``   both resets at their minimum lengths, traffic, then ``rst_n`` alone low for
                        ``R_CORE`` ``clk`` edges while the ring runs on
``--ring-in-traffic``   both resets at their minimum lengths, traffic, then ``ring_rst_n`` alone low
                        for ``R_RING`` ``ring_clk`` edges while samples flow
======================  =========================================================================

These environment variables change a run:

=====================  =========================  ========================================================
Variable               Default                    Effect
=====================  =========================  ========================================================
``SEED``               1                          seed of the testbench, which draws the stimulus, and the
                                                  phase of ``ring_clk`` when ``RING_PHASE`` is empty
``RING_PHASE``         9.9                        phase of ``ring_clk`` in ns, whose first rising edge
                                                  comes 5 ns after it
``CORE_EDGES``         ``R_CORE``                 ``clk`` edges for which ``rst_n`` is held low
``RING_EDGES``         ``R_RING``                 ``ring_clk`` edges for which ``ring_rst_n`` is held low
``PULSE_EDGES``        the minimum length         edges for which the reset pulse in traffic is held low
``FAULT``              ``none``                   bad input of a traffic run for the negative tests:
                                                  ``x-control`` (the ``CONTROL`` write after the pulse
                                                  carries an unknown enable), ``x-reset`` (the pulse
                                                  drives X instead of 0) or ``no-stream``
``RESET_SIM_TIMEOUT``  900                        seconds before the run is stopped and fails
``INTERFACE``          ``doc/interface.rst``      file that gives the reset lengths and latencies
``BUILD``              ``build``                  folder that holds the netlists and ``reset-sim/``
``DESIGN_JSON``        ``designs/dsm_top.json``   design description that gives the ``clk`` period, and
                                                  the ``files`` that the RTL run compiles
``MUTE_WRITES``        1                          1 makes a traffic run write ``MUTE`` of every tile
                                                  with its weights and read and write it in the
                                                  background traffic, and 0 leaves ``MUTE`` out
=====================  =========================  ========================================================

A run with ``FAULT`` set works in ``build/reset-sim/VIEW-MODE-FAULT/``. The script prints the
testbench's report and ends with ``PASS`` (exit 0) or ``FAIL``. It exits 1 when the testbench has found an
unknown or wrong output and 2 when the run cannot be judged: a missing netlist or cell model, an unknown
option or fault, a compile error, a crash, a time-out, a check that does not reopen within 2 us of a
pulse, a traffic run in which the stream, the drive outputs or the ring did not move before and after
the pulse, or a log without the testbench's verdict.

The pending mute has no reset, so a commit before ``MUTE`` is written loads an unknown active mute. The
routed netlist then shows X on ``drive_data`` and ``status_overload``, while the RTL takes the unknown as
muted and shows code 0, and a traffic run with ``MUTE_WRITES=0`` on the RTL stops with no drive code
other than 0. The default is therefore 1, because the sources of release 2.0 hold ``MUTE``.

The default phase of 9.9 ns starts ``ring_clk`` late: its first rising edge comes 14.7 ns after both
resets fall, and the fifth, which clears ``CONTROL``, 54.7 ns after. That is later than a ``ring_clk``
that runs before the reset can give (50 ns), and it is the phase at which the reset length matters most
(`Minimum lengths at 1.000 ns`_).

What is checked
---------------

The outputs are sampled a quarter period after every rising edge of ``clk`` and of ``ring_clk``. A port
is checked from the point at which the interface specification says it is defined, and from then on at
every sample until the end of the run. A sample fails if any bit of a checked port is X or Z. The first
fault of every port is printed with its bit, the clock edge and the time.

=====================  ==================================================================================
Port                   Checked from
=====================  ==================================================================================
``stream_ready``       the fall of ``rst_n``, and it must be 0 while ``rst_n`` is low
``drive_data``         the fifth rising ``clk`` edge after ``rst_n`` falls, and it must be 0 while
                       ``rst_n`` is low
``status_*``           ``R_CORE_READY`` ``clk`` edges after ``rst_n`` rises
``ring_out_valid``,    ``R_RING_ACCEPT`` ``ring_clk`` edges after ``ring_rst_n`` rises
``ring_out_data``
``scan_out``           the later of the two points above, because the chains run on both clocks
=====================  ==================================================================================

The same schedule opens the checks when a reset is left out, so the negative runs are judged at the same
points. ``ring_out_data`` is checked like every other output, although a receiver takes it only with
``ring_out_valid``. An idle run starts its 400 cycles once every port is checked.

In a traffic run every check belongs to a window. The power-up window of each port ends when the pulse
begins. The ports of the pulsed reset's domain are then checked again from the same points as above,
counted from the pulse: ``stream_ready``, ``drive_data``, ``status_*`` and ``scan_out`` for a core reset,
and ``ring_out_valid``, ``ring_out_data`` and ``scan_out`` for a ring reset. Every other port stays
checked without a gap, because the interface specification lets each reset leave the other domain
running. The second window lasts to the end of the run. An unknown port in the gap of a window is
printed as a note but does not fail the run. ``stream_ready`` must be 0 during a core reset pulse, and
``drive_data`` 0 from its fifth ``clk`` edge, as at power-up. If the pulse is shorter than five edges,
``drive_data`` is checked again from ``R_CORE_READY`` edges after ``rst_n`` rises.

Resets in traffic
-----------------

Both traffic runs first reset the macro as at power-up and wait until every output is checked. The
testbench then writes ``WEIGHT_I`` and ``WEIGHT_Q`` of every tile with random values, sets
``FRAME_LENGTH`` to 31 and ``CONTROL`` to 1 and writes ``ARM``. It reads ``COMMIT_STATUS`` until ``busy``
is 0, streams for 300 more ``clk`` cycles and then writes a second ``ARM`` to the tail shortly before the
pulse. The ring reset falls 7 ``ring_clk`` edges after the ARM payload is offered, so that the ARM is on
its way through the tiles (the tail takes it at the eighteenth edge). The core reset falls 21 edges
after it, once the tail has taken the ARM and passed it to the core. After the pulse the testbench
writes ``CONTROL`` again (and ``FRAME_LENGTH`` after a ring reset), arms a third commit, reads
``COMMIT_STATUS`` until it is idle and then streams for 1200 more ``clk`` cycles.

Throughout, the source offers random samples and holds each one until it is taken, with a gap of 1 to 8
cycles before about one sample in 16, so that the macro sees underruns. ``frame_sync`` is pulsed every 64
to 160 cycles so that an arm is tagged soon. The ring carries a packet whenever no configuration packet
is waiting: reads of the tiles' weights, of ``INFO`` and of the tail's registers other than
``COMMIT_STATUS``, weight writes, ``STATUS_CLEAR``, ``NOP`` and reserved opcodes, with 0 to 2 idle cycles
between packets. No word is offered from the fall of ``ring_rst_n`` until ``R_RING_ACCEPT`` cycles after
it rises, apart from the payload of a packet that was already started. Reads of ``COMMIT_STATUS`` come
only from the polls, so every answer on ``ring_out`` belongs to one.

The testbench works on the ports only. It reads the state of a commit through ``COMMIT_STATUS`` and
judges no value of it, because only unknown outputs are checked here.

After a ring reset the head stays closed until the tail has seen the core idle. With ``R_RING_ACCEPT``
at 7, these runs showed that this takes one ``ring_clk`` cycle longer: the head dropped the first weight
write after power-up (header ``a100``, the ``WEIGHT_I`` of node 1) and marked it ``DROPPED``, although no
arm was on its way. The interface specification now gives ``R_RING_ACCEPT`` as 8, and no such drop is
seen. The testbench still sends every dropped configuration write again, as a host must, because a
pending weight that was never written is unknown and reaches ``drive_data`` at the next commit. The
drops that remain are those of weight writes that meet the armed commit on purpose.

Results
-------

Release 2.0
~~~~~~~~~~~

The three RTL runs of ``make reset-sim`` ran on the sources of release 2.0 at 1.000 ns, with
``R_CORE`` at 56, the default seed 1 and the default ``ring_clk`` phase of 9.9 ns (run R45). All three
passed with no fault. The netlist runs were not run, because no routed top exists yet at 1.000 ns.

=========  ======================  ======  ===========  ==============================================
View       Schedule                Result  Faults       Traffic before and after the pulse
=========  ======================  ======  ===========  ==============================================
RTL        minimum lengths         PASS    0 of 666     idle
RTL        ``--core-in-traffic``   PASS    0 of 4,949   198 and 415 samples, 624 and 1,352 drive cycles
RTL        ``--ring-in-traffic``   PASS    0 of 4,861   163 and 341 samples, 484 and 1,360 drive cycles
=========  ======================  ======  ===========  ==============================================

Release 1.x
~~~~~~~~~~~

``make own-checks`` on the layouts of the sign-off runs R13 and R14 (``runs/r06-closure.rst``), with
``R_RING_ACCEPT`` at 8, passed all six runs of seed 1 with no fault: 648 sample points after the power-up
resets, 4,267 in the core reset run and 4,287 in the ring reset run, on the RTL and on the netlist alike.

The figures below come from an earlier run of ``tools/sim/reset_sim.sh`` with ``R_RING_ACCEPT`` at 7, on
the RTL before the ``COMMIT_STATUS`` fix and on the routed netlists with the MD5 prefixes
``74e225e0bfb6`` (``dsm_top``) and ``adbb9d89b3d5`` (``dsm_tile``), the routed layouts of runs R7 and R8.
Each run took 1 to 3 s of wall time. The faults are counted over the sample
points of the run (seed 1), and every run was repeated with seeds 2 to 5, which set ``ring_clk`` phases
of 6.906, 6.138, 8.316 and 1.144 ns against 7.241 ns for seed 1.

=========  ======================  ======  ===========  ============================================
View       Schedule                Result  Faults       Seeds and ports with a fault
=========  ======================  ======  ===========  ============================================
RTL        minimum lengths         PASS    0 of 638     seeds 1 to 5 pass
netlist    minimum lengths         PASS    0 of 638     seeds 1 to 5 pass
RTL        ``--core-in-traffic``   PASS    0 of 4,447   seeds 1 to 5 pass
netlist    ``--core-in-traffic``   PASS    0 of 4,447   seeds 1 to 5 pass
RTL        ``--ring-in-traffic``   PASS    0 of 4,467   seeds 1 to 5 pass
netlist    ``--ring-in-traffic``   PASS    0 of 4,467   seeds 1 to 5 pass
netlist    ``--core-reset-only``   FAIL    exit 1       ``ring_clk`` side never reset
netlist    ``--no-reset``          FAIL    exit 1       every port
=========  ======================  ======  ===========  ============================================

The netlist runs in traffic report these windows for seed 1. Each check has 0 faults. The samples are
the sample points at which the port was checked in that window.

=================  ==================  ===============  ===============  ===============  ===============
Port               Window              Core run from    Samples          Ring run from    Samples
=================  ==================  ===============  ===============  ===============  ===============
``stream_ready``   after power-up      0.278 ns         2,610            0.278 ns         2,474
``drive_data``     after power-up      5.282 ns         2,606            5.282 ns         2,470
``status_*``       after power-up      60.882 ns        2,551            60.882 ns        2,415
``ring_out_*``     after power-up      194.741 ns       2,417            194.741 ns       2,281
``scan_out``       after power-up      193.210 ns       2,419            193.210 ns       2,283
``stream_ready``   after the pulse     2,613.256 ns     1,837            2,477.241 ns     1,993
``drive_data``     after the pulse     2,618.482 ns     1,832            2,477.241 ns     1,993
``status_*``       after the pulse     2,674.082 ns     1,777            2,477.241 ns     1,993
``ring_out_*``     after the pulse     2,613.200 ns     1,837            2,664.741 ns     1,806
``scan_out``       after the pulse     2,674.082 ns     1,777            2,662.962 ns     1,808
=================  ==================  ===============  ===============  ===============  ===============

The power-up windows end at the fall of the pulse, 2,613.2 ns (``rst_n``) and 2,477.2 ns
(``ring_rst_n``). In the core run ``stream_ready`` was 0 at all 48 samples of the pulse and
``drive_data`` 0 at all 44 samples from its fifth edge. No port was unknown in the gap of a window.

The traffic that the runs saw, before the pulse and after the second windows opened (netlist, seed 1):

==========================================  ===============  ===============
Count                                       Core run         Ring run
==========================================  ===============  ===============
Samples taken                               194, 397         162, 355
Cycles with ``status_run`` high             771, 1,588       645, 1,418
Cycles with ``status_underrun`` high        0, 9             0, 9
Cycles with a drive code other than 0       623, 1,360       497, 1,414
``status_commit`` pulses                    1, 1             1, 1
Valid words on ``ring_out``                 153, 121         144, 108
``DROPPED`` headers on ``ring_out``         3, 2             2, 2
``COMMIT_STATUS`` after the last commit     ``0x0202``       ``0x0102``
==========================================  ===============  ===============

The RTL runs give the same counts, except for the cycles with a drive code other than 0 (619 and 1,360
in the core run, 493 and 1,414 in the ring run). The count of commits in ``COMMIT_STATUS[15:8]`` shows
that the ARM sent before the core reset did not commit, and that the ring reset cleared the count.

Two probes with shortened pulses were run on the netlist and not kept as tests. A core reset pulse of 1
or 2 ``clk`` edges passed with no unknown output. A ring reset pulse of 1 ``ring_clk`` edge also passed
with no unknown output, but the poll of ``COMMIT_STATUS`` after the pulse had no answer in 20 reads, and
a pulse of 2 edges passed. A reset that is shorter than its minimum in the middle of traffic therefore
does not show as an unknown output, because every register was known before it. With the power-up
resets at 32 and 4 cycles (``CORE_EDGES=32 RING_EDGES=4``) the core traffic run fails on every port but
``ring_out_valid``, in the power-up window and after the pulse, and the unknown outputs last to the end
of the run (6.2 us). The cause of that was not traced.

Minimum lengths of 32 and 4 cycles
----------------------------------

The first runs used the minimum lengths that the interface specification gave then, 32 ``clk`` cycles for
``rst_n`` and 4 ``ring_clk`` cycles for ``ring_rst_n``. With both resets asserted together at those
lengths, the RTL failed on 78 of 557 samples and the netlist on 463, on these outputs:

=====================  ======  ==================================  =========================================
Port                   Faults  Unknown                             Cause
=====================  ======  ==================================  =========================================
``status_underrun``    10      ``clk`` edge 41 to ``ring_clk``     transmit enable unknown
                               edge 5 (45.3 to 54.7 ns)
``status_run``         10      the same                            unknown enable, made worse by the
                                                                   simulation
``status_commit``      10      ``clk`` edges 45 to 53              follows ``run``
``status_overload``    9       ``clk`` edges 49 to 56              follows ``run``
``drive_data``         9       ``clk`` edges 46 to 53, bit 0       follows ``run``
                               first
``scan_out``           446     ``clk`` edge 102 to the end, bits   last registers of the ``clk`` chains
                               0 to 3, 5 to 8 and 10               stay unknown
``ring_out_data``      68      ``ring_clk`` edge 11 until edge 18  tile ring nodes not yet flushed
                               (114.7 to 182.1 ns), bit 0 first
=====================  ======  ==================================  =========================================

The ring reset reaches the tail through the synchronizer and the four register stages of its tree, so
``CONTROL`` is cleared only at the fifth ``ring_clk`` edge after ``ring_rst_n`` falls, up to 50 ns later.
``rst_n`` rose after 32 ``clk`` cycles (35.6 ns), and the core then synchronized a transmit enable that
was still unknown. In silicon the enable can be 1 for those cycles. No sample is held, so each of them is
an underrun, ``status_underrun`` can pulse and the sticky underrun bit (``STATUS[0]``) can be set until
the next ``STATUS_CLEAR`` or core reset. This part of the fault was real.

``run`` itself stays low in silicon, because with the slot counter at 0 and no sample held the next
``run`` is ``enable && !enable``. Four-state simulation cannot see that the two terms cancel, and gives
X. The unknown ``run`` then reaches the clock gates of the tiles and of HB1, and the registers at the
ends of the ``clk`` scan chains stay unknown because the tiles stay frozen.

``ring_out_data`` was unknown while ``ring_out_valid`` was 0. The data register of each tile node has no
reset and is loaded in every cycle from the node before it. The zeros from the head therefore reach
``ring_out_data`` only at the 18th (``C`` + 2) ``ring_clk`` edge after power-up, while the check started
at edge 11 (``R_RING`` + ``R_RING_ACCEPT``).

Every fault went away with longer resets (44 and 11 cycles passed for three ``ring_clk`` phases, 42
and 10 did not). The interface specification then gave 48 ``clk`` cycles (53 ns at 1.111 ns, longer than
the ring's 50 ns to clear ``CONTROL``) and 12 ``ring_clk`` cycles, and asked for both resets to be
asserted together at power-up. The RTL was not changed.

Minimum lengths at 1.000 ns
---------------------------

At 1.000 ns, 48 ``clk`` cycles last 48 ns, less than the 50 ns in which the ring clears ``CONTROL``, so
the interface specification of release 2.0 gives ``R_CORE`` as 56 cycles. The RTL run shows the margin
that the core's own release adds. The core leaves reset through its synchronizer and four register
stages, so the transmit enable synchronizer samples ``CONTROL`` from about the sixth ``clk`` edge after
``rst_n`` rises. A core reset of 48 cycles therefore fails only when the fifth ``ring_clk`` edge comes
later than about 54 ns after the resets fall, and with a ``ring_clk`` that already runs at 10 ns it
comes by 50 ns. These runs of ``CORE_EDGES=48 tools/sim/reset_sim.sh rtl`` at seed 1 show where the
fault begins:

==============  ==============================  ======  ===============================================
``RING_PHASE``  Fifth ``ring_clk`` edge after   Result  Unknown outputs
                the resets fall
==============  ==============================  ======  ===============================================
6.0 to 9.3      50.8 to 54.1 ns                 PASS    none
9.5, 9.7, 9.9   54.3, 54.5, 54.7 ns             FAIL    ``status_run`` and ``status_underrun`` at
                                                        ``clk`` edge 57 (56.75 ns)
==============  ==============================  ======  ===============================================

With ``R_CORE`` at 56 the same run passes at phases 9.9 and 9.999 ns (fifth edge at 54.8 ns). The
netlist, in which an unknown that cancels in silicon can survive, was not run at 1.000 ns. The default
phase of the script is 9.9 ns, so that ``make reset-sim`` fails if ``R_CORE`` falls back to 48, and the
negative tests keep that case.

Negative tests
--------------

Each of these commands succeeds only if the check fails in the way expected:

.. code-block:: sh

   tools/sim/reset_sim.sh netlist --no-reset; test $? -eq 1
   tools/sim/reset_sim.sh netlist --core-reset-only; test $? -eq 1
   CORE_EDGES=48 RING_PHASE=9.9 tools/sim/reset_sim.sh rtl; test $? -eq 1
   tb/reset_sim/negative.sh

``tb/reset_sim/negative.sh`` runs all three and 17 more cases, and ends with ``PASS`` when every case
gives the expected exit. Without the routed netlists of both levels it runs the RTL cases and then stops
with ``FAIL``. ``tb/reset_sim/negative.sh --rtl-only`` runs the eight RTL cases alone and says that the
netlist cases were not run. The RTL cases are the core reset of 48 cycles at the late phase (exit 1)
beside the same run at ``R_CORE`` (exit 0), ``FAULT=x-control`` in the ring traffic run (exit 1), and
an interface specification without ``R_CORE``, a design description without a ``clk`` period, a
time-out, an unknown option and an unknown ``FAULT`` (exit 2). On the sources of release 2.0 the RTL
cases took 11 s and all eight gave the expected exit (run R45). The netlist cases were not run. It
derives a netlist in ``build/reset-sim/negative/`` whose ring reset
synchronizer has its set pins tied high, and expects ``--long-reset`` to pass on the real netlist and
fail on the derived one.

Five cases feed an unknown into a traffic run after the pulse and expect exit 1, with every fault in
the window after the pulse and none in the power-up window: ``FAULT=x-control`` on the netlist in both
traffic runs and on the RTL in the ring run, and ``FAULT=x-reset`` on the netlist in both traffic runs.
The unknown enable reaches ``status_run`` 2.2 ns after the written word appears on ``ring_out_data``, then
``stream_ready``, ``status_underrun``, ``drive_data``, ``status_overload``, ``status_commit`` and
``scan_out``.

The script also expects exit 2 for a missing netlist, a netlist cut short, a netlist with a cell that has
no model and a traffic run without a stream (``FAULT=no-stream``). The whole script took 101 s in
release 1.x.

Limits
------

The RTL run is optimistic where the netlist run is not. An ``if`` on an unknown condition takes its
``else`` branch, so with no reset at all the RTL shows known ``drive_data`` and ``status_overload``, which
the netlist does not. Only the netlist run shows what the gates do with an unknown reset, and even there
an unknown that cancels in silicon can survive or not according to how synthesis has built the logic, so
the result can change from one netlist to the next without a change of the RTL.

The power-up runs only idle. The traffic runs pulse one reset at one point of the traffic, with the ARM
at one place (between the tiles for the ring reset, in the core for the core reset). The ports do not
tell whether the core had tagged a commit sample for that ARM when ``rst_n`` fell. ``scan_en`` stays 0 in every run. Internal registers are
not checked unless they reach a port, so an unknown sticky bit or counter that no port shows is not
reported. The runs judge only unknown outputs: the values of ``COMMIT_STATUS`` and ``STATUS``, the
codes at ``drive_data`` and the timing of ``stream_ready`` are left to the testbench of the sign-off
runs. A reset pulse in traffic that is shorter than its minimum does not show as an unknown output (see
`Results`_), so these runs cannot find one. The traffic runs and the power-up runs of this testbench were
made with the ``ring_clk`` phases of seeds 1 to 5, and an earlier version of the power-up run also with
seeds 6 and 10.
