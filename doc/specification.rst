Riebeckite-DSM specification
============================

Riebeckite-DSM is the digital transmit core of a 16-element active-antenna transmitter for sub-GHz
base stations. It takes one complex baseband stream, interpolates it by 16, multiplies it by one complex
weight for each antenna element, moves it to a quarter of the output rate and turns it into four 5-bit
delta-sigma codes a cycle for each element's switched-mode power stage. The macro is hardened on ASAP7
at the SS corner (0.63 V, 100 C), with hold also met at FF. Releases 1.0 to 1.2 close at 900 MHz
(1.111 ns), and release 2.0 is built for 1 GHz (1.000 ns) with the same function, cycle for cycle at the
ports.

The design has two levels. ``dsm_tile`` holds one channel and is hardened once and placed ``CHANNELS``
times. ``dsm_top`` holds the stream ingress, the first halfband filter, the broadcast tree, the frame
timebase, the reset and enable trees and the ends of the configuration ring. ``CHANNELS`` is planned at
16 and may be any even number from 12 to 16 once trial synthesis gives the area. Everything runs on one
core clock ``clk`` and one ring clock ``ring_clk``.

The ports, the ring registers and the rules that you need to verify the macro are in the interface
specification (``doc/interface.rst``). This page explains how the design meets them and derives its sizes
and margins. Where a figure comes from a run or a script, that run or script is named. Figures without a
run are marked as estimates.

Data path
---------

The stream delivers one complex sample every four cycles. Each later rate is a whole number of samples a
cycle, so all units run on ``clk`` and no second core clock is needed.

=============  =====  ============  ==========  ===========================================================
Stage          Level  Rate (MS/s)   Per cycle   Work
=============  =====  ============  ==========  ===========================================================
Ingress        top    250           1/4         valid/ready input register, slot counter, ``run``
HB1            top    250 to 500    1/4 to 1/2  first halfband, I and Q
Broadcast      top    500           1/2         three register stages to the tiles
Weight         tile   500           1/2         complex multiply by the active weight
HB2            tile   500 to 1000   1/2 to 1    halfband
HB3            tile   1000 to 2000  1 to 2      halfband
HB4            tile   2000 to 4000  2 to 4      halfband, only the phases that the upconverter uses
Upconversion   tile   4000          4           sign selection on four lanes
Modulator      tile   4000          4           error-feedback bandpass modulator, 5-bit codes
=============  =====  ============  ==========  ===========================================================

The rates are those of release 2.0 at 1 GHz. At 900 MHz (releases 1.0 to 1.2) each is 0.9 times as
high, and the cycles a sample are the same. The output of each channel is 4 GS/s, carried as four lanes
at the clock rate. The upconversion puts the signal at a quarter of 4 GS/s, which is the clock rate
itself. HB4 computes only the even output phases of the I rail
and the odd ones of the Q rail, because lanes 0 and 2 take I and lanes 1 and 3 take Q. The even phases
are delayed inputs, so HB4 needs arithmetic on the Q rail only.

Halfband filters
~~~~~~~~~~~~~~~~

The filters were designed at the 900 MHz rates, where the signal occupies up to 80 MHz on each side of
the carrier in a 225 MS/s complex input. Every figure below is a fraction of a filter's rate, so the same
sets serve at 1 GHz, where the same fractions give up to 89 MHz on each side. At the output
of HB1 (450 MS/s) the passband edge is 80/450 = 0.178 of the output rate, and the first image begins at
0.5 - 0.178 = 0.322. Each later stage doubles the rate, so its passband edge halves and its stopband
starts correspondingly closer to 0.5. The target is at least 60 dB of image rejection in each stage.

HB1 has the narrowest transition band and runs once in the top, so it is a 27-tap least-squares design
(K = 7 unique coefficients, F = 17 fraction bits). HB2 to HB4 run in each tile and have wide transition
bands, so they use the maximally flat sets, whose small integer coefficients are exact at F = 11, 8 and 4
and need only shifts and adds. The coefficients are listed in the interface specification.

The responses below were computed by the design script ``model/design_halfbands.py``. Frequencies are
fractions of each filter's output rate.

======  ==  ==  =========  =========  ================  ==============
Filter  K   F   Passband   Stopband   Passband          Stopband
======  ==  ==  =========  =========  ================  ==============
HB1     7   17  0.178      0.322      0.011 dB ripple   -60.9 dB
HB2     4   11  0.089      0.411      -0.008 dB droop   -60.2 dB
HB3     3   8   0.0445     0.4555     -0.0006 dB droop  -83.0 dB
HB4     2   4   0.0222     0.4778     -0.0006 dB droop  -83.0 dB
======  ==  ==  =========  =========  ================  ==============

Each filter rounds to 16 bits with ties away from zero and saturates, as the interface specification
defines. The weight multiply forms each complex sum at full precision and rounds once.

Modulator loop
~~~~~~~~~~~~~~

Output sample n = 4m + k leaves on lane k in cycle m. Only the 11 discarded bits d feed back, and d
depends on nothing above bit 10 of y, so the loop is an 11-bit recursion modulo 2^11. Lane 0 needs d of
lanes 2 and 0 from the previous cycle, and lane 2 needs d of lane 0 from the same cycle. Lanes 1 and 3
form a second, independent pair. Two chained three-operand additions modulo 2^11 must therefore close in
one cycle, and pipelining cannot break the loop.

Each addition is built as a row of 3:2 counters followed by a short parallel-prefix adder ("Fast VLSI
Binary Addition"), or kept in carry-save form as in "Efficient Hamming Weight Comparators for Binary
Vectors Based on Accumulative and Up/Down Parallel Counters", section III. The part of lane 2's sum that
does not depend on lane 0 (u minus d of lane 2 from the previous cycle) can be formed in parallel with lane
0, which shortens the chain further. The full-width y, the clipped code and the overload flag depend on the
loop but do not feed it, so they are pipelined freely.

The kit's LVT SS Liberty tables (20 ps input transition, 1.44 fF load) give about 73 ps clock to output
and 25 ps setup for the scan flop, 47 ps for a full adder, 35 ps for a two-input XOR and 25 ps for an
AOI21. One addition (a counter row, a four-level prefix tree and the sum XOR) is then about 210 ps, and
the loop about 73 + 2 x 210 + 25 + 33 = 551 ps against the 1000 ps period of release 2.0 (1111 ps in
releases 1.0 to 1.2). This is an estimate at light load. After the tile's placement in R1, with ideal clocks, the loop's latest endpoint arrives at 881 ps
against 1043 ps required (162 ps of slack), because synthesis trades spare time for area. The tile's worst
paths lie in the weight multiply and HB3, not in the loop.

The map from (d[n-4], d[n-2]) to (d[n-2], d[n]) is one to one, so a wrong start state never merges with
the right one. The d registers are therefore reset, not flushed.

Range, headroom and overload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With truncation, d lies in 0 to 2047, so y = u - 2 d[n-2] - d[n-4] lies in [u - 6141, u]. The code
v = floor(y / 2048) can clip only at the bottom of its range:

* At the top, u is at most 32767, so v is at most 15 and never clips.
* At the bottom, v clips when y < -32768, which is possible for u < -32768 + 6141 = -26627.

The input is scaled by 7/8 before the loop (u = x - floor(x / 8)). A lane value of -30431 gives
u = -30431 + 3804 = -26627, the last value that cannot clip, and -30432 gives -26628. A signal whose lane
values stay at or above -30431 therefore cannot clip, which leaves a headroom of about 7% at the negative
full scale. With the scaling, u is at most 28672, so the top code in use is 14.

Since v = (y - d[n]) / 2048 and the discarded bits average 1023.5, the codes average
(u - 4 x 1023.5) / 2048 = u / 2048 - 2. That offset of about -2 codes sits at DC, far from the carrier at
a quarter of the output rate.

The overload flag of a lane is set when its code clips. It can be taken from the final carry-out of the
comparison of y with -32768 ("Efficient Hamming Weight Comparators for Binary Vectors Based on
Accumulative and Up/Down Parallel Counters", section IV). Clipping error is not fed back, so the loop
state stays bounded under any input. The tile ORs the four lane flags of the group on its ``overload``
output, and the top ORs the tiles into ``status_overload`` and sets one sticky bit a channel in the ring
register ``OVERLOAD``.

Enable and freeze
-----------------

The global enable ``run`` stops the data path when a slot finds no sample or when the transmit enable is
off. The ingress decides each slot one cycle ahead. A one-word input register takes the stream, and
``run`` for the slot cycle is computed in the cycle before from whether that register will hold a sample.
A late sample therefore stalls exactly the slot cycle.

A data register advances only in cycles in which its copy of ``run`` is high. The copies travel down
the broadcast tree beside the data, one register a stage, so a stall moves through the pipeline as a wave
and no sample is lost or repeated. The last stage is a replica register for each tile, placed in the
middle channel beside that tile's ``tile_run`` pin. It drives the tile's root clock gate in the next
cycle. Replica registers are kept through synthesis by name. All slot and phase counters count enabled
cycles only.

Inside the tile, one root clock gate opens on ``tile_run`` or ``tile_rst``, and local gates serve the
registers that load once every two or four cycles. Each gate is an instance of ``dsm_clock_gate`` around
the kit's LVT ICG cell, with its test enable tied to ``scan_en``.

While a tile is frozen, its modulator state holds, but its drive outputs show code 0 on all four lanes.
A mute register on the ungated clock does this. Holding the last codes would repeat them every cycle and
put a line at the carrier on every element for as long as the radio is off.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously at the pins. Each is synchronized once in the top
by ``dsm_reset_sync`` and then distributed as a synchronous reset through an equal-depth register tree
(``tile_rst`` and ``tile_ring_rst``), because the kit's scan flops have no asynchronous reset. Each copy
of ``run`` loads ``run`` or its reset copy, so all clock gates are open while reset is asserted and the
synchronous reset reaches all flops.

The control registers, the counters, the active weights and the modulator's d registers have a reset.
Filter delay lines are flushed with zeros while reset holds the gates open. HB1 shifts zeros into its own
line. HB2 to HB4 have no reset and are flushed by the zeros that the weight stage delivers once its active
weight is 0, so their flush runs down the whole chain from the weight stage to the modulator input.

The synchronizer and the register tree delay a reset but do not shorten it. The internal reset lasts as
long as the pin is low plus the two cycles of the synchronizer's release. It must cover the longest flush
and the handshakes with the other clock domain that the reset interrupts. For the core reset the flush
down the tile's filter chain is the longest part. It took 25 cycles of ``tile_rst`` in a simulation of the
tile alone from random start states, against 15 cycles for the 14 entries of HB1's line, and the depth of
the tree does not add to it. With the two cycles of release, ``rst_n`` must therefore be low for at least
23 cycles. At power-up the core reset must also outlast the ring's clearing of ``CONTROL`` (five
``ring_clk`` edges, 50 ns), or the core synchronizes an unknown transmit enable, which the four-state
reset simulation showed on ``status_underrun`` with a core reset of 32 cycles. ``R_CORE`` is therefore 56
cycles (56 ns at 1.000 ns, ``runs/r11-bench-2.0.rst``), and ``R_RING`` is 12 cycles, so that the tiles' ring data registers, which have no reset,
are flushed before the first word is accepted. The
synchronizer and the tree set instead how long after the release each port starts to accept transfers.
The values are given once, in the table of latencies and minimum lengths of the interface specification
(``R_CORE``, ``R_RING``, ``R_RING_ACCEPT`` and ``R_CORE_READY``).

A core reset alone cancels a pending arm, and the ring keeps working. A ring reset alone stops
transmission through ``CONTROL`` but lets a commit that is already tagged complete. The interface
specification gives the full behaviour of each reset.

Configuration ring and weight commit
------------------------------------

The ring runs on ``ring_clk`` and adds one register stage for each node: the head in the top, the north
tiles west to east, the south tiles east to west, and the tail in the top. A node is addressed by hop
count, so all tiles are identical.

Each tile holds its pending weight in ring-domain write registers and its active weight in core-domain
registers that the multiplier reads. There is no per-tile handshake, because a commit must not depend on
how many enabled cycles a tile has seen. The commit works as follows:

1. An ``ARM`` written to the tail's ``COMMIT`` register passes the head first. From that moment the head
   drops weight writes and marks them as dropped. A write sent before the arm has reached its tile
   when the arm reaches the tail.
2. The tail raises its arm request, which is synchronized once into the core domain in the top.
3. The frame timebase tags the first broadcast sample of the next frame. The tag travels down the broadcast
   tree with the sample, and each tile loads its active weight directly from its write register on that
   sample.
4. A top register at the tiles' depth, moved by the same copies of ``run``, sees the tag and pulses
   ``status_commit``. The core then reports committed and idle, and the result is synchronized back to
   the ring domain.
5. The head reopens only when the core reports idle, whether it committed or cancelled. This also holds
   after a ring reset, so the write registers stay stable while a tagged commit is in flight.
6. The core also flips one level for each commit and one for each cancel. The tail takes the outcome of
   the last arm and the commit count from these levels, which have no ring reset, so an arm that a ring
   reset interrupts is still reported once it ends. A core reset alone leaves the levels as they are,
   so an outcome that the core reaches just before the reset is still recorded and counted. The levels
   return to zero only when both resets meet, as at power-up. The tail then asks the core to clear
   them, and it takes no change of the levels as an outcome while it asks and for six ``ring_clk``
   edges after.

``ARM`` and ``CANCEL`` have distinct codes. A cancel with no arm pending does nothing and sets
``cancel_late``, so a late cancel cannot arm again. A core reset, synchronized into the ring domain,
cancels a pending arm, so the head never stays closed. The core also leaves reset reporting cancelled, so
an arm that the reset interrupted ends through the usual acknowledge.

Frames are counted in consumed input samples, not cycles, so a frame does not depend on the stall pattern.
A ``frame_sync`` pulse is held until the next consumed sample, which starts a frame, so a pulse in a
frozen cycle is not lost. The frame length crosses to the core as one held word with a request and an
acknowledge and is applied at a frame start, so the core never sees a mix of two lengths.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

=================================  ===========  ==============================================================
Signal                             Direction    Method
=================================  ===========  ==============================================================
arm request, cancel request        ring to clk  levels held by the tail, ``dsm_sync``
core busy                          clk to ring  level, ``dsm_sync`` that resets to busy
committed, cancelled, core reset   clk to ring  levels, ``dsm_sync``
commit and cancel outcome levels   clk to ring  levels that flip once for each outcome, ``dsm_sync``
outcome clear request              ring to clk  level held while both resets meet, ``dsm_sync``
frame length request, acknowledge  both ways    four-phase handshake, each level through ``dsm_sync``
frame length word                  ring to clk  16-bit word held stable while requested, no synchronizer
transmit enable                    ring to clk  level, ``dsm_sync``
sticky overload and underrun       clk to ring  sticky levels, one ``dsm_sync`` bit each
status clear                       ring to clk  one ``ring_clk`` cycle, ``dsm_sync`` and edge detection
pending to active weight           ring to clk  no synchronizer, see below
=================================  ===========  ==============================================================

A status clear held for one ``ring_clk`` cycle (10 ns) is sampled by at least eight ``clk`` edges, so it
always passes the synchronizer. The core busy level resets to busy in the ring domain, so after a ring
reset the head stays closed until the core is seen idle. After a core reset the tail sends the current
frame length again, because the core has returned to its default.

The pending-to-active weight path crosses clocks with its load enable coming from a tile port
(``bcast_commit``). The write registers are stable from the arm's arrival at the tail until the core is
idle, and the load happens in between. The tile-level crossing check cannot see the top's synchronizer, so
this path is listed for that check with this reason and is covered by the commit tests.

Partitions
----------

=============  ====================================================================  ==========  ========
Level          Contents                                                              Cells       Layers
=============  ====================================================================  ==========  ========
``dsm_tile``   weight multiply, HB2 to HB4, upconversion, modulator, mute register,  7,346       M1 to M5
               ring node with ``WEIGHT_I`` and ``WEIGHT_Q``, clock gates
``dsm_top``    ingress, HB1, frame timebase, commit control, ``run``, broadcast,     5,293       M1 to M7
               reset and enable trees, ring head and tail, status, overload OR,
               scan route repeaters
=============  ====================================================================  ==========  ========

The cell counts come from the trial runs R1 (tile) and R2 (top), recorded in ``runs/r01-trial.rst``, with
1,249 registers in the tile and 1,476 in the top's own logic. After placement and repair, and without tap
cells, the tile holds 7,624 cells and the top's own logic 7,770, so the macro holds 16 x 7,624 + 7,770 =
129,754 placed cells. The plan had estimated 21,000 cells a tile and 12,000 at the top, about 350,000 in
all, so the macro is far smaller than first planned. Sixteen channels fit with a wide margin, and
``CHANNELS`` stays at 16.

Floorplan
---------

The tiles stand in two rows of ``CHANNELS/2``. The top places its cells only in a west strip and in
the channels between the tiles. The north row is placed R0 and the south row MX, so the tile's outer
edge, which carries its drive pins, faces the die edge in both rows. MX keeps the west-to-east order of
the tile's pins, so the drive bits come out in the same order on both edges.

Sizes
~~~~~

The tile's core is derived from its placed cells, so that they fill 58% of it as the targets check
measures them (``doc/targets.rst``). ``make outline`` places the tile, sums the cells after placement and
repair with taps and fill left out, and gives the core for 58%. The core height is a whole number of row
pairs (0.54 um), nearest to a square, so that the mirrored south tiles keep the rails in place, and the
width is set to a whole number of sites (0.054 um) for the area. The outline of release 2.0 was derived so
on the frozen RTL (R82, ``runs/r16-outline-2.0.rst``) and is held in ``flow/dsm_tile/config.mk``. A core
sized from the synthesized netlist alone places at about 60.5%, because placement adds port buffers, ties
and repair buffers. The tile is placed at a density of 0.61, three points above its utilization, because
at 0.70 the spare area gathered in one hole in the middle of the core (R80).

The top's sizes follow from the tile and the channel rule of at most 10 um. The column pitch is a whole
number of M5 tracks (48 nm), so that every tile's pins stand on the top's grid in both rows, and the
channel between columns is what remains of 10 um. The channel between the rows is a whole number of rows
(0.27 um), 9.99 um. The margins are snapped to the tracks and sites across and to the rows up.

=======================  ================================================  =====================
Item                     Derivation                                        Size
=======================  ================================================  =====================
Tile cells               placed, taps apart (R82)                          1,138.1 um^2
Tile core                1,138.1 um^2 / 0.58, 164 rows, width by sites     44.388 x 44.280 um
Tile                     core + 2 x 1.08                                   46.548 x 46.440 um
Tile area                46.548 x 46.440                                   2,161.7 um^2
Column pitch             46.548 + 10, down to whole M5 tracks              56.544 um
Channels                 between columns, between the rows                 9.996 um, 9.99 um
West strip               top logic, full height                            30 um
Margins                  2.5 um snapped, across and up                     2.592 um, 2.43 um
Core width               30 + 8 x 46.548 + 7 x 9.996, up to whole sites    472.392 um
Outline width            2.592 + 472.392 + 2.592                           477.576 um
Outline height           2.43 + 2 x 46.44 + 9.99 + 2.43                    107.73 um
Top area                 477.576 x 107.73                                  51,449.3 um^2
Aspect ratio             477.576 / 107.73                                  about 4.4 : 1
=======================  ================================================  =====================

Both outlines are ``die_area_um2`` goals of the specification's limits. Release 1.2's tile was 44.82 um
square (2,008.8 um^2) and its top 463.752 x 104.49 um, sized from the netlist of release 1.0. The west
strip is filled to about 30% at placement, so it has room to spare.

Pins
~~~~

=======  =====  =================================================================================
Edge     Pins   Content
=======  =====  =================================================================================
West     104    ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``stream_*`` (34), ``frame_sync``,
                ``status_*`` (4), ``ring_in_*`` (17), ``ring_out_*`` (17), ``scan_*`` (27)
North    160    ``drive_data`` of channels 0 to 7, 20 pins over each tile, 1.968 um pitch
South    160    ``drive_data`` of channels 8 to 15, in the same order
East     0
=======  =====  =================================================================================

The 104 west pins over about 95 um of edge need a pitch of about 0.9 um, which is about 19 M4 tracks. The
drive pins sit straight beside the tile's drive pins, at the tile's pitch of 41 M5 tracks (1.968 um).
Where that step would put a pin on one of the tile's supply straps, the step is 2.400 um (lane 0 bit 4 to
lane 1 bit 0) or 2.352 um (lane 2 bit 2 to bit 3) instead.
Within a channel's span the drive pins run in ascending bit order from west to east (lane 0 bit 0 first).
The integration notes (``doc/integration.rst``) give the pin layers and order for the chip.

The tile's outer edge carries ``drive_data[19:0]`` in the same order as the die pins beside it. Its inner
edge, facing the middle channel, carries ``clk`` and ``ring_clk`` at its centre and all other 83 pins:
the broadcast inputs, ``tile_run``, ``tile_rst``, ``tile_ring_rst``, the ring ports, ``overload`` and the
scan ports. They are placed every 8 M5 tracks (0.384 um), in groups from the centre outwards.

Broadcast tree
~~~~~~~~~~~~~~

The broadcast tree is three register stages deep for all tiles: the HB1 output in the west strip, a bank
at the array's centre in the middle channel, and one bank a column in the middle channel that feeds the
north and south tile of that column. The tiles span x = 32.6 um to 461.1 um, so the centre bank is placed
at 246.9 um and the hop from the west strip is about 220 um. The column banks are placed between the
tiles of each column, from 40 um to 442 um, so the hop from the centre to the outermost bank is about
205 um. No hop is longer than about 220 um, within the plan's bound of about 350 um, and the repeaters
stand in the channels. These positions are those that the top's placement reports.

At its busiest, west of the first column, the middle channel carries about 110 wires: the broadcast bus
(34), the copies of ``run`` and the resets, the ring to the first north tile and back from the first south
tile (34), the overload bits (16), the scan chains and ``scan_en`` (21), and the clocks. The 10 um channel
has 208 M4 tracks and 156 M6 tracks, and M6 over the tiles is free for the top as well.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

The chip reserves a third of the M7 tracks, evenly spread over the whole outline, for its own routes
across the block. M7 is vertical with a 64 nm pitch, so the 477.576 um outline of releases 2.0 and 2.1
has 7,462 M7 tracks, and every third track, 2,488 in all (R109), stays free of all shapes of the block,
power included. The abstract shows them free. The top's vertical routes over the tiles and its power via
stacks use the other two thirds. The broadcast bus runs east to west on M4 and M6 and does not depend on
M7.

Clocking
--------

``clk`` enters on the west edge at the height of the middle channel. The top builds a trunk along the
middle channel and a balanced tree to one point a column, which feeds the ``clk`` pins of the north and
south tile of that column. Each tile builds its own tree from its ``clk`` pin, with the root clock gate and
the local gates described above. The plan estimated the tile's tree at about 180 ps at SS below its
pin. The routed tile's timing view gives 125 to 145 ps at SS and 74 to 86 ps at FF (run R10, fastest
input transition).

The top taps its own registers (west strip and channels) later than the tile pins, by the tile's insertion
delay as its timing view gives it. Without that, the top's column banks and the tile's input registers
would sit a whole tile tree apart, beyond the 100 ps skew limit, and hold would fail at FF on the
broadcast inputs. The top's extra delay and the tile's tree are both built from buffers, so the match
should hold at FF as well. Flat timing at SS and FF will check it. ``ring_clk`` is distributed in the same
way.

=========================  ==================  ==========================================
Item                       Limit               How it is met
=========================  ==================  ==========================================
Skew within a tile         80 ps               tile clock tree with a bounded skew target
Skew across the block      100 ps              top registers tapped by the tile's latency
Tile insertion delay       about 180 ps at SS  estimate until the tile's timing view exists
=========================  ==================  ==========================================

Power grid and IR drop
----------------------

The tile's grid has rails under the rows on M1 and M2, horizontal straps on M4 and vertical straps on M5,
which are the tile's supply pins. The top's mesh is on M8 and M9. Wherever an M8 strap crosses a tile
strap of its own net, a via stack from M5 to M8 lands on the tile strap. The tile's IR sign-off is fed at
exactly those landing points (``signoff/dsm_tile.sources.toml``, written by ``make tile-sources`` from
the routed top), not over whole straps, so the drop along the tile's straps is counted in the tile's
share.

=====  =====  ========  =====================================  ==============================================
Level  Layer  Width     Pitch of each net                      Connections
=====  =====  ========  =====================================  ==============================================
tile   M1     0.018 um  0.54 um, one rail at each row edge     M2 rail above it, along its length
tile   M2     0.018 um  0.54 um                                M5 straps of its net
tile   M4     0.12 um   10.8 um (20 rails), VDD 5.13 um above  M5 straps of its net, and the rail below it
                        VSS, each over a rail of its own net   every 0.72 um (20 M3 tracks)
tile   M5     0.216 um  10.752 um (224 tracks), VDD 5.376 um   tile pins, landed on by the top
                        right of VSS
top    M8     1.6 um    8.75 um, VDD along the middle channel  tile and top M5 straps by via stacks, M9
top    M9     1.6 um    35 um, VSS 17.0 um right of VDD        pins of the macro
=====  =====  ========  =====================================  ==============================================

Every tile strap is placed from the core's lower left corner. The first VSS strap lies 2.676 um from the
core's west edge on M5 and 2.7 um above its south edge on M4, so a tile of another size keeps the same
grid with more or fewer straps. The top's M8 straps are placed from the middle of the middle channel,
each with its mirror, so the tiles of both rows meet them at the same heights of their own, VDD at
3.755 + 8.75 k um and VSS at 8.13 + 8.75 k um above the tile's inner edge. That is five of each net on
a 45.36 um tile (20 landings a net). A strap that would lie inside the middle channel is left out, since
the channel's own VSS pair serves the cells there. The top's own M5 straps, in the west strip and the
channels, land on every second M8 strap of their net only, because each stack takes M6 and M7 tracks
from the top's routes. With every landing there, the top's routed setup slack fell from +44 ps to +3 ps
(R78). The via stacks sit on M7 tracks outside the reserved third.

The static drop limit of 2% a rail is shared out between the levels, because their drops add. At the SS
supply of 0.63 V the tile gets 0.5% (3.15 mV) and the top 1.5% (9.45 mV), and both must hold at the
power of TT, SS and FF, each from its own run (``make corner-drop`` for SS and FF). Note that the
sign-off command judges each share against the supply of the corner it runs (3.5 mV at TT and 3.85 mV
at FF in the tile), which is looser than the specification's limit at TT and FF.

With release 1.2's grid the top landed every 17.5 um, two VDD and three VSS points on each tile strap,
and at 1.000 ns the tile dropped 3.36 mV at TT, 3.19 mV at SS and 4.03 mV at FF (R75), all above
3.15 mV. About 2 mV of the worst 3.4 mV lay along the M5 straps between the upper VDD landing and the
tile's outer edge, 14 um further on. Wider or denser M5 straps would move the drive pins, which step
around them, so the top lands twice as often instead. With release 1.2's tile layout this took the TT
drop to 1.74 mV (R76). What remains is local, at large cells such as the clock tree's root and leaf buffers and
the drive registers along the outer edge, whose rail runs up to 5.4 um to the nearest M5 strap of its
net. An M4 strap helps only the rail under it, since pdngen makes no via between a strap and a rail
below it, and the flow therefore ties each strap to its rail by its own V2 and V3 stacks. Straps every
10.8 um took the TT drop to 1.66 mV for 5% of the M4 capacity, and every 5.4 um to 1.56 mV for 10%
(R77), so the grid keeps 10.8 um. Each tie's V3 lies inside the strap, which the kit's rule
``V3.M4.AUX.2`` flags (400 markers) and the sign-off command's DRC does not judge, as it does not judge
the same rule on V2 in pdngen's own stacks.

=====  ======  ==========================  ==========================  =======
Level  Corner  R75, release 1.2's grid     R78, this grid              Limit
=====  ======  ==========================  ==========================  =======
tile   TT      0.814 mW, 3.36 mV (0.479%)  0.806 mW, 1.66 mV (0.237%)  3.15 mV
tile   SS      0.734 mW, 3.19 mV (0.506%)  0.728 mW, 1.51 mV (0.240%)  3.15 mV
tile   FF      1.069 mW, 4.03 mV (0.523%)  1.059 mW, 1.99 mV (0.258%)  3.15 mV
top    TT      14.45 mW, 5.51 mV (0.788%)  14.32 mW, 2.91 mV (0.415%)  9.45 mV
top    SS      13.01 mW, 5.53 mV (0.877%)  12.91 mW, 2.79 mV (0.443%)  9.45 mV
top    FF      18.97 mW, 6.59 mV (0.855%)  18.80 mW, 3.47 mV (0.450%)  9.45 mV
=====  ======  ==========================  ==========================  =======

The percentages are the sign-off command's, of each corner's own supply. The top counts each tile with the
tile's power at the same corner. The landings keep their distance from the tile's inner edge, so a
larger or smaller outline changes only the last landing of each strap at the outer edge. Tiles sized
for 61% and 55% instead of 58% (44.28 and 46.44 um) keep 20 landings of each net, and the smaller one
dropped 1.21 mV at TT (R79).

Power
-----

Power is estimated by the sign-off command at TT (0.7 V, 25 C) on the routed netlists with their
extracted parasitics. The switching activity comes from the testbench's workload run (``test=workload``:
every channel transmitting at the full input rate after a weight commit), taken over the run's measured
window of 134 consumed input samples (524.4 ns, from 2,201.4 ns of the run). The activity is simulated without cell delays, so glitch
power is left out. The top counts each tile at the figure of the tile's own run.

======================  =========  ==========  =========  =========  ===================
Part                    Internal   Switching   Leakage    Total      Clock network
======================  =========  ==========  =========  =========  ===================
One tile                0.557 mW   0.320 mW    0.008 mW   0.884 mW   0.145 mW (16%)
Sixteen tiles           --         --          --         14.145 mW  2.312 mW
Top's own cells         0.818 mW   0.497 mW    0.012 mW   1.327 mW   0.535 mW (40%)
Macro                   --         --          --         15.472 mW  2.847 mW (18%)
======================  =========  ==========  =========  =========  ===================

The tiles take 91% of the macro's power, and the clock network takes 40% of the top's own cells' power.
Leakage at TT is below 0.2% of the total. These figures are from runs R13 (tile) and R14 (top).

Test and scan
-------------

The design has full scan. All flops are scan flops, and all clock gates are transparent while ``scan_en``
is high. Scan shift runs both clocks at 10 ns.

Each tile has four ``clk`` chains and one ``ring_clk`` chain, stitched by location after a first placement.
Each chain ends in a lockup latch at its ``scan_out``, transparent while the tile's clock is low, so that
the next tile, whose clock may arrive earlier, cannot take the new bit on the same edge. The top joins the
tiles of one row in series, chain by chain, and adds chains for its own registers, so no chain mixes clocks.
A row chain enters at the east tile and leaves at the west tile, next to the scan pins, because the scan
outputs stay timed in ``func``, and a chain end at an east tile would need about 590 ps from its lockup
latch's falling edge to the west edge. The long route from each row chain's scan input to the east tile
is repeated instead (see Scan route below).

=======  ==================================================  ======
Chains   Registers                                           Clock
=======  ==================================================  ======
0 to 3   ``clk`` chains 0 to 3 of the north tiles in series  clk
4        ``ring_clk`` chain of the north tiles in series     ring
5 to 8   ``clk`` chains 0 to 3 of the south tiles in series  clk
9        ``ring_clk`` chain of the south tiles in series     ring
10, 11   the top's ``clk`` registers                         clk
12       the top's ``ring_clk`` registers                    ring
=======  ==================================================  ======

The macro therefore has 13 chains. A row chain is ``CHANNELS/2`` times the length of a tile chain, so a
full load takes ``CHANNELS/2`` times the tile chain length in 10 ns cycles. The RTL drives ``scan_out``
low, and the chains are stitched in the layout.

The workload run of the testbench measures the throughput: at most 4 input cycles a sample and at least 4
x ``CHANNELS`` drive codes a cycle (48 for 12 channels). Verification consists of the self-checking
top-level testbench against the reference model (its runs are listed in the design review,
``doc/design_review.rst``), a scan shift simulation through every chain, a four-state simulation in which
no control or drive output is unknown after reset, equivalence of each netlist with the RTL, and flat
timing across the hierarchy for the broadcast and enable paths.

Scan route
~~~~~~~~~~

In ``func`` the top gives ``scan_in`` 40% of the period, and the east tile's view wants the bit at its
pin about 145 to 160 ps before the edge, so the route from a row chain's west pin to the east tile, about
490 um, has about 440 ps at SS. The wire alone would take about 670 ps (0.5 r c L\ :sup:`2`). The top
therefore buffers each row chain's ``scan_in`` beside its pin and repeats it with ``BUFx12f`` at equal
steps along a lane of the middle channel, the last repeater beside the east tile's pin. The step L of
least delay a um, for a repeater of intrinsic delay d0, drive resistance Rd and input capacitance Cin on
a wire of r and c a um, and the delay a um at that step are::

    L = sqrt(2 (d0 + Rd Cin) / (r c))

    delay a um = (d0 + Rd Cin) / L + Rd c + r Cin + r c L / 2

=====================================  ============  ============================================
Item                                   Value         Source
=====================================  ============  ============================================
Wire resistance r                      32.3 ohm/um   kit's signal wire value, used at placement
Wire capacitance c                     0.173 fF/um   kit's signal wire value
``BUFx12f`` intrinsic delay d0, SS     19.2 ps       Liberty, 20 ps input edge, loads to 23 fF
``BUFx12f`` drive resistance Rd, SS    0.464 kohm    same fit
``BUFx12f`` input capacitance Cin      2.26 fF       Liberty
Step L                                 85 um         sqrt(2 x 20.2 / 0.00560)
Delay a um at that step                0.63 ps/um    0.66 ps/um with the 5% derate
=====================================  ============  ============================================

Of the kit's buffers, ``BUFx12f`` gives the least delay a um at its own best step (``BUFx2`` 0.92,
``BUFx4`` 0.82, ``BUFx8`` 0.71 and ``BUFx16f`` 0.65 ps/um). The delay a um changes by less than 5% from
60 to 110 um, so each route is cut into whole equal steps of at most 85 um. The routes of the ten row
chains are 487 to 497 um long from the west buffer, which gives six steps of 81 to 83 um, a west buffer
and six repeaters a chain, and 70 cells in all. At placement a step takes about 55 ps (0.67 ps/um,
because the wire's own edge slows each repeater), and the route about 350 ps. The repeaters and their
nets are kept from later repair and fixed in place once legal, so that the route stays as planned.

Budgets
-------

=====================================  ===========================================================
Item                                   Budget
=====================================  ===========================================================
Cells                                  planned about 350,000, synthesized 7,346 a tile and 5,293 top
Setup and hold uncertainty             33 ps and 8 ps, on top of 5% OCV
Skew                                   80 ps within a tile, 100 ps across the block
Static IR drop                         0.5% in the tile, 1.5% in the top, 2% together
Threshold voltage                      LVT by default, SLVT at most 35% of the cells of each level
Tile utilization                       58%
Channels                               10 um at most
Throughput                             one input sample every 4 cycles, 4 drive codes a cycle a channel
=====================================  ===========================================================

Synthesis maps to LVT only, and the first placements of both levels hold no SLVT cell. SLVT is allowed
only on paths that still miss at SS after the first routed pass, and its share is counted at each level
against the 35% limit.

Port timing
~~~~~~~~~~~

The port budgets are the specification's and are listed with the derivation of the tile's budgets in the
constraints (``doc/constraints.rst``). They count from the mean clock arrival at each level's registers,
so the clock insertion delay takes no part of them. The port registers in the west strip and in all tiles
must therefore sit close to that mean, which the latency tap described under clocking provides.

Status of the figures
---------------------

The RTL of release 2.0 is frozen at commit ``77dd528``. A later change to ``rtl/`` needs a reason from a
report, a review row or a failing test, given in its commit message. Release 2.1 changes only the top's
RTL, at commits ``e83ba26`` and ``12ea5db``. The sizes, slacks, skews and drops of release 2.1 come from
its signed-off layouts, the tile of run R94, which release 2.1 keeps byte for byte, and the top of run
R110, and from run R109 on those layouts. Those of release 2.0 come from the tile of R94, the top of run
R97 and run R98 (``runs/r19-release-2.0.rst``). The placed figures come from run R82
(``runs/r16-outline-2.0.rst``).

The halfband responses were computed by ``model/design_halfbands.py``. The figures of release 1.0 that
other sections quote come from the trial runs R1 and R2 and the routed runs R7 to R14
(``runs/r05-full-pass.rst``, ``runs/r06-closure.rst``). Flat timing across the hierarchy is the project's
own run (``doc/flat_timing.rst``).
