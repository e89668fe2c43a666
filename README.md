# Acetaro-SCD: HS-SCCH multi-code blind detector

The detector is the HS-SCCH receiver of a multimode handset modem for HSPA+ with up to four
downlink carriers. In every subframe it unmasks and depunctures the part-1 soft bits of up to
16 candidate codes, decodes them on three Viterbi decoders (rate 1/3, constraint length 9, 32
add-compare-select units each), picks each carrier's code by the ratio of the best to the
runner-up metric, then decodes that code's part 2 and checks its UE-masked CRC-16. It is built
in ASAP7 for an 800 MHz core clock: a top level `hsscch_detector` with eight 64x21 soft-bit
banks, and three copies of the hardened partition `viterbi_decoder`, each with two 64x256
survivor RAMs (14 SRAM macros in all).

![Routed top level: three decoder partitions along the south edge, the banks in pairs along the north edge, the top logic in the band between](runs/hsscch_detector_routed.png)

![North band of the top level with its cells coloured by unit: input units, soft-bit banks, bank crossbar and scheduler, code selector, CRC checker and result queue beside the eight bank RAMs, over the three decoder partitions](runs/hsscch_detector_units.png)

The routed top with its spare cells in magenta, and its cells by unit, in the release 1.2 layout
(`make signoff` at commit 28d0205, drawn by the flow's routed image and `make pictures`). The clock trees and IR-drop maps
of both levels are in `runs/pictures.rst`.

Both levels give **SIGNOFF PASS**. The newest release is 1.2 (`doc/release.rst`): spare cells in
the base layers of both levels, for metal-only functional changes (10 clusters of 15 spares in
the partition and 40 at the top, each spare with a tie cell of its own, `doc/floorplan.rst`,
section Spare cells, reviewed in `doc/design_review.rst`, rows SC1 to SC24), and a new layout of
the top with six mends of its RTL. `make signoff`, started from a fresh clone with an empty
build folder and an empty HOME at cdd72e0 and brought to commit 28d0205 on its content stamps
(the partition's inputs are the same at every commit of the run, and the top's stages before
global placement, built at fddba20, have the same inputs at 28d0205), ran to its end: SIGNOFF
PASS for the partition `viterbi_decoder` and for the top level `hsscch_detector`, and every
project step passing, `make clock-tree` and `make spares` included, but the top's floorplan
check, which fails on the starting utilization alone (56.11% of the frozen outline against 56%,
a listed miss). `signoff run --release` then passed at both levels on the same layouts (28 and
30 checks, run as `make release-bars` does). The record of the run, with each stage's time and
peak memory, is `runs/make_signoff.rst`, section Release 1.2. The figures below come from that
run unless they name another.

- **Partition** (five ECO rounds, each a make step): setup +11.8 ps at SS, hold +7.9 ps at FF,
  no slew, capacitance or fanout miss (worst slew 300.7 ps against 320), IR drop 0.67% at the
  worst rail.
- **Top** (built from synthesis on that partition's views, four ECO rounds): setup +163.0 ps
  at SS and hold +10.0 ps at FF, estimates because the top is timed with the partition as its
  timing view. IR drop 1.58% at the worst rail, no slew miss (worst slew 307.7 ps against 320).
- **Project checks**: scan flush and four-state at both levels, the partition's floorplan check,
  flat timing (setup +11.8 ps at SS, hold +10.0 ps at FF), `make targets` (IR sums 1.87% and
  2.25%, SLVT 7.28%) and `make spares` pass; the top's floorplan check fails on its starting
  utilization. `make bank-access-gates` on the same netlists gives 4 cycles on all 24 pairs.
- **Clock trees** (`make clock-tree`): the whole design at SS has 342.9 ps of insertion against
  400 and 43.1 ps of skew against 60, and the partition alone 225.4 ps against 270 and 15.1 ps
  against 20.

The release run built the partition from 06:24 to 09:53 UTC on 2026-12-29 and the top at
28d0205 from 16:45 to 17:34, and its checks ended at 17:56 (`runs/make_signoff.rst`, section
Release 1.2). The top's scan chains now snake along strips of eight rows, which halved its wire
(130,923 um against 219,592 in release 1.1) and let its global route finish with no overflow.
The ECO rounds' detailed routes do not repeat from run to run, even at one thread count, so a
rebuild gives layouts that differ in detail from these. Releases 1.0.1 (commit 3272482) and 1.1
(commit bf4ab09) stay buildable; their figures are in `doc/release.rst`.

The RTL was frozen at commit baae1ca. The later RTL changes are two simulation-only assertion
guards, four copies of the path metric store's read-select register (commit ac79a91), and six
mends of the top level's input unit and configuration crossing, each listed with its reason in
`doc/plan.rst`, section RTL freeze. All of them are in the release 1.2 layouts. No ECO script or
metal-change patch of an earlier layout was needed to carry them, since the top was laid out
again from synthesis on the partition's final views.

## Targets and measured results

Figures come from the runs recorded under `runs/` (table in `runs/README.rst`), at the commit
named. Figures that rest on the typical-only SRAM timing views, or at the top on the partition's
timing views, are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 800 MHz (1.25 ns), slack >= 0 | partition +11.8 ps (sign-off); top +163.0 ps (sign-off, with the partition as its timing view, estimate); flat timing of both levels +11.8 ps, every decoder-bank path at least +340.9 ps | `make signoff` at 28d0205 (release 1.2), `runs/make_signoff.rst` |
| hold at SS and FF | slack >= 0 | partition +7.9 ps at FF, +14.2 ps at SS; top +10.0 ps at FF, +31.8 ps at SS (sign-off, estimate); flat timing +10.0 ps at FF | `make signoff` at 28d0205 (release 1.2), `runs/make_signoff.rst` |
| part-1 decision | at most 1,024 cycles | 808 cycles | top testbench, `+test=workload`, `runs/mutants.rst` |
| bank access, every decoder-bank pair | at most 4 cycles | 4 cycles for all 24 pairs on the RTL and on the netlists of both levels built by `make signoff` at 28d0205 (and at bf4ab09, 3272482 and 053c8f0); 5 on bank 7 with one extra return stage | `make bank-access`, `make bank-access-gates`, `make bank-access-late`, `doc/bank_access.rst` |
| request and return slack at SS, every pair | reported | request +340.9 to +546.6 ps, return +512.7 to +684.6 ps (flat timing of both levels, `doc/generated/pair_slack.rst`) | `doc/bank_access.rst`, `make signoff` at 28d0205 (release 1.2), `runs/make_signoff.rst` |
| placed cells | about 52,000 | about 121,000: the corrected size is in `doc/plan.rst` | `doc/plan.rst`, section Corrected size |
| SRAM macros | 14 | 14 (6 fakeram7_64x256, 8 fakeram7_64x21) | |
| outline | 1.6:1, long side east-west, 56% at RTL freeze | 266.868 x 166.860 um, 44,529.6 um2, 55.98% at the freeze; 56.11% with the changes after it (release 1.2 run at fddba20), a listed miss | `doc/plan.rst`, section RTL freeze |
| partition placed utilization | at most 70% (floorplan check) | 68.9% (86.40 x 134.19 um, 63.9% at the floorplan) | `scripts/check_floorplan.py`, `runs/viterbi_decoder_final.rst` |
| SLVT share | at most 32% of all cells | 7.28% of all cells with the spares among them, 7.40% without (partition 3,097 of 36,066, swap budget 12%; top 0 of 19,502) | `make targets` in `make signoff` at 28d0205 (release 1.2) |
| pins | soft bits west, result east, register port and strobe north | as specified; partition ports on its north edge, clock pin in its middle | `scripts/check_floorplan.py`, `doc/pin_order.rst` |
| routing | signals M2 to M7, M8 and M9 for power | 0 violations and 0 shorts at both levels; DRC deck 0 violations at both levels, on the windows that `signoff` draws; LVS clean at both levels (metal and vias traced, the kit has no device deck) | `make signoff` at 28d0205 (release 1.2), `runs/make_signoff.rst` |
| static IR drop | 3% per rail (2% top, 1% partition) | partition 0.58% VDD, 0.67% VSS; top 1.29% VDD, 1.58% VSS (sign-off); sum 1.87% VDD, 2.25% VSS (`make targets`) | `make signoff` at 28d0205 (release 1.2), `runs/make_signoff.rst` |
| scan | 16 chains, each flushes in shift | partition: 4 chains flush on its netlist; top: 16 chains flush on the netlists of both levels | `make scan-flush-viterbi_decoder`, `make scan-flush-hsscch_detector` in `make signoff` at 28d0205 (release 1.2), `runs/make_signoff.rst` |
| reset | no control output unknown after reset | none unknown on the netlists of both levels | `make four-state-viterbi_decoder`, `make four-state-hsscch_detector` in `make signoff` at 28d0205 (release 1.2), `runs/make_signoff.rst` |
| clock trees | insertion 400 ps, skew 60 ps (whole), partition 270 ps and 20 ps, clock slew 80 ps and 60 ps (plan) | met: whole design at SS insertion 342.9 ps, skew 43.1 ps, clock slew 65.0 ps at a spine buffer; partition alone 225.4 ps, 15.1 ps and 50.7 ps; TT and FF in the table below | `make clock-tree` in `make signoff` at 28d0205 (release 1.2), `runs/make_signoff.rst` |
| electrical | slew at most 320 ps, capacitance within Liberty | no slew, capacitance or fanout miss at either level (sign-off); worst slew at SS 300.7 ps in the partition, 307.7 ps at the top | `make signoff` at 28d0205 (release 1.2), `runs/make_signoff.rst` |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (27 checks in the run, 28 with the release bars); top SIGNOFF PASS (29 in the run, 30 with the release bars), in one `make signoff` started from an empty build folder | `make signoff` at 28d0205 (release 1.2) and `signoff run --release` at both levels on its layouts, `runs/make_signoff.rst`, `runs/signoff.csv` |

### Clock trees

`make clock-tree` on release 1.2's layouts (`make signoff` at 28d0205), in ps. Insertion is the
latest arrival at a register or RAM clock pin, skew the spread of the arrivals, slew the worst at
any pin of the clock path. The targets are the plan's (*Floorplan*, sections Clock tree and Clock
budget): 400 ps of insertion and 60 ps of skew for the whole design, 270 and 20 ps for the
partition alone, clock slew 80 ps (top) and 60 ps (partition). The shift mode gives the same
figures. The spare flops are counted among the sinks. Release 1.0.1's trees, which missed, are
in `doc/release.rst`.

| level | corner | insertion | skew | worst clock slew | where |
|---|---|---|---|---|---|
| whole design (`hsscch_detector`) | SS | 342.9 | 43.1 | 65.0 | a spine buffer to the bank pairs |
| whole design | TT | 263.5 | 34.7 | 55.6 | a spine buffer's input in the band |
| whole design | FF | 220.4 | 32.2 | 54.6 | the same |
| partition alone (`viterbi_decoder`) | SS | 225.4 | 15.1 | 50.7 | a survivor RAM's clock buffer |
| partition alone | TT | 173.6 | 14.6 | 35.1 | the same |
| partition alone | FF | 145.2 | 14.6 | 27.7 | the clock gate's clock pin |

At SS the top's registers are clocked at 303.9 to 322.4 ps (mean 313.4), the bank RAMs at 299.9
to 305.2 ps, and the partitions' sinks at 316.2 to 342.9 ps (mean 331.2); the difference of the
two levels' means is -17.8 ps (release 1.1: +5.2 ps). The cause of the larger
difference was not traced.

## What is closed and what is open

Closed:
- the specification, the reference model and its cases, and the RTL of both levels, with the six
  top-level mends after the freeze and a case for each that fails on the RTL before it
  (`runs/top_rtl_defects.rst`, `runs/top_close_snapshot.rst`);
- the testbenches: every run passes on the RTL, and the mutants are above their bars. Two
  one-line faults of the top that once passed every run (the strobe count of `input_unit` and the
  apply-pending flag of `config_sync`) now fail the case close_strobes and the check of an APPLY
  written in core reset (`runs/top_strobe_apply_tests.rst`);
- the four-cycle bank access on the whole design, on the RTL and on the netlists;
- the constraints of both modes;
- `make signoff` from an empty build folder, with SIGNOFF PASS at both levels and the
  project's scan, four-state, flat-timing, clock-tree, spare and target checks passing;
- the pin order, the hand-off views and the integration notes, and releases 1.0 to 1.2
  (`doc/release.rst`); releases 1.0.1, 1.1 and 1.2 rebuilt from a fresh clone and passed the
  release bars (`signoff run --release`) at both levels;
- the clock trees of both levels, rebuilt in release 1.1 from the clock plan (`doc/floorplan.rst`,
  sections Clock tree, Clocking and Clock budget, reviewed in `doc/design_review.rst`, rows C1 to
  C18): `make clock-tree` passes at SS, TT and FF in both modes on release 1.2's layouts;
- the spare cells of release 1.2 on both final layouts, measured by `make spares` (greatest
  distance 20.1 um in the partition and 22.7 um at the top, against 35 um), and the plan's change
  set mapped onto the top's spares by `make change-set` (`doc/release.rst`, section Release 1.2).

Open:
- The outline fixed at the RTL freeze at 55.98% is now filled to 56.11% by all levels, since
  the top's cells grew from 2,202.9 to 2,265.5 um2 with the mends after the freeze. The outline stays, and the top's
  floorplan check fails on its starting utilization, a row of `signoff/pending`.
- Margins aimed at since release 1.1 and not reached: worst slew at SS 300.7 ps in the partition
  and 307.7 ps at the top, against an aim of 300 ps (limit 320); the partition's hold at FF +7.9
  ps in sign-off, from the port `scan_in[1]` to the first flop of its chain, whose hold rests on
  the input delay in the constraints (the flow's own timer read +10.5 ps), against an aim of +10
  ps. The top reached +10.0 ps.
- The change set is mapped onto spares but not drawn: no metal change was routed or timed.

## Using the repository

You need the tools of the machine that this project runs on: Yosys (with `read_slang`),
OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 platform, Verilator,
Icarus Verilog, KLayout and Python 3. The project's sign-off is the installed command
`signoff`, which the project needs and does not contain; `signoff help` describes it.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test and case replay, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the crossbar unit bench, the `config_sync` bench with wire delays, the decoder flow through detailed placement with its placed-database gate (constraints that match nothing, unconstrained endpoints, illegal macros, unconnected supply pins), its floorplan check and early sign-off, and the top's synthesis with its early sign-off. Each step leaves its result, and the closing line counts them. At 79dbebb (spare cells in the partition's placement and its checks), `.ci/run` on a clean clone with an empty HOME ended `ci: 6 passed, 0 failed` after 28.2 minutes, beside a release run of 7 threads. At 02c696b (the five top-level RTL mends, their tests and the `config_sync` delay bench), the same ended `ci: 7 passed, 0 failed` after 19.1 minutes, beside a partition layout run of 8 threads. At da80b12 (the kept part-2 close and its case), with `CI_FLOW_CORES=4` beside the release run of 8 threads, it ended `ci: 7 passed, 0 failed` after 18.3 minutes. At 0bf7b98 (release 1.2 documented, the top's scan snake in strips), with the defaults beside an RTL bank-access run, it ended `ci: 7 passed, 0 failed` after 18.3 minutes. At c704e1f (the case close_strobes and the check of an APPLY written in core reset), on a clean clone with an empty HOME and the defaults, it ended `ci: 7 passed, 0 failed` after 24.8 minutes |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | both levels' testbenches through `signoff`, the crossbar unit bench and the `config_sync` bench with wire delays |
| `make crossing-delays` | `config_sync` with delays on the wires between its clocks, resets walked across its handshakes (about 20 s) |
| `make place-viterbi_decoder` | the partition from RTL through detailed placement |
| `make place-hsscch_detector` | the top through detailed placement, on the partition's views |
| `make gds-viterbi_decoder views-viterbi_decoder` | the partition to GDS and its abstract and timing views |
| `make views-hsscch_detector` | the top to GDS and its abstract and timing views in `build/handoff/hsscch_detector` |
| `make handoff` | both levels to GDS and their hand-off views in `build/handoff/LEVEL` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode), checked for missing or foreign files |
| `make pin-order` | `doc/pin_order.rst` from the top's final layout |
| `make spares` | the spare cells of both final databases against the plan: counts by region and kind, each spare's cell, FIRM status, supplies, tie net and `dont_touch`, each spare flop's clock source, and the distance from every cell of the named units to the nearest spare of each kind (35 um at most); `SPARES_USED=FILE` leaves out the spares that a later change uses |
| `make change-set RELEASE=X` | `doc/generated/change_set_X.rst`: each gate of the spare plan's two changes (*Floorplan*, section The change set on paper) mapped onto the nearest free spare of its kind in the top's final database, with the distance from the cells it sits by. A map, not a check: it stops only on a database of another level, a missing cell or spare, or spares off the plan's names |
| `make spares-fault` | the spare check on a copy of the partition's final database with five clusters removed and one spare's `dont_touch` lifted; passes only if the check fails on the counts, the distances and the cells |
| `make release-bars` | `signoff run signoff/LEVEL.toml --release` at both levels, one after the other, on the layouts in `build/` (reports in `build/signoff/release_LEVEL`); run it alone, since the top's proofs take about 40 GB |
| `make release-notes RELEASE=X` | `doc/generated/release_X_status.rst`: verdicts (with `make release-bars`' verdicts, which must have read the same layouts, unless `RELEASE_BARS=none`), main figures, both clock trees (insertion, skew and worst slew by kind of pin, each mode at SS, TT and FF), steps, judged layout files and pending rows of the last `make signoff` in `build/` (`RELEASE_RUN` names that run, `RELEASE_TIMING` another folder of `make clock-tree` reports) |
| `make bank-access`, `make bank-access-gates`, `make bank-access-late` | the four-cycle bank access measured on the whole design, on RTL and netlists, and shown failing on a copy with one extra return stage |
| `make signoff` | every level to GDS, `signoff` at each level, then the project's checks: floorplan, targets, scan flush, four-state, clock trees, flat timing. Steps that share no input run side by side, and each leaves a line in `build/signoff/make_signoff.txt`; `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` |
| `make eco-check-hsscch_detector` | the top's repaired routed database against the limits that its last ECO round enforces (slew, capacitance, register clock pins over 60 ps at SS); `ECO_CHECK_BUILD=DIR` judges another build folder, and it failed on the third round's database (`runs/hsscch_detector_final.rst`) |
| `make targets`, `make scan-flush-LEVEL`, `make four-state-LEVEL`, `make clock-tree`, `make flat-timing` | the project's own checks on the final databases (`make clock-tree` in both modes at SS, TT and FF, with the worst slew at the partition's clock pin, buffers, clock gates, RAM and register clock pins); `make targets-bad-inputs`, `make scan-flush-fault-LEVEL`, `make four-state-fault-LEVEL` and `make timing-bad-input` show each failing on a bad input |

Each flow stage saves a database under `build/LEVEL/results/` and runs again only when the
content of its inputs changes. `build/` may be a link to a cache folder.

## Documents

- `doc/plan.rst`: the specification, with the sizes, budgets and margins derived.
- `doc/interface.rst`: ports, registers, result words, collision rules and resets.
- `doc/floorplan.rst`: outlines, macro and pin placement, power grid and port budgets of both levels.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/bank_access.rst`: access latency and request and return slack of every decoder-bank pair.
- `doc/integration.rst`: notes for the chip team that places the block.
- `doc/pin_order.rst`: every top-level pin in edge order (generated).
- `doc/release.rst`: release 1.0, the run that built it and what it leaves open.
- `runs/`: the table of runs and a record of each run that decided something; `runs/signoff_first_pass.rst` gives the verdicts of the first whole sign-off runs.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/top`, `rtl/decoder`, `rtl/common` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | behavioural models of the two kit RAMs |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated bench cases (from `model/gen_cases.py`) |
| `tb/` | testbenches of both levels, the crossbar unit bench and the `config_sync` bench with wire delays |
| `designs/` | the design descriptions that `signoff` reads |
| `constraints/` | SDC of each level in `func` and `shift` mode |
| `flow/` | OpenROAD-flow-scripts settings and the project's Tcl stages |
| `scripts/` | the floorplan, target, scan flush, four-state, clock-tree and flat-timing checks, layout pictures |
| `signoff/` | locked limits, sign-off configurations and the pending list |
