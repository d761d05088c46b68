Scan shift simulation
=====================

Every flop of the macro is a scan flop (the kit's ``SDFH``, which has only an inverting output), and every
clock gate is transparent while ``scan_en`` is high. Each tile has four ``clk`` chains and one ``ring_clk``
chain. The top joins the tiles of one row in series and adds three chains of its own, 13 in all. Each
chain ends in a lockup latch at its ``scan_out``, which holds the last bit for half a cycle and adds no
shift cycle. The layout writes the length, clock and polarity of each chain to
``build/LEVEL/reports/stitch.chains.rpt``.

A row chain of the top enters at the east tile of its row, about 490 um from its ``scan_in`` pin. The
top's scan stitching buffers each row chain's ``scan_in`` beside its pin with a ``BUFx12f`` and repeats it
with six more along its own lane of the middle channel, the last beside the east tile's pin, 70 cells
for the ten row chains (``scan_in_buffer_N`` and ``scan_in_repeater_N_K``). The repeaters are
non-inverting, so they change neither a chain's length nor its polarity. They are kept from the later
repairs and fixed in place, so that the route meets ``func`` as planned. The specification derives their
step (``doc/specification.rst``, Scan route).

The scan shift simulation loads a pseudo-random pattern into every chain of a routed netlist and checks
that it leaves ``scan_out`` after exactly as many shift cycles as the chain has flops.

Running it
----------

Run one level at a time from the repository root:

.. code-block:: sh

   tools/sim/scan_flush.sh dsm_tile
   tools/sim/scan_flush.sh dsm_top

The script reads ``build/LEVEL/final.v`` and the chain report of the level (the top also reads the tile's),
writes its testbench, cell models and log to ``build/scan-flush/LEVEL`` and prints one line for each chain
and a final ``PASS`` or ``FAIL``. It exits 0 only on ``PASS``. You can point it at other inputs with
``--netlist``, ``--chains``, ``--tile-netlist``, ``--tile-chains`` and ``--out``, and change the pattern
with ``--seed``. The simulator runs with three threads and is stopped after 30 minutes
(``SCAN_FLUSH_TIMEOUT_S``).

How it works
------------

``scripts/scan_flush.py prepare`` reads the netlist and the chain report and traces each chain through the
netlist from ``scan_in`` along the ``SI`` pins, through buffers (the top's scan route repeaters among
them), inverters, lockup latches and, at the top, through the tiles. It writes a copy of the netlist
without tap, filler and decap cells, a copy of the kit's cell models from
``$FLOW_HOME/platforms/asap7/verilog/stdcell`` renamed to the threshold voltage flavours that the netlist
uses, and a testbench.

The testbench holds ``scan_en`` high and every functional input low, so a clock gate can only open through
its test enable. At the top it holds ``rst_n`` and ``ring_rst_n`` low for 32 cycles, which covers the
minimum lengths ``R_CORE`` and ``R_RING`` of the interface specification, and then high for 32 cycles
before the flush starts.

Both clocks run at the shift period of 10 ns, the ``clk`` and ``ring_clk`` chains side by side. Each chain
gets its own random pattern of its length plus 64 bits, and both clocks run until every pattern has left
its chain. The testbench prints ``scan_in`` and ``scan_out`` once a cycle, just before the rising edge.

``scripts/scan_flush.py judge`` then reads that log. The simulation runs in four states without timing,
from unknown flop contents.

Checks
------

=============================  ==========================================================================
Check                          Fails when
=============================  ==========================================================================
Flush                          a bit of a chain's pattern differs at ``scan_out`` after exactly the
                               report's flop count of cycles, with the report's polarity applied, or is
                               X or Z. The line then tells after how many cycles the whole pattern
                               arrived, if it did.
Chain trace                    the traced chain differs from the report in flop count, polarity, first
                               or last element, does not end at its own ``scan_out`` or has no lockup
                               latch there
Scan flops on no chain         a scan flop of the level is on no traced chain
Test enables                   a scan flop or clock gate has its ``SE`` pin on a net that ``scan_en``
                               does not reach through buffers and an even number of inverters
Run                            an input is missing, a line of the netlist, report or log is not
                               understood, the simulator fails or times out, or the log stops early
=============================  ==========================================================================

Registers of other types are listed but not failed. At the top these are the four flops with
asynchronous set in the reset synchronizers, which are left off the chains.

``tests/test_scan_flush.sh`` runs the check on the good tile netlist and on bad inputs made in a temporary
folder: two swapped ``SI`` connections in the tile and in the top, a cut ``SI`` connection, a cut test
enable on the tile's root clock gate, a report that claims one flop too many, a cell without a model, a
missing netlist and a log that stops early. It passes only when the good tile passes and every bad input
fails.

Results
-------

The figures below come from ``make own-checks``, with seed 1, on the routed netlists of runs R10 (tile)
and R11 (top).

=========  ======  ==========  =======================  ========  ======
Level      Chains  Scan flops  Shift cycles (clk/ring)  Run time  Result
=========  ======  ==========  =======================  ========  ======
dsm_tile   5       1,249       662 / 172                1.3 s     PASS
dsm_top    13      21,456      4,848 / 928              2.4 s     PASS
=========  ======  ==========  =======================  ========  ======

The top's count includes the flops of its 16 tiles. The run time covers tracing, writing and simulating.

On the routed top of run R73 (``runs/r14-scan-route.rst``), with the repeated scan route, the check
passes all 13 chains with seed 1 in 4 s (2 s of simulation). The other figures of the table were not
measured again.

What it does not check
----------------------

The simulation has no delays, so it does not check setup or hold in shift mode, the half-cycle margin of
the lockup latches or the clock tree, which are left to static timing in the shift mode. The cell models
add a delay of 50 ps to every flop and latch output, so that the result does not depend on the order in
which the simulator evaluates the zero-delay clock tree. The two clocks run at the same period with a
fixed offset of 2.5 ns, which is enough because no chain mixes clocks. Capture cycles (``scan_en`` low),
the functional paths through the ``D`` pins and the four flops off the chains are not tested.
