R119: two corrections of the interface specification
====================================================

Two rules that release 2.1 added to the interface specification did not match the design (review row
L-4). The design was left as it is and the documents were changed in ``473e87d``. No RTL, constraint or
flow file changed, so the layouts and the sign-off of release 2.1 (R110, R111, R114) stand.

Cycle of ``status_commit``
--------------------------

The specification said that ``status_commit`` rises three cycles after the fourth cycle with
``status_run`` high that follows the slot cycle of the commit sample ``x[s0]``. The tag is driven in the
third such cycle, slot 3 (``dsm_commit``), and enters the broadcast tree's west register there
(``dsm_broadcast``). The centre, column and tile-depth registers behind it are enabled by copies of
``run`` delayed by one, two and three cycles, so the tag reaches ``status_commit`` four cycles later
whatever ``run`` does after slot 3. An underrun stalls only a slot 0 (``dsm_ingress``), so the cycles of
slots 1 to 3 are stalled only by the transmit enable.

==============================================  ==================  ==================
Case, commit sample consumed in slot cycle a    Old sentence        Design, new one
==============================================  ==================  ==================
no stall                                        a+7                 a+7
stall of u cycles from a+4, u = 1 to 3          a+7+u               a+7
stall of 4 or more cycles from a+4              after the stall     a+7
transmit enable off for k cycles in a+1 to a+3  a+7+k               a+7+k
==============================================  ==================  ==================

A stall from a+4 is an underrun or the transmit enable switched off.

A ``FRAME_LENGTH`` write during a core reset
--------------------------------------------

The specification said that the core counts frames of 4096 samples until the re-sent ``FRAME_LENGTH``
arrives, 29 to 39 ns after ``rst_n`` rises. A write that the tail takes while the core is in reset
holds its request high (``dsm_ring_tail``). The core's request synchronizer has no reset and its
acknowledge is held low in reset, so the capture is open, and in the first cycle out of reset the core
marks the new length as pending (``dsm_timebase``). The first sample is consumed no earlier than edge
``E_CORE_RUN``, so that sample starts a frame of the written length. The re-send follows with the same
value. A transfer whose acknowledge the tail had seen before the reset began arrives only as the
re-sent value, because the reset clears the core's copy.

The core reset paragraph now says so, the re-sent row of the table of latencies holds when no transfer
waited for the release, and the integration notes add the rule. The table of latencies is now a list
table, because its wrapped cells in the first column rendered as rows of their own.

Runs
----

=====  ===========  =======  ==========================================================  =======
Run    Commit       Threads  What ran                                                    Time
=====  ===========  =======  ==========================================================  =======
R119   ``473e87d``  8        ``.ci/run`` on a fresh clone with an empty ``HOME``         18 min
=====  ===========  =======  ==========================================================  =======

R119 passed, the ring reset testbench included (6 runs passed), and ended with ``== all CI checks
passed``.

Not run
-------

* Both rules were checked by reading the RTL of ``ece5c0b``. No simulation of either case was run, and no
  testbench checks them.
* No layout or sign-off run, since no file that they read changed.
