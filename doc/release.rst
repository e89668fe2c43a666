Releases
========

A release of the HS-SCCH multi-code blind detector is a commit of this repository. It holds the
RTL, the testbenches, the constraints, the flow and the sign-off configurations of the top level
``hsscch_detector`` and of its hardened partition ``viterbi_decoder`` (``DECODERS`` = 3, 14 SRAM
macros), and ``make signoff`` builds both layouts to GDS and their hand-off views from a clean
checkout and signs them off. The newest release comes first.

Release 1.2
-----------

Release 1.2 adds spare cells to the base layers of both levels, so that a later functional
change can be made in the metal and via layers alone, and lays the top out again with six mends
of its RTL. The partition's RTL, constraints and outline are those of 1.1. At the top:

- The RTL carries the six changes listed last in *HS-SCCH detector*, section RTL freeze: a
  part-1 transfer taken in the cycle after part 1 closes is dropped, a part-1 transfer that the
  newest snapshot enables closes part 2 and the close is kept once requested, STATUS [1] is
  cleared through a synchronizer of the core reset, APPLY sends the shadow values taken at its
  write, and each word that crosses ``config_sync`` is held through its sender's reset.
- The constraints of both modes add the core reset synchronizer's first stage to the
  core-to-register crossing, and the sign-off configuration lists it as a crossing.
- The outline stays as frozen, and all levels now fill 56.11% of it against the 56% at which it
  was fixed. The floorplan stage reports this and goes on, and the floorplan check fails on it
  (``signoff/pending``).

What changed in the flow and the checks:

- A ``spares-`` stage at each level, after global placement (the partition's) or after global
  placement and its repair (the top's), places the planned clusters by a query of the named
  units' data flow, ties every spare input to a tie cell of its own, legalizes the level and
  holds the spares FIRM and ``dont_touch`` (*Floorplan*, section Spare cells).
- The clock tree stage of each level makes the spare flops ``dont_touch`` once the tree has
  connected them. The top's ECO lifts and restores it when it moves a clock pin to a nearer leaf
  buffer, and its slew repair leaves ``dont_touch`` nets alone.
- The clock tree stage of each level builds the tree in one session and repairs in a second,
  since the resizer stopped on a stale pin (ORD-2018) in the session whose script had edited the
  tree.
- The top's scan snake runs along strips of eight rows (commit 28d0205). Keyed by the exact y of
  an unlegalized placement, it had run the chains across the band in y order, and the top's
  global route overflowed with the mended RTL (*Floorplan*, section Scan).
- ``make spares`` measures the spares on both final databases, and ``make spares-fault`` shows
  the check failing on a damaged copy. Both run in ``make signoff`` as the step ``spare cells``.
  ``make change-set`` maps the plan's two changes onto the top's final database.
- The floorplan check, the scan chain trace and the scan flush leave the spare flops out of the
  chains' counts and fail if one is on a chain. ``make clock-tree`` counts them as sinks.
- The pictures draw the spares in magenta, and *Integration*, section Spare cells, tells the
  chip team how to find and use them.

The plan was reviewed from the statement of work and the plan alone, and its 24 faults stand with
their fixes in *Design review*, section Spare cell review. Before the release run the spare
placement was judged at global route on builds of 7 threads, with the plan as first written
(``runs/spares_global_route.rst``).

The release run is ``make signoff SIGNOFF_CORES=8 SIGNOFF_TIMING_JOBS=2 SIGNOFF_RECORD=--record``
on a fresh clone with an empty ``build`` folder and an empty HOME, on a machine of 15 cores and
47 GB (``runs/make_signoff.rst``, section Release 1.2). Its starts at a296160 and 6ce87fc on
2026-12-28 stopped in the partition's clock tree stage and on the machine's replacement. It was
started again from an empty folder at cdd72e0 at 06:24 UTC on 2026-12-29, built the partition to
its views by 09:53, and was brought to 8257952, fddba20 and 28d0205 on the stamps. The partition
stages have the same input contents at all four commits. The top's floorplan stage stopped at
8257952 on the outline's 56%, and its global route overflowed at fddba20. At 28d0205 the top was
built from its global placement and the run ended at 17:56 UTC with every step but ``floorplan
hsscch_detector`` passing. The release is the flow of commit 28d0205, which is in main's
history.

Verdicts and figures
~~~~~~~~~~~~~~~~~~~~

Both levels give SIGNOFF PASS. Every project step of ``make signoff`` passes, ``spare cells`` and
``clock trees`` included, but the top's floorplan check, which fails on the starting
utilization alone, so the command ends with status 2. After it, on the same layouts:

- ``make release-bars`` (``signoff run signoff/NAME.toml --release`` at each level alone) gave
  ``SIGNOFF PASS viterbi_decoder: 28 passed`` and ``SIGNOFF PASS hsscch_detector: 30 passed``,
  with ``lock`` and ``record`` passing at both levels;
- ``make bank-access-gates`` gave 4 cycles for all 24 decoder-bank pairs
  (``doc/bank_access.rst``);
- ``make pin-order`` gave the same pins (``doc/pin_order.rst``, whose header alone changed), and
  ``make handoff-gather`` found every hand-off file of both levels (GDS, LEF, Liberty at SS, TT
  and FF, netlist, SPEF and the SDC of each mode).

Partition setup +11.8 ps at SS and hold +7.9 ps at FF; top setup +163.0 ps and hold +10.0 ps
(estimates on the partition's timing view); flat timing of both netlists +11.8 ps and +10.0 ps.
The top's wire is 130,923 um (release 1.1: 219,592 um), and its routed ECO needed four rounds.
The clock trees at SS: the whole design 342.9 ps of insertion and 43.1 ps of skew, the
partition alone 225.4 ps and 15.1 ps. ``make targets`` gives 7.28% SLVT cells over all levels
with the spares among the cells (7.40% without them) and IR sums of 1.87% (VDD) and 2.25%
(VSS). The tables below are generated by ``make release-notes``; slacks at the RAM pins rest on
the typical-only RAM models, and the top's slacks and power on the partition's timing view and
power run, so they are estimates.

.. include:: generated/release_1.2_status.rst

Spares on the final layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make spares`` in the release run found every planned spare and tie cell in place (150 and 150
in the partition, 600 and 600 at the top), FIRM, ``dont_touch``, tied and unloaded, and every
spare flop clocked from a source that clocks at least a fifth of its region's registers. The greatest distance from a cell
of a named unit to the nearest spare of a kind is 20.1 um in the partition (traceback, to a
mux2) and 22.7 um at the top (result queue, to an aoi21), against 35 um.

``make change-set RELEASE=1.2`` on the top's final database maps the two changes of *Floorplan*,
section The change set on paper, gate by gate onto the nearest free spare of each kind. The
THRESHOLD reset is mapped on its two registers of this release's RTL, the register block's
shadow and ``snapshot_queued`` in ``u_config_sync`` (bits 18 to 20). Entry 0's bit [16] of the
result queue has no flop of that name in the netlist, so the push data's gates are placed by the
other seven entries. No spare is farther than 12.1 um from the cells it would serve:

.. include:: generated/change_set_1.2.rst

What is open, and what was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- All levels fill 56.11% of the frozen outline, over the 56% at which it was fixed. The top's
  floorplan check fails on it, and ``signoff/pending`` lists it.
- The margins aimed at since release 1.1 were reached in part: hold at FF +10.0 ps at the top
  in sign-off, but +7.9 ps in the partition's sign-off (its flow's timer read +10.5 ps); worst
  slew at SS 300.7 ps in the partition and 307.7 ps at the top, against an aim of 300 ps (limit
  320).
- The change set is mapped, not made: no metal change was drawn, routed or timed.
- The top's sign-off in the run at 28d0205 ran its bench without the case close_snapshot, which
  landed later (da80b12). The bench with it passed on the same RTL in ``make ci`` at 0bf7b98.
- The release run was brought between commits on its stamps. A run of the same command from an
  empty folder at one commit, df7c2b0, whose layout flow is that of 28d0205 (the testbench's READY_HOLD case and ``make change-set`` are added), was started at 18:55 UTC on
  2026-12-29 and had not ended when this section was written. It resumes in the same folder at
  the same commit.
- The ECO rounds' detailed routes do not repeat from run to run, so a rebuild at 28d0205 gives
  layouts that differ in detail from these.
- What release 1.0 lists under "What was not run or not judged" holds for 1.2 too, but for
  ``signoff run --release``, which was run.

Release 1.1
-----------

Release 1.1 rebuilds both clock trees from a clock plan (*Floorplan*, sections Clock tree,
Clocking and Clock budget), so that ``make clock-tree`` passes with the rest of ``make
signoff``. Its RTL, constraints and sign-off configurations are those of 1.0.1. What changed
in the flow and the checks:

- The partition's tree: a BUFx12f at the clock pin drives the clock gate, no register is left
  on a branch buffer, each survivor RAM has a buffer of its own, and every leaf buffer is sized
  to the median leaf arrival (``runs/viterbi_decoder_clock.rst``).
- The top's tree: a placed spine of BUFx12f in the band's lowest row to the three partition pins
  and the four bank pairs, register groups of equal count under the pair taps, delay stages
  balanced to the partitions' timing views, and the partition pins balanced again on the global
  routes (``runs/hsscch_detector_clock.rst``).
- The partition's global route stage repairs on layer RC fitted to release 1.0's extracted
  routes, with a 20% slew margin, so that the routed database needs less of the ECO
  (``runs/viterbi_decoder_grt_estimate.rst``).
- ``make clock-tree`` holds the partition alone to 270 ps of insertion (360 ps before), derived
  in *Floorplan*, section Clock budget, fails on clock slew over the plan's 60 ps (partition) and
  80 ps (top), and reports the difference of the two levels' mean arrivals.
- The top's ECO leaves the bank RAMs' clock pins, which the spine drives, out of its far-sink
  move.
- ``make pictures`` draws each level's cells by unit, its clock tree and its IR map
  (``runs/pictures.rst``).

The plan was reviewed from the statement of work and the plan alone, and its eighteen faults
stand with their fixes in *Design review*, section Clock plan review. Each tree was judged at
its clock tree and global route stages on estimates. On the top's global routes, with release
1.0's partition views, the whole design came to 45.3 ps of skew and 366.1 ps of insertion at SS.
The partition's clock tree stage gave 220.5 ps of insertion and 11.5 ps of skew at SS.

The changes after the release run was started, which it was moved to once their stages had not
yet run (``runs/make_signoff.rst``, section Release 1.1):

- The top's ECO rounds are make steps of their own, each with its own database and stamp.
- ``make clock-tree`` runs at TT too and reports the worst slew at each kind of pin, and ``make
  release-notes`` tables both trees.
- A round that the detailed router stops with DRT-1231 (a pin without an access point) runs
  again from its start in a new session, with the nets of the cells around that pin routed
  again, at both levels.
- Each spine buffer's output net is named ``NAME_net`` (bf4ab09), so that a SPEF reader keeps
  its parasitics.
- ``make release-bars`` runs ``signoff run --release`` at both levels, and ``make
  release-notes`` tables its verdicts.

The release run is ``make signoff SIGNOFF_CORES=7 SIGNOFF_TIMING_JOBS=2 SIGNOFF_RECORD=--record``
on a fresh clone, with an empty ``build`` folder and an empty HOME, on a machine of 15 cores and
47 GB, started at 549b424 at 18:59 UTC on 2026-12-27 beside the run of release 1.0.1, and moved
to 275a1f9, 3d9ab97 and 43eeb97 after the partition's detailed route, whose inputs are the same
at those commits. A routed preview of the top's flow on release 1.0.1's partition views found the
spine's nets without parasitics wherever the SPEF was read, since each net had its driver's
name; commit bf4ab09 renames them, and the run was moved there and built the top again from its
clock tree stage. It ended at 14:33 UTC on 2026-12-28 with exit status 0, after 559 minutes of
stage time (``runs/make_signoff.rst``, section Release 1.1). Every stage was built by the flow
of bf4ab09: the stages built before it have the same input contents there, as their stamps
record. The release is the flow of commit bf4ab09, which is in main's history.

Verdicts and figures
~~~~~~~~~~~~~~~~~~~~

Every step of ``make signoff`` passes, ``clock trees`` included, and both levels give SIGNOFF
PASS and meet every target of the statement of work. After it, on the same layouts:

- ``signoff run signoff/NAME.toml --release``, at each level alone as ``make release-bars``
  does, gave ``SIGNOFF PASS viterbi_decoder: 28 passed`` and ``SIGNOFF PASS hsscch_detector: 30 passed``, with ``lock`` and ``record`` passing at both levels;
- ``make bank-access-gates`` gave 4 cycles for all 24 decoder-bank pairs
  (``doc/bank_access.rst``);
- ``make pin-order`` gave the same pins (``doc/pin_order.rst``), and ``make handoff-gather``
  found every hand-off file of both levels.

Partition setup +15.7 ps at SS and hold +10.0 ps at FF; top setup +89.8 ps and hold +8.1 ps
(estimates on the partition's timing view); flat timing of both netlists +15.7 ps and +5.0 ps.
The clock trees at SS: the whole design 341.7 ps of insertion and 28.4 ps of skew, the
partition alone 227.4 ps and 17.7 ps (release 1.0.1: 491.9, 174.1, 269.9 and 44.5 ps). The
partition's routed database needed two routed ECO rounds (1.0.1: four), the top's four (1.0.1:
four). The tables below are generated by ``make release-notes``; slacks at the RAM pins rest on
the typical-only RAM models, and the top's slacks and power on the partition's timing view and
power run, so they are estimates.

.. include:: generated/release_1.1_status.rst

What is open, and what was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The margins that this release aimed at were reached in part: hold at FF +10.0 ps in the
  partition but +8.1 ps at the top in sign-off (the flow's timer read +10.0 ps); worst slew at
  SS 307.3 ps in the partition and 318.0 ps at the top, against an aim of 300 ps (limit 320).
- Flat timing's hold at FF is +5.0 ps, at a soft-bit input port of the top (``soft2_data[1]``),
  whose hold rests on the input delay in the constraints; +10.0 ps between registers.
- The ECO rounds' detailed routes do not repeat from run to run, so a rebuild at bf4ab09 gives
  layouts that differ in detail from these.
- What release 1.0 lists under "What was not run or not judged" holds for 1.1 too, but for
  ``signoff run --release``, which was run.

Release 1.0.1
-------------

Release 1.0.1 makes the release rebuild from a clean checkout. Its RTL, constraints and
sign-off configurations are those of 1.0. What changed in the flow (commit 8a76941,
``runs/make_signoff.rst``, section A clean checkout at 9c61018):

- The partition's ECO rounds are make steps of their own, each with its database and content
  stamp, so one session holds memory at a time and a stopped run starts again at the failed
  round. They run at the stage's thread count.
- The last round swaps the driver of each net within 20 ps of the slew limit to its SLVT twin,
  which routes nothing, and fails the stage on any violation that its timer still finds.
- Every step runs in a process group of its own, which is ended when the step exits, and its
  wall time and peak memory are recorded (``build/signoff/stage_usage.txt``).
- A step of ``make signoff`` whose layout step failed fails at once instead of building that
  layout again.
- ``make targets`` holds the final utilization of each level to 75%, derived in *Floorplan*,
  section Utilization after placement (80% before for the partition).

Two changes to the top's ECO were made during the release run, on the branch
``release-1.0.1`` off 8a76941, which touch none of the partition's inputs:

- A round that the detailed router stops with DRT-1231 runs again from its start in a new
  session, with the nets of the cells within 1.5 um of the named pin routed again (7007f8a).
- The top's ECO rounds are make steps of their own (3272482).

The release run is ``make signoff SIGNOFF_CORES=8 SIGNOFF_TIMING_JOBS=2 SIGNOFF_RECORD=--record``
on a fresh clone at 8a76941, with an empty ``build`` folder and an empty HOME, on a machine of
15 cores and 47 GB, started at 15:55 UTC on 2026-12-27 and resumed in the same folder at
f8967ec, 7007f8a and 3272482 on the stamps; it ended at 05:13 UTC on 2026-12-28
(``runs/make_signoff.rst``, section Release 1.0.1). Every stage was built by the flow of
3272482: the stages built before the last commits have the same input contents at 3272482, as
their stamps record. The release is the flow of commit 3272482 on the branch
``release-1.0.1``, which main keeps reachable.

Verdicts and figures
~~~~~~~~~~~~~~~~~~~~

Both levels give SIGNOFF PASS in the run and with the release bars, and meet every target of
the statement of work. The command fails on ``clock trees`` alone, the plan's own insertion and
skew targets, so it ends with status 2. After it, on the same layouts:

- ``signoff run signoff/NAME.toml --release`` (``make release-bars`` on main) gave ``SIGNOFF
  PASS viterbi_decoder: 28 passed`` and ``SIGNOFF PASS hsscch_detector: 30 passed``, with
  ``lock`` and ``record`` passing;
- ``make bank-access-gates`` gave 4 cycles for all 24 decoder-bank pairs
  (``doc/bank_access.rst``);
- ``make pin-order`` gave the same pins (``doc/pin_order.rst``), and ``make handoff-gather``
  found every hand-off file of both levels;
- main's ``make clock-tree``, which adds TT and the worst slew at each kind of clock pin, gave
  the clock-tree table below.

Partition setup +10.3 ps at SS and hold +12.1 ps at FF; top setup +88.9 ps and hold +4.8 ps
(estimates on the partition's timing view); flat timing of both netlists +10.3 ps and +6.3 ps.
The tables below are generated by ``make release-notes``; slacks at the RAM pins rest on the
typical-only RAM models, and the top's slacks and power on the partition's timing view and power
run, so they are estimates.

.. include:: generated/release_1.0.1_status.rst

What is open, and what was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The clock trees are those of release 1.0 and miss the plan's targets by more on this
  rebuild: at SS 491.9 ps of insertion against 400 and 174.1 ps of skew against 60 for the whole
  design, clock slew 273.8 ps at a bank RAM's clock buffer; the partition's skew 44.5 ps against
  20. Release 1.1 rebuilds both trees.
- The top's hold at FF is +4.8 ps in sign-off (+3.7 ps in release 1.0), under the +10 ps that
  release 1.1 aims at.
- In the run's own top sign-off, ``mutants`` did not try the survivors for equivalence, since
  the kernel stopped its Yosys session on memory; the release-bar run of the top tried them.
- ``lock`` and ``record`` were not applicable in the run (the clone had no lock folder of the limits
  beside it, and ``--record`` rewrites the record); both passed in the release-bar runs.
- What release 1.0 lists under "What was not run or not judged" holds for 1.0.1 too, but for
  ``signoff run --release``, which was run.

Release 1.0
-----------

Release 1.0 is the commit that brought this document. Its RTL, constraints, flow scripts and
settings are those of commit 053c8f0, at which the release run below was made. The later
commits change documents and run records, and add ``make release-notes``.

The release run
~~~~~~~~~~~~~~~

The release run is ``make signoff SIGNOFF_CORES=8 SIGNOFF_TIMING_JOBS=2 SIGNOFF_RECORD=--record``
on a clone of the repository whose ``build`` folder was empty, with an empty HOME, on a machine
of 15 cores and 47 GB (``runs/make_signoff.rst``). It was started three times in the same
folder:

============ ============= ===================================================================
start        commit        what it built
============ ============= ===================================================================
2026-12-26   b2ba662       the partition from synthesis through detailed routing, then stopped
                           in ECO round 3 (out of memory, with another run beside it)
2026-12-27   46495f8       nothing kept, stopped in ECO round 2 (out of memory, with another
                           run beside it)
2026-12-27   053c8f0       the partition's ECO rounds, fill, GDS and views, the whole top,
                           both sign-off runs and every project check, 06:15 to 11:15 UTC
============ ============= ===================================================================

Each stage runs again when the content of its inputs changes. The partition's stages through
detailed routing have the same inputs at the three commits, so the last start kept them on
their stamps, and every stage of both levels was built in that folder by the committed flow.

The same command with its defaults on a fresh clone of this release did not rebuild it: the
partition's ECO rounds ran as nested sessions, and the out-of-memory killer stopped one of them
(``runs/make_signoff.rst``, section A clean checkout at 9c61018). Release 1.0.1 above mends
that. The detailed routes of the ECO rounds do not repeat exactly from run to run, so a rebuild
gives layouts that differ in detail from these.

Verdicts and figures
~~~~~~~~~~~~~~~~~~~~

Both levels give SIGNOFF PASS and meet every target of the statement of work. The partition's
whole sign-off run ends ``SIGNOFF PASS viterbi_decoder: 27 passed``, and the top's ``SIGNOFF
PASS hsscch_detector: 29 passed``. The command fails on ``clock trees``, the plan's own insertion
and skew targets, and every other project check passes, so it ends with status 2.
After the command, ``make bank-access-gates`` on the same netlists gave 4 cycles for all 24
decoder-bank pairs (``doc/bank_access.rst``), and ``make handoff-gather`` found every hand-off
file of both levels.

The tables below are generated from the run's build folder by ``make release-notes``. Slacks
at the RAM pins rest on the typical-only RAM models, and the top's slacks and power rest on the
partition's timing view and the partition's own power run, so all of these are estimates. Flat
timing of both netlists with their extracted wires gives setup +10.2 ps at SS and hold +9.0 ps
at FF.

.. include:: generated/release_1.0_status.rst

What is open
~~~~~~~~~~~~

The whole-design clock trees miss the plan's targets (*Floorplan*, section Clock tree targets).
At SS the insertion delay is 450.6 ps against 400 and the skew 122.7 ps against 60, and the
partition's own skew is 44.5 ps against 20. The latest sinks are the eight bank RAMs, whose
clock buffers sit behind long wires. The three changes tried (the partition's clock pin at the
middle of its north edge, SLVT buffers in the partition's tree, a clock buffer of its own for
each bank RAM) took the insertion from 558.8 ps to 450.6 ps and left the skew above 120 ps. The
timing of every path passes with these trees, in sign-off and in flat timing. Closing the
targets needs the top's tree built again, with the bank clock buffers fed from a balanced
spine, and the partition's tree built again for its own skew. The row stands in
``signoff/pending``.

What was not run or not judged
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``signoff run --release`` was not run on the released layouts.
- The kit has no antenna rules, so the antenna check has nothing to judge at either level.
- The DRC deck ran on the windows that ``signoff`` draws (36 of 126 in the partition, 92 of 459
  at the top), and not on the others.
- The kit has no LVS deck. The GDS's metal and vias were traced to the cells' pins, and no
  device was extracted. At the top the partition is traced to its pins and not inside, and the
  RAMs are black boxes in DRC and LVS, taken as their LEF pins.
- One set of RC rules serves the slow and the fast corner.
- Power and IR drop use activity from a simulation without cell delays (no glitch power), the
  RAMs' power as the statement of work gives it, and ideal supplies at the pins.
- Equivalence and the netlist comparison hold ``scan_en`` at 0 and leave the scan outputs out.
  The scan chains are checked by the project's flush simulation instead.
- The crossing check does not search shift mode, and ``core_rst_n`` is listed with a reason.
- Mutants in the release run: the partition caught 28 of 30 (one more proved equivalent) and
  19 of 20 control mutants, and the top 29 of 30 (one more proved equivalent) and 15 of 20,
  all above their bars. The survivors stand with their arguments in ``runs/mutants.rst``.
