Azurite-AME design review
=========================

The plan was reviewed against the statement of work before design work began,
and the specification was then read again for faults of its own. Each row gives
a failing case, worked through to its effect, its severity, the fix that is
now in the specification or the design, and the test or run that covers it.
R1 to R11 are the findings on the plan. C1 to C4 are the cases of a second
reading of the plan. S1 to S4 are faults found in the first draft of the
specification's arithmetic and fetch. E1 to E4 are the findings on the change
plan of release 1.1 (result bit 127 flags a saturated solve, made as a
functional ECO on the layout of release 1.0), whose tests and runs are those of
the patched copy that the ECO builds (``eco/``). D1 to D4 are the findings on
the change plan of release 2.0 (the block of release 1.1 laid out again in an
outline 15% smaller, the layout variant ``compact``). H1 to H5 are the
findings on the change plan of release 2.1 (release 2.0's block with fewer
hold cells, the layout variant ``compact_hold``). The make targets that rows D
and H name for releases 2.0 and 2.1 (``compact-*``, ``compact_hold-*``,
``release-2.0``, ``release-2.1``, ``compare-layouts-2.1``) run at commit
0135daf. F1 to F3 are the faults of the RTL that release 2.2 repairs, found at
the ports of release 2.1 and present since release 1.0.

Bench runs are named by their plusargs (``test=...``) and are listed in the
test plan (Top-level testbench).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Latency counted from engine start. Two 64x64 four-pass CUs fed as fast as ready allows: the second result leaves 17,324 cycles after its last beat, against 9,222.
     - high
     - The final reference and original beats wait for the engine, so the last input beat is the CU's start. The descriptor comes first.
     - ``test=workload`` checks every CU against N(WH/2 + 256) + 6 from its last accepted beat and prints ``cu64_cycles``.
   * - R2
     - One prediction region with in-order drain. A 64x64 CU, then two 16x16 CUs: the third CU's first write waits about 220 cycles for an undrained slot and its result is late.
     - high
     - The prediction store is a circular buffer of 256 slots, each CU's region after the previous one. Only a write to an undrained slot stalls.
     - ``test=sequence``: 64x64, 16x16, 16x16, 32x16 with every bound checked, then again with ``pred_ready`` held low for 5,000 cycles (stall, no overwrite).
   * - R3
     - Four-pass stop. The result carries v4 + d4 with the cost and prediction of v4.
     - medium
     - The fourth pass applies no update and skips its solve. The result carries the vectors the last pass predicted with.
     - The model's ``workload`` case and ``test=workload`` compare result vectors and drained prediction of every four-pass CU.
   * - R4
     - BIST start with a CU half loaded and a drain stalled. March C- overwrites both with no error.
     - medium
     - A request closes the descriptor port and waits until the block is empty and drained. Every store is empty afterwards.
     - ``test=bist_busy``.
   * - R5
     - Toggle crossing after a reset of one domain. After an odd number of transfers both toggles are 1, and a core reset alone reruns the held command.
     - high
     - Both ends of the crossing are reset by either reset, each synchronized into its own domain. A command in flight across a core reset is answered with status 2.
     - ``test=crossing`` (resets of each domain after odd and even transfer counts, command in flight) and ``test=reset`` (access in the first cycle after release).
   * - R6
     - Synchronous reset behind a closed clock gate. A drain stalled by ``pred_ready`` keeps its valid through a reset.
     - high
     - Every stage clock gate is forced open while its domain is in reset.
     - ``test=reset``, with a core reset under east backpressure, one while the issue waits on undrained slots, one with only a drain stalled by ``pred_ready`` and one with the vector stage idle between passes, and the four-state reset check (``make checks``).
   * - R7
     - A port takes a transfer at the edge where its logic enters reset.
     - medium
     - Three-stage synchronous reset. The second stage closes the ports one cycle before the third resets the logic.
     - ``test=reset`` asserts each reset with valid and ready high on every port.
   * - R8
     - Channel rows beside macros get no well taps, and the upper rows of a tall channel lie beyond the 30 um tap distance.
     - high
     - The floorplan script places a tap in every channel row.
     - The floorplan check counts taps per channel row, and the early sign-off run judges the tap rule.
   * - R9
     - Cell count and area were underestimated, and the lane count was ambiguous.
     - medium
     - Per-unit estimate in the plan. The outline follows the first synthesis, and two lanes stay if the count is confirmed high.
     - First synthesis, per-unit counts in the run records.
   * - R10
     - The prediction stacks break the flush rule and have no height margin.
     - medium
     - The lower macro of each stack is exempt from the flush rule, and the stack keeps both halos clear.
     - The floorplan check knows the exemption and checks every halo.
   * - R11
     - The SDC names the BIST select pin by a fixed hierarchical path that a flat netlist may spell differently.
     - low
     - The constraints find the pin by query.
     - The early sign-off run in CI, in ``func`` and ``mbist``.
   * - C1
     - A legal four-cycle core reset (4.02 ns) with the ring request toggle at 1. The core end is running again before the ring end, which samples every 4 ns, has cleared, so it repeats the old command, and a pulse this short can also be missed by the ring end.
     - high
     - Each reset pin must be held at least 20 ns (five ``ring_clk`` periods), so both ends of the crossing see the reset before either leaves it.
     - ``test=crossing`` sweeps a 20 ns core reset in 36 steps across a read with the request toggle at 1 and checks that no command runs twice, and the ring node's unit test applies 16 such resets.
   * - C2
     - Nothing gave the size or the position of the reference window. A 16x16 CU with a 48x48 window hangs a block that waits for 1,024 beats, and a window around the undisplaced CU makes every fetch clamp.
     - high
     - The window is W + 32 by H + 64 samples, sent in rows of whole 12-sample words, and lies around the CU displaced by the integer part of its initial centre vector.
     - Every bench case sends exactly the specified beat count. ``edges`` holds initial vectors of 100 pel and more.
   * - C3
     - A unit's answer with hop count 0 is consumed by the next unit as a command, and an answer can collide with a passing frame on a ring without ready.
     - medium
     - Header bit 7 marks answers, which every unit forwards unchanged. The controller keeps one command outstanding on the ring. A frame that still arrives during an answer is dropped and counted.
     - ``test=ring`` with a second unit modelled downstream in the bench.
   * - C4
     - No rule for a zero or near-zero pivot. A 6-parameter CU with only vertical edges has three zero rows, and a constant diagonal ramp leaves a rounding residue as pivot.
     - medium
     - A pivot below 1024 (after normalization to 24 bits) skips its unknown, whose update is zero.
     - The ``degenerate`` case (flat, vertical edges only, constant ramp) in the model and in ``test=cases``.
   * - S1
     - 4-parameter regressors scaled by W overflow the 40-bit sums when H > W. At W = 16, H = 64, ``(Gx y) >> 4`` reaches 2^15 and 1,024 products of 2^30 exceed 2^39.
     - high
     - Both position terms are scaled by ``2^(max(log2W, log2H) + 1)``, which keeps every regressor within 14 bits.
     - The model's width checks over extreme content, and the ``sizes`` case with 16x64 and 64x16 CUs.
   * - S2
     - The error ``16 O - P`` needs 15 bits, and a 64x64 CU of extreme content brings ``sum e phi`` to 2^39, the edge of a 40-bit sum.
     - medium
     - The sums take ``E = e >> 1``, and the vector update doubles the solution.
     - The model's width checks.
   * - S3
     - A pivot just above the threshold gives an update of hundreds of pel, so the next pass predicts from the clamped window edge.
     - low
     - Each update component is limited to 256 (16 pel) per pass.
     - The ``degenerate`` and ``edges`` cases (``test=cases``, ``test=edges``).
   * - S4
     - At the top edge, rows ``Y0 - 2`` and ``Y0 - 1`` both clamp to row 0. Fetching clamped rows in pairs then reads one macro twice in a cycle.
     - medium
     - The fetch reads aligned row pairs and clamps the pair index, so each cycle reads each macro once.
     - ``test=edges``, and the front-end unit test of vectors that clamp on every edge.
   * - E1
     - A new flop joined to the nearest clock leaf lands on the solver's or the drain's gated clock. That gate is closed in the cycle that starts a CU, so the flag of a saturating CU is not cleared and the next CU also reports 1.
     - high
     - The flag register lives in the sequencer on the ungated clock. The ECO joins each new flop to the nearest leaf of the branch that the ECO's synthesized netlist gives it (the same port or clock-gate output), and reports the branch of the leaf it chose.
     - ``test=cases`` with ``saturation_mix``, whose flags run 1, 0, 1, 1, 0, 0, 1, 0, 1, 1, 0, 1, 0 from CU to CU, on the RTL and, in sign-off's gate-level simulation, on the ECO's netlists; sign-off's equivalence (clocks) on the ECO's final netlist. A flag flop on the solver's or the drain's gated clock fails ``test=cases``, ``test=backpressure`` and ``test=reset``.
   * - E2
     - Every saturating case saturates in pass 1 only, so a flag that records pass 1 only, or drops the last solve, passes every test.
     - medium
     - ``saturation_mix`` adds CUs that saturate only in pass 2 or only in pass 3, 4-parameter ones among them. The case generator checks the passes of each CU's saturations, and their kind, against the model's trace and fails on a mismatch. No CU was found that saturates in a solve with a zero update, or in scaling: a search reached 2^27.9 and 2^25.5 against the limit of 2^31, and bounds of about 2^30.5 hold for both (``tests/cases/README.rst`` in the patched copy), so the last solve of a saturating CU is pass 3 of a four-pass CU.
     - ``test=cases`` and ``test=backpressure`` with ``saturation_mix``. A flag that records pass 1 only, or drops the pass-3 solve, fails both. Scale saturation is tested in the solver's unit bench (``make functional-eco-unit``). A zero-update saturating solve is not tested.
   * - E3
     - The reset run streams no saturating CU, so a flag that has no reset and is cleared only when the result is written passes it.
     - medium
     - The flag is reset by the core reset and cleared at each CU's start. The reset run resets the core one pass into a saturating CU and requires 0 from the next, plain CU, sent in the first cycle after the release, and resets the ring alone at the same point and requires the flag unchanged.
     - ``test=reset``. A flag cleared only at the result write, with no core reset, fails it.
   * - E4
     - ``result_data[127]`` has no constant driver to remove. Synthesis keeps every register, so ``u_sequencer.result_word[127]`` and ``u_east_port.result_data[127]`` are flops, and the gate that really goes is not named.
     - medium
     - The changed register is ``result_word[127]``. Its input logic is replaced from the ECO's synthesized netlist, and the one gate that held it at 0 (``_199420_``) is removed by name and listed under the frozen table's ``except``.
     - The ECO configuration's ``frozen`` and ``equiv`` checks.
   * - D1
     - A compact build made as a flow setting alone synthesizes the design description at the root, which is release 1.0's function with bit 127 held at 0. Every ``result.hex`` of the 1.0 cases has bit 127 clear, so the 1.0 bench passes it and release 2.0 ships without the flag.
     - high
     - The variant's make sets its design files to the patched copy's and lays out the netlist that synthesis gives that copy (``build/functional_eco/synth``). Its sign-off configuration names the patched design description, netlist and workload, as the ECO's does.
     - The compact configuration's ``bench`` (its run of ``saturation_mix`` among them), ``equiv`` and ``gatesim`` checks (run 20), and the equivalence proof of the compact placed netlist against the patched RTL in CI (``make compact-equivalence``).
   * - D2
     - The floorplan check holds every layout to 52% starting utilization within one point, so it fails the compact layout (61.97%) by construction.
     - medium
     - The check reads ``CORE_UTILIZATION`` from the layout's own settings (``flow/config.mk``, then ``flow/compact.mk`` for the variant): 52% for releases 1.0 and 1.1, 62.0% for release 2.0. It also holds the DEF's outline to ``DIE_AREA`` and ``CORE_AREA``.
     - ``make check-floorplan`` and ``make compact-check-floorplan`` in CI, and their bad-input tests, which must fail on the other releases' figure (62% on release 1.0's placement, 52% on the compact one).
   * - D3
     - A third sign-off in one release run does not end within a working session: run 19 took 207 minutes for two.
     - medium
     - ``make release-2.0`` rebuilds the layouts of releases 1.0 and 1.1, compares their DEF and GDS with run 19's by SHA-256 (``runs/r19_layouts.sha256``), and signs off only the compact configuration, with its ``mbist`` variant and the project's checks. ``make views RELEASE=2.0`` is a step of its own.
     - Run 21, the release run of release 2.0.
   * - D4
     - The plan counted 89 rows. An ASAP7 row is 0.27 um, so the 192.24 um core is 712 rows, and 89 is the count of 2.16 um snap steps. The macros take 19,663 um2.
     - low
     - The settings and documents give 712 rows.
     - The floorplan check's outline line (712 rows) and the floorplan stage's cell and macro areas (16,977 and 19,663 um2).
   * - H1
     - Each chain is already stitched west to east inside its band, so its hops are a few um long, and a hop with no skew has about 15 ps of hold at FF, which is the ECO's margin. Reordering hops by clock arrival would remove few cells.
     - high
     - The hold cells were counted by class first (run 22). Scan input cells sit on hops between two leaves, where the 5% derate on both unshared branches costs 5 to 10 ps, while the nominal skew is under 1 ps. Release 2.1 restitches each chain's core flops leaf by leaf after the tree is built, keeping each chain's flops, the ring segment and lockup latch, and each synchronizer's stages together.
     - Run 22's count of scan hops by skew; run 23 (hops between leaves 8,360 to 1,052, scan input cells 5,139 to 1,031); the scan check and the scan shift simulation of all 16 chains on release 2.1's final netlist; run 24's table.
   * - H2
     - The kit's macro model gives every input 50 ps of hold, and with the macros on their registers' leaf level each of the 1,992 inputs needs about 40 ps more at FF than its path gives: 7,088 of release 2.0's 12,857 hold cells.
     - high
     - For release 2.1 each macro is clocked from a higher level of its leaf's tree, through a copy of that level's buffer placed on it and a buffer beside the macro, at least 45 ps ahead of the leaf at FF on the placement's estimate. The lead is bounded above by the read data's hold at SS, because the macro's 218 ps clock to output does not scale with the corner. The specification's clocking section gives the rule for release 2.1 only.
     - Sign-off's hold and setup at the release bars and the SRAM-port check in run 24; ``make sram-clock-report`` (input hold at FF, read data hold at SS and FF, setup of both at SS, before and after); the count on release 2.1's final DEF (SRAM input cells 7,088 to 358 in run 23).
   * - H3
     - A capture scene or a new clock tree setting in a shared script changes release 2.0's layout, so its DEF no longer equals run 21's. The flow has no TT corner for capture.
     - medium
     - Every change is a setting of the variant (``flow/compact_hold.mk``), and the shared scripts keep today's values as defaults. Capture joins the scenes of the clock tree and routing repairs and the ECO's loop that frees ``test_mode`` and ``scan_en``. Capture is judged at SS and FF.
     - The SHA-256 comparison of the six DEF and GDS files of releases 1.0, 1.1 and 2.0 in run 24 (and two rebuilds of release 2.0 in run 22); ``make capture-timing RELEASE=2.1`` (hold +15.0 ps at FF and +27.3 ps at SS in run 23).
   * - H4
     - The checkout held only the first eight digits of release 2.0's digests, and the layout comparison rejects a digest that is not 64 characters long.
     - medium
     - Release 2.0 was rebuilt from the checkout before any shared script changed, its digests checked against the eight digits and committed in full (``runs/r21_layouts.sha256``). Run 21's sign-off reports were still in its build folder, so the release table reads them.
     - The committed digest list; ``make compare-layouts-2.1`` in run 24.
   * - H5
     - CI took 20.6 minutes at release 2.0, over its 20-minute aim, and placing release 2.1 in CI would repeat release 2.0's placement, since the two releases share the netlist, outline and placement.
     - low
     - Release 2.1 changes nothing up to placement, so CI gains only the hold count's bad-input test (about 1 s), and nothing leaves CI.
     - The CI time measured on a fresh clone, in run 24's record and the README.
   * - F1
     - From an idle block, a descriptor offered 11 or 12 ``clk`` cycles after the ring write of ``CONTROL`` = 1 is taken at one of the two edges after the request pulse, because ``desc_ready`` is registered from ``bist_close``, and the controller's registered ``block_idle`` was formed before the descriptor showed in ``loading``. The test then runs over the CU's sample writes: one pass, cost 0, the descriptor's vectors and a lost prediction.
     - high
     - The BIST controller judges ``block_idle`` only after two cycles in its wait state, when the value it reads was formed after ``desc_ready`` fell, so the test starts only after an edge at which ``desc_ready`` was low and no descriptor was taken since. The same lag was sought in every west transfer and idle term. The two cycles follow the two register stages between ``bist_close`` and the ports, and a change to either must change them.
     - ``test=bist_race``: descriptor arrival swept over 25 offsets at three ``ring_clk`` phases, with results, predictions and west transfers checked against the ``BIST_STATUS`` spans; it failed at offsets 14 and 15 on the earlier RTL (run 25).
   * - F2
     - The vector stage rounds with ``(t + 64) >> 7``, so a positive sum halfway between two 1/16 pel steps rounds up, where VVC rounds it toward zero. A 16x16 6-parameter CU with ``v1 = (4, 0)`` on its own VVC prediction runs four passes and returns refined vectors in place of one pass, the vectors sent and cost 776.
     - high
     - Every point of the vector stage, the centre vector included, rounds with ``(t + 64 - (t >= 0)) >> 7``, and so do the model, the testbench's own vector stage and the front unit bench. The specification's Vector stage gives the one formula. The cases were regenerated.
     - Case ``vector_ties`` in ``test=cases`` (ties of both signs in x and y, every width and height, centre ties, a tie below the 16-bit limit), which failed on the earlier RTL; the model check's rounding test; the front unit bench (run 25).
   * - F3
     - The BIST controller drops ``bist_running`` at the edge of its ``bist_done`` pulse, and the register block sets its done bit one edge later, so one read in a few at the end of a test returns 0, which is what an aborted test leaves.
     - medium
     - ``BIST_STATUS.done`` reads the pulse or the held bit, and a request in the pulse's cycle clears the held bit rather than leaving done set through the new test. Requested to running and the final ``BIST_FAIL`` and ``BIST_CYCLES`` at done were checked for the same gap.
     - The second part of ``test=bist_race`` (``test=bist_status`` alone): read trains stepped one ``clk`` cycle at a time across the end of 80 tests, every read requested, running or done in that order; it failed at 2 of 80 steps on the earlier RTL (run 25).
