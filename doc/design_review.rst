Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. Each finding below was shown with a failing case, fixed in the plan or the
specification, and is covered by a test or a run. A second set of cases (rows 10 to 15) was found later by
reading the plan and the requirements, and each was settled in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A whitening store of two pairs cannot hold the factors of pairs 2 to 9, which are ready long before
       their data, and a 40-cycle engine cannot keep up with a covariance every 24 cycles.
     - high
     - The engine works one pair ahead: pair 0 from the front end's update path during reference
       symbol 2, pair p+1 read back from the covariance store during pair p's data.
     - Bench runs ``workload`` and ``short_subband`` compare every output of full and short subbands
       bit-exactly with the model.
   * - 2
     - The last reference elements' SRAM write (RS2) and read-back (RS1) fall in the cycles in which the
       first data elements read the same single-port SRAMs.
     - high
     - The lane head delays every element by ``LANE_HEAD_DELAY`` cycles, at least the front end's latency
       to its last SRAM access. The output FIFO is deepened by the same amount.
     - Assertion in ``uleq_sram_256x64`` against two accesses in a cycle, active in every run of
       ``make bench-assertions`` (a patch that cuts the head delay makes it fire); back-to-back
       subbands of different carriers in ``workload``; a one-element subband between two full ones in
       ``framing``.
   * - 3
     - Pair 136 is a single PRB, so a subcarrier is read again 12 elements later. A correction loop of 13
       to 24 cycles passes a 24-cycle check but uses a stale correction.
     - high
     - The loop closes in at most 12 cycles, with write-to-read forwarding. An assertion checks each
       update against the actual distance to the next read of its entry.
     - Loop assertions in the lane, active in every run of ``make bench-assertions``; bench run
       ``short_subband`` with the short subband back to back on one carrier.
   * - 4
     - The running covariance is read before it was ever written, and the kit's SRAM model ORs each write
       into the old word.
     - high
     - A per-carrier first-slot flag makes the filter ignore the word read. The project's own SRAM model
       has a plain write and is named as the macro's model.
     - Bench run ``first_slot``; the four-state Icarus run from reset (``make four-state``); sign-off
       gate simulation, not run yet.
   * - 5
     - A core reset or a configuration change at a subband boundary breaks slot-wide state.
     - medium
     - A carrier's slot start is the only boundary. Configuration reaches the shadows only there, and a
       ``clk_cfg`` reset leaves the shadows alone.
     - Bench runs ``core_reset``, ``cfg_reset`` and ``apply_mid_slot``, each with an access in the first
       cycle after the reset or apply.
   * - 6
     - The cell area was under-counted, so the planned core would run at 68% instead of 54%.
     - high
     - Area counted bottom-up at about 11,000 um2; the outline is fixed at RTL freeze from the measured
       area.
     - Synthesis and placement records in ``runs/``. The measured area needed a larger core than the
       plan's (``doc/floorplan.rst``).
   * - 7
     - The SRAMs did not fit as drawn, and a 56 um band left no exact sites for wide register ranks.
     - high
     - Unrotated SRAMs in mirrored pairs around a shared pin channel, in a 157 um tall core, leaving a
       270-row band.
     - ``scripts/check_floorplan.tcl`` in CI and the layout picture in ``runs/``.
   * - 8
     - An 800 ps stage does not fit after clock-to-output, setup, uncertainty and derate.
     - medium
     - Stage budget of 740 ps including wire, SLVT at most 20% at synthesis.
     - Placed timing at the slow corner in ``runs/`` (not yet within the budget); ``make check-vt``.
   * - 9
     - With ``scan_en`` held at 1, OpenSTA passes no clock through the clock gates, so shift hold behind
       them would go unrepaired in the flow.
     - medium
     - The flow's SDC leaves ``scan_en`` free.
     - Sign-off in mode ``shift``, hold at the fast corner, not run yet.
   * - 10
     - Sign-off in ``shift`` with ``scan_en`` held at 1 by case analysis also leaves every scan flop behind
       a clock gate without a clock, so a hold miss between two of them after routing or an ECO would
       pass.
     - high
     - The sign-off SDC of ``shift`` leaves ``scan_en`` free as well, and only ``scan_mode`` is held.
     - ``constrained`` of the early sign-off run in both modes (no unclocked register); sign-off in
       mode ``shift`` at both corners, not run yet.
   * - 11
     - An apply copied at a slot start would change the modulation of the previous slot's elements still
       in the lane, when one carrier's slots arrive back to back.
     - high
     - Modulation and ``mu`` are taken when an element is accepted and travel with it.
     - Bench run ``same_carrier_apply``.
   * - 12
     - The plan did not say whether a core reset keeps the applied configuration, so software could not
       know whether to apply again.
     - medium
     - A core reset clears the shadows. Each carrier stays inactive until its configuration is applied
       again, and ``STATUS`` shows which carriers are active.
     - Bench run ``core_reset``.
   * - 13
     - A write to a carrier's fields while its apply is pending would be copied together with the older
       fields, giving a configuration that software never asked for.
     - medium
     - Such writes get SLVERR and change nothing. The pending bit clears only after the copy.
     - Bench run ``apply_mid_slot``.
   * - 14
     - After a core reset in the middle of a reference symbol, an element of pair 0 has the same tag as
       the slot's first element and would be taken for a slot start.
     - high
     - After a core reset all elements are dropped up to and including the first accepted ``tlast``.
     - Bench run ``core_reset``, with the reset inside reference symbol 1 of subband 0.
   * - 15
     - The asynchronous assertion of a reset reached synchronous reset logic untimed, so two flops of one
       domain could leave reset a cycle apart.
     - medium
     - Each reset synchronizer has two plain flops after the asynchronously cleared pair, and every
       synchronous reset of the domain comes from the last one.
     - Sign-off ``crossings`` and ``timing`` on the reset paths; bench runs ``core_reset`` and
       ``cfg_reset``.

Storage columns in the flanks
-----------------------------

The tracking file and the output FIFO entries left the band for the flanks north and south of it
(scope ``flank`` in ``flow/slice_rules.tcl``), to thin the band's east third. We worked the cases on
the slice sites of ``make slices`` and on two global placements of the same netlist and settings, one
with the committed slice rules and one with the change, timed with ideal clocks on placement
parasitics. Coordinates below are the die's, as the density check prints them.

Nothing was found in the carry columns (every column with a carry keeps the band, and the
three flank patterns take only the 768 tracking and 1,755 FIFO entry flops), in the loop depth (no
register was added, so the loop stays at 11 cycles), in the weight fan-out (no weight register or
multiplier moved), in the edge pins (unchanged) or in the rows (no fixed cells overlap, and a
``flank`` column west of the SRAMs' east edge stops the slice stage).

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - The tracking file's read index must now reach entries in both flanks, over 207 um of height.
       At placement the worst path from ``normalize_scale_subcarrier_q`` into ``correct_correction_q``
       fell from 293.8 ps of slack to 62.2 ps. It now runs through the stored entries of bit 15, whose
       select buffers go from the band to the south flank and back up to the north flank. The clock
       tree took 58 ps from this path (read index to correction rank) in run f, which would leave
       about 4 ps before routing, and the correction loop cannot be deepened.
     - high
     - Made: ``tracking_file`` stays in the band, and only the two FIFO entry columns take the flanks.
       The 5.6 points of fixed cells that this puts back into the square of row 17 are left to the
       density screens of row 17. Copying the read index register would change the frozen RTL for a
       path that the band keeps short.
     - Runs n3 to n5 (``runs/2026-12-22-band-density-n.rst``) keep the tracking file in the band; the
       path is not among the worst after their trees. Routed timing is still to come.
   * - 17
     - The change thins the east third, but the limit applies to every 40 um square. At placement the
       square at x = 204.6 to 244.6 um, y = 82.2 to 122.2 um fell from 77.8% to 65.1%, while 20 of 124
       squares are still above 65% (21 before), the densest at 71.5% over the normalization
       and correction columns (x = 184.6 to 224.6 um) and 68.7% over the weights and interpolation
       (x = 124.6 to 164.6 um). The tree and hold repair then add cells (6.7% of the cell area in run
       l), so the change alone cannot meet the limit.
     - high
     - Made: a density screen (a partial placement blockage, ``density_screens`` in
       ``flow/settings.tcl``) holds global placement to a lower density in the middle of the band east
       of the lane's head, and is removed before repair and legalization. A lower density over the
       whole core cost 75 ps of setup in run m.
     - ``make check-density`` on runs n3 to n5: the densest square after the tree fell from 84.6% to
       68.3 to 68.6%, with 4 squares above 65%, now in the band west of the SRAMs' east edge. Not met.
   * - 18
     - Each entry's clock gate drives flops in both flanks. At placement the 24 tracking gates sit in
       the band at y = 153 to 156 um, and their farthest flop is now 151 um away on average (109 um
       before). For the 27 FIFO result gates it went from 66 to 112 um. The tracking column lies
       mostly under M7 bundle 18 (x = 225.3 to 229.4 um), where these trunks have only M5, and run l
       already failed its clock skew (110.3 ps against 94.1 ps) and the port skew at a FIFO entry's
       clock pin.
     - medium
     - Partly made: the tracking file stays in the band (row 16), so only the FIFO gates reach into
       the flanks. If the tree report names the FIFO flops, give each entry one gate per flank with
       the same enable.
     - ``make check-clocks`` on runs n3 and n4 passes after the tree (skew 79.0 and 91.5 ps at SS); the
       sign-off ``clocks`` check needs a routed database.
   * - 19
     - ``doc/floorplan.rst`` says that a flank slice lies 42 to 62 um from the same bit's band slice
       and that the paths gain at most that much wire. Between the registers it is up to 67.2 um
       (``correct_correction_q[8]`` to its entries), 72.1 um for FIFO tag bit 8 and 98.0 um for
       ``tlast``. The 17-bit reserved part is spread, so tag bit k sits in slice k - 1, with ``tlast``
       in slice 15. The read select gains far more (row 16).
     - low
     - Made: ``doc/floorplan.rst`` gives the distances between the registers. The FIFO read keeps
       179.7 ps of slack at placement (312.8 ps before), so the tag mapping stays.
     - The slice sites of ``make slices`` and the placement timing of the FIFO read.
