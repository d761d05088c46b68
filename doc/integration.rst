Integration notes
=================

``dsm_top`` is one hard macro of 477.576 x 107.730 um, which you place between the two rows of
switched-mode power stages. The power stages abut the north and south edges and take the drive pins
straight across them. Clocks, resets, the sample stream, status, the configuration ring and scan enter
on the west edge, and the east edge has no pins. Releases 2.0 and 2.1 run ``clk`` at 1 GHz (1.000 ns at
SS), where releases 1.0 to 1.2 ran at 900 MHz, and their outline, pins, supply straps, reserved tracks and
scan chains all differ from those of release 1.x. Release 2.1 changes only the top's logic, in the ring
tail and the commit control (interface specification, Resets). Its tile, outline, pins and abstract are
those of release 2.0, while the top is placed and routed anew, so its timing views, clock arrivals, drop
and power differ. The ports and their behaviour are specified in the interface specification
(``doc/interface.rst``), and the views that you receive are described in ``doc/handoff.rst``.

Each figure names the run that made it. R94 is the whole sign-off run of release 2.0's tile, built from
RTL at commit ``beb42be``, with ``--record`` and SIGNOFF PASS. The tile of release 2.1 is that tile byte
for byte, so the tile's figures at TT still come from R94. R110 is the whole sign-off run of release
2.1's top at commit ``94b8c3b``, with ``--record`` and SIGNOFF PASS. R109 ran ``make signoff`` on the
same commit. It rebuilt the tile, which came out byte for byte as before, and signed off both levels. The
top passed every check except the record of its figures, which R110 wrote, and its figures equal those of
R110. R109 then ran ``make corner-drop`` and ``make own-checks``. R109 therefore gives the drop and power
at SS and FF, the hand-off views with their check and view timing, flat timing, the scan flush, the
chip-level stand-in and the view-arc comparison. Pins, pin capacitances, insertion delays and constraints
below are read from the hand-off views of R109, whose manifest is given in ``doc/handoff.rst`` (Results).
Coordinates are in um from the lower left corner of the outline, with the macro in orientation R0, and a
pin's coordinate is the centre of its shape.

Pins
----

=======  =====  =====  =============================================================================
Edge     Layer  Pins   Content
=======  =====  =====  =============================================================================
West     M4     104    clocks, resets, stream, status, ring and scan, on a 0.816 um grid (17 M4 tracks)
North    M5     160    ``drive_data`` of channels 0 to 7
South    M5     160    ``drive_data`` of channels 8 to 15
East     none   0
=======  =====  =====  =============================================================================

Each signal pin is a single shape at the edge, 84 x 24 nm on M4 and 24 x 84 nm on M5. The supply
pins are described under `Supplies and IR drop`_. The west pins lie in this order from south to north:

========================================================  ===================
Pins                                                      y (um)
========================================================  ===================
``scan_out`` and ``scan_in`` of chains 11 down to 5       6.108 to 16.716
``status_*`` (underrun, run, overload, commit)            18.348 to 20.796
``frame_sync``                                            22.428
``stream_data[31]`` down to ``stream_data[0]``            23.244 to 48.540
``stream_ready``, ``stream_valid``                        49.356, 50.172
``rst_n``                                                 51.804
``clk``                                                   53.436
``ring_clk``                                              54.252
``ring_rst_n``                                            55.884
``ring_in_valid``, ``ring_in_data[0]`` to ``[15]``        57.516 to 70.572
``ring_out_valid``, ``ring_out_data[0]`` to ``[15]``      72.204 to 85.260
``scan_en``                                               86.892
``scan_in`` and ``scan_out`` of chains 0 to 4, then 12    87.708 to 96.684
========================================================  ===================

Neighbouring pins are 0.816 um apart, or 1.632 um where one slot is left free between two groups. The
order is that of release 1.x, but every position has changed with the outline.

Drive pin order
~~~~~~~~~~~~~~~

``drive_data[20·c + 5·k + b]`` is bit ``b`` of lane ``k`` of channel ``c``, and each lane carries one
5-bit two's complement code a cycle (bit 4 is the sign). Every channel has its 20 pins over its own tile,
in ascending index from west to east, so lane 0 bit 0 is the westernmost pin of the channel and lane 3
bit 4 the easternmost. The north row holds channels 0 to 7 from west to east and the south row channels
8 to 15 from west to east. The south tiles are mirrored about the horizontal axis, which keeps the
west-to-east order, so channel ``c + 8`` has its pins at exactly the x positions of channel ``c`` and
both rows of power stages can use one slot order.

The pins of a channel are 1.968 um apart (41 M5 tracks). Where that step would put a pin on a supply
strap of the tile, the step is longer: 2.400 um (50 tracks) from lane 0 bit 4 to lane 1 bit 0, and
2.352 um (49 tracks) from lane 2 bit 2 to bit 3. The x position of a pin is the first pin's x of its
channel (first table) plus the offset of its slot (second table). The channels repeat every 56.544 um.
North pins are at y = 107.688 and south pins at y = 0.042. The tables below are written by
``scripts/drive_pin_table.py`` from the routed top's DEF of R109, and the hand-off abstract of R109
gives the same positions.

.. Generated by scripts/drive_pin_table.py from the routed top's DEF. Do not edit by hand.

=======  =====  =====  ================  ===============
Channel  Edge   Layer  First pin x (um)  Last pin x (um)
=======  =====  =====  ================  ===============
0        north  M5     37.164            75.372
1        north  M5     93.708            131.916
2        north  M5     150.252           188.460
3        north  M5     206.796           245.004
4        north  M5     263.340           301.548
5        north  M5     319.884           358.092
6        north  M5     376.428           414.636
7        north  M5     432.972           471.180
8        south  M5     37.164            75.372
9        south  M5     93.708            131.916
10       south  M5     150.252           188.460
11       south  M5     206.796           245.004
12       south  M5     263.340           301.548
13       south  M5     319.884           358.092
14       south  M5     376.428           414.636
15       south  M5     432.972           471.180
=======  =====  =====  ================  ===============

====  ======  ======  ======  ======  ======
Lane  Bit 0   Bit 1   Bit 2   Bit 3   Bit 4
====  ======  ======  ======  ======  ======
0     0.000   1.968   3.936   5.904   7.872
1     10.272  12.240  14.208  16.176  18.144
2     20.112  22.080  24.048  26.400  28.368
3     30.336  32.304  34.272  36.240  38.208
====  ======  ======  ======  ======  ======

To regenerate the tables after a new layout, run ``python3 scripts/drive_pin_table.py`` and paste its
output here. It stops with an error if a channel's offsets differ from those of channel 0.

Pin capacitance
~~~~~~~~~~~~~~~

The table gives the ``capacitance`` of each pin in the ``func`` timing views of R109, the smallest and
the largest of each port group, in fF. The ``shift`` views give the same figures. The lower ends of the
rise and fall capacitance ranges lie up to 0.57 fF below them, on the row chains' ``scan_in`` pins, and
0.30 fF below on ``clk`` and ``ring_clk``.

==========================================  ===  =====  =============  =============  =============
Ports                                       Dir  Pins   SS             TT             FF
==========================================  ===  =====  =============  =============  =============
``clk``                                     in   1      13.25          13.34          13.48
``ring_clk``                                in   1      11.95          12.04          12.18
``stream_valid``, ``stream_data``           in   33     0.50 to 0.72   0.51 to 0.75   0.54 to 0.80
``frame_sync``                              in   1      3.68           3.71           3.76
``ring_in_*``                               in   17     0.57 to 0.73   0.58 to 0.76   0.61 to 0.80
``rst_n``, ``ring_rst_n``                   in   2      0.71 to 0.72   0.74 to 0.75   0.79
``scan_en``                                 in   1      1.94           1.99           2.05
``scan_in``, chains 0 to 9                  in   10     2.45 to 2.46   2.63 to 2.64   2.91 to 2.92
``scan_in``, chains 10 to 12                in   3      0.51 to 0.72   0.52 to 0.75   0.55 to 0.79
``drive_data``                              out  320    0.73 to 11.48  0.73 to 11.48  0.73 to 11.48
``stream_ready``                            out  1      0.24           0.24           0.24
``status_*``                                out  4      0.23 to 0.24   0.23 to 0.24   0.23 to 0.24
``ring_out_*``                              out  17     0.21 to 0.23   0.21 to 0.23   0.21 to 0.23
``scan_out``                                out  13     0.22 to 0.24   0.22 to 0.24   0.22 to 0.24
==========================================  ===  =====  =============  =============  =============

The row chains' ``scan_in`` pins drive the ``BUFx12f`` that starts each chain's repeated route, which
is why they load more than the other data inputs. Every output accepts at least 92.16 fF
(``max_capacitance``).

Clocks
------

============  =========  =========  =========================  ================================
Clock         Period     Mode       Uncertainty, setup / hold  Notes
============  =========  =========  =========================  ================================
``clk``       1000 ps    ``func``   33 ps / 8 ps               1 GHz, ``scan_en`` = 0
``clk``       10 ns      ``shift``  33 ps / 8 ps               scan shift, ``scan_en`` = 1
``ring_clk``  10 ns      both       33 ps / 8 ps               asynchronous to ``clk``
============  =========  =========  =========================  ================================

The two clocks have no phase relation, and every crossing between them is synchronized inside the
macro, so you do not balance them against each other. The constraints assume that each clock pin is
driven by a BUFx8 and derate every cell and net delay by 5% (0.95 early, 1.05 late). The views give
``clk`` a minimum period (``minimum_period``) of 966.9 ps at SS, 690.6 ps at TT and 539.1 ps at FF, and
``ring_clk`` one of 894.3, 630.9 and 478.4 ps.

Port budgets
~~~~~~~~~~~~

The budgets are those of the constraints (``constraints/dsm_top.func.sdc`` and ``dsm_top.shift.sdc``,
``doc/constraints.rst``), whose functional budgets are also the port figures of
``signoff/dsm_top.toml``. A budget is the part of the cycle that your side takes, as input delay up to
the pin or as output delay after it. Every port also has a minimum delay of 0 ps, so the macro holds its
own hold margin at its pins.

=================================  ==========  ===  ==================  ==================  ================
Ports                              Clock       Dir  ``func``            ``shift``           Driver or load
=================================  ==========  ===  ==================  ==================  ================
``stream_valid``, ``stream_data``  clk         in   500 ps              500 ps              BUFx4
``stream_ready``                   clk         out  500 ps              500 ps              10 fF
``frame_sync``                     clk         in   610 ps              610 ps              BUFx4
``drive_data``                     clk         out  390 ps              390 ps              4 fF
``status_*``                       clk         out  555 ps              555 ps              10 fF
``ring_in_*``                      ring_clk    in   4000 ps             4000 ps             BUFx4
``ring_out_*``                     ring_clk    out  4000 ps             4000 ps             10 fF
``scan_in``, chains on ``clk``     clk         in   400 ps (40%)        4000 ps (40%)       BUFx4
``scan_in``, chains 4, 9, 12       ring_clk    in   4000 ps (40%)       4000 ps (40%)       BUFx4
``scan_out``, chains on ``clk``    clk         out  10 ps (1%)          2000 ps (20%)       10 fF
``scan_out``, chains 4, 9, 12      ring_clk    out  100 ps (1%)         2000 ps (20%)       10 fF
``rst_n``, ``ring_rst_n``          none        in   1000 ps, no hold    1000 ps, no hold    BUFx4
``scan_en``                        none        in   held at 0           held at 1           BUFx4
=================================  ==========  ===  ==================  ==================  ================

Each budget counts from the mean clock arrival at the top's own registers, not from the clock pin, so the
insertion delay takes no part of it. The hand-off constraints name the register that stands for that mean
as ``-reference_pin``: ``u_hb1.line_i[7][1]$_DFF_P_/CLK`` for ``clk`` and
``u_ring_tail.u_sticky_sync.q[1]$_DFF_P_/CLK`` for ``ring_clk`` in R109, chosen anew for each layout on
the slow corner's extraction. The scan outputs are not sampled in ``func``. Their budget of 1% keeps them
timed without an exception and leaves you room for little more than a flop beside the pin. The resets
carry a maximum delay of one ``func`` period in both modes instead of a port budget
(``doc/constraints.rst``, Exceptions).

Insertion delay
~~~~~~~~~~~~~~~

The timing views carry the insertion delay from each clock pin to the macro's sinks as
``min_clock_tree_path`` and ``max_clock_tree_path`` tables over the input transition at the pin. The
figures below are those tables at 0 ps and 20 ps, rising edge, in the hand-off views of R109, which read
the sign-off extraction of both levels. The shift views carry the same tables. The views that you
receive carry their own tables, which change with every layout of the top.

============  ======  =============  =============  ==============  ==============
Clock         Corner  Min, 0 ps      Max, 0 ps      Min, 20 ps      Max, 20 ps
============  ======  =============  =============  ==============  ==============
``clk``       SS      321.3 ps       378.4 ps       326.6 ps        383.6 ps
``clk``       TT      245.2 ps       287.8 ps       249.1 ps        291.5 ps
``clk``       FF      201.2 ps       237.6 ps       204.1 ps        240.4 ps
``ring_clk``  SS      256.6 ps       282.1 ps       262.7 ps        288.1 ps
``ring_clk``  TT      193.2 ps       217.3 ps       197.9 ps        221.9 ps
``ring_clk``  FF      155.8 ps       180.4 ps       159.3 ps        183.8 ps
============  ======  =============  =============  ==============  ==============

Flat timing in R109 measured the arrival of the rising edge at every register of the macro, the top's own
registers and those of all 16 tiles, midway between the early and the late arrival, so that the 5%
derates drop out (``latency.rpt`` and ``registers.txt``, ``doc/flat_timing.rst``). Scan lockup latches
are left out, and the BUFx8 that the constraints put ahead of each clock pin is included. Flat timing
does not run at TT. The TT row gives the mean over the top's own registers from the sign-off run R110,
whose means at SS (348.6 ps for ``clk``) and FF (214.8 ps) lie within 0.1 ps of those of flat timing.

============  ======================  ========  ================  ==============  ========
Clock         Corner, source          Earliest  Mean, top's own   Mean, all       Latest
============  ======================  ========  ================  ==============  ========
``clk``       SS, flat timing         342.2 ps  348.5 ps          368.1 ps        382.5 ps
``clk``       FF, flat timing         209.3 ps  214.7 ps          224.7 ps        237.4 ps
``clk``       TT, R110                --        263.5 ps          --              --
``ring_clk``  SS, flat timing         278.2 ps  279.9 ps          283.8 ps        292.2 ps
``ring_clk``  FF, flat timing         165.3 ps  168.2 ps          171.1 ps        183.2 ps
``ring_clk``  TT, R110                --        208.7 ps          --              --
============  ======================  ========  ================  ==============  ========

Balance your registers that exchange data with the macro to the mean arrival at the top's own
registers (348.5 ps at SS for ``clk`` and 279.9 ps for ``ring_clk``), not to the Liberty minimum or
maximum. The port budgets count from that mean (`Port budgets`_), so your clock should reach your
interface registers that mean, less the delay of the BUFx8 ahead of the pin, after it reaches the
macro's clock pin. The ``drive_data`` registers sit in the tiles, whose own budgets cover their distance
from the top's mean. The spread over the block is 40.3 ps for ``clk`` and 13.9 ps for ``ring_clk`` at
SS, against the specification's 100 ps.

Note that the abstract declares ``clk`` and ``ring_clk`` as signal pins (``USE SIGNAL``), while the
timing views mark them as clocks.

Reset sequence
--------------

Both resets are asserted asynchronously at the pins and released synchronously inside the macro, so
you need no timing relation between a reset pin and either clock. Each reset must be held low for at
least its minimum length, counted in cycles of its own clock, with that clock running. The lengths are
given in the table of latencies and minimum lengths of the interface specification.

===================  =======  ========  ================================================================
Name                 Cycles   Time      Meaning
===================  =======  ========  ================================================================
``R_CORE``           56       56 ns     minimum ``rst_n`` low time, ``clk`` cycles
``R_RING``           12       120 ns    minimum ``ring_rst_n`` low time, ``ring_clk`` cycles
``R_RING_ACCEPT``    8        80 ns     ``ring_clk`` cycles after ``ring_rst_n`` rises before a ring
                                        word is taken
``R_CORE_READY``     7        7 ns      ``clk`` cycles after ``rst_n`` rises by which ``stream_ready``
                                        has risen
``E_CORE_READY``     6        6 ns      ``clk`` edge after ``rst_n`` rises at which ``stream_ready``
                                        rises
``E_RING_ACCEPT``    7        70 ns     first ``ring_clk`` edge after ``ring_rst_n`` rises that takes a
                                        ring word
``E_CORE_RUN``       9        9 ns      ``clk`` edge after ``rst_n`` rises at which the transmit enable
                                        acts
===================  =======  ========  ================================================================

Times are at 1 GHz for ``clk`` and 100 MHz for ``ring_clk``. The ``E_`` rows are exact edges, counted
from the rise, for a reset that rises away from a clock edge, which a chip-level testbench can check. A
rise within the setup and hold window of the reset synchronizer can be taken one edge later, so design
the chip's reset sequence to the ``R_`` rows. ``R_CORE`` is set for a ``clk`` period of 1.000 ns, and a
faster clock needs more cycles.

At power-up:

1. Start ``clk`` and ``ring_clk``.
2. Assert ``rst_n`` and ``ring_rst_n`` together. Hold ``rst_n`` low for at least ``R_CORE`` cycles of
   ``clk`` and ``ring_rst_n`` low for at least ``R_RING`` cycles of ``ring_clk``.
3. Release both. ``stream_ready`` rises at the latest ``R_CORE_READY`` cycles after ``rst_n`` rises.
4. Send the first ring word ``R_RING_ACCEPT`` or more cycles after ``ring_rst_n`` rises. Words sent
   earlier may be discarded.

The minimum lengths are set for the power-up case. The core reset must outlast the clearing of
``CONTROL`` by the ring reset, up to 50 ns after ``ring_rst_n`` falls, which ``R_CORE`` does by 6 ns at
1 GHz. The ring's own data registers have no reset and are flushed by the ring itself by the 22nd
``ring_clk`` edge after ``ring_rst_n`` falls (``C + 6``). Until then ``ring_out_data`` can be unknown
while ``ring_out_valid`` is low. With resets shorter than their minimum lengths the status outputs can
be unknown for some cycles. ``stream_ready`` falls as soon as ``rst_n`` falls. From the fifth rising
``clk`` edge after ``rst_n`` falls until the end of the reset, every channel shows code 0 on its drive
pins. After the power-up reset the transmit enable is off, so the drive pins keep showing code 0 until
you enable transmission.

Later, you can reset one domain alone. A core reset keeps the ring working and cancels a pending
commit. A ring reset clears ``CONTROL``, so transmission stops, and returns the ``FRAME_LENGTH``
register to its reset value while the core keeps its frame length. Write ``FRAME_LENGTH`` again after a
ring reset, so that the register and the core agree. After a core reset the macro sends the register's
value to the core by itself. A ``FRAME_LENGTH`` write taken while the core is in reset reaches the core
as it leaves reset, so the first frame after the reset already has that length.

Ring programming
----------------

The ring carries two-word packets on ``ring_in``, a header and then a payload, one word in each
``ring_clk`` cycle with ``ring_in_valid`` high. Every word returns on ``ring_out`` 18 cycles later
(``C + 2``, with ``C`` = 16). The header holds the opcode in bits 15:13, the hop count in bits 12:8 and
the register address in bits 7:0. A ``WRITE`` (1) or ``READ`` (2) with hop count N acts at node N.

=======================  ===========  ==================================================================
Node                     Hop count    Registers
=======================  ===========  ==================================================================
head                     0            ``INFO``
channel c, north row     c + 1        ``WEIGHT_I``, ``WEIGHT_Q``, ``MUTE``
channel c, south row     24 - c       ``WEIGHT_I``, ``WEIGHT_Q``, ``MUTE``
tail                     17           ``CONTROL``, ``FRAME_LENGTH``, ``COMMIT``, ``COMMIT_STATUS``,
                                      ``STATUS``, ``OVERLOAD``, ``STATUS_CLEAR``
=======================  ===========  ==================================================================

Channel 3 is node 4, channel 8 is node 16 and channel 15 is node 9. Some headers:

=========================================  ======  =======
Access                                     Header  Payload
=========================================  ======  =======
write ``WEIGHT_I`` of channel 3            0x2400  weight
write ``WEIGHT_Q`` of channel 3            0x2401  weight
write ``MUTE`` of channel 3                0x2402  0x0001 (mute) or 0x0000
write ``CONTROL`` (transmit enable)        0x3100  0x0001
write ``FRAME_LENGTH``                     0x3101  length
write ``ARM`` to ``COMMIT``                0x3102  0x0001
write ``CANCEL`` to ``COMMIT``             0x3102  0x0002
read ``COMMIT_STATUS``                     0x5102  any
read ``STATUS``                            0x5103  any
=========================================  ======  =======

A node that acts changes the opcode to ``WRITE_DONE`` (3) or ``READ_DONE`` (4), so you can check every
access on ``ring_out``, and a read returns the register in the payload. A write to ``WEIGHT_I``,
``WEIGHT_Q`` or ``MUTE`` that arrives while a commit is in progress comes back as ``DROPPED`` (5) with its
hop count, and you must send it again after the commit.

``COMMIT_STATUS`` reports the commit:

=======  ===============  ============================================================================
Bits     Field            Meaning
=======  ===============  ============================================================================
0        ``busy``         an arm is pending, the core is in reset or has not yet returned to idle, or
                          the outcome of the last arm has not yet been recorded
1        ``committed``    the last arm ended in a commit
2        ``cancel_late``  sticky, a ``CANCEL`` found no arm pending
3        ``arm_refused``  sticky, an ``ARM`` came while the tail was busy or the core was in reset
4        ``cancelled``    the last arm was cancelled
15:8     ``count``        commits since the ring reset, modulo 256
=======  ===============  ============================================================================

``committed`` and ``cancelled`` are valid while ``busy`` is 0, and once an arm has ended exactly one of
them is 1. Both read 0 after a ring reset until an arm ends. The sticky bits are cleared by a ring reset
or a write to ``STATUS_CLEAR``.

To start transmission after reset:

1. Write ``FRAME_LENGTH`` if you need a frame other than 4096 samples (the register holds the length
   less one).
2. Write ``WEIGHT_I``, ``WEIGHT_Q`` and ``MUTE`` of every channel. The pending weights and mutes have
   no reset and hold no defined value until written. A commit of an unwritten ``MUTE`` gives the
   channel an unknown active mute, and its drive codes are then unknown.
3. Write ``ARM`` to ``COMMIT``. The core must be out of reset, or the arm is refused and sets
   ``arm_refused``. The first sample consumed after the core reset starts a frame, so the commit waits
   for it.
4. Write the transmit enable to ``CONTROL`` and start the stream. The weights apply from the first
   sample.
5. Read ``COMMIT_STATUS`` until ``busy`` is 0, and check that ``committed`` is 1.

To change the weights while transmitting, write the new weights, write ``ARM`` and read
``COMMIT_STATUS`` until ``busy`` is 0. The new weights apply in all channels from the first sample of
the next frame, and ``status_commit`` pulses for one cycle when that sample reaches the tiles. A commit
waits for consumed samples, so it does not complete while the stream is stopped or the transmit enable
is off. Write ``CANCEL`` if you need the ring back before then. A cancel that reaches the core before the
commit sample is tagged ends the arm as ``cancelled``, and no weight changes. A cancel after the tag has
no effect, and the arm ends as ``committed``.

A reset during a commit ends it as follows:

* A core reset ends a pending arm as ``committed`` if ``status_commit`` has pulsed for it, and the count
  advances by one, however soon after the pulse the reset comes. Otherwise the arm reads ``cancelled``.
  ``status_commit`` can still pulse in the cycle that begins at the fourth ``clk`` edge after ``rst_n``
  falls.
* A ring reset clears the ring side but not the arm that the core holds, which still ends in the core.
  A commit whose sample is already tagged completes and reads ``committed``, and it counts as the first
  commit since the ring reset. An arm whose sample is not yet tagged is cancelled and reads
  ``cancelled``. ``COMMIT_STATUS`` reads ``busy`` until that outcome is recorded, and the head keeps
  dropping weight writes until the core is idle. Read ``COMMIT_STATUS`` until ``busy`` is 0 before you
  write weights again.
* A core reset that ends a tagged commit held over a ring reset leaves neither ``committed`` nor
  ``cancelled``.
* Both resets together, that is a core reset that the tail sees while the ring is in reset, start the
  commit state afresh as at power-up: a count of 0 and neither ``committed`` nor ``cancelled``. A
  commit that the core reached during that ring reset is not counted.

Muting a channel
----------------

Every channel has a drive mute, which release 1.1 added. A muted channel shows code 0 on all four lanes
and never raises ``status_overload`` or its bit of ``OVERLOAD``, while the other channels keep
transmitting. Use it to silence an element whose power stage or antenna has failed. A weight of 0 does
not silence it, because the modulator's error feedback keeps the codes moving. The mute is pending in
``MUTE`` and takes effect only through a commit, exactly like a weight:

1. Write 0x0001 to ``MUTE`` of the channel, and any weights that change.
2. Write ``ARM`` to ``COMMIT``.
3. Read ``COMMIT_STATUS`` until ``busy`` is 0, and check that ``committed`` is 1.

With the commit sample ``x[s0]``, the first muted group is group ``4·s0 + 1`` in every tile. It leaves
the drive pins ``D_DRIVE`` cycles after the 15th cycle with ``status_run`` high that follows the slot
cycle of ``x[s0]``, which is 19 cycles later with no stall (19 ns at 1 GHz). Before that the commit waits
for the next frame start: at most ``FRAME_LENGTH + 1`` consumed samples while the stream runs (4096
samples, about 16 us at 1 GHz, at the reset length). While the stream is stopped no frame starts, so issue a
``frame_sync`` pulse, or expect up to one frame after the restart before the channel is muted. An unmute
works the same way with 0x0000, and the channel then resumes the codes of its weighted input with no
transient of its own.

A ring reset leaves the pending and the active mute as they are. A core reset clears the active mute
together with the active weights, and the channel then shows code 0 until the next commit, which
copies the pending mute again. ``INFO`` reads version 2 (``0x0210``).

Supplies and IR drop
--------------------

The macro has one supply, ``VDD``, and one ground, ``VSS``. Their pins are the straps of the top's M9
mesh, which run vertically over the full height of the outline, 1.6 um wide, each with a pin shape
40 nm long at the north and the south edge besides the full strap. The straps of the M8 mesh below run
horizontally to the west and east edges, where each ends in a pin shape 1.6 um high and 40 nm long. The
positions below are the centre lines in the hand-off abstract.

======  =====  ======  ===============================================================================
Net     Layer  Straps  Centre lines (um)
======  =====  ======  ===============================================================================
VDD     M9     14      x = 4.192 + 35·k, k = 0 to 13 (4.192 to 459.192)
VSS     M9     13      x = 21.192 + 35·k, k = 0 to 12 (21.192 to 441.192)
VDD     M8     11      y = 10.115 + 8.75·k, k = 0 to 10 (10.115 to 97.615), west and east edges
VSS     M8     12      y = 5.740 + 8.75·k, k = 0 to 4 (5.740 to 40.740), 50.070, 57.660, and
                       66.990 + 8.75·k, k = 0 to 4 (66.990 to 101.990), west and east edges
======  =====  ======  ===============================================================================

The VDD strap at y = 53.865 runs along the middle of the channel between the rows, and the VSS pair at
50.070 and 57.660 serves the cells in that channel. Connect your grid to every M9 strap. The top's
drop is computed with the M9 straps as its feed, not the M8 pins (below).

The specification gives the macro a static drop of 2% a rail, derived at the SS supply of 0.63 V, and
splits it between the levels because their drops add: 0.5% (3.15 mV) in the tile and 1.5% (9.45 mV) in
the top. Both shares must hold at the power of TT, SS and FF. The sign-off command states each drop as
a share of the supply of the corner that it runs, which is looser than the specification's split at TT
and FF. Each level's drop is fed as follows:

* The tile is fed at the 20 points of each net where the top's via stacks land on its M5 straps
  (``signoff/dsm_tile.sources.toml``, written by ``make tile-sources`` from the routed top), so the drop
  along the tile's straps is in the tile's share. ``VDD`` lands at x = 9.132, 19.884, 30.636 and
  41.388 um and ``VSS`` at x = 3.756, 14.508, 25.260 and 36.012 um of the tile, each at five heights
  8.75 um apart.
* The top is fed over its M9 straps, which its sign-off holds at the supply over their whole length
  (``top_supply_layer`` M9 in ``signoff/dsm_top.limits.toml``, with no feed points in
  ``signoff/dsm_top.toml``), because the chip's bump map is not known. The drop along the M9 straps is
  therefore in neither level's share.

The drop at TT comes from the whole sign-off runs R94 (tile) and R110 (top), and at SS and FF from ``make
corner-drop`` in R109, each at the power of its own corner. Each figure is that of the worse rail, which
is ``VDD`` in every run except the top's at SS, where ``VSS`` drops 2.310 mV and ``VDD`` 2.25 mV. The
sign-off's share is of the corner's own supply (0.70 V at TT, 0.63 V at SS, 0.77 V at FF), and the last
column restates the drop against the specification's 0.63 V.

=====  ======  =====  ========  ==============  ==============  =======
Level  Corner  Run    Drop      Sign-off share  Share of 0.63V  Limit
=====  ======  =====  ========  ==============  ==============  =======
tile   TT      R94    1.570 mV  0.224%          0.249%          3.15 mV
tile   SS      R109   1.446 mV  0.230%          0.230%          3.15 mV
tile   FF      R109   1.889 mV  0.245%          0.300%          3.15 mV
top    TT      R110   2.406 mV  0.344%          0.382%          9.45 mV
top    SS      R109   2.310 mV  0.367%          0.367%          9.45 mV
top    FF      R109   2.858 mV  0.371%          0.454%          9.45 mV
=====  ======  =====  ========  ==============  ==============  =======

``VSS`` dropped 1.02 mV (SS) and 1.30 mV (FF) in the tile and 2.31 mV (TT) and 2.76 mV (FF) in the top.
The tile's worst point lies at its clock tree's leaf buffer near the outer edge. The top's lies at the
east edge of the west strip beside the first north tile (x = 30.4 um, y = 90.7 um), at a register of the
frame timebase. The two levels together drop 4.75 mV at FF, the worst corner, against the 12.6 mV of the
specification's 2% at SS.

Feed every M9 strap along its length from above, or count the drop along 107.73 um of 1.6 um M9 in your
own share. If you hold the whole path from your supply to the macro's cells to the specification's 2%
at SS, your grid may spend 7.85 mV up to the macro's M9 pins at FF power, and 8.84 mV at SS power.

Power
~~~~~

Power is estimated by the sign-off command on the routed netlists with their extracted parasitics,
with the switching activity of the testbench's workload run (``test=workload``), simulated without cell
delays, so glitch power is left out. The whole sign-off runs give TT (R94 and R110), and ``make
corner-drop`` gives SS and FF (R109). The top's run counts each of the 16 tile instances with the power
of the tile's own run at the same corner (``scripts/top_corner_config.py`` writes that figure into the
top's configuration at SS and FF). The top's figure is therefore the macro's, and the top's own cells
take the macro's power less 16 times the tile's.

==================  ==========  ==========  ==========
Part                TT          SS          FF
==================  ==========  ==========  ==========
One tile            0.839 mW    0.754 mW    1.100 mW
Sixteen tiles       13.417 mW   12.067 mW   17.605 mW
Top's own cells     1.325 mW    1.180 mW    1.725 mW
Macro               14.742 mW   13.247 mW   19.330 mW
==================  ==========  ==========  ==========

The tiles take 91% of the macro's power at every corner. Of the top's own 1.325 mW at TT, 0.815 mW is
internal, 0.498 mW switching and 0.012 mW leakage, and the clock network takes 0.560 mW (R110). Leakage
is largest at SS (0.078 mW in a tile and 0.116 mW in the top's own cells, R109).

Reserved M7 tracks
------------------

M7 is vertical with a pitch of 64 nm. The die's first M7 track lies at x = 0.016 um, and the outline
holds 7,462 M7 tracks. Every third track from the first, at x = 0.016 + 0.192·j um for j = 0 to 2,487, is
reserved for you, which is 2,488 tracks, the last at x = 477.520 um. The hand-off check of R109 found no
M7 shape of the layout within 48 nm of their centre lines, power included, and the abstract leaves them
free over the full height of the outline. The abstract's M7 obstructions, 96 nm strips over the two
tracks between a pair of reserved tracks, carry ``DESIGNRULEWIDTH 0.032``, so your router keeps the
spacing of a minimum-width wire from them. Without it, the 96 nm obstructions would ask the wider spacing
of a wide shape, which a wire on a reserved track cannot keep.

On each reserved track you can route one minimum-width (32 nm) M7 wire across the macro from the south
edge to the north edge. You cannot change layers inside the outline, because the abstract blocks M6 and
M8 there, as it blocks every layer from M1 to M9 apart from these tracks. The macro keeps every layer
from M1 to M6, the other two thirds of M7 and all of M8 and M9 for itself. Its signals are routed up to
M7, and M8 and M9 carry its supply mesh.

The chip-level stand-in (``doc/chip_standin.rst``, ``make chip-standin``, results in
``build/chip-standin/``) places the abstract fixed in a small die of its own, with margins of
31.104 um west and east and 30.240 um south and north, and routes a minimum-width M7 wire on every
reserved track across it, 2,488 in all. It also routes every west pin and every 8th drive pin to a
chip flop 4 um outside the edge, extends the M9 supply straps to the die's edges and times the routed
pins with the ``func`` views at SS and FF against the hand-off constraints' budgets, with ideal clocks.
In R109 it passed on the views of this page, with no router marker, all 2,488 crossing wires on their
own tracks, no chip shape over the macro and all 144 sampled macro pins reached. Its worst slacks were
+199.6 ps (setup) and +72.0 ps (hold) at SS, and +330.2 ps and +30.9 ps at FF. The coupling between
your wires and the macro's own wires has not been analysed.

Scan
----

Every flop of the macro is a scan flop, and every clock gate is transparent while ``scan_en`` is high.
In shift mode both clocks run at 10 ns (100 MHz) and ``scan_en`` is 1. ``scan_en`` is held static in
each mode, so set it before the first shift edge and keep it while you shift. Chain ``n`` enters at
``scan_in[n]`` and leaves at ``scan_out[n]``. The lengths and polarities below are those of the top's
stitch report of these layouts (``build/dsm_top/reports/stitch.chains.rpt``).

=======  ============  =====  ========  ==========================================================
Chains   Clock         Flops  Polarity  Registers
=======  ============  =====  ========  ==========================================================
0 to 2   ``clk``       2,752  true      ``clk`` chains 0 to 2 of the north tiles in series, channel
                                        7 first
3        ``clk``       2,760  true      ``clk`` chain 3 of the north tiles, the same way
4        ``ring_clk``  448    true      ``ring_clk`` chain of the north tiles
5 to 7   ``clk``       2,752  true      ``clk`` chains 0 to 2 of the south tiles in series, channel
                                        15 first
8        ``clk``       2,760  true      ``clk`` chain 3 of the south tiles, the same way
9        ``ring_clk``  448    true      ``ring_clk`` chain of the south tiles
10, 11   ``clk``       650    true      the top's own ``clk`` registers
12       ``ring_clk``  194    true      the top's own ``ring_clk`` registers
=======  ============  =====  ========  ==========================================================

Each tile chain holds 344 flops, except its ``clk`` chain 3 with 345, which inverts, and its ``ring_clk``
chain with 56 (the tile's stitch report). Eight inverting tile chains in series pass the data true. The
chains hold 24,422 flops. A full load takes 2,760 shift cycles of ``clk`` (27.6 us) and 448 of
``ring_clk`` (4.48 us), and both clocks can shift at the same time, because no chain mixes clocks. Each
chain ends in a lockup latch at its ``scan_out``, which is transparent while the chain's clock is low, so
``scan_out`` changes after the falling edge and holds through the next rising edge. The polarity of a
chain can change with the layout, so take it from the stitch report of the layout that you receive.
Chains 10 to 12 inverted in release 2.0, with 649, 649 and 187 flops, and pass the data true in release
2.1. The four flops with asynchronous set in the reset synchronizers are on no chain.

In shift mode the constraints give ``scan_in`` 40% of the period as input delay (4 ns) and ``scan_out``
20% as output delay (2 ns), counted from the mean register arrival of the chain's clock (`Port
budgets`_). In ``func`` the scan outputs are not sampled.

The scan shift simulation (``make scan-flush``, ``doc/scan_test.rst``) loads a pattern into every chain
of the routed netlists and checks that it leaves ``scan_out`` after exactly the chain's length with the
reported polarity. In R109 it passed all 13 chains of the top and the 5 chains of the tile.

Hand-off views
--------------

``make handoff`` writes the views into ``build/dsm_top/handoff/`` and checks them. ``doc/handoff.rst``
describes each file and the check.

=========================  =====================================================================
View                       Content
=========================  =====================================================================
GDS                        the full layout with the tiles merged
LEF                        the abstract, with the pins, the blockages and the free M7 tracks, the
                           M7 blockages marked with the rule width of a minimum wire
Liberty, ``func``          timing views at SS, TT and FF, with the clock insertion delay
Liberty, ``shift``         timing views at SS, TT and FF with ``scan_en`` free, which add the
                           arcs of ``scan_en`` to those of ``func``, for timing the scan shift
Netlist                    the routed Verilog netlist of the tile and the top
SPEF                       the sign-off extraction of the top and of the tile, one file a corner
                           for each level
SDC                        the constraints of ``func`` and ``shift``, written for the routed top
=========================  =====================================================================

Every timing view of both levels is written from the flow's extraction stage, which extracts each routed
level with the sign-off command's rules and cut resistances. Release 2.0's own checks had first found
the views written from the router's parasitics up to 22 ps optimistic on port paths (R90).

In R109 the check of ``make handoff`` passed on all 17 files (``build/dsm_top/handoff.work/check_handoff.rpt``).
The items that concern you:

=======================================  ==================================================================
Item                                     Result
=======================================  ==================================================================
Outline, abstract and routed layout      477.576 x 107.730 um
M7 tracks, reserved                      7,462, 2,488, none covered in the abstract
M7 shapes in the GDS                     24,526, none on a reserved track, all under the abstract's M7
                                         obstructions
Signal pins                              424 in the abstract, the Liberty views and the netlist, with
                                         ``VDD`` and ``VSS`` in the abstract and the Liberty views
Tiles in the netlist                     16 instances of ``dsm_tile``
SPEF                                     ``dsm_top`` 12,398 nets and ``dsm_tile`` 9,953 nets, each at
                                         SS, TT and FF
Median clock-to-output, first entry      536.5 ps SS, 394.2 ps TT, 311.8 ps FF
Median ``scan_out`` clock-to-output      541.9 ps SS, 399.3 ps TT, 317.8 ps FF (shift views)
=======================================  ==================================================================

``make handoff-timing``, which times the views alone against the port budgets in both modes at SS and FF,
passed on every port group in R109. Its smallest margins were +180.5 ps setup on ``frame_sync`` and
+183.6 ps on the ``clk`` chains' ``scan_out`` at SS, and +46.1 ps hold on ``ring_out_*`` at FF. ``make
view-arcs`` compared the views' arcs with the routed port paths of R109's sign-off runs of both levels,
timed flat on their netlists and parasitics. After the 5% derate every compared arc lay within 1.5 ps of
its routed path, none beyond the 5 ps bar on either side (``doc/handoff.rst``, Results).

What was not checked
--------------------

* The views are written from the flow's extraction stage, with the sign-off command's rules and cut
  resistances, one SPEF a corner for each level. The kit has one extraction model, so the three files
  of a level hold the same parasitics. The hand-off check reads their design, nets and ports, and does
  not tell them from the router's own extraction. The view stages' log check does that.
* The view-arc comparison covers 15 ports of the functional groups in ``func`` (60 arcs) and all 26
  scan pins in ``shift`` (104 arcs), at SS and FF. It leaves out the typical corner, the
  ``scan_en`` arcs and the functional ports outside its sample.
* The views have not been checked against a chip floorplan. The chip-level stand-in routes only every
  8th drive pin, its layout is not run through a DRC deck, and it times only the ``func`` views, with
  ideal clocks (``doc/chip_standin.rst``, Not checked).
* The sign-off command runs DRC on windows that it draws from the die, 106 of the top's 528 windows in
  R110. The other windows were not run.
* Flat timing runs at SS and FF only. TT is not timed, and neither is crosstalk.
* The scan shift simulation runs without delays, and capture cycles are not simulated.
* The drop along the M9 straps is in neither level's share, and no drop is computed for your grid.
* The view timing and the view-arc comparison leave out the typical corner. The ``scan_en`` arcs of the
  shift views are timed against no budget.
* The supply pins of the abstract have not been compared with the GDS.
