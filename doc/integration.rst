Integration notes
=================

``dsm_top`` is one hard macro that you place between the two rows of switched-mode power stages. Its
outline is about 446 x 100 um, derived in the specification from the tile's floorplan, and becomes final
with the first routed layout of the top. The power stages abut the north and south edges and take the
drive pins straight across them. Everything else, including the clocks, the resets, the stream, the ring,
status and scan, enters on the west edge. The ports and their behaviour are specified in the interface
specification (``doc/interface.rst``), and the sizes and budgets are derived in the specification
(``doc/specification.rst``).

Pins and sides
--------------

=======  =========  =====  ===========================================================================
Edge     Layer      Pins   Content
=======  =========  =====  ===========================================================================
West     M4         104    clocks, resets, ``stream_*``, ``frame_sync``, ``status_*``, ``ring_in_*``,
                           ``ring_out_*``, ``scan_*``
North    M5         160    ``drive_data`` of channels 0 to C/2-1
South    M5         160    ``drive_data`` of channels C/2 to C-1
East     none       0      the chip's routes may pass here
=======  =========  =====  ===========================================================================

On the north and south edges each channel's 20 drive pins lie over its tile, 42.66 um wide, at a pitch
of 2.016 um. Within a channel the bits run in ascending order from west to east, so bit ``5·k + b`` of a
channel is lane ``k``, bit ``b``. The north row holds channels 0 to 7 from west to east and the south row
channels 8 to 15 from west to east. The south tiles are mirrored about the horizontal axis, which keeps the
same west-to-east order on both edges, so the power stages of both rows can use one slot order.

On the west edge the pins are grouped by function, with ``clk`` and ``ring_clk`` near the height of the
middle channel. The pin layers above are those planned for the first layout, and the exact positions
will be in the abstract (LEF).

Clocks and latency
------------------

============  =======  =========  ==============================================================
Clock         Period   Mode       Notes
============  =======  =========  ==============================================================
``clk``       1111 ps  ``func``   900 MHz, enters on the west edge at the middle channel
``clk``       10 ns    ``shift``  scan shift, ``scan_en`` = 1
``ring_clk``  10 ns    both       100 MHz, asynchronous to ``clk``
============  =======  =========  ==============================================================

The two clocks have no phase relation, and you do not need to balance them against each other.

The insertion delay from the ``clk`` pin to the macro's registers is given by the macro's timing view
(Liberty) at each corner. It is the top's trunk plus the tile's tree, which is estimated at about 180 ps
at SS. No layout has been made yet, so the total is not known. The macro's port budgets count from the mean
clock arrival at its registers.

Reset sequence
--------------

Both resets are asserted asynchronously and released synchronously inside the macro. The clock of each
reset must run while it is asserted. At power-up:

1. Start ``clk`` and ``ring_clk``.
2. Assert ``rst_n`` and ``ring_rst_n`` together. Hold ``rst_n`` low for at least ``R_CORE`` cycles of
   ``clk`` and ``ring_rst_n`` low for at least ``R_RING`` cycles of ``ring_clk``. Later, each reset may
   be applied alone.
3. Release both. ``stream_ready`` can rise ``R_CORE_READY`` cycles after ``rst_n`` rises.
4. Wait ``R_RING_ACCEPT`` cycles of ``ring_clk`` after ``ring_rst_n`` rises before you send the first ring
   word. Words sent earlier are discarded.

The values of these lengths are in the table of latencies and minimum lengths of the interface
specification. After a reset the transmit enable is off, so the drive outputs show code 0 until you start
transmission.

You can reset one domain alone. A core reset alone keeps the ring working and cancels a pending commit.
A ring reset alone stops transmission, because it clears ``CONTROL``, but leaves the pending weights and
the core's frame length as they are. After a ring reset, write ``FRAME_LENGTH`` again so that the ring
register and the core agree. After a core reset the macro sends the register's value to the core by
itself.

Ring programming
----------------

The ring carries two-word packets (a header and a payload) on ``ring_in``, and every word returns on
``ring_out`` C + 2 cycles later. The header holds the opcode in bits 15:13, the hop count in bits 12:8 and
the register address in bits 7:0. A packet addressed with hop count N acts at node N.

=======================  ===========  =============================================================
Node                     Hop count    Registers
=======================  ===========  =============================================================
head                     0            ``INFO``
channel c, north row     c + 1        ``WEIGHT_I``, ``WEIGHT_Q``
channel c, south row     3C/2 - c     ``WEIGHT_I``, ``WEIGHT_Q``
tail                     C + 1        ``CONTROL``, ``FRAME_LENGTH``, ``COMMIT``, ``STATUS`` and others
=======================  ===========  =============================================================

With C = 16, channel 3 is node 4, channel 8 is node 16, channel 15 is node 9 and the tail is node 17. Some
headers for C = 16:

=========================================  ======  =======
Access                                     Header  Payload
=========================================  ======  =======
write ``WEIGHT_I`` of channel 3            0x2400  weight
write ``WEIGHT_Q`` of channel 3            0x2401  weight
write ``CONTROL`` (transmit enable)        0x3100  0x0001
write ``FRAME_LENGTH``                     0x3101  length
write ``ARM`` to ``COMMIT``                0x3102  0x0001
write ``CANCEL`` to ``COMMIT``             0x3102  0x0002
read ``COMMIT_STATUS``                     0x5102  any
read ``STATUS``                            0x5103  any
=========================================  ======  =======

A node that acts changes the opcode to ``WRITE_DONE`` (3) or ``READ_DONE`` (4), so you can check every
access on ``ring_out``. A read returns the register in the payload. A weight write that arrives while a
commit is in progress comes back as ``DROPPED`` (5) with its hop count and must be sent again after the
commit.

To start transmission after reset:

1. Write ``FRAME_LENGTH`` if you need a frame other than 4096 samples.
2. Write ``WEIGHT_I`` and ``WEIGHT_Q`` of every channel.
3. Write ``ARM`` to ``COMMIT``. The core must be out of reset, or the arm is refused and sets
   ``arm_refused``. The first sample consumed after the core reset starts a frame, so the commit waits
   for it.
4. Write the transmit enable to ``CONTROL`` and start the stream. The weights apply from the first sample.
5. Read ``COMMIT_STATUS`` until ``busy`` is 0, and check that ``committed`` is 1.

To change weights while transmitting, write the new weights, write ``ARM``, and read ``COMMIT_STATUS``
until ``busy`` is 0. The new weights apply in all channels from the first sample of the next frame. A
commit waits for consumed samples, so it does not complete while the stream is stopped or the transmit
enable is off. Write ``CANCEL`` if you need the ring back before then.

Power and IR drop
-----------------

The macro has one supply and one ground, brought in on its M8 and M9 mesh. The static drop limit of 2% a
rail is shared inside the macro (0.5% in the tiles and 1.5% in the top) and counts from the macro's supply
pins, so your grid must deliver the supply at those pins. The IR sign-off of both levels has not been run
yet.

Reserved M7 tracks
------------------

Every third M7 track over the whole outline, counted from the first M7 track of the die, is free of every
shape of the macro, power included. You can route across the macro on those tracks, and the abstract
shows them free.

Hand-off views
--------------

=========================  =====================================================================
View                       Content
=========================  =====================================================================
GDS                        the full layout with the tiles merged
LEF                        the abstract, with pins, blockages and the free M7 tracks
Liberty                    timing views at each corner, with the clock insertion delay
Netlist                    the routed Verilog netlist
SPEF                       parasitics of the top and of the tile
SDC                        the constraints of ``func`` and ``shift``
Flat timing                the broadcast and enable paths timed across the hierarchy
=========================  =====================================================================

``make handoff`` builds these views into ``build/dsm_top/handoff/`` and checks them, and
``make flat-timing`` writes the flat timing reports into ``build/flat-timing/``. ``doc/handoff.rst``
describes each file. The kit has one extraction model, so one SPEF serves every corner. The views have
not been checked against the chip's floorplan.
