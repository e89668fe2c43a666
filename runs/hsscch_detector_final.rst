Top level with the banks in pairs, on the 64% partition
=======================================================

The top was built with the flow's defaults (banks in pairs along the north edge, global-route
adjustment of a fifth on M2 and M3 and a tenth on M4 to M7) on the 64% partition, from commit
9eb91b1 on, with ``make route-hsscch_detector HSSCCH_DECODER=build/viterbi_decoder/views_grt``
on 6 threads. The partition's views came from its global-route database while the partition
itself was routed (``runs/viterbi_decoder_final.rst``). The top's own slacks below, from its
flow and its sign-off runs, rest on the partition's timing views, and figures at RAM pins rest
on the typical-only RAM models, so both are estimates.

Placement, tree and global route
--------------------------------

Synthesis to the clock tree took 40 minutes::

    3_3_detail_place   slow setup WNS +181.4 ps
    4_1_cts            slow setup WNS +151.5 ps, hold +24.2 ps at SS, +5.7 ps at FF
    clock arrivals at SS: top registers 354.1 to 391.8 ps (mean 371.2), bank RAMs 386.1 to
    429.5 ps, partition clock pins 116.8 to 128.5 ps

Global routing with 30 extra iterations left 4 tiles one track over, all in one column at
x = 92.9 to 93.5 um between the partitions' top edge and bank 2 (horizontal, M4 and M6). A
second run with a twentieth of M4 to M7 held back instead of a tenth left 3 such tiles, and one
with 60 extra iterations left none. The flow now uses 60 (commit 624f935). The 60-iteration run
was made in a folder of its own with the committed script on 3 threads, and its database,
reports and log were copied into the flow's folder::

    5_1_global_route   slow setup WNS +89.5 ps, hold +32.5 ps at SS, +1.2 ps at FF

Detailed route
--------------

The router's own schedule ran 22 passes in 1 h 52 min::

    violations by pass: 10,474  2,482  1,882  195  60  46  45  24  24  13  13  3  1  1  1  1
                        1  1  1  1  1  0

From pass 12 to pass 20 one violation stayed, an M4 spacing between net ``_12307_`` and a VDD
shape at (93.32, 141.72) um, in the column that had overflowed, and the stubborn-tile passes
took 4 to 6 minutes each. The flow's route now ends the router at 16 passes and rips up and
routes again the nets that it leaves in violation (commit 0542376). This run's script was
edited while it ran. Tcl read the new lines after the router, so the rip-up step (with nothing
to do), the save and both checks ran, and then stopped on a fragment of an old line. The
database, saved with 0 violations, 0 antenna violations and no open net, was kept and the
stage's stamp written for the new script.

ECO on the partition's final views
----------------------------------

The partition's final abstract obstructs more than its global-route abstract: every layer from
(0.205, 0.409) um instead of (1.08, 1.057) um. ``flow/hsscch_detector/abstract_check.py`` found
225 wire shapes of 32 top nets in the new regions on the routed database, and failed::

    PASS  size and 119 pins equal
    FAIL  225 top wire shapes lie in obstructions that only the final abstract has

The ECO stage now bars those regions, routes the 32 nets again with its repair, and checks the
result the same way (commit a8c6ac1).

A first ECO with a hold margin of 25 ps put 2,808 hold buffers on 2,102 endpoints (the last one
it repaired was a scan input) and 6,135 nets to route again. It was stopped. The margin is back
at 10 ps and the ECO runs in two rounds (commit c487e48). Round 1, on the partition's views of
its first ECO round, started from::

    5_3_eco_before     slow setup WNS +43.3 ps, hold +25.0 ps at SS, -1.9 ps at FF
    eco: 32 nets cross obstructions new in the partition's final abstract
    eco: 21 slew and capacitance violations

It inserted 6 repair buffers and 161 hold buffers and routed 637 nets again. The router went
from 1,764 violations to 28 in six passes, with the rest around (93.2 to 93.5, 141.2 to 142.5)
um, M2 shorts between signal nets and an M3 short to VDD, and at the top corners of
``u_decoder0`` and ``u_decoder1`` beside their gap, next to the new obstructions. Its passes
took 4 to 10 minutes each under the load of two sign-off runs, and it was stopped in pass 7 for
lack of time. The top has no ECO result.

Measurement of the routed top without its ECO
---------------------------------------------

To measure the whole top, the routed database (``5_2_detail_route``, clean route on the
partition's global-route abstract) was copied as the ECO result into a separate build folder,
and the flow's fill and final scripts and the GDS stream were run on it with the partition's
final views and GDS. A whole sign-off run was made on it with
``signoff run signoff/hsscch_detector.toml -j 5`` (not recorded, since this is not the flow's
result):

==================== ===========================================================================
check                result
==================== ===========================================================================
routing              pass
lvs                  open: 1 short, VDD to the inside of ``u_decoder0``; not yet traced
macros               open: ``lef/viterbi_decoder``, 11 differences between the LEF that the
                     layout was made with (global-route abstract) and the final one, all in
                     the obstructions
slack                open: hold at FF -1.9 ps at 2 of 5,808 endpoints (``g_bank[2]`` RAM
                     address inputs) in both modes; setup at SS +43.3 ps, with the partition
                     as its timing view
electrical           open: slew over 320 ps at 20 pins at SS (worst 367.7 ps at an input
                     unit's scan input); capacitance 47.8 fF against 46.08 fF at one pin
ir                   pass: 1.29% on VDD, 1.51% on VSS against the top's 2%
power                pass
clocks, constrained, pass
exceptions, sdc,
crossings, corners
bench, coverage,     pass
equiv, gatesim, rtl
drc                  pass: 0 violations in the 92 of the die's 459 windows that the deck ran
mutants              pass (survivors as in ``runs/mutants.rst``)
levels               open: the partition's own run is OPEN, which leaves the top open
power (figure)       27.0 mW; clock insertion 375.7 ps and skew 72.7 ps at the top's own
                     registers, clock slew 25.1 ps
==================== ===========================================================================

The verdict was ``SIGNOFF FAIL hsscch_detector (not signed off): 20 passed; failed: power, ir,
drc; open: macros, lvs, slack, electrical, levels, record``. Power, ir and drc failed only on
their pending rows, which said that no GDS existed.

``make targets`` on these databases passed utilization (partition 72.4% of its core, top 33.6%
of its core outside the partitions), the SLVT share (6.87% of all cells) and the pin sides, and
the IR sum stopped, as it should, because the top's ir check had failed on its pending row. The
sum above was added by hand.

The ir and power checks also reported their pending rows as stale, since those rows said that
no GDS existed. The scan flush (16 chains, 1,235 ``core_clk`` and 408 ``reg_clk`` cycles) and
the four-state check passed on this measurement's netlist with the partition's final netlist.

Whole-design clock trees and flat timing on these databases (``make clock-tree``,
``make flat-timing``):

==================== ===========================================================================
session              result
==================== ===========================================================================
clock tree, SS       insertion 511.7 ps (target 400), skew 172.3 ps (target 60), worst clock slew
                     224.7 ps at a bank clock buffer's input
clock tree, FF       insertion 332.5 ps, skew 111.1 ps
partition alone      skew 44.5 ps at SS and 28.3 ps at FF (target 20)
flat timing, SS      setup -12.7 ps inside each partition copy (TNS -84.3 ps, the partition's
                     own miss three times), hold +16.8 ps
flat timing, FF      hold -1.9 ps at the bank RAM address inputs; hold inside the copies
                     +8.2, +10.8 and +10.3 ps against +11.9 ps for the partition alone
pairs                request +230.5 to +504.3 ps, return +185.6 to +676.3 ps
                     (``doc/generated/pair_slack.rst``)
==================== ===========================================================================

The whole-design clock report at SS groups the sinks as follows::

    group                             sinks  first ps   last ps   mean ps   skew ps
    banks                                 8     416.8     511.7     473.0      94.8
    top registers                      2455     370.9     448.6     399.8      77.6
    u_decoder0 gated registers         4402     379.8     420.8     408.1      41.0
    u_decoder1 gated registers         4402     347.0     388.0     375.3      41.0
    u_decoder2 gated registers         4402     339.4     380.4     367.7      41.0

The bank RAMs' own clock buffers are reached over long wires (224.7 ps of slew at
``bank_clock_buffer7/A``), and ``u_decoder0``'s root buffer sees 171 ps of input slew from the
top's leaf driver, which puts its registers 33 ps after the other copies'. Both are for the
top's tree to fix. The input-port hold misses of the first full pass (-27.1 to -56.9 ps) are
gone.

The pin order (``doc/pin_order.rst``) was generated from this measurement's final database.
The pins are placed at the floorplan and no later stage moves them.

Rebuild on the partition's final views
--------------------------------------

The top was built again from synthesis on the partition's final views of its second ECO round
(a copy of ``build/viterbi_decoder/views`` taken before the partition's third round, passed as
``HSSCCH_DECODER`` and ``HSSCCH_FINAL_DECODER``), with ``make final-hsscch_detector`` on 8
threads, from commit b870381 on. Two changes came first:

* The power grid keeps the core grid's straps out of the partition outlines (commit b870381).
  The measurement's grid had an M5 VDD strap 0.84 to 0.96 um inside ``u_decoder0``'s east edge,
  M6 stubs up to 0.96 um into it and an M7 strap along its west edge, in the strip where the
  global-route abstract had no obstruction. The LVS short of VDD into ``u_decoder0`` is taken to
  come from there (the short was not traced shape by shape). The pdn stage's new keep-out check
  failed on that run's grid (402 shapes), failed again with a macro-grid halo of 0.3 um (an M7
  strap 0.12 um inside ``u_decoder0``), and passes with a halo of 1.5 um east and west, which
  covers the 1.37 to 1.44 um channels beside the partitions, so that no core strap is drawn in
  them. The partitions' M7 pins take 392, 392 and 380 vias from the M8 straps.
* The ECO first gives the far loads of nets over 300 ps of slew buffers of their own
  (``flow/common/split_loads.tcl``, commit 0b6bb5d), and starts the incremental global route
  ahead of them (commit 87668f3).

Flow figures (the flow's own timer, slow and fast corners, the partition by its views)::

    3_3_detail_place   slow setup WNS +185.8 ps
    4_1_cts            slow setup WNS +143.3 ps, hold +29.3 ps at SS, +6.9 ps at FF
    5_1_global_route   slow setup WNS +100.1 ps, hold +28.1 ps at SS, +4.4 ps at FF; no overflow
    5_2_detail_route   violations by pass 9,059  1,973  1,618  133  37  11  11  0 (38 min)
    5_3_eco_before     slow setup WNS +80.3 ps, hold +11.7 ps at SS, +0.2 ps at FF;
                       80 slew and capacitance violations at both corners
    eco round 1        82 far-load buffers on 56 nets over 300 ps, repair_design 38 buffers on
                       30 nets, 65 hold buffers; 672 nets routed again, violations by pass
                       5,027  359  157  11  7  7  1  1  0 (26 min)
                       slow setup WNS +79.4 ps, hold +28.4 ps at SS, -13.3 ps at FF (a bank RAM
                       write-data input)
    eco round 2        38 slew and capacitance violations before it; 30 far-load buffers on
                       22 nets, repair_design 9 buffers, 5 hold buffers; 180 nets routed again,
                       violations by pass 1,332  67  31  0 (13 min)
                       slow setup WNS +79.5 ps, hold +28.4 ps at SS, +10.0 ps at FF
    6_final            design area 37,828 um2

The detailed route took 8 passes where the measured top's took 22: the crowded column at
x = 93 um no longer held a violation. The abstract check found no obstruction new in the
final abstract (the top was routed on the final one), and passed on the repaired database.

The GDS was streamed with ``make gds-hsscch_detector`` on the same views, with the partition's
final GDS of its second ECO round, and ``signoff run signoff/hsscch_detector.toml -j 6
--record`` ran on it in 40 minutes (the record in ``runs/signoff.csv``)::

    SIGNOFF FAIL hsscch_detector (not signed off): 21 passed; failed: macros, power, ir, drc,
    lvs, slack, record; open: electrical, levels

Every failed check failed only on its pending row, which the run found stale ("nothing fails
under the pending row"). Those rows are removed. By check:

==================== ===========================================================================
check                result
==================== ===========================================================================
routing              pass: 0 violations, 0 shorts, 0 of 18,857 signal nets open
drc                  pass: 0 violations of the 258 rules on 92 of the die's 459 windows, which
                     the tool drew (37 minutes); this record first said the whole die, wrongly
lvs                  pass: 0 shorts, 0 of 18,859 nets open, every port labelled; the VDD short
                     into ``u_decoder0`` of the measurement is gone
macros               pass: ``lef/viterbi_decoder`` has no difference from the LEF that the
                     layout was made with
ir                   pass: 1.29% on VDD and 1.51% on VSS against the top's 2%; with the
                     partition's 0.64% and 0.69%, 1.93% and 2.20% of the 3% per rail
power                pass: 99.15 mW at TT on the workload, with each partition at its own
                     run's 24.06 mW
slack                pass: setup +86.7 ps at SS, +204.5 ps at TT; hold +3.8 ps at FF and +25.0 ps
                     at SS, in both modes
clocks               pass: clock slew 39.6 ps at TT, port skew 44.7 ps at SS against 62.5 ps
electrical           open: slew over 320 ps at 13 pins at SS and 4 at TT and FF; no
                     capacitance miss
levels               open: the partition's own run is OPEN
function checks      bench, coverage, mutants, equivalence, gate-level simulation, RTL checks,
                     crossings, constraints: pass
==================== ===========================================================================

The worst slew misses are the inputs of the repair's own far-load buffers. ``reg_rdata[18]``
is a constant bit: a TIELOx1 drives three buffers at x = 92.2, 101.1 and 183.5 um (1.035 ns at
the farthest), where a tie cell beside each load group was needed. ``net50`` is an input
port's BUFx2 at x = 36.6 um on the north edge driving one buffer 135 um away (611 ps). A far-load
buffer helps only where it sits between the driver and the loads or its driver is sized for the
wire to it. The measurement's 20 pins fell to 13.

Project checks on the final layouts (both levels after their second ECO round, and the top's third
round came later and was not measured by them):

==================== ===========================================================================
check                result
==================== ===========================================================================
scan flush           pass: 16 chains (``make scan-flush-hsscch_detector``, 7 minutes)
four-state           pass (``make four-state-hsscch_detector``)
flat timing          setup -12.7 ps at SS inside each partition copy (TNS -84.3 ps, the
                     partition's own miss), +425.1 ps at FF; hold +21.1 ps at SS and +9.1 ps at
                     FF, +10.5 to +10.6 ps inside the copies at FF; shift mode passes
pairs                request +289.7 to +506.4 ps, return +297.0 to +656.1 ps
                     (``doc/generated/pair_slack.rst``)
clock tree, SS       insertion 449.9 ps against 400, skew 122.3 ps against 60, worst clock slew
                     189.9 ps; partition alone 269.9 ps and 44.5 ps against 20
clock tree, FF       insertion 284.5 ps, skew 90.7 ps
make targets         utilization 72.4% and 33.5%, SLVT 6.88%, pin sides: pass; the IR sum
                     stopped on the ir check's stale pending row in the recorded run
==================== ===========================================================================

After the sign-off run, ``make pin-order`` was started with the default partition views
(``build/viterbi_decoder/views``, equal in content to the copy the layout was built with). The
stamps hash file paths as well as content, so the top's stages from synthesis to the global
route ran again on 4 threads and overwrote those stages' results. The make was stopped in the
detailed route, but its router process ran on beside the later runs until it was found and
ended about an hour later, before it saved anything, but it had overwritten the route's log. The sign-off run had read its synthesized netlist at 13:11, before that,
and the route, repair, final databases, GDS and extraction above are untouched. The stages
from synthesis to the global route in the build folder no longer belong to them, and the route
stage's stamp was removed, so the next ``make`` routes again. ``doc/pin_order.rst`` was then
written by ``scripts/pin_order.py`` on the final database directly.

Third ECO round: the slew misses net by net
-------------------------------------------

A third round of the top's repair (``flow/common/electrical_fix.tcl``, round 3 in
``flow/hsscch_detector/eco.tcl``) works only on the nets over the slew limit that round 2
leaves. On a constant net it replaces each buffer by a tie cell of the driver's kind at the
buffer's place, and gives any other load a tie cell beside it. On any other net it takes the
strongest drive of the driver's family and, where the farthest load lies beyond 60 um, puts a
BUFx12f half way to the loads. Then it repairs hold. It ran from the final top's round-2
database in a folder of its own on 6 threads, with the flow's fill and final scripts after it,
and its databases were copied into the build folder (the round-2 results kept aside) and
streamed to GDS by the flow's GDS step::

    5_3_eco_3_before   slow setup WNS +79.5 ps, hold +28.4 ps at SS, +10.0 ps at FF;
                       13 slew violations
    eco round 3        13 changes on 8 nets: three input-port buffers to BUFx24 with a repeater
                       each (loads 162.5 to 250.8 um away), an OR2x2 to OR2x6 with a repeater,
                       two scan flops SDFHx1 to SDFHx4, and three far-load buffers on the
                       constant net reg_rdata[18] replaced by tie cells; no hold miss;
                       61 nets routed again, violations by pass 729  63  17  0 (18 min)
                       slow setup WNS +78.5 ps, hold +27.6 ps at SS, +10.0 ps at FF
    6_final            design area 37,830 um2

The recorded whole sign-off run above is of round 2's final database. Round 3's was measured
by ``signoff run signoff/hsscch_detector.toml --only routing,lvs,macros,slack,electrical,clocks,ir
-j 6 --out build/signoff/hsscch_detector_r3`` (not recorded, 10 minutes)::

    SIGNOFF PARTIAL hsscch_detector (not signed off): 6 passed; open: electrical

Routing, LVS, macros, clocks and IR pass. Slack passes with setup +85.6 ps at SS and hold
+3.7 ps at FF. Slew misses at one pin at SS, 342.5 ps at the input of a far-load buffer that a
new repeater (BUFx12f, half way on an input port's net whose loads lay 225 um away) now drives
from about 100 um. TT and FF pass. The same repair run once more on round 3's database, as a
fourth round in a folder of its own, found that one net and made no change on it. The reason
was not traced, and the run was stopped before its reroute. The build folder holds round 3's
final databases and GDS (round 2's kept aside). The flow's ECO stage runs three rounds.

Round 3 run again with a 40 um reach
------------------------------------

The pin left by round 3 is ``split_load_34327/A`` on ``fetch_rdata[50]``. A session on round 3's
final database and its extracted wires (flow's STA, SS) reads 342.5 ps there, as sign-off does.
The net is driven by an OR4x2 58.7 um from its one load, the far-load buffer. The description
above, a repeater driving that buffer from about 100 um, was wrong. The OR4x2 is already the
strongest OR4 in the library, and round 3 put repeaters only where the farthest load lies
beyond 60 um, so the fourth pass found the net and changed nothing on it. The reach is now
40 um (commit 07d09b8).

Round 3's repair with the new reach ran on round 3's database as a fourth pass, in a folder
of its own on 6 threads, followed by the flow's fill and final scripts. Its databases were
copied into the build folder, with round 3's kept aside, and streamed to GDS by the flow's
GDS step with the partition's GDS of its second ECO round::

    5_3_eco_4_before   slow setup WNS +78.5 ps, hold +27.6 ps at SS, +10.0 ps at FF;
                       1 slew violation
    eco round 4        fetch_rdata[50]: BUFx12f repeater half way (104.6 148.2) um; 1 hold
                       buffer; 9 nets routed again, 0 violations
                       slow setup WNS +78.5 ps, hold +27.5 ps at SS, +10.0 ps at FF

``signoff run signoff/hsscch_detector.toml --only routing,slack,electrical,clocks -j 4 --out
build/signoff/hsscch_detector_r4`` (not recorded) found no slew, capacitance or fanout miss at
any corner in either mode. Setup was +85.8 ps at SS and hold +3.9 ps at FF. The electrical
check failed only on its pending row, which it found stale, and that row is removed.
Routing, slack and clocks pass.

Whole recorded sign-off of the final top
----------------------------------------

The partition's final layout after its fourth ECO round and its views (``runs/viterbi_decoder_final.rst``)
were merged into the top's fourth-round database by the flow's GDS step. Then
``signoff run signoff/hsscch_detector.toml -j 7 --record`` ran, in 41 minutes (the record in
``runs/signoff.csv``)::

    SIGNOFF OPEN hsscch_detector (not signed off): 28 passed; open: levels

==================== ===========================================================================
check                result
==================== ===========================================================================
routing              pass: 0 violations, 0 shorts
drc                  pass: 0 violations, on 92 of the die's 459 windows, which the tool drew
lvs                  pass
macros               pass: the partition's abstract and views as the layout was made with them
ir                   pass: 1.51% at the worst rail (10.55 mV) against the top's 2%
power                pass: 99.16 mW at TT on the workload, each partition at its own run's
                     24.06 mW
slack                pass: setup +85.8 ps at SS, +212.9 ps at TT; hold +3.9 ps at FF, +25.1 ps at
                     SS (func) and +22.0 ps (shift)
electrical           pass: no slew, capacitance or fanout miss at any corner
clocks               pass: clock slew 39.3 ps, port skew 44.5 ps at SS
levels               open: the partition's own run is OPEN (one slew pin at 320.4 ps)
function checks      bench, coverage, mutants, equivalence, gate-level simulation, RTL checks,
                     crossings, constraints, goals: pass
==================== ===========================================================================

Project checks on these layouts (commit f480b8f, run beside the sign-off, and run again with the
partition's fifth round, commit 5fc607b, with the same results and figures):

==================== ===========================================================================
check                result
==================== ===========================================================================
scan flush           pass at both levels (``make scan-flush-viterbi_decoder``,
                     ``make scan-flush-hsscch_detector``)
four-state           pass at both levels
bank access, gates   pass: 4 cycles for all 24 pairs (``make bank-access-gates``)
flat timing          pass in all 8 sessions: setup +10.0 ps at SS (inside the partitions), hold
                     +9.1 ps at FF; request +288.8 to +502.6 ps, return +312.2 to +655.9 ps
clock tree           fail: whole design at SS insertion 449.7 ps against 400, skew 122.2 ps
                     against 60; partition alone 44.5 ps of skew against 20
==================== ===========================================================================

Whole recorded sign-off on the partition's fifth round
------------------------------------------------------

The partition's fifth ECO round (an SLVT driver, ``runs/viterbi_decoder_final.rst``) changed its
GDS and views. The partition's whole recorded run then read SIGNOFF PASS. The top's GDS was
merged again with the partition's new GDS, and ``signoff run signoff/hsscch_detector.toml -j 7
--record`` ran, in 40 minutes (the record in ``runs/signoff.csv``)::

    SIGNOFF PASS hsscch_detector: 29 passed

Setup is +85.8 ps at SS and +212.9 ps at TT, and hold is +3.9 ps at FF and +25.1 ps at SS.
These are estimates, since the top is timed with the partition's Liberty views. IR drop is 1.51%
at the worst rail, and power is 99.16 mW. There is no slew, capacitance or fanout miss. DRC found
0 violations on the windows the tool drew. Levels passes, since the partition's own run passes.
``make targets`` then passed every item:

* utilization 72.4% and 33.5%;
* SLVT 6.89% (8,619 of 125,067 cells);
* pin sides;
* IR drop summed per rail: 1.94% on VDD, 2.20% on VSS.

The hand-off views of both levels were then written from these layouts
(``make hsscch_detector-views-write`` with the partition's final views, and ``make
handoff-gather``).

The top by the committed flow on the partition's final views
------------------------------------------------------------

The top layout recorded above was built on the partition's views of its second ECO round, and
its last round was run by hand. A clean ``make signoff`` builds the top from synthesis on the
partition's final views instead. That build was run on its own, at commit b2ba662, in a build
folder holding only the partition's final build (its stage stamps all unchanged):
``make gds-hsscch_detector views-hsscch_detector HSSCCH_CORES=8``, then ``signoff run
signoff/hsscch_detector.toml -j 7``. Flow figures (the flow's own timer)::

    synthesis to clock tree   12 min
    global route              WNS +114.7 ps at SS, hold +4.9 ps at FF
    detailed route            34 min 51 s, 0 violations
    eco round 1               50 nets over 300 ps, 68 far-load buffers, 680 nets routed again;
                              WNS +94.9 ps, hold -1.8 ps at FF
    eco round 2               24 nets, 37 buffers, 268 nets routed again; hold +10.0 ps at FF
    eco round 3               9 nets over the slew limit, 18 changes, 115 nets routed again;
                              WNS +95.4 ps, hold +10.0 ps at FF
    layout to views           2 h 31 min in all

Sign-off (not recorded)::

    SIGNOFF FAIL hsscch_detector (not signed off): 28 passed; failed: clocks, electrical

- electrical: ``split_load_364545/A`` 329.8 ps and ``split_load_354544/A`` 328.6 ps at SS against
  320. Each is the far-load buffer of an input port's buffer (``input49``, a BUFx2, and
  ``input47``, a BUFx3) 178 um away. The flow's own timer reads the same two pins on round 3's
  extracted wires (329.85 and 328.57 ps). Round 3's reroute left them, and the stage passed its
  database on.
- clocks: 63.2 ps of clock slew at TT against 60 at ``g_bank[7].u_soft_bank.request_data[15]``.
  The tree builder clustered that register with the result queue's registers: its leaf buffer
  ``clkbuf_leaf_95_core_clk_regs`` sits 59.9 um away, and the pin reads 73.4 ps at SS against
  48 ps at its neighbours.

Round 4 (``flow/hsscch_detector/eco.tcl``, ``flow/common/electrical_fix.tcl``, commit 2715c6e)
mends the misses that round 3 leaves, as round 3 does. It also moves each register clock pin
over 60 ps of slew at SS (a pin's SS slew is the larger) to the nearest leaf buffer within 20 um
whose output arrival lies within 10 ps of its own leaf's. After its reroute it stops the stage
on any slew or capacitance violation, or any register clock pin over 60 ps, that its own timer
still finds. It ran on round 3's database by the eco stage's own command for round 4, and the
stage's stamp was then written from its inputs::

    eco round 4        2 slew violations, 1 register clock pin over 60 ps
                       g_bank[7].u_soft_bank.request_data[15]$_DFFE_PP_/CLK: moved to
                       clkbuf_leaf_85_core_clk_regs, 12.9 um away, output arrival -0.6 ps
                       net47, net49: input buffer to BUFx24 and a BUFx12f repeater half way
                       4 changes, 34 nets routed again, 0 router violations, 22 min
                       WNS +95.4 ps, hold +31.7 ps at SS and +9.6 ps at FF
                       after round 4: 0 slew and 0 capacitance violations, 0 clock pins over 60 ps

The same limits are judged by ``make eco-check-hsscch_detector``. On round 3's database
(``ECO_CHECK_BUILD`` pointing at a copy of it) it printed ``eco check: 2 slew and 0 capacitance
violations, 1 register clock pins over 60 ps`` and ``FAIL  eco check``, and make stopped.

``make signoff SIGNOFF_RECORD=--record SIGNOFF_TIMING_JOBS=2`` then ran at commit 2715c6e in the
build folder, with this top copied in beside the partition's final build (every layout stage
unchanged by its stamps, so none ran again). It took 63 minutes, beside the partition's
run from an empty folder (``runs/make_signoff.rst``)::

    SIGNOFF PASS viterbi_decoder: 27 passed
    SIGNOFF PASS hsscch_detector: 29 passed
    pass  floorplan, scan flush, four-state at both levels; flat timing; targets
    FAIL  clock trees

==================== ===========================================================================
check                result
==================== ===========================================================================
slack                pass: setup +95.4 ps at SS, +249.3 ps at TT; hold +9.6 ps at FF, +31.7 ps
                     at SS (both modes); estimates on the partition's Liberty views
electrical           pass: no slew or capacitance miss; worst slew ``split_load_304539/A``
                     316.8 ps at SS
clocks               pass: worst clock slew at TT 22.7 ps; port skew 20.5 ps at SS
ir                   pass: 1.29% on VDD, 1.51% on VSS (10.6 mV) against the top's 2%
power                pass: 99.19 mW at TT on the workload
routing, drc, lvs    pass: 0 router violations; DRC deck 0 violations on the windows it drew
record               renewed in ``runs/signoff.csv`` (cell area 2,531.8 um2, 18,771 cells,
                     224,063 um of wire)
flat timing          pass in all 8 sessions: setup +10.0 ps at SS (inside the partitions), hold
                     +9.6 ps at FF; request +230.7 to +477.7 ps, return +265.9 to +660.2 ps
targets              pass: utilization 72.4% and 33.7%; SLVT 6.88% (8,619 of 125,286 cells);
                     pin sides; IR sum 1.935% on VDD and 2.195% on VSS
clock tree           fail: whole design at SS insertion 454.8 ps against 400, skew 126.1 ps
                     against 60 (FF 285.7 and 82.4 ps); partition alone 44.5 ps against 20
==================== ===========================================================================

``make bank-access-gates`` on this top's netlist gave 4 cycles on all 24 pairs, and ``make
pin-order`` wrote the same pin table as before. The earlier final top (built on the partition's
second-round views) is kept outside the repository and no longer recorded as final.
