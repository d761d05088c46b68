Design review
=============

The plan in the specification (``doc/specification.rst``) was reviewed against the requirements before any
design work. Each row below is a fault that was shown with a concrete failing case, together with the fix
that the plan now carries and the test or run that covers it. Rows DR-1 to DR-9 come from the review of
the first plan. Rows R2-1 to R2-4 are later failing cases in the weight commit, the frame timebase and the
frame length. Their fixes are part of the interface specification and hold for the plan. Rows C-1 to
C-8 are findings of a review of the first signed-off pass (runs R10 to R12). Rows E-1 to E-3 come from the
review of the release 1.1 plan (the drive mute, made as an ECO, ``doc/eco.rst``), rows F-1 to F-3 from a
review of release 1.0, and row F-4 from the tests written for them. Rows G-1 to G-3 come from a reading of
release 1.1 as chip integration would read it, and rows R-1 to R-4 from a reading of the release 1.2 plan
that answers them. Rows H-1 to H-5 come from a reading of the plan of release 2.0, the 1 GHz speed grade,
rows J-1 to J-6 from a reading of its first step, rows K-1 to K-5 from a reading of its second step,
rows L-1 to L-3 from a reading of release 2.0 against its interface specification, and row L-4 from
a reading of release 2.1 against its interface specification.
The files and targets that the rows of releases 1.1 and 1.2 name (``eco/``, ``*_eco.toml``,
``view-arcs-eco``, ``release-1.0-check``) are those of commit ``7466e78``, which builds those releases.

A bench run is written ``test=NAME``, the plusarg that selects it in the top-level testbench
(``tb/dsm_tb.sv``). The runs R7 to R11 are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Both resets are asserted at power-up. ``run`` is low, because nothing is consumed in reset and the
       transmit enable is off, so the tiles' root clock gates stay closed. The synchronous ``tile_rst``
       then reaches no flop, no pipeline is flushed, and the tiles leave reset in a random state.
     - high
     - Each copy of ``run`` loads ``run`` or its reset copy, and the root gate also opens on ``tile_rst``.
       The minimum reset length covers the synchronizer, the reset tree and the longest flush.
     - ``test=reset_both``: both resets at the minimum length in traffic, then bit-exact output on all
       channels. The four-state reset simulation (``doc/reset_sim.rst``) on the RTL and the routed
       netlist, which found the first minimum lengths (32 and 4 cycles) too short and set them to 48 and
       12. The sign-off command's gate-level runs of the bench on both routed levels (R10, R11).
   * - DR-2
     - The modulator's state map is one to one modulo 2^11, so a tile that starts in a wrong state never
       merges with the model, and its codes differ for ever.
     - high
     - The d registers, the control registers and the counters have a reset. Only filter delay lines
       rely on the flush.
     - ``test=reset_core`` and ``test=reset_both``: the first drive codes after each reset compared with
       the model.
   * - DR-3
     - Weights are written and a commit is armed while ``run`` is low. A per-tile handshake behind the
       root gate has not loaded the pending weight when the tagged sample arrives, so the old weight goes
       active. Writes sent back to back let a commit take a new I with an old Q. An acknowledge raised when
       the tag is issued reopens the ring while the tag is still frozen in the broadcast tree.
     - high
     - No per-tile handshake. The active weight loads directly from the ring-domain write register on the
       tagged sample. The head drops weight writes from the arm's passage until the core is idle. The
       acknowledge comes from a top register at the tiles' depth, moved by the copies of ``run``.
     - ``test=commit``: an arm while frozen on a frame start, writes back to back just before the arm, a
       tag frozen in the broadcast tree, writes right after the acknowledge. All channels must switch
       weights on the same sample as the model.
   * - DR-4
     - A sample arrives one cycle late. With ``run`` as a plain register the slot cycle advances without a
       sample, and the broadcast sample is repeated or shifted.
     - high
     - A one-word input register, and ``run`` for the slot cycle decided one cycle ahead from whether that
       register will hold a sample.
     - ``test=accept``: random stream and transmit enable, with stalls of one to five or more cycles,
       back to back and long, and freezes starting in each of the four slots. All channels bit-exact and
       aligned. ``test=workload`` measures the throughput.
   * - DR-5
     - Holding the last lane codes while frozen repeats them every cycle. That puts a line at the carrier
       of up to 40% of full scale on every element for as long as the radio is off.
     - high
     - Drive outputs show code 0 on all lanes in every frozen cycle, through a mute register on the
       ungated clock. The modulator state holds. The model does the same.
     - ``test=accept``: code 0 checked in each frozen cycle on all channels, and the first group after
       resuming bit-exact.
   * - DR-6
     - With no ``frame_sync``, or with the radio held off, an armed commit never completes and the head
       drops all later weight writes. A core reset alone while armed leaves the arm stuck in the same
       way.
     - medium
     - The frame timebase runs without ``frame_sync`` and counts frames of a programmable length. A
       ``CANCEL`` withdraws an arm that has not been tagged. A core reset, synchronized into the ring
       domain, cancels the arm.
     - ``test=commit``: a commit with no ``frame_sync``, an arm then a cancel while frozen.
       ``test=reset_core``: a core reset alone while armed, then a write that is accepted and committed.
   * - DR-7
     - The truncating quantizer gives y in [u - 6141, u], so codes do not exceed 15 but clip below -16 for
       u under -26627. A headroom derived from plus and minus 32767 would flag overload on signals in range.
     - low
     - The input is scaled by 7/8 (u = x - floor(x / 8)), so lane values at or above -30431 cannot clip.
       The overload rule is stated in the interface specification, and the model follows it.
     - ``test=overload``: full-scale inputs at full and at random rate, the overload flag checked cycle by
       cycle against the model, and the sticky bits read and cleared.
   * - DR-8
     - The top's channel registers and the tile pins are fed from one tree point. The tile's own tree adds
       about 180 ps at SS (107 ps at FF), so the skew between the column banks and the tile's input
       registers is about 180 ps against the 100 ps limit, and hold fails at FF on the broadcast inputs.
     - high
     - The top taps its own registers later than the tile pins, by the insertion delay in the tile's timing
       view.
     - Top clock tree run R6: the top's registers arrive about 120 ps after the tile pins, skew across
       the block is 84 ps at SS and 65 ps at FF with the tiles' trees taken from their views, and hold
       at the top is met at FF (+15.6 ps). Flat timing across the hierarchy (``doc/flat_timing.rst``) on
       R7 and R8: hold +16.2 ps at FF, the clk spread over all registers of the block 33.1 ps at SS, and
       the broadcast and enable paths reported tile by tile.
   * - DR-9
     - The tile's IR sign-off is fed over whole M5 straps, which makes each strap an ideal source, while
       the top sees the straps only as the tile's pins. The drop along a strap between the top's landings
       (about 0.4% at a 35 um landing pitch, 1.5% at 70 um) is then counted at neither level.
     - medium
     - The top's via stacks land on the tile's M5 straps at a fixed pitch (17.5 um), and the tile's
       sign-off is fed at exactly those points, so its 0.5% includes the straps.
     - ``make tile-sources`` writes the landing points from the routed top into the tile's sign-off
       configuration (8 VDD and 12 VSS points), and ``make tile-sources-check`` fails when they differ.
       Tile sign-off R10: 0.450%. Top sign-off R11: 0.899%. Sum 1.349% against 2%
       (``scripts/check_targets.py``).
   * - R2-1
     - A cancel or a ring reset reopens the weight registers to writes while a tagged commit is still in
       flight, so a tile can load a weight that is being rewritten.
     - high
     - The head stays closed until the core reports idle (committed or cancelled), also after a ring
       reset.
     - ``test=commit``: a cancel after the tag with weight writes at once. ``test=reset_ring``: a ring
       reset with the tag in flight. ``test=reset_arm``: ring and core resets at each offset across the
       arm handshake, then a check that the head is open.
   * - R2-2
     - A cancel that arrives after the acknowledge finds no arm and, with one code for both, arms again.
     - high
     - ``ARM`` and ``CANCEL`` have distinct codes. A cancel with no arm pending does nothing and sets
       ``cancel_late``.
     - ``test=commit``: a cancel with no arm pending, then ``COMMIT_STATUS`` read before and after a
       clear.
   * - R2-3
     - A ``frame_sync`` pulse in a frozen cycle is lost or starts a frame on a sample that is not
       consumed, so the commit sample moves.
     - medium
     - Frames are counted in consumed samples. ``frame_sync`` is held until the next consumed sample,
       which starts the frame.
     - ``test=commit``: a ``frame_sync`` pulse while frozen, with the commit sample checked against the
       model.
   * - R2-4
     - The multi-bit frame length crosses clocks through separate bit synchronizers, so the core can see a
       mix of the old and the new length for a cycle.
     - medium
     - One held word with a request and an acknowledge, applied at a frame start. A second write while the
       transfer is in progress is refused and sets ``length_refused``.
     - ``test=commit``: a length change in traffic and a second write while busy. ``test=reset_length``:
       ring and core resets at each offset across the length handshake.
   * - C-1
     - Software arms a weight set and pulses ``ring_rst_n`` while the tagged sample is in the broadcast
       tree. The commit lands on all sixteen tiles, but ``COMMIT_STATUS`` reads 0, so software rewrites
       the set and commits it again one frame later, or logs a false fault.
     - high
     - The core flips one level for each commit and one for each cancel, and the tail takes the outcome
       and the commit count from them through synchronizers that a ring reset leaves alone. The outcome
       has two bits (``committed``, ``cancelled``), both 0 until an arm ends, and ``busy`` covers an
       outcome not yet recorded (``doc/interface.rst``, Registers and Resets).
     - ``test=reset_ring``: ``COMMIT_STATUS`` read after a ring reset with the tag in flight (committed,
       count 1), with an untagged arm (cancelled) and with no arm (neither). The test fails on the RTL
       before the fix.
   * - C-2
     - Mutants survive the bench: at the top control mutant 106 (a stuck condition of the frame length
       update in ``u_timebase``), and with other seeds more at both levels.
     - medium
     - Directed tests for each survivor that changes a port, written arguments for the rest
       (``doc/mutants.rst``). The design and the draw are unchanged.
     - The sign-off command's mutant check with seeds 1, 2 and 3 at both levels (``doc/mutants.rst``).
       Three survivors stay open, because the interface bounds the latencies that they shorten by one
       cycle only from above.
   * - C-3
     - Flat timing measured the spread of ``clk`` only, although ``ring_clk`` runs through the top and
       all sixteen tiles on its own tree with a hold check at every tile hop.
     - medium
     - The flat runs measure the ``ring_clk`` spread within each tile and over the block against 80 ps
       and 100 ps, and time every ring hop (setup at SS, hold at SS and FF).
     - ``make flat-timing`` and its negative test (20 bad inputs, ``doc/flat_timing.rst``).
   * - C-4
     - The four-state reset simulation only idled after the power-up resets, and a ring reset alone was
       never simulated four-state.
     - medium
     - Runs of a core reset alone with the ring running and a ring reset alone in traffic, on the RTL and
       the routed netlist, each checking that no control output is unknown after the reset. They showed
       the head dropping a weight write offered 7 cycles after a ring reset, so ``R_RING_ACCEPT`` is now
       8.
     - ``make reset-sim`` and ``tb/reset_sim/negative.sh`` (``doc/reset_sim.rst``).
   * - C-5
     - The README and the specification gave no power, although sign-off measures it.
     - low
     - The specification derives the power (corner, activity, shares, clock network), and the README's
       targets table gives it.
     - The sign-off command's power check in the closing runs.
   * - C-6
     - The README's picture of the top cut the tile labels and showed neither the top's own cells nor
       the pin sides.
     - low
     - ``flow/lib/top_picture.py`` draws the top by module, with the tiles labelled by channel, the pin
       groups, the mesh and enlarged views of the west strip and the middle channel.
     - ``make routed-picture LEVEL=dsm_top``.
   * - C-7
     - The two levels' route, final and GDS scripts repeated each other, and every script of a level was
       in every stage hash, so an edit of routing reran placement.
     - low
     - The shared steps are in ``flow/lib``, and each stage's hash holds only its own scripts, the
       settings and the database before it.
     - Both levels rebuilt from an empty build folder give byte-identical DEF and GDS, and
       ``test-stage-scripts`` fails on an unlisted or missing script.
   * - C-8
     - The target, floorplan and hand-off checks parsed LEF and DEF by hand in over 1,000 lines each.
     - low
     - The target, floorplan and hand-off checks read the layout's figures from OpenROAD's database
       (``flow/lib/layout_figures.tcl``, 462 lines): 1,177, 1,248 and 1,199 lines down to 619, 837 and
       1,091. The Liberty, SDC, SPEF, Verilog and GDS readers of the hand-off check stay.
     - ``make test-targets`` (18 bad inputs), ``tests/test_floorplan.sh`` (6 bad inputs),
       ``test-handoff`` (17 bad hand-offs) and the same figures on both routed levels.
   * - E-1
     - ``MUTE`` cleared by a ring reset: channel 5 muted, weights armed and the commit sample tagged, then
       ``ring_rst_n`` pulses while the tag is in the broadcast tree. The pending mute clears about 7
       ``clk`` cycles before ``run`` falls, so the tag loads mute 0, and outside a commit the next
       ordinary commit unmutes the failed element.
     - high
     - ``MUTE`` has no reset, like the weights, and is written at start-up with them.
     - ``test=reset_ring``: a channel newly muted with the tag frozen in the tree and a ring reset on top
       stays muted, and an ordinary commit after a ring reset keeps the mutes. ``test=ring`` cuts a
       ``MUTE`` write with a ring reset. A copy of the RTL whose ring reset clears the pending mute fails
       four runs.
   * - E-2
     - The head drops only tile addresses 0x00 and 0x01 while armed, so a ``MUTE`` write after the arm
       lands under the commit, the tile loads 0 or goes metastable, the ring answers done and ``MUTE``
       reads 1 while the element transmits.
     - high
     - The head drops tile writes to addresses 0x00 to 0x02 while a commit is armed.
     - ``test=mute``: ``MUTE`` writes right behind the arm, while armed, after ``frame_sync`` and with the
       tag frozen come back ``DROPPED`` and change nothing, writes just before the arm are committed, and
       writes to 0x03 and 0xFF pass. ``test=reset_ring`` checks the drops across a ring reset.
   * - E-3
     - A mute armed while the stream is stopped lands only at the next frame start after a restart, up to
       one frame (about 18 us at the reset length) later.
     - low
     - The delay is stated in the interface (Drive mute) and the integration notes (Muting a channel):
       the next frame start, sooner with a ``frame_sync`` pulse, plus 15 enabled cycles and ``D_DRIVE``.
     - ``test=mute``: a mute armed with transmission off in mid-frame lands at the next frame start, and
       one armed while stopped and followed by ``frame_sync`` lands at group ``4·s0 + 1`` of the first
       sample after the pulse. Its freeze sweep stops the stream after each of the 19 cycles from the
       commit sample to the drive pins.
   * - F-1
     - Four top mutants of release 1.0 survived because the interface bounded the reset release only from
       above: the first flop of the ring or core reset synchronizer losing its reset or stuck, and the
       first flop of the transmit enable synchronizer ignoring the core reset. Top seed 1 number 20
       passed every bench run.
     - medium
     - No design change. The interface states the exact release edges for a reset released away from a
       clock edge (``E_CORE_READY``, ``E_RING_ACCEPT``, ``E_CORE_RUN``).
     - The bench checks those edges at every power-up and reset of every run. Each mutant applied by hand
       fails, and the sign-off command's draws of seeds 1 to 3 catch them (``doc/mutants.rst``).
   * - F-2
     - Static drop was measured only at TT power, and the tile read 0.449% of its 0.5% share there, while
       leakage at SS and 100 C is several times higher.
     - medium
     - Power and drop measured through the sign-off command at SS and FF, the power corner the only
       change (``signoff/dsm_tile_corner.toml``, ``signoff/dsm_top_ss.toml``, ``signoff/dsm_top_ff.toml``).
     - Runs R25 and R26 (``runs/r08-eco.rst``); the figures are in the README.
   * - F-3
     - The hand-off views read 30 to 70 ps more slack than the routed top, so a chip route over budget
       could pass if the views' arcs were faster than the routed paths.
     - medium
     - The gap is the budgets' reference register, not the arcs. The arcs are up to 9.8 ps optimistic
       because the views are written from the router's parasitics; written from the sign-off
       parasitics they agree within 1.2 ps. That change is not made in release 1.1 (``doc/handoff.rst``).
     - ``make -f flow/lib/flow.mk -f flow/lib/view_arcs.mk LEVEL=dsm_top view-arcs`` (60 arcs, SS and FF),
       ``tests/test_view_arcs.sh`` (10 bad inputs).
   * - F-4
     - After a ring reset the head drops a tile write offered at the 7th or 8th ``ring_clk`` edge, with no
       arm anywhere, because the core's busy level restarts at 1 in the ring reset. The interface took
       every word from ``R_RING_ACCEPT`` (8) on.
     - medium
     - The interface now says to send the first tile write at edge 9 or later. The RTL is not changed.
     - ``test=reset_accept`` fails on it in release 1.1. Fixed in release 1.2 (G-2).
   * - G-1
     - The top of release 1.1 is not signed off: its ECO routes 106 nets again against its goal of 100,
       because the patch copies whole cones (26 gates, 25 cells removed) to change one constant and one
       address decode.
     - high
     - The patch finder cuts each changed register input at a pin of its routed cone and keeps every
       routed cell that still computes the same function (``scripts/eco_cones.py --method cut``). A cut
       is accepted only where the exact comparison proves it. The tile keeps its release 1.1 patch.
     - Runs R33 to R35 (``runs/r10-release-1.2.rst``): the mute alone routes 39 nets again; the
       equivalence check of the sign-off command passes. The top's release run R39 ends in SIGNOFF PASS
       with 40 nets routed again against the goal of 50.
   * - G-2
     - After a ring reset a tile write offered at edge 7 or 8 comes back ``DROPPED`` with no arm anywhere,
       because the busy synchronizer of the ring tail is reset with the ring nodes.
     - medium
     - The synchronizer takes its reset from the ring reset synchronizer's output, four ``ring_clk``
       cycles ahead of the ring nodes, and keeps its reset value of busy (``eco/ring-accept.patch``). The
       head's lag after a commit ends is ``E_HEAD_OPEN`` in ``doc/interface.rst``, and the model has it.
     - ``test=reset_accept`` and ``test=reset_held`` (ring resets on tagged and untagged commits, writes at
       every edge from ``E_RING_ACCEPT``, and a core reset inside a ring reset); both fail on the sources
       of release 1.1.
   * - G-3
     - The timing views are up to 9.8 ps optimistic, because they are written from the router's
       parasitics and not from the extraction that sign-off uses.
     - medium
     - The ECO extracts each level again with the sign-off rules and cut resistances after its final
       stage, one SPEF per corner, and writes the tile's views and the top's hand-off views from them.
     - ``view-arcs-eco`` on the ECO's views at SS and FF, func and shift ports, in R36 and R40
       (``runs/r10-release-1.2.rst``).
   * - R-1
     - The view extraction could change release 1.0's final stage, and so the start of both ECOs.
     - medium
     - The extraction is a stage of the ECO alone. Release 1.0's final stage and scripts are unchanged, and
       its SPEF joins the MD5 check of release 1.0 (``eco/release-1.0.md5``).
     - ``make release-1.0-check`` in ``make signoff``.
   * - R-2
     - Goals and attempts judged on a placement count miss the neighbours and the hold repair, as the goal
       of release 1.1 did.
     - medium
     - Every attempt and the goals of release 1.2 come from routed figures of the whole patch, taken through
       the ECO's route and hold repair in a scratch folder.
     - Runs R33 to R35; the goals in ``signoff/dsm_top_eco.toml`` name R35.
   * - R-3
     - A tile write just after a held commit ends had no single specified outcome, since the synchronizer's
       lag is 2 to 3 ``ring_clk`` edges.
     - medium
     - The interface states the lag as exact edges from the core's return to idle (``E_HEAD_OPEN``), and
       the model decides every write after a ring reset by that rule.
     - ``test=reset_held``.
   * - R-4
     - A two-sided bar on the view arcs would fail views that are only pessimistic, and the scan ports in
       mode shift were not compared.
     - low
     - The bar fails only an arc more than 5 ps optimistic; a pessimistic one is listed. The comparison
       also reads the scan ports against the shift views.
     - ``view-arcs`` and ``tests/test_view_arcs.sh``.
   * - H-1
     - Both resets are asserted together at power-up at 1.000 ns. The ring clears ``CONTROL`` up to 50 ns
       after ``ring_rst_n`` falls, and an ``R_CORE`` of 48 cycles lasts only 48 ns, so the core can leave
       reset while it still synchronizes an unknown transmit enable, and ``status_underrun`` can pulse and
       set ``STATUS[0]``. The reset simulation held its period at 1.111 ns and would still pass.
     - high
     - ``R_CORE`` is 56 cycles (56 ns at 1.000 ns) in the interface, the integration notes and the
       testbench. The reset simulation takes its period from ``designs/dsm_top.json``.
     - R45 (``runs/r11-bench-2.0.rst``): the reset simulation at 1.000 ns with ``rst_n`` low for
       exactly 56 cycles and ``ring_clk`` at a late phase passes its three RTL runs, and a core reset of 48
       cycles at the same phase fails with ``status_run`` and ``status_underrun`` unknown at ``clk`` edge
       57, a case that ``tb/reset_sim/negative.sh`` must see fail. The netlist runs wait for a routed top.
   * - H-2
     - The worst paths of release 1.2 in mode ``func`` run from ``scan_in`` to a chain's first flop (tile
       +35.2 ps on ``scan_in[3]``). The top gives ``scan_in`` 40% of the period, so at 1.000 ns it loses
       67 ps and the flat margin of +57.7 ps becomes about -9 ps. RTL work cannot fix these paths.
     - high
     - Each chain is stitched with its first flop at its ``scan_in`` pin and its last at its ``scan_out``
       pin, and the scan ports join the timing groups. The top's stitching buffers each row chain's
       ``scan_in`` beside its pin and repeats it to the east tile with ``BUFx12f`` at equal steps of at
       most 85 um along a lane of the middle channel, the step of least delay at SS. The 70 cells are kept
       from later repair and fixed once legal.
     - The trial at 1.000 ns (R50 to R54, ``runs/r12-trial-1ghz.rst``) found the top's eight row-chain
       inputs 247 to 265 ps short at placement. With the repeaters they meet at placement by +70.6 to
       +103.3 ps (R82, ``runs/r16-outline-2.0.rst``), with each pin's distance in ``runs/r14-scan-
       route.rst`` (R71 to R74). Both levels pass sign-off's slack check (R84, R85), and flat timing gives
       the scan inputs +111.4 ps at SS (R90, ``runs/r17-full-pass-2.0.rst``). The tile's chains start 7 to
       37 um from their pins. The tile's own worst ``func`` paths are now its ``scan_in`` ports (+5.3 ps in
       R84), whose hold buffers take the margin, and the row's J-1 gives the figures. Closed.
   * - H-3
     - The plan folded the ECO patches only into RTL, model and unit benches and locked the bench of
       release 1.2. Main's bench was that of release 1.0, so the twelve runs had no bench, and a lock of the
       1.2 bench would have blocked the ``R_CORE`` and period fixes.
     - high
     - Both patches are folded whole, the bench and the vector generator included, and the vectors are
       written again. The bench's dependence on the period and ``R_CORE`` are fixed before the bench is
       locked.
     - The folded sources at ``ebbdc25`` equal those that both patches give at ``7466e78``, and every
       later change of the bench is listed in ``runs/r11-bench-2.0.rst``. ``scripts/bench_periods.py``
       fails ``test=accept`` on the unfixed bench at 1.000 ns and passes all 72 runs of the fixed bench at
       1.111, 1.000 and 0.96 ns at both levels (R44).
   * - H-4
     - At FF the tile drops 0.450% in release 1.2, and 11% more power gives 0.4995% before any upsizing.
       Denser M5 straps would move the drive pins, which step around the straps, so the footprint would no
       longer drop in. More landings alone save about 0.6 mV of the 0.7 mV needed.
     - medium
     - The M5 straps stay. The tile's grid gains horizontal M4 or M3 straps between M2 and M5, and the top
       lands on the straps more often.
     - With release 1.2's grid the tile of 2.0 dropped 3.36, 3.19 and 4.03 mV at TT, SS and FF (R75, R57),
       and failed the ir check at SS and FF. The top's M8 mesh now lands five times on each tile strap and
       the tile has M4 straps every 10.8 um with their own ties to the rails (``runs/r15-grid-2.0.rst``).
       On the signed-off layouts the tile drops 1.568, 1.444 and 1.886 mV (0.224%, 0.229% and 0.245%) and
       the top 2.679, 2.536 and 3.242 mV (0.383%, 0.403% and 0.421%), each from its own run (R84, R85,
       R90). Closed.
   * - H-5
     - The top's SS and FF drop configurations held the tile's power of release 1.0 (0.786 and
       1.162 mW), and the random-start runs and the reset simulation held ``+period_ns=1.111``, so the
       figures of release 2.0 would be judged with inputs of release 1.x.
     - low
     - The top's corner configurations are written from the tile's own run at that corner
       (``scripts/top_corner_config.py``, ``make corner-drop``), and the random-start runs and the reset
       simulation take the period from the design file.
     - ``tests/test_top_corner_config.sh`` in ``make ci`` (a tile report of another corner, or one without
       power, must fail). The random-start runs at the design file's period pass 9 of 9 (R45). The tile's
       corner runs of release 2.0 wait for a routed sign-off, so ``make corner-drop`` has not run.
   * - J-1
     - The tile's routed margin is thin. Placed at +34.0 ps (R50), the routed tile keeps +3.3 ps in the
       flow's own report (R51) and +12.6 ps in sign-off's slack check (R55). Placement to route costs
       about 31 ps, so any change of outline, grid or clock tree can turn the tile negative.
     - high
     - Every tile group is brought to at least +50 ps at placement, about 5% of the period, by shortening
       the weight multiply and the halfband sums inside their stages and by spreading the placement.
     - Every tile group has +54.6 ps or more at placement on the frozen RTL and outline (R82). Routed and
       signed off (R84), the tile's arithmetic keeps +28.8 ps (HB3) and +30.0 ps (weight product to HB2)
       against +12.6 ps before the timing work (R57). The tile's worst path is now ``scan_in[3]`` to its
       first flop at +5.3 ps, because the hold repair after the clock tree puts about 98 ps of delay cells
       on each scan input for its zero minimum delay, inside the specification's 80% budget. Flat timing
       gives +28.6 ps (R90). The tile is signed off, and the scan inputs stay the thinnest part of its
       margin.
   * - J-2
     - The tile misses 58% utilization. The floorplan sized the core from the scan netlist's area at 58%,
       but placement and repair add cells, so the stitched tile filled 60.0% (60.7% with taps) and 64.6%
       routed. The targets check accepted 58% plus or minus 3 points, so 61% passed it.
     - high
     - The core is derived from the placed cells at 58% (``make outline``, ``scripts/tile_outline.py``)
       and frozen in ``flow/dsm_tile/config.mk``. Both utilization checks hold it to one point.
     - ``tests/test_targets.sh`` fails a placed tile at 60.0% (``place_loose.def``). The frozen outline, a
       core of 44.388 x 44.280 um, places at 57.90% (R82), and ``make check-floorplan`` and ``make check-
       targets`` pass it at one point (R83, R90). Closed.
   * - J-3
     - The top's eight row-chain scan inputs fail in mode ``func`` at placement (-247 to -265 ps, TNS
       -2,056 ps) and are mended only by the repair after the clock tree. The route from the west pins to
       the east tiles (about 490 um) has no buffering by plan.
     - high
     - Repeaters are placed on that route by plan in the top's scan stage (see H-2).
     - The 70 repeaters of the top's scan stage (``runs/r14-scan-route.rst``) bring the eight inputs to
       +70.6 to +103.3 ps at placement before any repair after the clock tree (R82). Closed.
   * - J-4
     - ``max_delay_ns`` was 10.0 in both sign-off configurations because the shift crossing bounds took
       the 10 ns period of ``shift``, so the key no longer caught a ``func`` bound above one core period.
     - medium
     - Every crossing and reset bound is one ``func`` period in both modes (``$func_period``), and both
       configurations set ``max_delay_ns = 1.0`` again (``doc/constraints.rst``).
     - An early tile run with the shift file's bound at 10 ns fails ``sdc`` (``set_max_delay: 10 (at
       most 1)``), and the committed constraints pass it with ``max_delays_ns=1``.
   * - J-5
     - The placed tile picture shows an empty region of roughly 8 x 11 um in the middle of the core, while
       the rest sits above 60%. Nothing in the records says why.
     - medium
     - The cause was the placement density of 0.70, ten points above the utilization. The placer spreads
       cells only down to the target density and pulls them towards the pins on the edges, so the spare
       area gathered in one hole in the middle, where nothing pulls. The density is now 0.61, three points
       above the utilization, and the hole shrinks to a gap of about 3 x 7 um.
     - Trial placements of the same netlist at 0.70, 0.64 and 0.61 (R80, ``runs/r16-outline-2.0.rst``): the
       hole closes to a gap of about 3 x 7 um, and the weight multiply and HB2 gain 10 to 25 ps at
       placement. The placed picture of the frozen tile (``doc/images/dsm_tile_placed.png``) shows that
       gap. Closed.
   * - J-6
     - The placed top picture shows only the tile outlines, with labels turned different ways. The top's
       own cells, its pin groups and the grid cannot be seen, so the floorplan cannot be judged from it,
       unlike release 1.2's routed picture.
     - low
     - The routed pictures of both levels are committed again: the top with its own cells coloured by
       unit, its pin groups, the grid and upright tile labels, and the tile with its units.
     - The routed pictures of R84 and R85 (``doc/images/dsm_top_routed.png``, ``dsm_tile_routed.png``) and
       the placed pictures, drawn by ``flow/lib/layout_picture.py``, whose tile labels stay upright in all
       eight orientations. Closed.
   * - K-1
     - The tile's worst ``func`` path at SS is ``scan_in[3]`` to its chain's first flop, +5.3 ps (R84). The
       hold repair puts about 98 ps (SS) of delay cells on each scan input for a minimum input delay of 0,
       while every scan input is driven either by a neighbour's lockup latch, open only from the falling
       edge, or by the top's repeated route from a west pin. A minimum of 0 ignores both drivers.
     - medium
     - The tile's minimum ``scan_in`` delay is 50 ps in both modes, derived from the top's route to the
       first tile of a row (121 ps after that tile's registers at FF, R90) less the block's ``clk`` skew
       and a margin (``doc/constraints.rst``, Scan ports). The tile's other inputs keep 0, because a
       register on the same edge drives each of them.
     - Before (R84) and after (R94, R97, R98): the tile's worst ``func`` setup at SS +5.3 to +55.7 ps
       (now HB3), its worst scan-input setup +5.3 to +91.1 ps, delay cells on the scan inputs 1 or 2 a
       port (24 to 43 ps at FF) to none, the tile's hold at FF +12.4 to +15.1 ps (scan inputs +29.3 ps),
       the top's +16.0 to +16.8 ps, and flat hold at FF +16.7 to +16.5 ps in both modes, with +86.6 ps at
       the first tiles' scan inputs. Closed.
   * - K-2
     - The hand-off views are written from the router's parasitics. ``make view-arcs`` fails on the
       signed-off layouts: 11 of 60 arcs in ``func`` and 38 of 104 in ``shift`` are more than 5 ps
       optimistic, up to 22 ps on ``ring_out_*`` and ``scan_out[12]`` (R90). The top's sign-off reads the
       tile's views.
     - medium
     - The flow extracts each routed level with sign-off's rules and cut resistances (``make extract``,
       one SPEF a corner), and every timing view of both levels, the tile's for the top and the top's
       hand-off, reads that extraction and stops if it did not. The hand-off SPEF is that extraction.
     - On R94 and R97, ``make view-arcs`` passes at SS and FF in both modes: none of 60 ``func`` arcs and
       none of 104 ``shift`` arcs, the scan ports included, is more than 5 ps optimistic, and none is more
       than 5 ps pessimistic (R98). Closed.
   * - K-3
     - ``make equiv LEVEL=dsm_top`` cannot run. The checker exits with 4 because it does not find the
       tile's Liberty view (R69).
     - low
     - The equivalence job names every Liberty file by its real path, so the top is proved with the 16
       tiles compared at their pins, and every outcome but a pass ends in a named failure.
     - ``make equiv LEVEL=dsm_top`` passes on the placed top, and ``tests/test_equiv_top.sh`` (in ``make
       test-checks``) fails an inverted broadcast bit, two swapped tile pins, a cut netlist, a missing tile
       view and a stopped proof (R100 to R102, ``runs/r18-equiv-top.rst``). One of four proofs of the
       good netlist stalled and was stopped. Closed, with that stall listed.
   * - K-4
     - ``make test-checks`` was not rerun whole after the two stale cases were fixed in ``d533f7c`` (R92).
     - low
     - ``make test-checks`` runs whole on the layouts of release 2.0.
     - R99 ran it whole on the layouts of R94 and R97: every good input passed and every bad input
       failed, in each of its nine tests (``runs/r19-release-2.0.rst``). Closed.
   * - K-5
     - The integration notes still give release 1.x's M8 pins, pin capacitances and 900 MHz figures.
     - low
     - ``doc/integration.rst`` is written again for release 2.0, every figure from the hand-off views or a
       named run.
     - The notes of release 2.0 take their figures from the views of R98 and from R94, R97 and R98.
       Closed.

   * - L-1
     - A core reset shortly after ``status_commit`` leaves ``COMMIT_STATUS`` committed without counting
       the commit (``rst_n`` 4 to 16 cycles after the pulse, according to the phase), or cancelled (0 and
       2 cycles). The core returned its outcome levels to zero in a core reset, and the tail took no
       change of a level while it saw the core in reset, so a level change still in its synchronizer
       was lost. The outcome of a core reset after ``status_commit`` was not stated.
     - high
     - The core keeps its outcome levels through a core reset of its own and returns them to zero only
       while both resets meet, on a request from the tail, which takes no change as an outcome while it
       asks and for six ``ring_clk`` edges after. A commit sample that reaches the tiles in the cycle in
       which the reset takes effect still flips the commit level. The interface specification states
       the rule: every pulse of ``status_commit`` is a commit that is reported and counted.
     - The ring reset testbench fails on the RTL of release 2.0 (R107, 161 of 1008 cases) and passes
       whole on ``12ea5db``, with a core reset 6 cycles before to 58 cycles after ``status_commit`` and
       the overlaps of both resets (R108, R112, ``runs/r20-ring-reset.rst``). Tails with a clear window
       of 0 to 2 edges fail it. Release 2.1 is signed off on this RTL (R110). Closed.
   * - L-2
     - After a core reset ends a pending arm, the head drops the tile write at idle edge 3 in every phase
       in which no ``ring_clk`` edge lies between the fourth and fifth ``clk`` edge after ``rst_n``
       falls. The head closed on the tail's arm request, which the tail dropped one edge after its view
       of the core reset.
     - medium
     - The head's arm term is gated by the tail's view of the core reset.
     - The ring reset testbench takes the write at idle edge 3 and drops the one at idle edge 2 in every
       case on the new RTL, for an untagged and a tagged arm at 10 offsets, and fails 16 cases a run on
       the RTL of release 2.0 (R107, R108). Closed.
   * - L-3
     - The interface specification gives a wrong flush of the ring's data registers after power-up and
       leaves out ten rules that a reader needs: the frame length after a core reset, ``busy`` during a
       core reset, a length transfer during a core reset, the latencies of the crossings, tile writes
       after a read of ``busy`` 0, a held ``frame_sync``, the cycle of ``status_commit``, packets caught by
       a ring reset, the status outputs during a core reset and the bits that the tables leave out.
     - low
     - Each rule is stated where a reader of that section looks, and the integration notes match.
     - Each figure was checked against the RTL: the latencies and the re-sent frame length in a
       simulation of the top at 1 GHz and 100 MHz, the cycle of ``status_commit`` in the top unit
       testbench's log (without stalls) and the rest by reading the RTL (``94b8c3b``). Closed.
   * - L-4
     - Two rules that L-3 added do not match the design. ``status_commit`` was said to rise three cycles
       after the fourth cycle with ``status_run`` high that follows the commit sample's slot cycle, but
       an underrun after the third such cycle does not delay it, because the tag enters the broadcast
       tree in slot 3 and then moves at a fixed latency. A ``FRAME_LENGTH`` write accepted during a core
       reset was said to apply only after the re-sent value, but the waiting transfer reaches the core
       as it leaves reset, before the first sample is consumed, so the first frame already has that
       length.
     - low
     - The interface specification gives the cycle as four cycles after the third cycle with
       ``status_run`` high, and states when a transfer made during a core reset arrives. The table of
       latencies limits the re-sent row to a release with no transfer waiting, and the integration
       notes match.
     - Checked by reading ``dsm_ingress``, ``dsm_broadcast``, ``dsm_timebase`` and ``dsm_ring_tail`` of
       ``ece5c0b``. No simulation of either case was run, and no testbench checks these two rules.
       Closed.

The review also worked through the following and found them to hold: the sample rates, the signs of the
upconverter's lanes, computing only the HB4 phases that are used, the modulator equations on a worked
stream, the stall wave through the broadcast tree, the outline's aspect ratio, the tile area at 58%, the
pin counts on each edge, the track capacity of the middle channel, the broadcast hops and the port
budgets.
