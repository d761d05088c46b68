Interface
=========

Riebeckite-DSM takes one complex baseband stream on ``clk``, interpolates it by 16, applies one complex
weight for each of ``CHANNELS`` antenna elements and drives each element's switched-mode power stage with
four 5-bit delta-sigma codes a cycle. You configure it over a register ring on ``ring_clk``. This page
gives everything that you see at the ports and in the ring registers, in enough detail to verify the
macro from it.

All numbers assume the planned ``CHANNELS`` = 16. ``C`` below stands for ``CHANNELS`` (even, 12 to 16).

Ports of dsm_top
----------------

========================  =====  ============  ==========  ==============================================
Port                      Dir    Width         Clock       Function
========================  =====  ============  ==========  ==============================================
``clk``                   in     1             (clock)     core clock, 1 GHz
``rst_n``                 in     1             async       core reset, active low
``ring_clk``              in     1             (clock)     ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``            in     1             async       ring reset, active low
``stream_valid``          in     1             clk         a sample is offered
``stream_ready``          out    1             clk         the offered sample is taken in this cycle
``stream_data``           in     32            clk         ``[31:16]`` I, ``[15:0]`` Q, two's complement
``frame_sync``            in     1             clk         marks the start of a frame (a pulse)
``drive_data``            out    20·C          clk         four 5-bit codes a cycle for each channel
``status_run``            out    1             clk         the global enable
``status_underrun``       out    1             clk         a slot found no sample
``status_overload``       out    1             clk         some channel clipped, ``D_OVERLOAD`` cycles ago
``status_commit``         out    1             clk         a weight commit reached the tiles
``ring_in_valid``         in     1             ring_clk    a ring word is offered
``ring_in_data``          in     16            ring_clk    ring word
``ring_out_valid``        out    1             ring_clk    a ring word leaves the ring
``ring_out_data``         out    16            ring_clk    ring word
``scan_en``               in     1             static      scan shift enable
``scan_in``               in     13            clk / ring  scan chain inputs
``scan_out``              out    13            clk / ring  scan chain outputs
========================  =====  ============  ==========  ==============================================

``drive_data[20·c + 5·k +: 5]`` is lane ``k`` (0 to 3) of channel ``c``. Channels 0 to C/2-1 form the
north row, west to east, and channels C/2 to C-1 the south row, west to east. Codes are two's
complement from -16 to +15.

Scan chains 0 to 3 run through the ``clk`` chains of the north tiles, chain 4 through their ``ring_clk``
chain, chains 5 to 8 and 9 through the south tiles in the same way, chains 10 and 11 through the top's own
``clk`` registers and chain 12 through the top's own ``ring_clk`` registers. In the RTL, ``scan_out`` is
driven low. The layout stitches the chains by location after placement and ends each one in a lockup
latch at its ``scan_out``. The scan flops of the kit have an inverting output, so a chain passes its data
true or inverted according to its length; the flow reports each chain's length and polarity.

Ports of dsm_tile
-----------------

=====================  =====  =====  ==========  ====================================================
Port                   Dir    Width  Clock       Function
=====================  =====  =====  ==========  ====================================================
``clk``                in     1      (clock)     core clock
``ring_clk``           in     1      (clock)     ring clock
``bcast_i``            in     16     clk         broadcast sample, I rail
``bcast_q``            in     16     clk         broadcast sample, Q rail
``bcast_strobe``       in     1      clk         ``bcast_i`` and ``bcast_q`` hold a new sample
``bcast_commit``       in     1      clk         the sample is the first one of new weights
``tile_run``           in     1      clk         the tile advances in this cycle
``tile_rst``           in     1      clk         synchronous core reset
``tile_ring_rst``      in     1      ring_clk    synchronous ring reset
``ring_in_valid``      in     1      ring_clk    ring word from the previous node
``ring_in_data``       in     16     ring_clk
``ring_out_valid``     out    1      ring_clk    ring word to the next node
``ring_out_data``      out    16     ring_clk
``drive_data``         out    20     clk         lane ``k`` in ``[5·k +: 5]``
``overload``           out    1      clk         a lane of this cycle's ``drive_data`` clipped
``scan_en``            in     1      static
``scan_in``            in     5      clk / ring  chains 0 to 3 on ``clk``, chain 4 on ``ring_clk``
``scan_out``           out    5      clk / ring
=====================  =====  =====  ==========  ====================================================

Every tile input on ``clk`` is registered by the top in the middle channel, and every tile output on
``clk`` leaves a register in the tile.

Sample stream
-------------

The stream is a valid/ready interface. A sample is transferred in a cycle in which both ``stream_valid``
and ``stream_ready`` are high. The source may offer samples at any time and may hold ``stream_valid`` low
for any number of cycles. The macro consumes at most one sample every four cycles (250 MS/s at 1 GHz).

The macro holds one sample in an input register. ``stream_ready`` is high while that register is empty,
or full and being consumed in the same cycle, and low while the core is in reset. It falls as soon as
``rst_n`` falls, without waiting for a clock edge, so no sample is taken once a reset has begun.

The global enable ``run`` decides, cycle by cycle, whether the data path advances. Enabled cycles are
counted modulo 4 by a slot counter that starts at 0 after reset. An enabled cycle with slot 0 is a slot
cycle: it consumes the input register into the first halfband filter. ``run`` is a register, computed
one cycle ahead:

* ``run`` is low in every cycle while the transmit enable (ring register ``CONTROL``) is off.
* ``run`` is low in a cycle whose slot is 0 and in which the input register will not hold a sample,
  while the transmit enable is on. This is an underrun. ``status_underrun`` is high in exactly these
  cycles, and never while the transmit enable is off.
* ``run`` is high otherwise.

A sample that arrives one cycle late therefore stalls exactly one cycle, and no sample is skipped or
used twice. ``status_run`` shows ``run`` in the same cycle.

Every data register of the macro advances only in enabled cycles, so the data path computes the same
sequence of samples whatever the pattern of stalls. A stall reaches each stage of the broadcast tree
one cycle after the stage before it, and every tile freezes in the same cycle.

Frozen cycles at the drive outputs
----------------------------------

While a tile is frozen, its modulator state holds, and ``drive_data`` shows code 0 on all four lanes and
``overload`` is low. The same holds while the core is in reset: from the fifth rising edge of ``clk``
after ``rst_n`` falls until the end of the reset, every tile shows code 0 and ``overload`` low, whatever
its pipeline held when the reset began. ``status_run``, ``status_underrun`` and ``status_commit`` are low
from the same edge, and ``status_overload`` from the eighth. The drive outputs in cycle ``t`` carry a new group of four codes exactly when
``status_run`` was high in cycle ``t - D_DRIVE``, and code 0 otherwise. ``D_DRIVE`` is given in the
table of latencies below.

Data path
---------

All arithmetic is two's complement. ``round(a / 2^F)`` rounds to the nearest integer with ties away
from zero: ``floor((a + 2^(F-1) - [a < 0]) / 2^F)``. ``sat16`` clips to -32768 to 32767.

Halfband interpolator
   With unique coefficients ``c[0..K-1]`` (outermost first) and ``F`` fraction bits, input ``x[s]``
   (``x`` of a negative index is 0):

   * ``y[2s] = x[s - K]``
   * ``y[2s+1] = sat16(round(sum over k of c[k]·(x[s-k] + x[s-2K+1+k]) / 2^F))``

   =======  ======  ==========================================  ====  ============================
   Filter   K       c[0..K-1]                                   F     Input and output rate
   =======  ======  ==========================================  ====  ============================
   HB1      7       205, -867, 2394, -5464, 11343, -24273,      17    1/4 to 1/2 sample a cycle
                    82198
   HB2      4       -5, 49, -245, 1225                          11    1/2 to 1
   HB3      3       3, -25, 150                                 8     1 to 2
   HB4      2       -1, 9                                       4     2 to 4
   =======  ======  ==========================================  ====  ============================

   Each filter runs on the I rail and the Q rail alike. The twice-sum of each set equals ``2^F``, so
   every filter has unity gain at DC.

Broadcast sample
   HB1's output ``b[j]`` (I and Q) is broadcast to every tile. ``b[j]`` is the ``j``-th broadcast
   sample since reset.

Weight
   Each tile multiplies ``b[j]`` by its active weight ``w = (wi, wq)``, signed 1.15:

   * ``p_i[j] = sat16(round((wi·b_i[j] - wq·b_q[j]) / 2^15))``
   * ``p_q[j] = sat16(round((wi·b_q[j] + wq·b_i[j]) / 2^15))``

   The sum is formed at full precision and rounded once.

HB2, HB3, HB4
   ``p`` passes through HB2, HB3 and HB4 on each rail. The result ``h[n]`` (I and Q) runs at four samples
   a cycle. Only the output phases that the upconverter uses are computed (even ``n`` on I, odd ``n`` on Q).

Upconversion
   Lane value ``x[n]`` for output sample ``n = 4m + k``:

   ====  ==========================
   k     x[n]
   ====  ==========================
   0     ``h_i[n]``
   1     ``sat16(-h_q[n])``
   2     ``sat16(-h_i[n])``
   3     ``h_q[n]``
   ====  ==========================

Modulator
   The input is scaled by 7/8: ``u[n] = x[n] - floor(x[n] / 8)``. Then, with ``d`` of a negative index 0:

   * ``y[n] = u[n] - 2·d[n-2] - d[n-4]``
   * ``d[n] = y[n] mod 2^11`` (0 to 2047)
   * ``v[n] = floor(y[n] / 2^11)``, clipped to -16 to 15
   * ``overload[n]`` is set when the clip acts

   The code of lane ``k`` in group ``m`` is ``v[4m + k]``. The tile's ``overload`` output is the OR of
   the four lanes' flags of the group that it shows.

   Because ``y`` lies between ``u - 6141`` and ``u``, ``v`` never exceeds 15, and clipping can occur only
   for ``u < -26627``, which is ``x <= -30432``. A signal whose lane values stay at or above -30431 never
   clips.

Groups and latency
   Counted in enabled cycles, the drive outputs of every tile show group ``m`` in the tile's enabled
   output cycle number ``m + L_GROUP`` after reset, and groups of a negative index are all zero. The
   input sample consumed in slot cycle number ``s`` (from 0) is ``x[s]`` of HB1.

Weight commit
-------------

Each tile holds two weights and two mutes: a pending weight in ring registers ``WEIGHT_I`` and
``WEIGHT_Q`` and a pending mute in ``MUTE`` (ring domain), and an active weight that the multiplier
uses and an active mute that the drive register uses (core domain). A core reset sets the active weight
to 0 and clears the active mute. A commit copies the pending weight and the pending mute of every tile
into its active weight and active mute, on the same broadcast sample in all tiles.

You commit as follows:

1. Write ``WEIGHT_I``, ``WEIGHT_Q`` and ``MUTE`` of each tile that changes.
2. Write ``ARM`` to the tail's ``COMMIT`` register.
3. Read ``COMMIT_STATUS`` until ``busy`` is 0, and check ``committed`` and ``cancelled``.

The arm passes the head node before it reaches the tail. From that moment the head node drops every
write to tile addresses 0x00 to 0x02 (``WEIGHT_I``, ``WEIGHT_Q`` and ``MUTE``) and marks it as dropped on
``ring_out``, until the core has committed or cancelled the arm, has returned to idle and the head has
seen it (`Tile writes after a commit`_). Writes sent before the arm reach their tiles before the arm
reaches the tail, so they are part of the commit. Reads are never dropped. A tile write that you send
after a read of ``COMMIT_STATUS`` has returned ``busy`` 0 is taken, unless you have sent another ``ARM``
after that read. Release 1.0 drops only addresses 0x00 and 0x01.

The core then waits for the start of the next frame. The first input sample of that frame, ``x[s0]``, gives
the commit sample: the new weights apply to broadcast samples ``b[j]`` with ``j >= 2·s0`` and the old ones
to all earlier samples. ``status_commit`` pulses for one cycle when the commit sample reaches the tiles'
depth of the broadcast tree, and the core then reports ``committed``. It rises four cycles after the
third cycle with ``status_run`` high that follows the slot cycle of ``x[s0]``, which is 7 cycles after
that slot cycle unless the transmit enable is off in between. Every pulse of ``status_commit`` is a
commit that the tail reports and counts, also when a core reset follows it, unless that core reset meets
a ring reset (`Resets`_).

A ``CANCEL`` written to ``COMMIT`` while an arm is pending and before its commit sample has been tagged
makes the core report ``cancelled``, and no active weight or active mute changes. A cancel that reaches
the core in the same
cycle as the frame start wins, and the commit is cancelled. A cancel that comes after the tag has no
effect on the commit, which reports ``committed``, and does not set ``cancel_late``, because the arm is
still pending. A cancel that finds no arm pending has no effect and sets ``cancel_late``. An
``ARM`` written while the tail is busy has no effect and sets ``arm_refused``.

Tile writes after a commit
--------------------------

The head sees the core's idle level through a two-flop synchronizer on ``ring_clk``. Count the rising
``ring_clk`` edges after the ``clk`` edge at which the core returns to idle as idle edge 1, 2 and so on.
The head drops a tile write whose header it takes before idle edge ``E_HEAD_OPEN`` and takes one from
that edge on, unless another arm has passed the head in the meantime. This is 2 to 3 ``ring_clk``
periods after the core's event, depending on the phase of the two clocks. The core returns to idle at
the ``clk`` edge that the table gives for each way in which a commit ends.

==========================================  ================================================================
The commit ends by                          The core returns to idle at
==========================================  ================================================================
its outcome, recorded by the tail           the third ``clk`` edge after the ``ring_clk`` edge at which the
                                            tail records the outcome
a ring reset after the tag                  the second ``clk`` edge after the one at which ``status_commit``
                                            rises
a ring reset before the tag                 the fourth ``clk`` edge after the fifth ``ring_clk`` edge after
                                            ``ring_rst_n`` falls
a core reset                                the fifth ``clk`` edge after ``rst_n`` falls
==========================================  ================================================================

No port shows the edge at which the tail records an outcome, so in ordinary operation you read
``COMMIT_STATUS`` until ``busy`` is 0. That bit includes the head's view of the core, so it reads 0 only
once the head has opened, and after a ring reset it stays 1 a few cycles longer while the outcome
crosses to the ring. The idle edges are exact for a core event whose ``clk`` edge lies away from a
``ring_clk`` edge. Inside the synchronizer's setup and hold window, the head can open one ``ring_clk``
edge later.

Drive mute
----------

A tile whose active mute is set shows code 0 on all four lanes of ``drive_data`` and ``overload`` low,
exactly as in a frozen cycle. You use it to silence one element whose power stage or antenna has failed,
while the other channels keep transmitting. A weight of 0 does not silence an element, because the
modulator's error feedback keeps the codes moving.

The mute changes only at a commit. With the commit sample ``x[s0]``, every tile shows group ``m`` as
follows:

* A tile whose active mute is set by the commit shows code 0 and ``overload`` low for every group
  ``m >= 4·s0 + 1``. Groups ``m <= 4·s0`` are shown as before.
* A tile whose active mute is cleared by the commit shows every group ``m >= 4·s0 + 1`` as the data path
  gives it. Groups ``m <= 4·s0`` stay muted.
* Group ``4·s0 + 1`` is the first group that a broadcast sample ``b[j]`` with ``j >= 2·s0`` reaches. It
  leaves every tile in the same cycle, ``L_GROUP + 1`` enabled cycles after the slot cycle that consumed
  ``x[s0]``. On the drive pins this is the cycle ``t + D_DRIVE``, where ``t`` is the 15th cycle after
  that slot cycle in which ``status_run`` is high.

The filters and the modulator keep running on the weighted input while a tile is muted, so the groups
after an unmute are those that the data path gives with no mute at all. A freeze while the switch is on
its way to the drive register delays it by exactly the frozen cycles, as it delays the data.

A muted tile's ``overload`` output stays low, so a muted channel never sets its bit of ``OVERLOAD`` and
never raises ``status_overload``. Its modulator can still clip internally.

After power-up and after a core reset the active mute is clear. A core reset clears it because it also
sets the active weight to 0, and a modulator whose state and input are zero shows code 0 until the next
commit. That commit copies the pending mute again, which a core reset leaves as it is. A ring reset
changes neither the pending nor the active mute. A cancelled arm and a refused arm leave the active
mute as it was.

Delay of a mute
   A mute written before the arm lands at the commit sample, which is the first sample of the next
   frame (`Frame timebase`_). While the stream runs, that frame starts at most ``FRAME_LENGTH + 1``
   consumed samples after the arm reaches the core. While it is stopped, no sample is consumed, and the
   frame starts at the first sample consumed after a ``frame_sync`` pulse, or after a full frame of
   consumed samples once the stream restarts. The first muted group then leaves ``L_GROUP + 1`` enabled
   cycles after the commit sample's slot cycle, as above.

Frame timebase
--------------

Frames are counted in consumed input samples. A frame holds ``FRAME_LENGTH + 1`` samples. The first
sample consumed after a core reset starts a frame. A frame also starts at the sample consumed after
``FRAME_LENGTH + 1`` samples of the previous frame, or at the first sample consumed after a
``frame_sync`` pulse. ``frame_sync`` is sampled in every cycle, frozen or not, and held until the next
sample is consumed, which then starts a frame. Every cycle in which ``frame_sync`` is high counts as a
pulse. A pulse in cycle ``t`` acts on the first sample consumed
in a later cycle, so a sample consumed in cycle ``t`` itself still belongs to the old frame.

A write to ``FRAME_LENGTH`` is carried to the core as one word with a request and acknowledge, and takes
effect at the next frame start. The core never sees a mix of the old and new length. While the transfer
is in progress (``STATUS.length_busy``), a further write has no effect and sets ``length_refused``. A
transfer waits while the core is in reset, and ``length_busy`` stays 1 until the core has taken the
word.

Configuration ring
------------------

The ring carries 16-bit words. A word is transferred in each ``ring_clk`` cycle with ``ring_in_valid``
high, and leaves on ``ring_out`` after one register stage for every node. The nodes are, in order: the
head (node 0), the tiles of the north row west to east (nodes 1 to C/2), the tiles of the south row east
to west (nodes C/2+1 to C), and the tail (node C+1). ``ring_out`` shows each word ``C + 2`` cycles after it
entered. There is no back-pressure, and every node accepts a word in every cycle. No node acts on the data
of a cycle with ``ring_in_valid`` low, and those data also leave on ``ring_out`` unchanged ``C + 2`` cycles
later.

A packet is two words: a header and a payload. Each node counts valid words from reset, so the first
valid word after a ring reset is a header.

=======  ===============================================================
Bits     Header field
=======  ===============================================================
15:13    opcode
12:8     hop count
7:0      register address
=======  ===============================================================

======  ===============  =============================================================
Code    Opcode           Meaning
======  ===============  =============================================================
0       ``NOP``          no node acts on it
1       ``WRITE``        write the payload to the addressed register
2       ``READ``         replace the payload by the addressed register
3       ``WRITE_DONE``   a node has taken the write
4       ``READ_DONE``    a node has replaced the payload
5       ``DROPPED``      the head has dropped a write to a tile
6, 7    reserved         no node acts on it
======  ===============  =============================================================

A tile write that the head drops keeps the hop count with which it arrived. A node acts on a
``WRITE`` or ``READ`` header whose hop count is 0: it changes the opcode to
``WRITE_DONE`` or ``READ_DONE``, writes or reads the register, and passes the hop count on unchanged. A
node passes a ``WRITE`` or ``READ`` with a non-zero hop count on with the hop count less one. Every other
packet passes unchanged. A write to an address that the node does not have, or to a read-only register,
changes nothing but is still marked ``WRITE_DONE``, and a read of such an address returns 0.

Registers
---------

Head node (node 0)

=======  =========  ======  ==========  ====================================================
Addr     Name       Access  Reset       Content
=======  =========  ======  ==========  ====================================================
0x00     ``INFO``   R       --          ``[7:0]`` = C, ``[15:8]`` = 2 (version)
=======  =========  ======  ==========  ====================================================

Tile node (nodes 1 to C)

=======  ============  ======  ==========  ==============================================
Addr     Name          Access  Reset       Content
=======  ============  ======  ==========  ==============================================
0x00     ``WEIGHT_I``  RW      none        pending weight, real part, signed 1.15
0x01     ``WEIGHT_Q``  RW      none        pending weight, imaginary part, signed 1.15
0x02     ``MUTE``      RW      none        ``[0]`` pending mute, ``[15:1]`` read as 0
=======  ============  ======  ==========  ==============================================

The pending weights and the pending mute have no reset: a ring reset leaves them as they are, and after
power-up they hold no defined value until written. A read returns the pending value, not the active
one. Release 1.0 has no ``MUTE`` register, reads 0 at address 0x02 and reports version 1 in ``INFO``.

Tail node (node C+1)

=======  =================  ======  ==========  =====================================================
Addr     Name               Access  Reset       Content
=======  =================  ======  ==========  =====================================================
0x00     ``CONTROL``        RW      0x0000      ``[0]`` transmit enable
0x01     ``FRAME_LENGTH``   RW      0x0FFF      samples in a frame, less one
0x02     ``COMMIT``         W       --          0x0001 ``ARM``, 0x0002 ``CANCEL``, other values ignored
0x02     ``COMMIT_STATUS``  R       0x0000      see below
0x03     ``STATUS``         R       0x0000      see below
0x04     ``OVERLOAD``       R       0x0000      bit ``c``: channel ``c`` has clipped (sticky)
0x05     ``STATUS_CLEAR``   W       --          any write clears the sticky bits
=======  =================  ======  ==========  =====================================================

``COMMIT_STATUS``

=======  ===============  ================================================================================
Bits     Field            Meaning
=======  ===============  ================================================================================
0        ``busy``         an arm is pending, the core is in reset or has not yet returned to idle, or the
                          outcome of the last arm has not yet been recorded
1        ``committed``    the last arm ended in a commit
2        ``cancel_late``  sticky, see `Weight commit`_
3        ``arm_refused``  sticky, see `Weight commit`_
4        ``cancelled``    the last arm was cancelled
15:8     ``count``        commits since the ring reset, modulo 256
=======  ===============  ================================================================================

``committed`` and ``cancelled`` give the outcome of the last arm that has ended: exactly one of them is 1
once an arm has ended, and both are 0 after a ring reset until an arm ends. They are valid while
``busy`` is 0.

``STATUS``: ``[0]`` underrun has occurred (sticky), ``[1]`` length_busy, ``[2]`` length_refused (sticky),
``[3]`` the core is in reset.

Bits that a table does not list read as 0, and a read of ``STATUS_CLEAR`` returns 0.

The sticky bits of ``OVERLOAD`` and ``STATUS[0]`` are set in the core domain and cleared by a core reset
or by ``STATUS_CLEAR``. The other sticky bits are cleared by a ring reset or by ``STATUS_CLEAR``.

Resets
------

Both resets are asserted asynchronously at the pins and released synchronously inside the macro. Hold
each one low for at least its minimum length, in cycles of its own clock, with that clock running.

At power-up, assert both resets together. The minimum lengths are set for that case. ``CONTROL`` is
cleared at the fifth ``ring_clk`` edge after ``ring_rst_n`` falls, up to 50 ns later, so a core reset of
``R_CORE`` cycles (56 ns at 1 GHz) ends 6 ns after the latest clear, when the transmit enable that the
core synchronizes is known. ``R_CORE`` is set for a ``clk`` period of 1.000 ns, and a faster clock needs
more cycles. The ring's
data registers in the tiles have no reset. They are flushed by the ring itself by the ``C + 6``\ th
``ring_clk`` edge after ``ring_rst_n`` falls. Until then ``ring_out_data`` can be unknown while
``ring_out_valid`` is low. With resets shorter than their minimum lengths the status outputs can stay
unknown after reset.

Core reset (``rst_n``)
   Clears every control register and counter of the core domain, the modulator state, the active
   weights and the active mute, and flushes the filters with zeros. The ring keeps working. ``ARM``
   writes are refused while the core is in reset, and ``STATUS[3]`` shows the reset. When the core
   leaves reset, the tail sends the value of ``FRAME_LENGTH`` to the core again, so the core and the
   register agree. Until it arrives, the core counts frames of 4096 samples (0x0FFF). A
   ``FRAME_LENGTH`` write that the tail accepts while the core is in reset reaches the core as it
   leaves reset, before the first sample is consumed, so the first frame after the reset already has
   that length. A transfer that is still in progress when the reset begins does the same or arrives as
   the re-sent value. The value applies from the next frame start, which is the first sample consumed
   after the reset if the value arrives before it.

   A core reset ends a pending arm by its commit sample. If ``status_commit`` has pulsed, the arm ends
   as ``committed`` and the count advances by one, however soon after the pulse the reset comes.
   ``status_commit`` can pulse until the cycle that begins at the fourth ``clk`` edge after ``rst_n``
   falls. Otherwise the arm ends as ``cancelled``, and no active weight or active mute changes before
   the reset clears them. ``stream_ready`` stays low
   until the core is out of reset, and rises at the latest ``R_CORE_READY`` cycles after ``rst_n``
   rises.

Ring reset (``ring_rst_n``)
   Clears the ring nodes, ``CONTROL`` (so transmission stops), ``FRAME_LENGTH`` (the core keeps its
   length until the next write), and the ring-side commit state. The pending weights and the pending
   mute keep their value, and the active mute is not changed.
   An arm that the core holds still ends in the core: a tagged commit sample completes, and an arm
   whose sample is not yet tagged is cancelled. The head keeps dropping tile writes until it has seen
   the core idle (`Tile writes after a commit`_). Because the ring reset clears ``CONTROL``, a commit
   sample whose tag is frozen in the broadcast tree reaches the tiles only after you write ``CONTROL``
   again and the stream runs, and every tile write is dropped until then. ``COMMIT_STATUS`` reads
   ``busy`` until the outcome is recorded, and then reports it. Such a commit counts as the first since
   the reset. A core reset ends it without an outcome instead, and ``COMMIT_STATUS`` then reports
   neither ``committed`` nor ``cancelled``.

   A core reset that the tail sees while the ring is in reset, as at power-up, starts the commit state
   afresh. ``COMMIT_STATUS`` then reports a count of 0 and neither ``committed`` nor ``cancelled``, also
   when the core reached a commit during that ring reset before the core reset.

   Words offered on ``ring_in`` while the ring is in reset may be discarded. A packet on the ring when
   ``ring_rst_n`` falls may be lost, and a write in it may still act if it reaches its node by the
   fourth ``ring_clk`` edge after the fall. ``ring_out_valid`` is low from the fifth edge after the fall
   until words taken after the reset come out. Every node leaves reset in the same ``ring_clk`` cycle, and a word offered ``R_RING_ACCEPT`` or more
   cycles after ``ring_rst_n`` rises is taken.

Release edges
   Each reset passes its own two-flop synchronizer and then four register stages, the depth of the
   tiles, so the macro leaves reset at a fixed edge of the reset's own clock. Count the rising edges
   after the reset pin rises as edge 1, 2 and so on. For a rise that meets the synchronizer's setup
   time before the next edge and its hold time after the one before:

   * ``stream_ready`` rises at edge ``E_CORE_READY``, so the first sample can be transferred at edge 7.
   * The ring takes every word offered at edge ``E_RING_ACCEPT`` or later and discards every word
     offered before it.
   * With the transmit enable on throughout a core reset, the first cycle that the core can enable
     begins at edge ``E_CORE_RUN``. ``status_run`` rises there if a sample has been transferred by
     edge 9, and ``status_underrun`` rises there otherwise. Both are low before that edge.
   * The head takes a tile write offered at edge ``E_RING_ACCEPT`` or later once it has seen the core
     idle. Its view of the core is reset with the ring reset synchronizer, ahead of the ring nodes,
     and follows the core from edge 3. A core that returns to idle before edge 5, as it does when a
     ring reset of at least ``R_RING`` cycles hits an untagged arm or has a core reset inside it, lets
     the head take the first tile write at edge ``E_RING_ACCEPT``. A core that still holds a tagged
     commit opens the head at idle edge ``E_HEAD_OPEN`` (`Tile writes after a commit`_). Release 1.1
     resets that view with the ring nodes, and its head takes no tile write before edge 9.

   A rise inside the setup and hold window can be taken one edge later. ``R_CORE_READY`` and
   ``R_RING_ACCEPT`` allow for that edge, and you should design the system to them. A testbench that
   releases a reset between two clock edges sees the exact edges.

Latencies and minimum lengths
-----------------------------

============================  ======  ===================================================================
Name                          Value   Meaning
============================  ======  ===================================================================
``D_DRIVE``                   4       cycles from ``status_run`` to the drive group that it enables
``L_GROUP``                   14      tile enabled output cycles from reset to group 0
``D_OVERLOAD``                3       cycles from a tile's ``overload`` to ``status_overload``
``R_CORE``                    56      minimum ``rst_n`` low time, ``clk`` cycles
``R_RING``                    12      minimum ``ring_rst_n`` low time, ``ring_clk`` cycles
``R_RING_ACCEPT``             8       ``ring_clk`` cycles after ``ring_rst_n`` rises before a word is taken
``R_CORE_READY``              7       ``clk`` cycles after ``rst_n`` rises by which ``stream_ready`` has risen
``E_CORE_READY``              6       ``clk`` edge after ``rst_n`` rises at which ``stream_ready`` rises
``E_RING_ACCEPT``             7       first ``ring_clk`` edge after ``ring_rst_n`` rises that takes a word
``E_CORE_RUN``                9       ``clk`` edge after ``rst_n`` rises at which the transmit enable acts
``E_HEAD_OPEN``               3       ``ring_clk`` edge after the core returns to idle from which the head
                                      takes tile writes
============================  ======  ===================================================================

The ``E_`` values are exact for a reset released away from a clock edge (`Resets`_), and
``E_HEAD_OPEN`` for a core event away from a ``ring_clk`` edge (`Tile writes after a commit`_).
``R_CORE_READY`` and ``R_RING_ACCEPT`` are the bounds for any release.

Every signal between the two clock domains passes a two-flop synchronizer, which sets when a write
acts and when a read shows a change. A read or write is taken at the ``ring_clk`` edge at which the tail
takes its payload.

.. list-table::
   :header-rows: 1
   :widths: 45 62

   * - Event
     - Latency
   * - the core acts on a write of ``CONTROL``, ``ARM``, ``CANCEL``, ``FRAME_LENGTH`` or
       ``STATUS_CLEAR``
     - the third ``clk`` edge after the write is taken
   * - a sticky bit or ``STATUS[3]`` shows in a read
     - reads taken from the third ``ring_clk`` edge after the ``clk`` edge of the change
   * - the outcome of an arm shows in a read
     - reads taken from the fourth ``ring_clk`` edge after the ``clk`` edge at which the core reaches it
       (for a commit, the edge at which ``status_commit`` falls)
   * - the count shows the commit
     - reads taken from the fifth ``ring_clk`` edge after that edge
   * - ``busy`` reads 0 after the outcome
     - reads taken from the sixth ``ring_clk`` edge after that edge
   * - ``length_busy`` reads 1
     - reads taken at the five ``ring_clk`` edges after an accepted ``FRAME_LENGTH`` write is taken
   * - the re-sent ``FRAME_LENGTH`` reaches the core, when no transfer waited for the release
     - the third ``clk`` edge after the third ``ring_clk`` edge that follows the core's release, which is
       the sixth ``clk`` edge after ``rst_n`` rises (29 to 39 ns at 1 GHz and 100 MHz)

Each row is exact for events away from the synchronizers' setup and hold windows. Inside a window a
crossing can take one edge of the receiving clock more, so ``busy``, which crosses twice to the ring,
can read 0 up to two ``ring_clk`` edges later, and the re-sent ``FRAME_LENGTH`` can arrive up to 11 ns
later.
