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

The design is **not signed off**, and release 1.0 has not been made, because `make signoff`
has not yet run to its end from an empty build folder. The top's final GDS is built by the
committed flow from the partition's final views. The partition's is built by its stages, with
ECO rounds 3 to 5 adopted from runs in folders of their own at 7, 6 and 6 threads. `make signoff`
at commit 2715c6e, run in a build folder whose layout stages were all current (record in
`runs/hsscch_detector_final.rst`), gave:

- **Partition `viterbi_decoder`** (ECO round 5): **SIGNOFF PASS**, 27 checks.
  - Setup is +10.0 ps at SS and hold +12.0 ps at FF.
  - The add-compare-select loop was closed by repeaters half way to long nets' far loads.
  - The last slew miss was closed by an SLVT driver (`runs/viterbi_decoder_final.rst`).
- **Top level `hsscch_detector`** (built from synthesis by the committed flow on the partition's
  final views, ECO round 4): **SIGNOFF PASS**, 29 checks.
  - Setup is +95.4 ps at SS and hold +9.6 ps at FF. Both are estimates, because the top is
    timed with the partition as its timing view.
  - IR drop is 1.51% at the worst rail, and there is no slew miss
    (`runs/hsscch_detector_final.rst`).
- **The project's own checks** in the same `make signoff`:
  - Pass: floorplan and scan flush and four-state at both levels, flat timing (setup +10.0 ps
    at SS, hold +9.6 ps at FF), and `make targets` (IR sum 1.94% and 2.20%). Gate-level bank
    access (`make bank-access-gates`, run beside it) gives 4 cycles on all 24 pairs.
  - `make clock-tree` fails. The whole-design clock trees miss the plan's targets: insertion
    454.8 ps against 400, and skew 126.1 ps against 60 at SS. It is the one row in
    `signoff/pending`, and `make signoff` ends FAIL on it.

A `make signoff` from an empty build folder was started at commit b2ba662 and did not end
(`runs/make_signoff.rst`). Its partition stages through ECO round 2 gave the same databases as
the recorded ones. In round 3 the router read 832 violations after its first pass against the
recorded round's 846, since the recorded rounds 3 to 5 ran at 7, 6 and 6 threads and `make
signoff` runs at 8: the recorded partition is not what the committed flow builds, and whether
that build closes is not known. The round-3 router was then stopped by the out-of-memory killer,
with the recorded `make signoff` of the final layouts running beside it. The stage times add to
about 10 hours on this machine, most of it in detailed routes and ECO reroutes (35 to 50 minutes
each, however few nets change), which is more than one working session. Its stamps are kept by
content, so the same command in the same folder starts again at the partition's ECO stage.

The top recorded before this (built on the partition's views of its second ECO round, with its
last round run by hand) is replaced: the committed flow run from the partition's final views
failed sign-off on two slew pins and one clock pin, which the new fourth ECO round closes.

The RTL was frozen at commit baae1ca. The later RTL changes are two simulation-only assertion
guards and four copies of the path metric store's read-select register (commit ac79a91). Each
change was run through both benches and the mutants.

## Targets and measured results

Figures come from the runs recorded under `runs/` (table in `runs/README.rst`), at the commit
named. Figures that rest on the typical-only SRAM timing views, or at the top on the partition's
timing views, are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 800 MHz (1.25 ns), slack >= 0 | partition +10.0 ps (sign-off, final GDS); top +95.4 ps (sign-off, with the partition as its timing view, estimate); flat timing of both levels +10.0 ps, every decoder-bank path at least +230.7 ps | `runs/viterbi_decoder_final.rst` (5fc607b), `runs/hsscch_detector_final.rst` (2715c6e), `make signoff` |
| hold at SS and FF | slack >= 0 | partition +12.0 ps at FF, +26.7 ps at SS; top +9.6 ps at FF, +31.7 ps at SS (sign-off); flat timing +9.6 ps at FF | same |
| part-1 decision | at most 1,024 cycles | 808 cycles | top testbench, `+test=workload`, `runs/mutants.rst` |
| bank access, every decoder-bank pair | at most 4 cycles | 4 cycles for all 24 pairs on the RTL and on the final netlists of both levels; 5 on bank 7 with one extra return stage | `make bank-access`, `make bank-access-gates`, `make bank-access-late`, `doc/bank_access.rst`, f480b8f |
| request and return slack at SS, every pair | reported | request +230.7 to +477.7 ps, return +265.9 to +660.2 ps (flat timing of both final layouts) | `doc/bank_access.rst`, `make signoff` at 2715c6e |
| placed cells | about 52,000 | about 121,000: the corrected size is in `doc/plan.rst` | `doc/plan.rst`, section Corrected size |
| SRAM macros | 14 | 14 (6 fakeram7_64x256, 8 fakeram7_64x21) | |
| outline | 1.6:1, long side east-west, 56% at RTL freeze | 266.868 x 166.860 um, 44,529.6 um2, 55.98% (frozen) | `doc/plan.rst`, section RTL freeze |
| partition placed utilization | at most 70% (floorplan check) | 68.9% (86.40 x 134.19 um, 63.9% at the floorplan) | `scripts/check_floorplan.py`, `runs/viterbi_decoder_final.rst` |
| SLVT share | at most 32% of all cells | 6.88% of all cells (partition 2,873 of 35,505, swap budget 12%; top 0) | `make targets` |
| pins | soft bits west, result east, register port and strobe north | as specified; partition ports on its north edge, clock pin in its middle | `scripts/check_floorplan.py`, `doc/pin_order.rst` |
| routing | signals M2 to M7, M8 and M9 for power | 0 violations and 0 shorts at both levels; DRC deck 0 violations at both levels, on the windows that `signoff` draws (92 of 459 at the top, 36 of 117 in the partition); LVS clean at both levels | `runs/viterbi_decoder_final.rst`, `runs/hsscch_detector_final.rst` |
| static IR drop | 3% per rail (2% top, 1% partition) | partition 0.64% VDD, 0.69% VSS; top 1.29% VDD, 1.51% VSS (sign-off); sum 1.94% VDD, 2.20% VSS (`make targets`) | `make signoff` at 2715c6e |
| scan | 16 chains, each flushes in shift | partition: 4 chains flush on the final netlist; top: 16 chains flush on the final netlists | `make scan-flush-viterbi_decoder`, `make scan-flush-hsscch_detector` |
| reset | no control output unknown after reset | none unknown on the final netlists of both levels | `make four-state-viterbi_decoder`, `make four-state-hsscch_detector` |
| clock trees | insertion 400 ps, skew 60 ps (whole), partition skew 20 ps (plan) | whole design at SS: insertion 454.8 ps, skew 126.1 ps; partition alone 269.9 ps insertion, 44.5 ps skew | `make clock-tree` in `make signoff` at 2715c6e |
| electrical | slew at most 320 ps, capacitance within Liberty | no slew, capacitance or fanout miss at either level (sign-off) | `runs/viterbi_decoder_final.rst`, `runs/hsscch_detector_final.rst` |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS; top SIGNOFF PASS; both from whole recorded runs in `make signoff` at 2715c6e on the final layouts, not from an empty build folder | `runs/signoff.csv`, `runs/make_signoff.rst` |

## What is closed and what is open

Closed:
- the specification, the reference model and its cases, and the RTL of both levels;
- the testbenches: every run passes on the RTL, and the mutants are above their bars;
- the four-cycle bank access on the whole design, on the RTL and on the final netlists;
- the constraints of both modes;
- whole recorded `signoff` runs of both levels' final layouts, in `make signoff` at 2715c6e;
- the project's flat-timing, scan, four-state and target checks;
- the pin order and the integration notes.

Open:
- The whole-design clock trees miss the plan's insertion and skew targets (`make clock-tree`).
  Closing them needs the top's clock tree built again, and the partition's for its own skew.
- `make signoff` from an empty build folder to its end, and so release 1.0. Its partition
  differs from the recorded one from ECO round 3 on (thread count), so its closure has to be
  shown by that run.
- The top's fourth ECO round ran by the stage's own command on the third round's database, and
  its stamp was written from its inputs; a clean run makes all four rounds in one stage.

## Using the repository

You need the tools of the machine that this project runs on: Yosys (with `read_slang`),
OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 platform, Verilator,
Icarus Verilog, KLayout and Python 3. The project's sign-off is the installed command
`signoff`, which the project needs and does not contain; `signoff help` describes it.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test and case replay, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the crossbar unit bench, the decoder flow through detailed placement with its placed-database gate (constraints that match nothing, unconstrained endpoints, illegal macros, unconnected supply pins), its floorplan check and early sign-off, and the top's synthesis with its early sign-off. Each step leaves its result, and the closing line counts them. At commit 45a9074 it ended `ci: 6 passed, 0 failed` after about 23 minutes on this machine, from a clean checkout with an empty HOME; the later commits change only documents |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | both levels' testbenches through `signoff`, and the crossbar unit bench |
| `make place-viterbi_decoder` | the partition from RTL through detailed placement |
| `make place-hsscch_detector` | the top through detailed placement, on the partition's views |
| `make gds-viterbi_decoder views-viterbi_decoder` | the partition to GDS and its abstract and timing views |
| `make views-hsscch_detector` | the top to GDS and its abstract and timing views in `build/handoff/hsscch_detector` |
| `make handoff` | both levels to GDS and their hand-off views in `build/handoff/LEVEL` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode), checked for missing or foreign files |
| `make pin-order` | `doc/pin_order.rst` from the top's final layout |
| `make bank-access`, `make bank-access-gates`, `make bank-access-late` | the four-cycle bank access measured on the whole design, on RTL and netlists, and shown failing on a copy with one extra return stage |
| `make signoff` | every level to GDS, `signoff` at each level, then the project's checks: floorplan, targets, scan flush, four-state, clock trees, flat timing. Steps that share no input run side by side, and each leaves a line in `build/signoff/make_signoff.txt`; `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` |
| `make eco-check-hsscch_detector` | the top's repaired routed database against the limits that its last ECO round enforces (slew, capacitance, register clock pins over 60 ps at SS); `ECO_CHECK_BUILD=DIR` judges another build folder, and it failed on the third round's database (`runs/hsscch_detector_final.rst`) |
| `make targets`, `make scan-flush-LEVEL`, `make four-state-LEVEL`, `make clock-tree`, `make flat-timing` | the project's own checks on the final databases; `make targets-bad-inputs`, `make scan-flush-fault-LEVEL`, `make four-state-fault-LEVEL` and `make timing-bad-input` show each failing on a bad input |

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
- `runs/`: the table of runs and a record of each run that decided something; `runs/signoff_first_pass.rst` gives the verdicts of the first whole sign-off runs.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/top`, `rtl/decoder`, `rtl/common` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | behavioural models of the two kit RAMs |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated bench cases (from `model/gen_cases.py`) |
| `tb/` | testbenches of both levels and the crossbar unit bench |
| `designs/` | the design descriptions that `signoff` reads |
| `constraints/` | SDC of each level in `func` and `shift` mode |
| `flow/` | OpenROAD-flow-scripts settings and the project's Tcl stages |
| `scripts/` | the floorplan, target, scan flush, four-state, clock-tree and flat-timing checks, layout pictures |
| `signoff/` | locked limits, sign-off configurations and the pending list |
