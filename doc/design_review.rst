Design review
=============

The plan was reviewed twice before design work, each time from the statement of work and the
plan alone. The reviews worked concrete cases through the plan and reported only faults that
they could show. The first review found ten faults (R1 to R10), the second six more (S1 to S6).
The table gives the failing case, its severity, the fix in the specification or the reason for
none, and the test or run that covers it.

Testbench runs are named by their plusarg, for example ``+test=workload`` of the top-level
testbench. The decoder bench and the crossbar unit bench are named by their module.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The decoder's clock gate is closed during reset. Its synchronously reset registers (control
       state, fetch valid, report valid) get no edge, so they are unknown after power-up and stale
       after a reset in mid-traffic. A stray fetch or report can then starve a bank's writes and
       deadlock the carrier.
     - high
     - The gate is open while the decoder's reset is asserted and from a job until its report is
       taken. The minimum core reset length (16 cycles) covers the synchronizer, the gate's latch
       and the gated registers' reset edges.
     - ``+test=core_reset`` (resets in slots 1 and 2 and in mid-decoding, two of them at the
       16-cycle minimum, then traffic), ``+test=both_resets``, the ``viterbi_decoder`` bench's
       ``+test=reset`` runs, on RTL and on both netlists from four start states, and the
       four-state simulation after reset of both final netlists (``make four-state-LEVEL``)
   * - R2
     - A configuration applied at the first strobe with no candidate in flight never lands in
       continuous reception, or lands between part 1 and part 2, so part 1 is unmasked with one
       H-RNTI and the CRC masked with another.
     - high
     - One configuration per subframe. A carrier copies the newest applied snapshot at the
       transfer that opens its subframe and keeps it until its part-2 result. Newer snapshots
       wait.
     - ``+test=config`` (case r2_config: H-RNTI, enables, threshold and floor written in every subframe of
       continuous traffic)
   * - R3
     - A part-2 transfer can block a port for good: after a core reset in slot 1 or 2, a lost
       part-1 transfer or an enabled code that is never sent, the first part-2 transfer waits for
       a decision that never comes.
     - high
     - Part 1 closes when every enabled code is complete, at the first part-2 transfer or at the
       second strobe. Incomplete candidates are left out. Part-2 transfers with no decision
       pending are accepted and dropped. After a core reset ``softN_ready`` stays 0 until the
       snapshot is applied.
     - ``+test=review`` (case r3_close: missing transfer, absent code, close by strobe, recovery),
       ``+test=core_reset`` (resets in slots 0, 1 and 2)
   * - R4
     - The partitions were packed at 73% (3,000 um\ :sup:`2` of cells and 3,112 um\ :sup:`2` of RAM in
       70 x 120 um) while the top band sat near 19%, and the partition holds the shuffle network
       and the ACS loop.
     - high
     - Partitions are sized from their trial synthesis at no more than 60%. The north band takes
       only what the top needs, and the outline stays at 56%.
     - floorplan run at the first synthesis with the per-level utilization script, the decoder's
       congestion map and placed timing
   * - R5
     - The prefetched word lands in the branch-metric input register in the middle of a step, so
       ACS cycles 4 to 7 of step k use the soft bits of step k + 1.
     - medium
     - A step register is loaded from the input register at each step boundary. The 4-cycle
       access still ends at the input register.
     - ``viterbi_decoder`` bench against the model's decoder cases with 0 to 3 cycles of bank
       contention
   * - R6
     - Decoders that start together finish together, and ``report_*`` had no ready, so
       simultaneous reports are lost. A lost part-1 report leaves a carrier undecided and its port
       blocked.
     - medium
     - ``report_*`` has valid and ready. A round-robin ``report_arbiter`` with a ``DECODERS``-deep
       queue feeds the selector and the CRC checker.
     - ``+test=workload`` (16 candidates complete in one cycle, so three decoders start and
       report together, and every candidate is reported once)
   * - R7
     - The last part-1 transfer completes steps 14 and 15 in one cycle while reads hold the bank,
       and the input unit's one-word holding register overflows.
     - medium
     - A write FIFO in the input unit with ready on its free count. The FIFO is now 8 words
       (see S2). The budget row for the bank write is 5 cycles.
     - ``bank_crossbar`` unit bench (three decoders reading the bank being written),
       ``+test=stalls``
   * - R8
     - With one enabled code the ratio test has no runner-up, so any fixed stand-in either always
       or never detects.
     - medium
     - The best metric is tested against the FLOOR register. The rule now applies whenever fewer
       than two candidates are complete (see S6).
     - ``+test=review`` (case r8_floor: one-code carrier with the code sent and with noise only)
   * - R9
     - Scan ports and the floorplan were fixed for three decoders while four are accepted: 20
       chains on 16 ports, and four 70 um partitions do not fit the outline.
     - medium
     - The scan width is 4 x ``DECODERS`` + 4, settled with ``DECODERS`` at the first synthesis
       and before the pin order. The floorplan rules are given for four decoders as well.
     - scan shift simulation through every chain, floorplan check of pin sides and chain count
   * - R10
     - The locked cell limits (30,000 per decoder, 12,000 for the top) are twice the planned
       split, so the size check would pass three times the planned cells.
     - medium
     - Not changed. The limits are a ceiling against runaway synthesis, at twice each level's
       estimate, because synthesis settings alone move the count by half. The size of about
       52,000 placed cells is tracked by the project's own count and set by ``DECODERS``.
     - cell count per level after every synthesis, recorded in runs/
   * - S1
     - Codes 0 and 1 are enabled. Code 0 carries the message (39 soft bits of magnitude 30, one
       of magnitude 5 with the wrong sign) and code 1 is silent. On the path cost alone code 0
       scores 5 and code 1 scores 0, so the silent code is chosen and the message is lost.
     - high
     - Each decoder also sums the magnitudes S and reports M = S - 2C. Selection, ratio and
       floor use M, largest best. Code 0 now scores 1,165 and code 1 scores 0.
     - ``+test=review`` (case silent_code: silent code, then weak noise on code 1)
   * - S2
     - One part-2 transfer completes up to four steps (the last one completes steps 33 to 36).
       A FIFO that allows for two steps per transfer loses words, and the candidate never
       completes or is decoded with old words.
     - high
     - The write FIFO has 8 words. ``softN_ready`` is high only if 4 words fit beyond every
       queued word and every word of a transfer accepted in the current cycle.
     - ``bank_crossbar`` unit bench (last part-2 transfer while three decoders read the bank),
       ``+test=stalls``, ``+test=workload`` (part 2 of every code on every carrier)
   * - S3
     - The asynchronous assertion of a reset reaches synchronously reset flops at different edges.
       The result queue's read pointer resets one edge before ``result_valid``, and with
       ``result_ready`` high a wrong word is taken as a result. Handshakes towards ``reg_clk`` can
       misfire in the same way.
     - high
     - Each reset passes two more flops without asynchronous pins after the synchronizer, so the
       logic sees both edges synchronously. The minimum reset lengths include them.
     - ``+test=core_reset`` (minimum-length resets with ``result_ready`` high),
       ``+test=both_resets`` (overlapping resets at random lengths and offsets),
       ``+test=crossing`` and ``+test=reset_crossing`` (writes and resets at every offset into a
       snapshot transfer), and the crossing check of sign-off at both levels
   * - S4
     - A carrier receives 39 of its 40 part-2 transfers and the next subframe starts. Nothing
       closes part 2, so the next subframe's first part-2 transfer becomes the missing 40th and
       every later subframe is out of step.
     - high
     - The next subframe's first part-1 transfer of a code that the subframe's snapshot or the
       newest one enables closes part 2: an incomplete result under the old configuration, the
       count cleared, then the new snapshot.
     - ``+test=review`` (case part2_close)
   * - S5
     - The first part-2 transfer must close part 1 but waits for the decision that needs the
       close, and a registered ready cannot fall in time for it.
     - high
     - The first part-2 transfer is accepted into a holding register. Its acceptance closes part
       1, and ``softN_ready`` stays 0 until the decision.
     - ``+test=review`` (cases r3_close and lone_candidate: part 1 closed by the held transfer
       with a code one transfer short)
   * - S6
     - Codes 0 and 1 are enabled and code 1 is one transfer short, so only one candidate is
       complete. The ratio test has no runner-up and a noise candidate can be accepted.
     - medium
     - The floor applies whenever fewer than two candidates are complete.
     - ``+test=review`` (case lone_candidate: message passes the floor, noise fails it)

Changes after the reviews
-------------------------

One fix of the reviews was changed later, when a run showed that it failed (L1). That change was
then reviewed from the requirements, the plan, *Floorplan*, the run records, the
pending list and the flow scripts, and the review found five faults (V1 to V5). Where a run showed
a case to be wrong, the row says so with its figure.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - L1
     - R4's partitions at no more than 60% leave the top a band of 22.68 um over the row of
       partitions, since the die is fixed at 56% and the top came out at 2,700 um\ :sup:`2` with
       its banks. Its global routing overflows by 120,217 tracks. Opening M6 and M7 of the
       partitions to the top leaves 80,593.
     - high
     - Partitions start at no more than 68% (67.9%, 86.40 x 126.36 um), which gives the band
       39.42 um. The partition keeps M2 to M7 and stays closed to the top.
     - ``runs/hsscch_detector_band.rst`` (probe, 14 tracks of overflow), the partition's and the
       top's routed runs in ``runs/README.rst``
   * - V1
     - L1 reverses R4. The partition's cell rows are 64.2% full at the start and the placement
       reached 73.1% of the core, while the band's rows are about 29% full. The placement density
       went from 0.62 to 0.70 and the floorplan check's placed-utilization rule from 70% to 80%
       with it, and only two band heights were probed. The 22.68 um probe's demand was said to come
       from units strung along the band.
     - high
     - The 70% rule is back, and the flow starts the partition at 64% (86.40 x 134.19 um, 68.9%
       placed, density 0.66), which leaves a band of 31.59 um. The case about the band's demand
       is wrong: fencing the band's units along the data flow raised the overflow at 31.59 um from
       21,498 to 45,919 tracks and cost 150 ps of placed slack. The overflow lay under the row of
       bank RAMs, and with the banks in pairs along the north edge and a tenth of M4 to M7 kept
       for the detailed router the top routes globally without overflow. The 68% layouts were
       built before that result and miss the 70% rule (73.2%). The default 64% layouts were then
       built in full: the partition routed clean in nine passes, and the top routed globally
       without overflow after 60 extra iterations and in detail clean in 22 passes.
     - ``runs/viterbi_decoder_split.rst``, ``runs/hsscch_detector_band_b.rst``,
       ``runs/viterbi_decoder_final.rst``, ``runs/hsscch_detector_final.rst``, the floorplan
       check in CI
   * - V2
     - The add-compare-select loop misses setup at SS: -72.3 ps routed at 68%, with no SLVT cell,
       and the read-select flops of the path metric store drive 22 fF at 277 ps of slew.
     - high
     - The read-select register has four copies, each serving four butterflies (an RTL change,
       checked by both benches and the mutants). The repairs after the tree and on the global
       routes aim at 40 ps of margin, cells on paths short of it are swapped to SLVT within 12% of
       all cells, again after legalization and on the routed database, scan flops may be resized,
       and the partition's tree uses SLVT buffers. At the global routes the 64% partition had
       +1.1 ps and the 68% one -31.4 ps (from -100.2 ps before the swap after legalization). The
       68% partition's clean route missed by 64.6 ps on its extracted wires, and its ECO reached
       +10.1 ps on those wires before rerouting what it changed. The 64% partition reached
       +26.7 ps at the global routes, -39.2 ps extracted after its clean route, -42.6 ps after
       the ECO's first round (whose repair had used estimated wires for the nets it changed)
       and -12.7 ps at 5 endpoints after a second round on the first round's extracted wires,
       with 8.1% SLVT. That path crossed three nets whose loads lay in one group 37 to 95 um from
       the driver. The ECO's rounds 3 and 4 put one repeater half way to each such group, with
       every unchanged cell locked in legalization, and the loop meets setup at SS: +10.0 ps in
       the recorded whole sign-off run of round 5 (SIGNOFF PASS), hold +12.0 ps at FF. The same repeaters with
       the cells free moved neighbours whose rerouted nets doubled their load (-27.8 ps), and a
       fifth round on nets whose loads spread round the driver gave -28.9 ps. Neither was taken.
     - ``runs/viterbi_decoder_split.rst``, ``runs/viterbi_decoder_route.rst``,
       ``runs/viterbi_decoder_final.rst``
   * - V3
     - The partition's detailed route was capped at four passes and its stage checked only for
       unrouted nets, so fill, GDS and views went ahead with 386 violations and 76 shorts, and the
       ECO stage was off.
     - high
     - The cap is gone (the router's own 64 passes), and the routed stages of both levels fail on
       any violation or short in the router's report, on antenna violations and on open nets. On
       the capped database's report the check failed with 419 violations, 83 of them shorts. The
       68% partition then routed clean in fourteen passes, and the top in six. The ECO stage is on
       at both levels and also repairs slew and capacitance, and the router's leftovers are ripped
       up and routed again before the check. The 64% partition's final GDS passes routing, DRC
       and LVS in a whole sign-off run. The top's router now ends at 16 passes before that
       rip-up, after one violation held it for nine passes of up to 6 minutes.
     - ``runs/viterbi_decoder_route.rst``, ``runs/hsscch_detector_route.rst``,
       ``runs/viterbi_decoder_final.rst``, ``runs/hsscch_detector_final.rst``
   * - V4
     - Static IR drop sums to 3.16% on VDD and 3.15% on VSS against 3% per rail. The shorter
       partition is crossed by fewer M8 straps, and the top's M8 and M9 at a 21.6 um pitch left it
       2.46% against its 2% share.
     - medium
     - The top's M8 and M9 straps are at a 10.8 um pitch, which doubles the M9 supply pins and the
       M8 straps over the partitions. Sign-off measured 0.64% on VDD and 0.69% on VSS in the 64%
       partition's final GDS, and 1.29% and 1.51% in the final top's recorded run. ``make
       targets`` sums them to 1.94% and 2.20% against 3% per rail.
     - ``runs/hsscch_detector_route.rst``, ``runs/viterbi_decoder_final.rst``,
       ``runs/hsscch_detector_final.rst``, ``make targets``
   * - V5
     - Insertion 558.8 ps against 400 and whole-design skew 151.1 ps against 60. The top's tree
       reached the partitions' clock pins at 167.6 to 185.3 ps, two of them near the row's ends.
     - medium
     - The partition's clock pin is in the middle of its north edge, so that every copy's pin
       lies at its centre whatever its orientation, and its tree uses SLVT buffers (246.6 ps of
       insertion at SS in its view, from 285.2 ps). The top's tree then reached the three pins at
       120.9 to 131.1 ps. Each bank RAM has its own clock buffer beside its request register's
       leaf buffer, instead of loading that leaf net. Not closed: on the 64% partition's final
       layout and the routed top without its repair, the whole design had 511.7 ps of insertion
       and 172.3 ps of skew at SS. The bank RAMs' buffers sat behind long wires (clocks at
       416.8 to 511.7 ps), and ``u_decoder0``'s root buffer saw 171 ps of input slew. On the
       final top, built by the committed flow on the partition's final views, ``make
       clock-tree`` in the ``make signoff`` from an empty build folder at commit 053c8f0 gives
       450.6 ps of insertion and 122.7 ps of skew at SS, and the partition alone 44.5 ps of
       skew against 20.
     - ``runs/hsscch_detector_route.rst``, ``runs/hsscch_detector_final.rst``,
       ``make clock-tree``

Clock plan review
-----------------

The clock plan of release 1.1 (*Floorplan*, sections Clock tree, Clocking and Clock budget)
was reviewed from the statement of work and the plan alone. The review worked cases through
the plan with figures and found eighteen faults (C1 to C18). The plan was changed where the row
gives a fix, and the row gives the reason where none was needed.

Of the runs in the last column, ``make clock-tree``, flat timing, sign-off in both modes, the
scan flushes, the floorplan check and ``make pictures`` ran on release 1.1's final layouts
(``make signoff`` at bf4ab09, ``runs/make_signoff.rst``, section Release 1.1) and passed. The
stage reports are those recorded in ``runs/hsscch_detector_clock.rst`` and
``runs/viterbi_decoder_clock.rst``. C13's run on a bad input and C15's comparison of the spine
cells were not made again on those layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - The window P + b - 60 to P + a + 60 (318 to 418 ps at SS) bounds each top sink against the
       partitions' sinks but not the top's sinks against each other: top registers at 318 and 400
       ps both pass it, which is 82 ps of whole-design skew against 60.
     - high
     - Every core_clk sink is aimed at one common mean M and must lie within M ± 30 ps
       (*Floorplan*, section Clock budget). The stage balances each quarter's mean to the
       partitions' mean.
     - ``make clock-tree`` on the final layouts (whole-design skew), the clock report of the top's
       clock tree stage (quarter means against M)
   * - C2
     - The 400 ps cap, a common mean and the ±30 ps window cannot all hold at the partition's own
       targets. At 285 ps from its pin to its latest sink, the partitions' sinks reach 380 to 400
       ps, so the top's mean must stay 20 ps below theirs. 400 = 115 + 285 also leaves no margin
       for the route (6 ps in release 1.0).
     - high
     - The budget is derived from the common mean: M + 15 ps at most 385 ps, with 15 ps for the
       route and the top's IR drop, and P = 120 ps, so the partition may take 250 ps to its mean
       sink and 260 ps to its latest behind its pin, which is 270 ps measured alone from its port's
       BUFx4 driver. ``make clock-tree`` holds the partition alone to 270 ps.
     - ``make clock-tree`` (partition alone 270 ps, whole design 400 ps) on the final layouts of
       release 1.1
   * - C3
     - The plan stated the hold shift backwards: top registers moving later help hold into the
       partitions and cost it out of them. The bank RAMs move from 383.0 to 450.6 ps to about M -
       10 ps, which costs paths into the banks up to about 90 ps of setup, not mentioned.
     - high
     - Corrected in section Clock budget. The request paths had at least +287.6 ps of slack at SS
       in release 1.0. Hold at the boundaries is judged on the final layouts by flat timing and by
       sign-off at both levels.
     - flat timing on the final layouts (pair slack table at SS, hold at FF), sign-off hold at FF
       at both levels
   * - C4
     - Shift hops between the top's quarters, between the levels and between ``reg_clk`` and
       ``core_clk`` could see 60 to 200 ps of skew at 10 ns with no hold repair.
     - high
     - None needed in the structure: no chain mixes clocks or levels (section Scan), so no shift
       path crosses between the clocks or the levels. Hops between the top's quarters are timed in
       ``shift`` at SS and FF by sign-off, and the flow repairs their hold with the scan enable
       left free. Stated in section Clock budget.
     - sign-off hold in ``shift`` at FF at both levels, ``make scan-flush-LEVEL`` on the final
       netlists
   * - C5
     - The port budgets count from each level's own mean arrival, which the plan never made equal
       (8 ps apart at SS by its own figures). A skewed spread can pass 60 ps of skew with sinks
       37.5 ps from the mean.
     - medium
     - The stage brings the mean of the top's registers, split into four groups of equal count, to
       the partitions' mean at SS, less the 16 ps that the register trees grow on the global
       routes. ``make clock-tree`` reports the difference of the two levels' means on the final
       layouts, and every sink must lie within M ± 30 ps.
     - the top's clock tree stage and global route reports, ``make clock-tree`` (difference of the
       means)
   * - C6
     - The spine was given as about 56 um of wire, while its positions give about 120 um, and it
       was not said whether the 115 ps was derated.
     - medium
     - P is measured on the placed spine with the 5% late derate at the clock tree stage. The
       budget uses 120 ps and about 120 um.
     - the clock report of the top's clock tree stage (arrival at each partition pin at SS and FF)
   * - C7
     - The 400 ps cap was derived as if the 40 ps setup uncertainty covered the derates' cost on
       paths between the levels. Sign-off applies both. Partition 2 also shares the east branch,
       not only the root.
     - medium
     - Restated: the cap keeps the derates' cost to about 40 ps on top of the uncertainty, which
       the paths between the levels carry (at least +287.6 ps of slack at SS in release 1.0).
       Copies 0 and 1 share the least and are the worst case.
     - flat timing on the final layouts, setup at SS and hold at FF on the bank request and return
       paths of every pair
   * - C8
     - The clock gate's enable is captured about 200 ps before the wake-up registers launch, and
       the delay buffers of the free branch may track the gated branch only at SS.
     - medium
     - None in the structure: sign-off times the gate's enable as a clock-gating check in ``func``
       at SS and FF, and ``make clock-tree`` holds the wake-up registers with every other sink to
       the partition's skew at both corners (release 1.0: 151.6 to 153.0 ps among 142.5 to 170.9 ps
       at FF).
     - sign-off setup and hold in ``func`` at both corners, ``make clock-tree`` at FF
   * - C9
     - The survivor RAMs' buffers hung on branch nets after the tree builder ran would repeat the
       top's release 1.0 fault: an unbalanced stub and extra load on a balanced branch.
     - medium
     - After the RAMs' buffers are hung, every leaf buffer, the RAMs' included, is sized to bring
       its sinks to the median leaf arrival, so that the load that a RAM buffer adds to its branch
       is measured and made up on every leaf of that branch (*Floorplan*, partition section Clock
       tree).
     - the partition's clock tree stage (RAMs at 257.3 and 258.6 ps among leaves at 250.4 to
       261.8 ps at SS in the estimate), ``make clock-tree`` at SS and FF
   * - C10
     - A 10 ps RAM lead set in whole BUFx4 steps lands anywhere from 1 to 19 ps, measured against a
       quarter's mean rather than the registers that launch into the RAM, and the quarter trees
       were not balanced against each other.
     - medium
     - The groups of equal count give trees of equal depth (registers within 12.9 ps of each other
       on the global routes of the last build). The RAMs' lead is 10 ps against the mean of their
       pair's register group, set by the count of delay stages and the size of the last one. Hold
       at the RAM inputs is judged at FF by flat timing on the final layouts.
     - the top's clock tree stage and global route reports (+10.0 ps of hold at the RAM inputs at
       FF on the last build's global routes), flat timing hold at FF
   * - C11
     - Static timing does not see the band's IR drop, which slows the top's clock cells by more
       than the partitions'. The plan kept no margin for it.
     - medium
     - The insertion budget keeps 15 ps for the route and the IR drop (about 10 ps at release 1.0's
       1.5% against 0.7%). The IR drop at the spine's instances is read from sign-off's IR map.
     - sign-off IR at both levels, ``make pictures`` IR maps
   * - C12
     - The crossing between ``reg_clk`` and ``core_clk`` had no stated constraint, and
       ``reg_clk``'s tree no target.
     - medium
     - None for the crossing: the constraints bound every crossing bundle by ``set_max_delay`` of
       one core period with a written reason, and sign-off's crossing check passes at the top.
       ``reg_clk``'s port budgets count from its own mean, and its tree is reported by the top's
       clock tree stage.
     - sign-off crossings and setup in both modes, the top's clock tree stage report
   * - C13
     - The slew bounds of 60 and 80 ps were enforced nowhere, so release 1.0's 190 ps would pass.
     - medium
     - ``make clock-tree`` fails on a clock-tree pin over the plan's bound (60 ps in the partition,
       80 ps at the top) at SS.
     - ``make clock-tree``, and its run on a bad input
   * - C14
     - The band tap, the mirror of partition tap 1 across the port's line, fell on tap 1 itself,
       since tap 1 lies on that line.
     - low
     - The band is fed by the inner east driver, which stands where a fourth partition would be
       fed, in the same row as the partition drivers, so that both sides of the spine carry the
       same loads over the same wires.
     - the top's clock tree stage report (spine positions)
   * - C15
     - The tree builder may buffer the spine's nets or the bank buffers' nets, and a later
       legalization may move spine cells in the 10.5 um gaps.
     - low
     - The builder is given only the four register roots' nets, and the spine's cells are fixed in
       place.
     - the top's clock tree stage and final reports (spine cells unchanged)
   * - C16
     - The stage figures were incomplete: the skew step from the clock tree stage to global route
       was smaller than the measured drift, the top had none, and none were given at FF.
     - low
     - Stage tables for both levels in *Floorplan*, with steps of at least the measured drift.
       ``make clock-tree`` holds FF to the same targets.
     - the stage reports and ``make clock-tree``
   * - C17
     - The copies' pitch of 87.82 um is no whole number of sites or routing tracks, so the three
       clock pins cannot all share one track phase.
     - low
     - None: the floorplan check holds every copy's origin to the manufacturing grid, and each pin
       lies on the partition's own tracks. The effect on delay is below 0.1 ps.
     - ``scripts/check_floorplan.py`` (macros/grid)
   * - C18
     - Figures that rest on the RAMs' typical-only models (50 ps of hold, 25 fF of clock pin, 227
       ps slew limit) were not marked as estimates.
     - low
     - Marked in *Floorplan*.
     - document

The bench cases for these runs are generated by the reference model. The figures in the S1 row
come from ``model/hsscch_model.py --selftest``. Every testbench run named above passes on the
current RTL: the twelve runs of the top-level testbench, the seven of the decoder's and the
crossbar unit bench. The gate-level runs of both levels, the scan shift simulation through all
16 chains and the four-state simulation after reset pass on the final netlists, and the
crossing check of sign-off passes at both levels.

Spare cell review
-----------------

The spare cell plan (*Floorplan*, section Spare cells) was reviewed from the statement of work
and the plan alone, by working concrete cases through it. Small OpenROAD, eqy and Yosys sessions
on a seven-cell netlist settled how the tools treat tied, unloaded cells; the project's flow and
release databases were not run for the review. It found 24 faults (SC1 to SC24). The cases that
showed none were the area and cell counts, every row of the change set by truth table, a spare
flop's effect on a leaf's insertion (about 1.7 ps at SS and 0.8 ps at FF before the tree is
balanced), the scan flush and four-state simulation, the equivalence and structure checks on
tied, unloaded cells, the survival of combinational spares under the repair commands, the IR
drop (about 3.6 uW a cluster) and routing over the RAMs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - SC1
     - On the final database the cone query also takes in repair buffers on reset, enable and
       long nets, which lie far beyond 35 um, so the check fails on cells that no change uses.
     - high
     - Cones pass through the cells that the flow adds but count only registers and synthesized
       gates, so the placed and final databases give the same cells.
     - ``make spares`` on the release 1.2 final databases
   * - SC2
     - After a change that uses spares, their ties, loads and ``dont_touch`` no longer match the
       plan, so the ``spare cells`` step fails.
     - high
     - ``SPARES_USED`` lists the used spares, which the check leaves out of the cell checks and
       distances.
     - the next change's ``make signoff``
   * - SC3
     - Nothing in this release stops a later change from resizing or moving base cells.
     - high
     - None here: the next change's sign-off configuration holds a ``[frozen]`` table against
       this release's final databases, whose ``base_layers`` item fails on any moved, resized or
       added base cell.
     - the next change's sign-off
   * - SC4
     - Spare flops are not ``dont_touch``, so a repair command that removes unloaded logic or
       rebuilds tie fanout could take them.
     - medium
     - The clock tree stage makes every spare flop ``dont_touch`` once the tree has connected it,
       and the ECO's clock pin move lifts and restores it. Tie cells and nets are ``dont_touch``
       from insertion. The check fails on any spare without it.
     - ``make spares`` (cells) on the final databases
   * - SC5
     - The figure quoted was to a spare of any kind, while the check is per kind.
     - medium
     - The plan quotes the greatest distance over all kinds, per kind, and the check prints each.
     - ``make spares``
   * - SC6
     - Logic that feeds only a RAM input or an output port is in no region.
     - medium
     - None: such logic is stated as outside the regions. The named units' own registers cover
       the likely changes.
     - document
   * - SC7
     - Unit names with brackets are stored escaped, so a plain match finds nothing and an empty
       region passes.
     - medium
     - The stage and the check match unescaped names, and both fail on a region without
       registers.
     - ``make spares`` (a region per unit, each with registers)
   * - SC8
     - If two decisions followed without IDLE, the flag of change 1 would carry over.
     - medium
     - None: the code selector's engine returns to IDLE for a cycle after every result, which
       the plan now states.
     - the RTL of the code selector (OUTPUT to IDLE)
   * - SC9
     - The wire from the code selector's flag to the result queue has no stated length, and the
       tapped nets' extra load is unchecked.
     - medium
     - The mapping onto the final layouts gives each distance; the change's own sign-off times
       the patched database.
     - *Releases*, section Release 1.2, and the next change's sign-off
   * - SC10
     - The plan gives no clock per region, and a region with two clocks gets spare flops on one.
     - medium
     - Where a second clock drives a fifth of a region's registers, the second flop of each
       cluster takes it (the configuration: ``core_clk`` and ``reg_clk``). The check traces
       each spare flop's clock to its source and compares it with the region's.
     - ``make spares`` (clock items)
   * - SC11
     - The partition's spare flops were given as 22 (0.5%); the plan's own table gives 20.
     - medium
     - Corrected to 20.
     - document
   * - SC12
     - The spares and ties, about 4% of the cells, lower the SLVT share.
     - medium
     - None to the measure, which is the specification's; the release notes give the share
       without spares and ties as well.
     - *Releases*, section Release 1.2
   * - SC13
     - A spare flop that a change uses is a register outside the chains.
     - medium
     - None here: stated in the plan; the change decides whether to stitch it.
     - document
   * - SC14
     - The utilization step depends on the definition, which was not stated.
     - low
     - Stated: cells, taps and RAMs over the core.
     - document
   * - SC15
     - The clock tree figures count spare flops, which end no timed path.
     - low
     - None: counting them is the stricter reading, as stated.
     - ``make clock-tree``
   * - SC16
     - "Any gate from one cluster's nand2 and inverters" is wrong for XOR and wider gates.
     - low
     - Reworded.
     - document
   * - SC17
     - The error numbers cited for ``dont_touch`` were partly wrong.
     - low
     - Cited as seen: ODB-0372 for a pin on a ``dont_touch`` net, ODB-0362 for destroying a
       ``dont_touch`` cell, ODB-0370 for the tree builder.
     - ``scripts/spare_fault.py``, which lifts ``dont_touch`` first
   * - SC18
     - The fault target tested only the counts.
     - low
     - It now removes five clusters and lifts ``dont_touch`` from one spare, and passes only if
       counts, distances and cells all fail.
     - ``make spares-fault``
   * - SC19
     - New cells have no supplies until the global connection runs.
     - low
     - The stage runs it, and the check fails on an unconnected supply pin.
     - ``make spares`` (cells)
   * - SC20
     - The hand-off views carry neither ``dont_touch`` nor placement status.
     - low
     - *Integration*, section Spare cells, gives the name pattern and the rule, and the check's
       report lists every figure.
     - document
   * - SC21
     - The centre step was misworded, and the "one cluster short" remark had no support.
     - low
     - Reworded, and the remark removed.
     - document
   * - SC22
     - Documents were cited by file name.
     - low
     - Cited by title and section.
     - document
   * - SC23
     - CI was thought to stop before the spare stage.
     - low
     - None: CI's flow step builds the partition through the spare stage and checks that
       database.
     - CI (``gate-viterbi_decoder``)
   * - SC24
     - The 35 um hold only for the first gate of a kind stocked once per cluster.
     - low
     - Stated in the plan.
     - document
