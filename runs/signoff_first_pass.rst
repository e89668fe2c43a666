First whole sign-off runs
=========================

``signoff run signoff/viterbi_decoder.toml`` and ``signoff run signoff/hsscch_detector.toml``
ran whole on the final databases of ``runs/viterbi_decoder_route.rst`` and
``runs/hsscch_detector_route.rst``, the layouts of commit ea8af3f. The partition's run read the
pending list of that time, whose rows from before routing no longer failed, and the top's run
still had the row for its old global-route overflow. ``signoff/pending`` now holds only the misses
that these runs found::

    SIGNOFF FAIL viterbi_decoder (not signed off): 13 passed; failed: grid, power, ir, drc,
    corners, parasitics, clocks, sdc, constrained, exceptions; open: routing, lvs, slack,
    electrical, record

    SIGNOFF FAIL hsscch_detector (not signed off): 21 passed; failed: macros, routing, ir, drc,
    slack, clocks, electrical, record; open: levels

For the partition, grid, power, ir, drc, corners, parasitics, clocks, sdc, constrained and
exceptions failed only on those outdated rows. Its real misses are routing (386 router
violations, 76 shorts), lvs (35 shorts), slack (-72.3 ps at SS) and electrical (340 slew
misses at SS). For the top, routing failed only on its outdated row. Its misses are macros (the
abstract it was built on), ir (2.46%), drc (10 markers inside two partitions), slack (hold in
shift at a scan input, -17.7 ps), clocks (clock slew at TT), electrical (62 slew misses at SS),
record and levels.

=========================== ================== ==================
figure                      viterbi_decoder    hsscch_detector
=========================== ================== ==================
setup slack, func, SS       -72.3 ps           met
hold slack, worst corner    +11.2 ps (FF)      -17.7 ps (shift)
router violations           386                0
DRC deck markers judged     0                  10
LVS                         35 shorts          pass
static IR drop              0.73%              2.46%
power on the workload, TT   22.68 mW           the partitions' own plus the top's
gate-level runs             14 of 14           24 of 24
=========================== ================== ==================

A second whole run of the partition with ``--record``, on the same database and the current
pending list, wrote its row to ``runs/signoff.csv`` and ended::

    SIGNOFF FAIL viterbi_decoder (not signed off): 23 passed; failed: record; open: routing,
    lvs, slack, electrical

record failed only on the pending row that waited for it, which is now removed, so the
partition's verdict on this database is OPEN. Not run: ``make signoff`` from a clean checkout,
and a whole top run with ``--record``.
