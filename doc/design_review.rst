==================================
Babol-WME Design Review Record
==================================

1. Scope
========

The architecture plan was reviewed before design work against the statement
of work and the locked limits. A second review of the plan added findings R22
to R25, and a review of the two-lane schedule added R26 to R32. The floorplan of release
1.1, in which the key macros' pin walls face each other, had a review of
its own against the statement of work and the specification, which added
R33 to R45. Each finding
below states the failing case, its severity, the fix now in the specification
or the reason for none, and the testbench run or flow run that covers it.
Runs are named as in ``design.json`` (``test=NAME``), and model tests as in
``tests/test_model.py``.

2. Findings
===========

The table lists every finding. Severity S is serious, M minor.

.. list-table::
   :header-rows: 1
   :widths: 6 34 4 34 22

   * - Id
     - Failing case
     - Sev
     - Fix or reason
     - Covered by
   * - R1
     - A key commit meets the counter write-back of a sample of its own
       context; the write-back rewrites the old key, or a later head mixes
       two keys.
     - S
     - host_write flags per context and key RAM cancel that RAM's write-back;
       heads are written only by refreshes, which are discarded when a commit
       lands while they run (Specification 3.1, 3.4).
     - ``test=commit_own``
   * - R2
     - Short same-context samples run the lanes dry; a stale block would reuse
       keystream.
     - S
     - Slots tagged with sample and block; a beat without its block passes as
       received and is counted; warm successor blocks 0 and 1; supported
       lengths from the lane schedule (Specification 4.4, 4.5).
     - ``test=chain``, ``test=workload``
   * - R3
     - A refresh for another context occupies a lane when a cold start needs
       all of them.
     - S
     - A cold start aborts busy lanes; the aborted refresh is issued again and
       its head stays invalid until then (Specification 4.3).
     - ``test=commit_other``
   * - R4
     - Advancing the counter by blocks used is wrong for 8-byte IVs.
     - S
     - Per-context IV size; 8-byte IVs take IV + 1 with a zero block counter
       (Specification 2.3).
     - ``test=cenc``
   * - R5
     - Power-off mid-sample cuts a live mask; the isolation path was not timed.
     - S
     - EDITS_QUIESCED status before isolation; ``wm_iso_en`` free in
       ``func_on`` with a bounded delay; case analysis only in ``func_off``.
     - ``test=power``; ``func_on`` timing
   * - R6
     - Transfers accepted while the logic behind them is in reset.
     - S
     - WM_READY and CLK_READY refuse table and ``clk`` accesses with ERROR;
       ``hresetn`` front end direct, the rest through two flops with wait
       states; the partition reset follows ``rst_n`` too (Interface 3).
     - ``test=rst_ahb``, ``test=power``
   * - R7
     - A late map or a reset mid-sample leaves a context's chain one sample
       behind without a sign.
     - S
     - map_ready per half and head_valid per key RAM; a sample with a flag
       clear passes unchanged, writes nothing back and is counted;
       ``rst_n`` clears every flag (Specification 3.1, 3.2).
     - ``test=rst_stream``
   * - R8
     - The locked cell ceilings are three times the estimates.
     - M
     - No change: the size is set by LANES from the first synthesis, never by
       padding or cutting function.
     - Lane and full synthesis records in runs/
   * - R9
     - The outline counted the partition by its contents.
     - M
     - The partition is sized first and counts at its outline at the top.
     - Floorplan check in CI
   * - R10
     - A lane may be twice the planned 9,000 cells.
     - S
     - The lane is synthesized first, alone; LANES is set from the count.
     - runs/lane_synthesis.rst
   * - R11
     - Macro power counted twice in IR analysis.
     - M
     - Run-time macro views without internal power; the specification's
       figure is counted once.
     - ``make macro-views``; partition power 4.25 mW with the views, 12.7 mW
       without (runs/signoff_first.rst)
   * - R12
     - The bump grid's offset was open.
     - M
     - Fixed in block coordinates (Specification 10.3).
     - Floorplan check in CI; bump feed points from the same rule
       (``make power-sources``), IR in runs/signoff_first.rst
   * - R13
     - Latency was stated between registers.
     - M
     - Stated port to port, 12 cycles (Specification 4.1).
     - Every run prints ``latency_cycles``
   * - R14
     - Latency goals compared runs only.
     - M
     - Every run checks each output beat's latency.
     - Every run
   * - R15
     - VDD was held to 1.9% where 2.4% is allowed.
     - M
     - VDD 2.1% at the top, VDD_WM 2.1% plus 0.3% (Specification 11.2).
     - ``ir`` in each level's sign-off run (runs/signoff_first.rst)
   * - R16
     - The key macros' pin walls cannot face the lanes.
     - M
     - Each 521-pin wall faces open logic or keeps 20 um to a macro.
     - Floorplan check in CI
   * - R17
     - The grid named M3 followpins.
     - M
     - M1 and M2 followpins.
     - Power grid script
   * - R18
     - BIST during the reload window passed the edit macros from clamped fail
       bits and erased reloaded tables.
     - M
     - Edit macros tested only with WM_READY and isolation off throughout;
       BIST start needs ``mbist_mode``; BIST clears every flag
       (Specification 7.3).
     - ``test=mbist``
   * - R19
     - Clamps away from their pins.
     - M
     - A clamp at each partition output pin, dont_touch on the pin-to-clamp
       net.
     - ``make clamp-check`` on the routed top
   * - R20
     - More than eight subsamples ran into the next context's map.
     - M
     - The map is a ring of two halves of four entries; at most four
       subsamples; outcomes of map and TLAST disagreeing are stated
       (Specification 3.3).
     - ``test=cenc``, ``test=rst_stream``
   * - R21
     - Edit position and payload bit were derived in the top from macros in
       the partition.
     - M
     - Context, start, parity and position enter the partition at cycle 3;
       only plaintext in and mask out cross at cycle 11.
     - ``test=power``, partition port budgets
   * - R22
     - One host-write flag for both key RAMs: a commit of the content entry
       alone cancels the local write-back, so the local counter repeats.
     - S
     - host_write, refresh_pending and head_valid are kept per key RAM; a
       commit cancels only its own RAM's write-back; after ``rst_n`` a context
       is processed only once both heads are valid (Specification 3.1).
     - ``test=commit_own``, ``test=chain``
   * - R23
     - After ``rst_n`` with the stream idle, the first complete sample is
       dropped and the context then runs one sample behind.
     - S
     - ``CTRL.SYNC_NEXT`` marks the next beat as a sample start while the
       source is stopped; ``STATUS.IN_SYNC`` shows the state
       (Specification 2.4).
     - ``test=rst_stream``
   * - R24
     - The reset synchronizer's output falls between edges and reaches the
       synchronous resets, so a RAM write can capture a reset address with a
       live enable.
     - S
     - Two plain flops after the reset synchronizer make the assertion
       synchronous too; the same for ``hresetn`` behind the AHB front end
       (Specification 8.2).
     - ``test=rst_stream``; reset assertion is a timed synchronous path
   * - R25
     - Edit records of the next sample overwrite those still in use.
     - S
     - Records are a ring of two halves by sample parity; each sample's set is
       tagged and a beat whose set was replaced gets no edit
       (Specification 5.1, 5.3).
     - ``test=power``, ``test=edits``
   * - R26
     - Contexts 0 and 1 armed; two 213-beat samples of context 0 at 705
       beats per 1,000 cycles, 16 idle cycles, one of context 1, 16 idle
       cycles, then context 0 back to back. Context 1's cold start aborts
       the refresh of context 0's heads, so the first sample of context 0
       passes unprocessed, and every later one too, since it is neither
       warm nor after 16 idle cycles.
     - S
     - A cold start needs 16 cycles without a beat of a processed sample,
       not 16 idle cycles, and the refresh of the latest context is held
       only after a processed sample. The next sample of context 0 starts
       cold and the one after warm (Specification 3.2, 4.3).
     - ``test=chain`` after step 8 (contexts 56 and 57); model tests
       ``test_stuck_context_recovers_cold``,
       ``test_cold_start_counts_only_processed_beats``,
       ``test_short_map_beats_hold_off_a_cold_start``,
       ``test_refresh_after_unprocessed_sample_is_not_held``
   * - R27
     - Two contexts take turns, one sample each, with 16 idle cycles at
       each change at 705: the returning context's heads are still owed,
       though the contract table said such changes are served in full.
     - S
     - The contract now asks for both heads valid at a context change;
       contexts in turn need 39 idle cycles at 705 (Specification 4.5).
     - ``test=chain`` after step 9 (contexts 58 and 59); model test
       ``test_alternating_contexts_need_a_longer_gap``
   * - R28
     - A commit to another context during a same-context run at 705: its
       head refresh waits for a lane that the stream leaves free, with no
       bound stated.
     - M
     - No bound by design; the specification states the wait and the
       waits measured by the model, and a sample that comes first passes
       unprocessed and the next starts cold (Specification 4.3, 4.5).
     - ``test=cenc`` after step 8 (contexts 20 and 21);
       ``runs/lane_schedule.rst``; model
       test ``test_no_refresh_starts_in_cycles_1_to_3``
   * - R29
     - Bursts of 141 beats and 59 idle cycles keep the mean at 705 but
       miss 1,370 beats; the contract gave a rate and no spacing.
     - M
     - The contract bounds the beats in any window of W cycles to
       floor(0.705 W) + 1 (Specification 4.5).
     - Model tests ``test_bursts_miss_beats``,
       ``test_spacing_rule_is_served``; ``runs/lane_schedule.rst``
   * - R30
     - A commit to context 1 in cycle 20 of a 256-beat run of context 0
       at 705: a refresh that starts in cycle 1 of a warm sample is not
       aborted, and local block 1 slips from cycle 380 to 391. The lane
       pool held the refresh read off in cycle 1 only.
     - M
     - A read in cycle 0 already loses the key RAM port to the sample's
       own read. The read is now held off in cycle 2 as well, so no
       refresh starts in cycles 1 to 3 of any sample start
       (Specification 4.3).
     - ``test=cenc`` after step 8 (contexts 20 and 21); model test
       ``test_no_refresh_starts_in_cycles_1_to_3``
   * - R31
     - A map that runs past TLAST costs later well-formed samples of the
       context beats.
     - M
     - Outside the source contract; such a sample's own outcome stays as
       section 3.3 gives it (Specification 4.5).
     - None, since it is outside the contract
   * - R32
     - Rate figures of 711 and 719 and the earlier contract of 640
       disagree across the specification and the run records.
     - M
     - 719 is the model's sustained rate on 256-beat samples, 705 the
       contract and the workload's rate (Specification 4.5, 9.1, 11.2).
     - ``test=workload``; ``runs/lane_schedule.rst``
   * - R33
     - The flow's default still built the old key macro arrangement, so a
       clean build, CI and ``make signoff`` would not have given the
       floorplan that section 10.2 describes.
     - S
     - The facing walls are the only arrangement in
       ``flow/babol_wme/macros.tcl``; the switch and the old branch are gone
       (Specification 10.2).
     - ``make check-floorplan`` in CI (key wall direction)
   * - R34
     - The floorplan check accepted either key arrangement, two walls
       sharing one 20 um channel and a macro past the core edge.
     - M
     - The check holds each key macro's wall direction by x order, adds the
       channels of two facing walls at the top and checks every macro
       against the core.
     - ``make test-check-floorplan``, ``make test-check-floorplan-top``
       (cases key_wall_direction, key_channel, macro_outside_core)
   * - R35
     - Registers of the load, write and next-sample gates still lie west of
       the western key macro (39 load, 57 write-data and 40 next-sample
       registers in the first placement), and 12 clock nets have sinks on both sides of a key
       macro at global route, against the text that none do.
     - S
     - The text now says what holds. The clock budgets of section 8.1, not
       the side of each register, are the target, and they are judged on
       the routed database (Specification 10.2).
     - ``make clock-report`` on the routed database, every mode and corner
       (``runs/key_floorplan.rst``)
   * - R36
     - The change was first judged at global route only, where the old
       arrangement's slew misses had not shown either; the table left out
       the macro clock pin window.
     - M
     - The facing walls are judged on the routed database of the next
       full run, the window included. That run has not been made yet.
     - ``make clock-report`` on the routed database (open)
   * - R37
     - A 3 um row halo cuts rows at both vertical edges of every macro, so
       the key channel loses 187 um2 of rows, the clamps move away from the
       partition pins and registers spill out of the channel.
     - M
     - The row halo stays at 1 um, and no keep-out is drawn in front of
       the walls: with the walls facing, no tree pin was over 60 ps at
       global route without one.
     - Global route trials in ``runs/key_floorplan.rst``
   * - R38
     - The specification text did not match the built halo, did not derive
       the 40 um channel, gave 380 ps of insertion delay in section 8.1
       against 449 ps measured, and described the lanes as a row.
     - M
     - Section 10.2 was rewritten. Section 8.1's figures follow the routed
       run of release 1.1.
     - None beyond this review; section 8.1 is open until that run
   * - R39
     - The 40 um channel takes the M4 escapes of 1,042 pins from two walls,
       with guide demand up to 74 % on M4 in the pin bands.
     - M
     - None needed: global route had no overflow.
     - Routed DRC of the next full run (open)
   * - R40
     - Timing from the key macros to the lanes could suffer from the move.
     - M
     - None needed: the western macro's read path to lane 1 went from -1.5
       to +30.2 ps in the same estimate.
     - Sign-off setup at SS on the routed database
   * - R41
     - The write-data registers now stand against both walls, and hold at
       the western macro's ``wd_in`` pins read -8.35 ps at FF before repair.
     - M
     - None needed beyond the flow's hold repair, whose buffers land in the
       channel.
     - Sign-off hold at FF on the routed database
   * - R42
     - The mirrored eastern macro might lose its grid connections.
     - M
     - None needed: it has the same M4 to M5 vias and straps as the other,
       and the grid check found every shape connected.
     - Sign-off static IR drop on VDD and VSS
   * - R43
     - BIST collars and scan chains might suffer from the move.
     - M
     - None needed: the collars stand beside their macros, and every scan
       flop is on a chain.
     - Sign-off in the BIST mode, ``make scan-sim``
   * - R44
     - Some AHB pins on the north edge stand over the key channel and over
       the eastern key macro.
     - M
     - None needed: pins stood over the eastern macro in the old
       arrangement too and were reached from above it.
     - Routed DRC
   * - R45
     - The key macros stood 0.018 um past the core's north edge, since the
       macro placement rounds up onto the track grid.
     - M
     - The key macros start on the track grid below the edge, and the
       floorplan script stops if one still passes it.
     - ``make check-floorplan`` (core containment)
