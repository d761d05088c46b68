Reset simulation
================

The reset simulation starts ``dsm_top`` from an unknown state, as at power-up, and shows whether every
output of the macro is 0 or 1 once the resets have done their work. It runs in four states on the RTL and
on the routed netlist. All registers and latches start unknown (X), because nothing is initialized, and
every input is unknown until the testbench drives it. The testbench then drives the inputs to their idle
values, asserts both resets for their minimum lengths, releases them and lets the macro idle for 400
``clk`` cycles while it checks the outputs. The script reads ``R_CORE``, ``R_RING``, ``R_CORE_READY``
and ``R_RING_ACCEPT`` from the table of latencies in ``doc/interface.rst`` and stops if one of them has
no number.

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
======================  =========================================================================

These environment variables change a run:

=====================  =======================  ========================================================
Variable               Default                  Effect
=====================  =======================  ========================================================
``SEED``               1                        seed of the testbench, which sets the phase of
                                                ``ring_clk`` against ``clk``
``CORE_EDGES``         ``R_CORE``               ``clk`` edges for which ``rst_n`` is held low
``RING_EDGES``         ``R_RING``               ``ring_clk`` edges for which ``ring_rst_n`` is held low
``RESET_SIM_TIMEOUT``  900                      seconds before the run is stopped and fails
``INTERFACE``          ``doc/interface.rst``    file that gives the reset lengths and latencies
``BUILD``              ``build``                folder that holds the netlists and ``reset-sim/``
=====================  =======================  ========================================================

The script prints the testbench's report and ends with ``PASS`` (exit 0) or ``FAIL``. It exits 1 when
the testbench has found an unknown or wrong output and 2 when the run cannot be judged: a missing
netlist or cell model, an unknown option, a compile error, a crash, a time-out or a log without the
testbench's verdict.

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
``ring_out_valid``.

Results
-------

The figures below come from ``tools/sim/reset_sim.sh`` on the RTL and on the netlists
with the MD5 prefixes ``74e225e0bfb6`` (``dsm_top``) and ``adbb9d89b3d5`` (``dsm_tile``), the routed
layouts of runs R7 and R8. Each run took 1 to 3 s of wall time.

=========  ======================  ======  ==========  ===============================================
View       Schedule                Result  Faults      Ports with a fault
=========  ======================  ======  ==========  ===============================================
RTL        minimum lengths         PASS    0 of 637    seeds 1, 2 and 3
netlist    minimum lengths         PASS    0 of 637    seeds 1, 2 and 3
netlist    ``--core-reset-only``   FAIL    exit 1      ``ring_clk`` side never reset
netlist    ``--no-reset``          FAIL    exit 1      every port
=========  ======================  ======  ==========  ===============================================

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
and 10 did not). The interface specification now gives 48 ``clk`` cycles (53 ns, longer than the ring's
50 ns to clear ``CONTROL``) and 12 ``ring_clk`` cycles, and asks for both resets to be asserted together
at power-up. The RTL was not changed.

Negative tests
--------------

Each of these commands succeeds only if the check fails in the way expected:

.. code-block:: sh

   tools/sim/reset_sim.sh netlist --no-reset; test $? -eq 1
   tools/sim/reset_sim.sh netlist --core-reset-only; test $? -eq 1
   tb/reset_sim/negative.sh

``tb/reset_sim/negative.sh`` runs both of them and eight more cases, and ends with ``PASS`` when every
case gives the expected exit. It derives a netlist in ``build/reset-sim/negative/`` whose ring reset
synchronizer has its set pins tied high, and expects ``--long-reset`` to pass on the real netlist and
fail on the derived one. It also expects exit 2 for a missing netlist, a netlist cut short, a netlist
with a cell that has no model, an interface specification without ``R_CORE``, a time-out and an unknown
option.

Limits
------

The RTL run is optimistic where the netlist run is not. An ``if`` on an unknown condition takes its
``else`` branch, so with no reset at all the RTL shows known ``drive_data`` and ``status_overload``, which
the netlist does not. Only the netlist run shows what the gates do with an unknown reset, and even there an unknown
that cancels in silicon can survive or not according to how synthesis has built the logic, so the
result can change from one netlist to the next without a change of the RTL. Both runs only
idle, with no stream, no ring traffic and ``scan_en`` at 0. Internal registers are not checked unless
they reach a port, so an unknown sticky bit or counter that no port shows in idle is not reported. Only
the ``ring_clk`` phases of seeds 1, 2, 3, 6 and 10 were run, and a ring reset without a core reset was
not run.
