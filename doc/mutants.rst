Mutants
=======

The sign-off command's mutant check inverts or sticks one bit of the RTL at a time and runs the
testbench against each change. It draws 30 mutants over all modules and 20 more in control logic, and
the bench must catch 26 and 14 of them. ``--seed N`` gives another draw. You run one draw of one level
with::

    signoff run signoff/dsm_top.toml --only mutants --seed 2 --out build/mut-top-2 -j 4

Each run writes ``mutants/mutants.csv`` into its folder, with the place, the change, the verdict and the
bench run that caught each mutant. A draw without ``--seed`` is neither of seeds 1, 2 and 3: it shares at
most two of its 51 mutants with any of them at either level, and it is the draw of ``make bench`` and of
the whole sign-off run.

Release 2.0
-----------

The draws below ran on the sources of release 2.0 at 1.000 ns, with the bench of commit ``b551ed7`` (the
fix of ``2dd4b5f`` and ``R_CORE`` at 56), in run R46 (``runs/r11-bench-2.0.rst``). The draw without a
seed ran with the lock, design, bench and coverage checks, ``signoff run signoff/LEVEL.toml --only
lock,design,bench,mutants,coverage -j 6 --out build/bench-work/LEVEL-s0``, and seeds 1 to 3 with
``--only mutants --seed N -j 6 --out build/bench-work/LEVEL-sN``, where ``LEVEL`` is ``top`` or
``tile``.

=======  ==========  ========================  =====================================================
Level    Seed        Caught                    Survivors
=======  ==========  ========================  =====================================================
top      none        30 of 30, 19 of 20        control 108 (``u_timebase.length_update_q``)
top      1           30 of 30, 20 of 20        none
top      2           28 of 30, 20 of 20        8 (``u_hb1.started_q``), 28 (``u_hb1.u_part_gate``);
                                               number 18 proved equivalent by the command
top      3           30 of 30, 20 of 20        none (control 97 proved equivalent by the command)
tile     none        30 of 30, 19 of 20        control 91 (reset of ``mute_stages``)
tile     1           28 of 30, 20 of 20        0 (reset value of ``mute_stages``), 14 (``phase``)
tile     2           30 of 30, 20 of 20        none
tile     3           30 of 30, 20 of 20        none (two proved equivalent by the command)
=======  ==========  ========================  =====================================================

Line and branch coverage is 100% at both levels in the same runs: 547 of 547 lines and 220 of 220
branches at the top, 161 of 161 and 55 of 55 in the tile.

The survivors are those of release 1.2 in the same draws, with the same verdicts: top numbers 8 and 28
and control 108 argued equivalent for releases 1.0 and 1.1 below, and tile numbers 0 and 14 and control
91 argued equivalent for releases 1.0 and 1.1. The arguments for tile number 0 and control 91 hold with
more to spare, because every core reset now lasts at least 56 cycles and the 11 stages of
``mute_stages`` are flushed within 12. No test was added, because none of them changes a port in a way
that the interface specification fixes. The command set aside and redrew without proof a clock gate's
test enable held at 0 (tile number 6 without a seed, top number 21 of seed 2 and number 9 of seed 3)
and, in the top's draw without a seed, control 93, the enable of HB1's sum gate held open.

Frozen RTL
~~~~~~~~~~

The RTL of release 2.0 is frozen with the pair sums of HB2 and HB3 registered (``1ea274d`` and
``d1e9431``). The draws below ran on it in run R87 with the sources of commit ``92ac219``, which the
later commits of this section leave unchanged in every file that the check reads. Each ran as
``signoff run signoff/LEVEL.toml --only mutants -j 3`` with its seed, where ``LEVEL`` is ``dsm_top`` or
``dsm_tile``.

=======  ==========  ========================  =====================================================
Level    Seed        Caught                    Survivors
=======  ==========  ========================  =====================================================
top      none        29 of 30, 19 of 20        13 (bit 2 of ``g_tile[12].u_tile.u_hb2_q.sum``), control
                                               108 (``u_timebase.length_update_q``)
top      1           30 of 30, 20 of 20        none
top      2           28 of 30, 20 of 20        8 (``u_hb1.started_q``), 30 (``u_hb1.u_part_gate``);
                                               number 18 proved equivalent by the command
top      3           30 of 30, 20 of 20        none (control 97 proved equivalent by the command)
tile     none        30 of 30, 19 of 20        control 91 (reset of ``mute_stages``)
tile     1           28 of 30, 20 of 20        0 (reset value of ``mute_stages``), 12 (``phase``)
tile     2           30 of 30, 20 of 20        none
tile     3           30 of 30, 20 of 20        none (two proved equivalent by the command)
=======  ==========  ========================  =====================================================

Number 13 of the top's draw without a seed (``rtl/dsm_hb2.sv:49``) is the only new survivor. The others
are those of release 1.2, with the same changes and verdicts. Two of them carry new numbers because the
draw moved: tile number 12 of seed 1, ``phase`` ignoring ``tile_rst``, is number 14 of R46, and top
number 30 of seed 2, which holds the slot 2 term of the part gate's enable at 1 and so opens the gate in
slots 0 and 1 too, is number 28 of R46. The command again set aside and redrew a clock gate's test
enable held at 0 (tile number 7 without a seed, top number 21 of seed 2 and number 9 of seed 3) and
control 93 of the top's draw without a seed, the enable of HB1's sum gate held open.

Number 13 holds bit 2 of ``g_tile[12].u_tile.u_hb2_q.sum`` at 0. HB2 rounds its 28-bit sum at bit
11, half away from zero, and reads bits [9:0] only for the sticky term of a negative sum with bit 10
set. Bit 2 therefore changes the output only when the sum is
negative and its bits [10:0] are ``100_0000_0100``, which is a negative exact half plus 4. With the
bit held at 0 such a sum rounds away from zero, one LSB lower than it should. The result is the same
only where both values clip at -32768. The sum counts only at the ``core_clk`` edge that loads HB2's
filtered phase, and a change can take tens of groups to reach the drive codes, because the modulator's
error feedback carries it until a code moves.

A scratch copy of ``rtl/dsm_hb2.sv``, not committed, counted those sums at each load over the 12 runs
of the macro's testbench, and could hold bit 2 of one instance's sum at 0 (run R88). Tile 12 never
reaches the value on either rail, and the runs that fail with the bit held at 0 are exactly the runs
in which the held instance reaches it:

=========================  ===========  ==============  =====================================
HB2 instances              Loads        Sums at the     Runs that fail with bit 2 held at 0
                                        value
=========================  ===========  ==============  =====================================
all 32                     443,840      33              6 of 12
tile 12, Q (``u_hb2_q``)   13,870       0               none
tile 12, I (``u_hb2_i``)   13,870       0               none
tile 9, I                  13,870       3               3 of 12 (workload, both accept runs)
=========================  ===========  ==============  =====================================

A random sum takes the value once in 4,096, and many of the testbench's loads carry zero data, so
whether an instance reaches it is left to chance. The testbench is locked, so the tile's unit
testbench covers the mutant instead. Its segment "negative half" takes its samples and the model's
expected groups from ``tests/cases/tile_hb2_half.hex``, which ``tests/cases/gen_tile_hb2_half.py``
writes from the model with 11 such sums on each rail, and it fails if the case reaches none. You run
it with ``tb/unit/run.sh``. In run R89, at commit ``48a7c9a``, the unit testbench passes on the RTL,
and a scratch copy of the tile with the bit held at 0 gives:

=========================  ===========================  ===========================
Bit 2 held at 0 in         Unit testbench before        Unit testbench with the
                           the case (``92ac219``)       case (``48a7c9a``)
=========================  ===========================  ===========================
no filter                  pass                         pass
``u_hb2_q``                pass                         fail, 126 errors
``u_hb2_i``                fail, 91 errors              fail, 258 errors
=========================  ===========================  ===========================

The sign-off command runs only the macro's testbench, so number 13 stays a survivor of its draw and has
a row in ``signoff/pending``. Its draw still passes the bar of 26.

Release 1.2
-----------

The draws below ran on the sources of release 1.2 (``build/eco/src``, ``eco/mute.patch`` and then
``eco/ring-accept.patch``) at commits ``48d2371`` and ``77dbd36``, which differ in no file that the check
reads: ``signoff run signoff/LEVEL_eco.toml --only mutants
--seed N`` for seeds 1, 2 and 3 (run R41), and the draw without a seed in the release runs R38 (tile)
and R39 (top) (``runs/r10-release-1.2.rst``). The tile's RTL is that of release 1.1; its bench is the
bench of release 1.2.

=======  ==========  ========================  =====================================================
Level    Seed        Caught                    Survivors
=======  ==========  ========================  =====================================================
top      1           30 of 30, 20 of 20        none
top      2           28 of 30, 20 of 20        8 (``u_hb1.started_q``), 28 (``u_hb1.u_part_gate``);
                                               number 18 proved equivalent by the command
top      3           30 of 30, 20 of 20        none (control 97 proved equivalent by the command)
top      none        30 of 30, 19 of 20        control 108 (``u_timebase.length_update_q``)
tile     1           28 of 30, 20 of 20        0 (reset value of ``mute_stages``), 14 (``phase``)
tile     2           30 of 30, 20 of 20        none
tile     3           30 of 30, 20 of 20        none (two proved equivalent by the command)
tile     none        30 of 30, 19 of 20        control 91 (reset of ``mute_stages``)
=======  ==========  ========================  =====================================================

The survivors are those of release 1.1, with the same verdicts below. No draw placed a mutant on the
lines that the second patch changes (the busy synchronizer's reset in ``rtl/dsm_ring_tail.sv`` and its
connection in ``rtl/dsm_top.sv``). The change that the patch undoes, the synchronizer reset with the ring
nodes, fails ``test=reset_accept`` and ``test=reset_held`` on the sources of release 1.1
(``runs/r10-release-1.2.rst``). Top number 18 of seed 2 inverts the reset value of one bit of the ring tail's
handshake synchronizer (the core reset flag); the command proved it equivalent, so it is not counted.

Release 1.1
-----------

The draws below ran on the sources of release 1.1 (``build/eco/src``, ``eco/mute.patch``) at commit
``e3ee272`` and later, which change no RTL or bench file since: ``signoff run signoff/LEVEL_eco.toml
--only mutants --seed N`` for seeds 1, 2 and 3, and the draw without a seed in the whole sign-off runs
R22 and R23 (``runs/r08-eco.rst``).

=======  ==========  ========================  =====================================================
Level    Seed        Caught                    Survivors
=======  ==========  ========================  =====================================================
top      1           30 of 30, 20 of 20        none
top      2           28 of 30, 20 of 20        8 (``u_hb1.started_q``), 28 (``u_hb1.u_part_gate``)
top      3           30 of 30, 20 of 20        none
top      none        30 of 30, 19 of 20        control 108 (``u_timebase.length_update_q``)
tile     1           28 of 30, 20 of 20        0 (reset value of ``mute_stages``), 14 (``phase``)
tile     2           30 of 30, 20 of 20        none
tile     3           30 of 30, 20 of 20        none (two proved equivalent by the command)
tile     none        30 of 30, 19 of 20        control 91 (reset of ``mute_stages``)
=======  ==========  ========================  =====================================================

The tests of the exact reset release edges (`Tests added for the survivors`_, and ``E_CORE_READY``,
``E_RING_ACCEPT`` and ``E_CORE_RUN`` in the interface) kill the four survivors that release 1.0 left
open: the first flop of the ring reset synchronizer losing its reset (seed 1 number 20, seed 3 number
21 in 1.1's draws), the first flop of the core reset synchronizer stuck at 0 (seed 2 number 10 in 1.0)
and the first flop of the transmit enable synchronizer ignoring the core reset (number 106 of seed 3).
Each of them, applied by hand to the RTL of release 1.0, also fails every run or the reset runs.

The new logic of the mute drew mutants in every draw, and the bench caught all of them but two:

* Tile seed 1 number 0 (``rtl/dsm_tile.sv:134``) inverts bit 8 of the reset value of ``mute_stages``.
  The set bit reaches the drive gate two enabled cycles after the core reset and blanks one group.
  Every group within ``L_GROUP`` enabled cycles of a core reset has a negative index and shows code 0
  with ``overload`` low, and the data path is flushed with the active weight at 0, so the mute blanks
  a group that is already zero. Argued equivalent by reasoning. A copy of the RTL with no reset of
  ``mute_stages`` at all also passes ``test=reset_core``, ``test=reset_both`` and ``test=overload``.
* Control number 91 of the tile's default draw (``rtl/dsm_tile.sv:134``) removes the reset of
  ``mute_stages``. The core clock runs throughout a core reset, and the active mute clears in its first
  cycle, so the 11 stages are flushed with zeros within 12 of the ``R_CORE`` = 48 cycles of every core
  reset that keeps to the specification. Argued equivalent by reasoning, as for number 0.

The other survivors lie outside the ECO. Top number 8 and tile number 14 are the changes argued
equivalent for release 1.0 below. Top number 28 (``rtl/dsm_hb1.sv:107``) opens HB1's part gate in slots
0 and 1 too, whose loads rewrite the values that the registers already hold from slot 3; argued
equivalent by reasoning. Control number 108 of the top's default draw keeps the frame length's update
flag set, the change argued for release 1.0 as number 106.

Results
-------

Seeds 1, 2 and 3 and the draw without a seed were run at both levels with the RTL of commit
``a6631a7``. The first column is the bench with the settled commit outcome model and nothing else, the
second the bench with the tests below. Set-aside and proved mutants are redrawn by the command and are not counted.

=======  ==========  ========================  ========================
Level    Seed        Caught, first bench       Caught, final bench
=======  ==========  ========================  ========================
top      1           28 of 30, 16 of 20        29 of 30, 20 of 20
top      2           27 of 30, 19 of 20        28 of 30, 20 of 20
top      3           28 of 30, 19 of 20        29 of 30, 19 of 20
top      none        30 of 30, 19 of 20        30 of 30, 19 of 20
tile     1           29 of 30, 20 of 20        29 of 30, 20 of 20
tile     2           30 of 30, 19 of 20        30 of 30, 20 of 20
tile     3           30 of 30, 20 of 20        30 of 30, 20 of 20
tile     none        30 of 30, 20 of 20        30 of 30, 20 of 20
=======  ==========  ========================  ========================

Survivors
---------

Every mutant that survived the first bench has a row. A mutant is killed by a bench test, argued
equivalent (no port changes in any cycle), or open. An open mutant changes a port, but only in a way
that the interface specification leaves free, so no test that keeps to the specification can catch it.

.. list-table::
   :header-rows: 1
   :widths: 6 5 5 22 26 9 27

   * - Level
     - Seed
     - No.
     - Place
     - Change
     - Verdict
     - Test or argument
   * - top
     - 1
     - 18
     - ``rtl/dsm_status.sv:50``, ``u_status.clear_seen_q``
     - the edge detector's register loads 0, so the clear acts in every cycle of its ``ring_clk`` cycle
     - killed
     - clear while the stream underruns (``test=overload``)
   * - top
     - 1
     - 20
     - ``rtl/dsm_reset_sync.sv:13``, ``u_ring_reset_sync.meta``
     - the first flop of the ring reset synchronizer loses its reset
     - open
     - The ring leaves reset one ``ring_clk`` cycle sooner. Only the cycle from which offered words are
       taken moves. The specification takes every word from ``R_RING_ACCEPT`` cycles after the rise and
       lets earlier ones be discarded, so it does not fix that cycle.
   * - top
     - 1
     - 93
     - ``rtl/dsm_tile_ring.sv:42``, ``g_tile[10].u_tile.u_ring.header``
     - a header is decoded in idle cycles too
     - killed
     - idle ring data (caught first in ``test=accept``)
   * - top
     - 1
     - 95
     - ``rtl/dsm_ring_tail.sv:223``, ``u_ring_tail.length_request_q``
     - the tail does not send the frame length again after a core reset
     - killed
     - frame length sent again after a core reset (``test=reset_core``), caught first in ``test=accept``
   * - top
     - 1
     - 96
     - ``rtl/dsm_tile_ring.sv:64``, ``g_tile[11].u_tile.u_ring.select_q``
     - the register select loads in every cycle, not only on a header
     - killed
     - payload gaps at every tile (``test=ring``)
   * - top
     - 1
     - 108
     - ``rtl/dsm_ring_tail.sv:220``, ``u_ring_tail.length_request_q``
     - the length request falls one cycle after it rises, before the acknowledge
     - killed
     - ``length_busy`` behind a length write (caught first in ``test=accept``)
   * - top
     - 2
     - 8
     - ``rtl/dsm_hb1.sv:160``, ``u_hb1.out_load``
     - the odd output of HB1's first period after reset is loaded
     - equivalent
     - The extra load sends one more broadcast strobe, in slot 1 of the first period, with the odd
       result of a period that has no input. Every register of HB1's pipeline holds zero after the reset
       flush, so that result is zero on both rails. In the tiles the strobe only makes the odd-phase
       registers load in the next cycle, and they load the zero that they already hold, while the
       even-phase registers skip one load of the zero that they also hold. The tile's phase is the same
       again one cycle later, so no tile output changes. This is an argument by reasoning and rests on
       the flush that every core reset of at least ``R_CORE`` cycles gives. It was not traced register
       by register through the weight stage and HB2.
   * - top
     - 2
     - 10
     - ``rtl/dsm_reset_sync.sv:13``, ``u_core_reset_sync.meta``
     - the first flop of the core reset synchronizer is stuck at 0
     - open
     - The core leaves reset one ``clk`` cycle sooner. ``stream_ready`` and the first enabled cycle come
       one cycle earlier, and the specification only bounds them from above (``R_CORE_READY``). The
       latencies that it fixes count enabled cycles and do not move.
   * - top
     - 2
     - 19
     - ``rtl/dsm_status.sv:48``, ``u_status.clear_seen_q``
     - the edge detector's register is inverted, so the clear acts in every cycle but the first of its
       ``ring_clk`` cycle
     - killed
     - clear while the stream underruns (``test=overload``)
   * - top
     - 2
     - 104
     - ``rtl/dsm_tile_ring.sv:42``, ``g_tile[0].u_tile.u_ring.header``
     - a header is decoded in idle cycles too
     - killed
     - idle ring data (caught first in ``test=workload``)
   * - top
     - 3
     - 21
     - ``rtl/dsm_reset_sync.sv:13``, ``u_ring_reset_sync.meta``
     - the first flop of the ring reset synchronizer loses its reset
     - open
     - as top seed 1, number 20
   * - top
     - 3
     - 22
     - ``rtl/dsm_ring_tail.sv:279``, ``u_ring_tail.arm_refused_q``
     - ``STATUS_CLEAR`` no longer clears ``cancel_late`` and ``arm_refused``
     - killed
     - status clear of ``arm_refused`` (``test=commit``)
   * - top
     - 3
     - 106
     - ``rtl/dsm_sync.sv:18``, ``u_ingress.u_enable_sync.meta``
     - the first flop of the transmit enable synchronizer ignores the core reset
     - open
     - During a core reset the flop follows ``CONTROL``, so after the reset the core sees the transmit
       enable one ``clk`` cycle sooner and the first enabled cycle comes one cycle earlier. The
       specification does not fix the latency of the transmit enable, before or after a reset.
   * - top
     - none
     - 106
     - ``rtl/dsm_timebase.sv:108``, ``u_timebase.length_update_q``
     - the update flag stays set after the new length is applied
     - equivalent
     - After an update the core's length equals the captured word, and the two differ again only after
       a new capture, which sets the flag in both designs. With the flag left set, every later frame
       start copies the captured word onto an equal length, so the length and every frame start are the
       same. A core reset clears the flag in both. This is an argument by reasoning; the sign-off
       command's proof did not decide it.
   * - tile
     - 1
     - 13
     - ``rtl/dsm_tile.sv:69``, ``phase``
     - the tile's sample phase ignores ``tile_rst`` and loads ``bcast_strobe``
     - equivalent in the macro
     - The top carries ``tile_rst`` and ``bcast_strobe`` through the same number of register stages
       from its west stage, whose reset also clears the strobe, so ``bcast_strobe`` is low in every
       cycle in which ``tile_rst`` is high. The phase therefore loads 0 through every reset, as it does
       without the mutant. A tile alone with ``bcast_strobe`` high in its last reset cycle would differ,
       but the tile is only used in the top. This is an argument by reasoning.
   * - tile
     - 2
     - 107
     - ``rtl/dsm_tile_ring.sv:42``, ``u_ring.header``
     - a header is decoded in idle cycles too
     - killed
     - idle ring data (caught first in ``test=workload``)

Tests added for the survivors
-----------------------------

Idle ring data
   In a cycle with ``ring_in_valid`` low, the bench drives random data, and it expects that data on
   ``ring_out_data`` ``C + 2`` cycles later, once the ring has been out of reset for ``R_RING_ACCEPT``
   cycles. The interface specification only says that each word leaves ``C + 2`` cycles after it
   entered. The bench applies that to the data of idle cycles as well, because every node passes a word
   that is not a valid header or payload unchanged.

Payload gaps at every tile (``test=ring``)
   Each weight of every tile is written and read back with two to four idle cycles between header and
   payload.

Frame length sent again after a core reset (``test=reset_core``)
   After the core reset that cancels an arm, the frame length is not written again. The commit that
   follows lands in the second frame, so it lands on its sample only if the tail has sent the length to
   the core again.

``length_busy`` behind a length write
   A ``STATUS`` read that reaches the tail one to four ``ring_clk`` cycles after a length write that
   was taken must show ``length_busy``. The four-phase handshake passes two synchronizers each way, so
   it cannot finish sooner. The polls of every ``set_frame_length`` read right behind the write.

Status clear of ``arm_refused`` (``test=commit``)
   After the refused second arm, ``STATUS_CLEAR`` is written and ``COMMIT_STATUS`` read back.

Clear while the stream underruns (``test=overload``)
   The stream is starved with transmission on, so ``status_underrun`` is high in every cycle.
   ``STATUS_CLEAR`` is written, and the stream resumes at full rate 4.5 ns after the clear reaches the
   tail, so the last underrun falls in the middle of the ``ring_clk`` cycle that carries the clear. The
   clear acts once, behind its two-flop synchronizer and edge detector, before that underrun, so
   ``STATUS[0]`` must still read 1. The bench fails the run if the last underrun falls outside 3.5 to
   9.0 ns after the clear reached the tail.
