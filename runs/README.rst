Runs
====

Each row is a run that decided something; its record is the file named in the first column.
WNS and TNS are setup slack at SS with 5% OCV and 40 ps uncertainty, from the flow's own timer
(both corners loaded together after the clock tree), not from sign-off. Hold is the worst of SS
and FF. Area is the decoder's design area (cells and its two RAMs) as its records give it, and
the top's standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - record
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - decoder_count.rst
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,410.9
   * - viterbi_decoder_place.rst, 89.64 x 150.66 um
     - detailed placement
     - +24.0
     - 0
     - not timed
     - not routed
     - not routed
     - not recorded
   * - viterbi_decoder_place.rst, 86.40 x 143.10 um
     - detailed placement
     - -1.9
     - -3.4
     - not timed
     - not routed
     - not routed
     - 7,687
   * - viterbi_decoder_place.rst, RAMs on tracks
     - detailed placement
     - +30.2
     - 0
     - not timed
     - not routed
     - not routed
     - 7,684
   * - viterbi_decoder_route.rst, first run
     - detailed routing, stopped
     - -5.4
     - n/a
     - +10.8 (FF)
     - 0
     - stopped
     - 7,967
   * - viterbi_decoder_route.rst, second run
     - detailed routing, stopped
     - -8.5
     - -92.6
     - +11.7 (FF)
     - 0
     - 5,059
     - 7,967
   * - hsscch_detector_place.rst, stand-in views
     - detailed placement
     - +90.1
     - 0
     - not timed
     - not routed
     - not routed
     - 2,351.7
   * - hsscch_detector_place.rst
     - detailed placement
     - +112.9
     - 0
     - not timed
     - not routed
     - not routed
     - 2,399.1
   * - hsscch_detector_cts.rst
     - clock tree
     - +78.5
     - 0
     - +8.5 (FF)
     - not routed
     - not routed
     - 2,580.1
   * - hsscch_detector_global_route.rst
     - global routing, failed
     - -474.1
     - -33,238.8
     - -59.7 (FF)
     - 120,217
     - not routed
     - 2,580.1
   * - hsscch_detector_band.rst, M6 and M7 open over 40 um
     - global routing, probe
     - n/a
     - n/a
     - n/a
     - 80,946
     - not routed
     - 2,580.1
   * - hsscch_detector_band.rst, band of 39.42 um
     - global routing, probe
     - +70.8
     - 0
     - -55.0 (FF)
     - 14
     - not routed
     - 2,583
   * - viterbi_decoder_route.rst, third run, 68%
     - GDS, sign-off whole
     - -72.3
     - -36,930
     - +11.2 (FF)
     - 0
     - 386 router, 0 deck
     - 7,934
   * - hsscch_detector_route.rst
     - GDS, sign-off whole
     - +90.5
     - 0
     - +0.3 (FF)
     - 0
     - 0 router
     - 2,583.8
   * - viterbi_decoder_split.rst, A, 68%
     - global routing
     - -31.4
     - -908.6
     - +12.2 (FF)
     - 0
     - not routed
     - 8,093
   * - viterbi_decoder_split.rst, B, 64%
     - detailed routing, stopped
     - +1.1
     - 0
     - +10.5 (FF)
     - 0
     - 10,522 at stop
     - 8,051
   * - hsscch_detector_band_b.rst, no fences
     - global routing, probe
     - +139.7 (tree)
     - 0
     - not timed
     - 21,498
     - not routed
     - not recorded
   * - hsscch_detector_band_b.rst, fences v1
     - global routing, stopped
     - -32.8 (tree)
     - -105.2
     - not timed
     - not finished
     - not routed
     - not recorded
   * - hsscch_detector_band_b.rst, fences v2
     - global routing, probe
     - +3.4 (tree)
     - 0
     - not timed
     - 45,919
     - not routed
     - not recorded
   * - hsscch_detector_band_b.rst, banks in pairs
     - global routing, probe
     - +117.7 (tree)
     - 0
     - not timed
     - 174
     - not routed
     - not recorded
   * - hsscch_detector_band_b.rst, banks in pairs, M4 to M7 at 0.10
     - global routing, probe
     - +66.7
     - 0
     - not timed
     - 0
     - not routed
     - not recorded
   * - hsscch_detector_route.rst, second build
     - final database, signoff --only
     - +58.4
     - 0
     - -14.2 (FF)
     - 0
     - 0 router
     - 35,801 with macros
   * - viterbi_decoder_route.rst, fourth run, 68%
     - detailed routing, clean; ECO reroute not ended
     - -64.6 (extracted)
     - -12,836.6
     - +11.6 (FF)
     - 0
     - 0 router (route), 8,924 at the ECO's first pass
     - 8,093
   * - viterbi_decoder_final.rst, 64%
     - final GDS, whole sign-off (recorded)
     - -12.7 (sign-off)
     - -28.1
     - +11.9 (FF)
     - 0
     - 0 (sign-off deck)
     - 8,055
   * - hsscch_detector_final.rst, banks in pairs
     - detailed routing, clean; ECO stopped
     - +89.5 (global routes)
     - 0
     - +1.2 (FF, global routes)
     - 0
     - 0 router (route)
     - not recorded
   * - viterbi_decoder_final.rst, third ECO round
     - ECO reroute, clean; not taken
     - -99.0 (extracted)
     - -10,367.6
     - +12.3 (FF)
     - 0
     - 0 router
     - not recorded
   * - hsscch_detector_final.rst, rebuild on final views
     - final GDS, whole sign-off (recorded)
     - +86.7 (sign-off)
     - 0
     - +3.8 (FF, sign-off)
     - 0
     - 0 (sign-off deck)
     - 2,511.1
   * - viterbi_decoder_final.rst, round 3 A (cells free)
     - ECO reroute, clean; not taken
     - -27.8 (extracted)
     - -1,521.0
     - +12.1 (FF)
     - 0
     - 0 router
     - not recorded
   * - viterbi_decoder_final.rst, round 3 A2 (cells locked)
     - final GDS, whole sign-off (recorded)
     - +10.1 (sign-off)
     - 0
     - +12.0 (FF, sign-off)
     - 0
     - 0 (sign-off deck)
     - not recorded
   * - viterbi_decoder_final.rst, round 3 B2 (with repair_timing)
     - ECO reroute, clean; not taken
     - +4.7 (extracted)
     - 0
     - +12.1 (FF)
     - 0
     - 0 router
     - not recorded
   * - viterbi_decoder_final.rst, round 4
     - final GDS, whole sign-off (recorded)
     - +10.0 (sign-off)
     - 0
     - +12.0 (FF, sign-off)
     - 0
     - 0 (sign-off deck)
     - not recorded
   * - viterbi_decoder_final.rst, round 5 (slew margin 20 ps)
     - ECO reroute, clean; not taken
     - -28.9 (extracted)
     - -1,016.6
     - +12.4 (FF)
     - 0
     - 0 router
     - not recorded
   * - viterbi_decoder_final.rst, round 5 (SLVT driver), final
     - final GDS, whole sign-off (recorded), SIGNOFF PASS
     - +10.0 (sign-off)
     - 0
     - +12.0 (FF, sign-off)
     - 0
     - 0 (sign-off deck)
     - not recorded
   * - hsscch_detector_final.rst, round 4 (40 um reach)
     - ECO reroute, GDS, sign-off --only
     - +85.8 (sign-off)
     - 0
     - +3.9 (FF, sign-off)
     - 0
     - 0 router
     - not recorded
   * - hsscch_detector_final.rst, on the partition's fifth round
     - final GDS, whole sign-off (recorded), SIGNOFF PASS
     - +85.8 (sign-off)
     - 0
     - +3.9 (FF, sign-off)
     - 0
     - 0 (sign-off deck)
     - 2,513.6
   * - hsscch_detector_final.rst, committed flow on the partition's final views, ECO round 3
     - final GDS, whole sign-off, SIGNOFF FAIL (2 slew pins, 1 clock pin); not taken
     - +95.4 (sign-off)
     - 0
     - +10.0 (FF, sign-off)
     - 0
     - 0 (sign-off deck)
     - 2,530.4
   * - hsscch_detector_final.rst, committed flow, ECO round 4, final
     - final GDS, whole sign-off in make signoff (recorded), SIGNOFF PASS
     - +95.4 (sign-off)
     - 0
     - +9.6 (FF, sign-off)
     - 0
     - 0 (sign-off deck)
     - 2,531.8
   * - make_signoff.rst, empty build folder at b2ba662
     - partition ECO round 3 when recorded; not ended
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - make_signoff.rst, partition ECO round 3 repeated at 7 threads on the recorded round 2
     - partition ECO round 3, routed (extracted)
     - +10.1
     - 0
     - +12.2
     - n/a
     - 0
     - n/a
   * - make_signoff.rst, empty build folder resumed at 053c8f0, partition
     - partition final, SIGNOFF PASS (sign-off's figures)
     - +10.2
     - 0
     - +12.2
     - n/a
     - 0
     - 8,057
   * - make_signoff.rst, empty build folder at 053c8f0, top
     - top final, SIGNOFF PASS (sign-off's figures, estimates)
     - +85.3
     - 0
     - +3.7
     - 0
     - 0
     - 2,515.2
   * - make_signoff.rst, clean checkout at 9c61018 (release 1.0 defaults)
     - partition ECO round 4, killed out of memory; failed
     - +10.1 (round 3)
     - 0
     - +12.1
     - n/a
     - 0
     - n/a
   * - make_signoff.rst, release 1.0.1 at 8a76941, partition
     - partition ECO round 3, routed (extracted); running
     - +10.1
     - 0
     - +12.2
     - n/a
     - 0
     - n/a
   * - make_signoff.rst, release 1.1 at bf4ab09, partition
     - final GDS, sign-off in make signoff (recorded), SIGNOFF PASS; release bar PASS
     - +15.7 (sign-off)
     - 0
     - +10.0 (FF, sign-off)
     - 0
     - 0 (sign-off deck)
     - 4,910.3
   * - make_signoff.rst, release 1.1 at bf4ab09, top
     - final GDS, sign-off in make signoff (recorded), SIGNOFF PASS; make clock-tree passes (whole-design skew 28.4 ps)
     - +89.8 (sign-off, estimate)
     - 0
     - +8.1 (FF, sign-off, estimate)
     - 0
     - 0 (sign-off deck)
     - 2,484.3
   * - viterbi_decoder_clock.rst, round 2
     - partition global route (clock tree 222.7 ps, 11.1 ps skew)
     - +29.0
     - n/a
     - +13.5
     - 0
     - n/a
     - n/a
   * - hsscch_detector_clock.rst, try 8
     - top global route on release 1.0's partition views (whole-design clock skew 45.3 ps)
     - +117.5
     - n/a
     - +9.7
     - 0
     - n/a
     - n/a
   * - viterbi_decoder_grt_estimate.rst, release 1.1 at 549b424
     - partition global route on the fitted estimate; running
     - -24.7
     - -324.8
     - +11.0
     - 0
     - n/a
     - 8,061
   * - spares_global_route.rst, partition with spares (d2285a9)
     - global route
     - -33.1
     - -428.9
     - +11.0
     - 0
     - not routed
     - 8,090
   * - spares_global_route.rst, top with spares (a296160), release 1.1's partition views
     - global route
     - +108.0
     - 0
     - +8.0
     - 0
     - not routed
     - not recorded
   * - make_signoff.rst, release 1.2 partition (6ce87fc), ended with the machine
     - global route
     - -19.7
     - -226.5
     - +11.3
     - 0
     - not routed
     - 8,086
   * - make_signoff.rst, release 1.2 from empty at cdd72e0, partition
     - final GDS, sign-off in make signoff (recorded), SIGNOFF PASS; release bar PASS
     - +11.8 (sign-off)
     - 0
     - +7.9 (FF, sign-off)
     - 0
     - 0 (sign-off deck)
     - 4,937.9
   * - make_signoff.rst, release 1.2, top at fddba20
     - global route, stopped on overflow (1,700 tiles)
     - n/a
     - n/a
     - n/a
     - 2,112
     - not routed
     - n/a
   * - make_signoff.rst, release 1.2, top at 28d0205 (scan snake in strips)
     - final GDS, sign-off in make signoff (recorded), SIGNOFF PASS; release bar PASS; make clock-tree passes (whole-design skew 43.1 ps); floorplan check fails on starting utilization (56.11%)
     - +163.0 (sign-off, estimate)
     - 0
     - +10.0 (FF, sign-off, estimate)
     - 0
     - 0 (sign-off deck)
     - 2,637.3
   * - mutants.rst
     - bench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

The third decoder run and the top's run give sign-off's setup slack and TNS for the decoder
and the flow's own for the top; the decoder's DRC column gives sign-off's router violations and
the deck's markers. The decoder's second routing run reached detailed routing and was stopped in its third
iteration; its WNS, TNS and hold are those of its global routes, and its DRC figure is the
router's violation count at the stop, not a sign-off count. The top's figures on the global routes
come from detoured routes and are not a timing result.

The rows from the partition split on come from the flow's own timer as well. The band probes of
the 64% split ran on the partition's placed views, so their timing is an estimate, and their WNS
is that after the tree where the global route stopped on overflow. The top's second build was
judged by ``signoff run --only`` on the partition's views from its clock-tree database.

The 64% partition's row gives sign-off's figures on its final database, and the top's row the
flow's own on its global routes; the top's sign-off measurement on its routed database without
its repair is in its record.

The top's rebuild on the partition's final views gives sign-off's figures, from its recorded
whole run; its area is sign-off's standard-cell area. The rows of ECO rounds that were not taken
give the round's own extracted timing. The partition's final database is that of its fifth
round. The top's final database is the one that the committed flow builds from the partition's
final views, after its fourth ECO round (commit 2715c6e); the top built earlier on the
partition's second-round views, whose fourth round was round 3's repair run again with a 40 um
reach, is no longer the final one. The run from an empty build folder at 053c8f0 gives sign-off's
figures of both levels; its layouts replace the recorded ones as the final layouts.
